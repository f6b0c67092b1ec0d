// Group table and register bus

module mre_group_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lookup_cycle,
  input  logic        operation_cycle,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [1:0]  csr_sel,
  input  logic [11:0] csr_addr,
  input  logic [7:0]  csr_wdata,
  output logic [15:0] csr_rdata,

  input  logic        lookup_request,
  input  logic [11:0] lookup_gid,
  output logic        lookup_ready,
  output logic [7:0]  lookup_bitmap,

  output logic        clear_corrected,
  output logic        clear_uncorrectable,
  output logic        inject_write,
  output logic [2:0]  inject_setting,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count
);

  localparam logic [1:0] SELECT_TABLE = 2'd0;
  localparam logic [1:0] SELECT_COUNTERS = 2'd1;
  localparam logic [1:0] SELECT_INJECTION = 2'd2;

  logic         bus_valid_q;
  logic         bus_write_q;
  logic [1:0]   bus_sel_q;
  logic [11:0]  bus_addr_q;
  logic [7:0]   bus_wdata_q;
  logic         operation_write_q;
  logic [1:0]   operation_sel_q;
  logic [11:0]  operation_addr_q;
  logic [7:0]   operation_wdata_q;
  logic         pending_q;
  logic         active_q;
  logic         write_back_q;
  logic [127:0] merge_q;
  logic [15:0]  rdata_q;
  logic         lookup_q;
  logic         ready_q;
  logic [7:0]   bitmap_q;

  // Pick one bitmap of a table word. The bitmaps are selected by a
  // multiplexer of fixed fields, not a variable part-select, because the
  // RTL reader of the mutation check mis-simulates a variable part-select
  // write (table writes landed as zero words in its model).
  function automatic logic [7:0] word_bitmap(input logic [127:0] word, input logic [3:0] index);
    word_bitmap = 8'd0;
    for (int field = 0; field < 16; field++) begin
      if (index == 4'(field))
        word_bitmap = word[8 * field +: 8];
    end
  endfunction

  logic         start;
  logic         table_operation;
  logic         merge_load;
  logic         merge_clk;
  logic [127:0] table_word;
  logic [127:0] merged_word;
  logic [15:0]  read_result;

  // Register the bus at the pins
  always_ff @(posedge clk) begin
    if (reset)
      bus_valid_q <= 1'b0;
    else
      bus_valid_q <= csr_valid;
  end

  always_ff @(posedge clk) begin
    bus_write_q <= csr_write;
    bus_sel_q <= csr_sel;
    bus_addr_q <= csr_addr;
    bus_wdata_q <= csr_wdata;
  end

  // Hold the operation until the next cycle 1
  always_ff @(posedge clk) begin
    if (bus_valid_q) begin
      operation_write_q <= bus_write_q;
      operation_sel_q <= bus_sel_q;
      operation_addr_q <= bus_addr_q;
      operation_wdata_q <= bus_wdata_q;
    end
  end

  assign start = operation_cycle && pending_q;
  assign table_operation = operation_sel_q == SELECT_TABLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      write_back_q <= 1'b0;
    end else begin
      pending_q <= bus_valid_q || (pending_q && !start);
      active_q <= start;
      write_back_q <= merge_load;
    end
  end

  // Access the table in fixed cycles
  mre_sram_256x128 u_table (
    .clk          (clk),
    .chip_enable  (lookup_request || (start && table_operation) || write_back_q),
    .write_enable (write_back_q),
    .address      (lookup_cycle ? lookup_gid[11:4] : operation_addr_q[11:4]),
    .write_data   (merge_q),
    .read_data    (table_word)
  );

  // Select the bitmap of a lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      lookup_q <= lookup_request;
      ready_q <= lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q)
      bitmap_q <= word_bitmap(table_word, lookup_gid[3:0]);
  end

  assign lookup_ready = ready_q;
  assign lookup_bitmap = bitmap_q;

  // Merge a table write into the word read in cycle 1
  assign merge_load = active_q && operation_write_q && table_operation;

  always_comb begin
    for (int field = 0; field < 16; field++) begin
      if (operation_addr_q[3:0] == 4'(field))
        merged_word[8 * field +: 8] = operation_wdata_q;
      else
        merged_word[8 * field +: 8] = table_word[8 * field +: 8];
    end
  end

  mre_clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (merge_load),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk)
    merge_q <= merged_word;

  // Return the read result
  always_comb begin
    case (operation_sel_q)
      SELECT_TABLE:    read_result = {8'd0, word_bitmap(table_word, operation_addr_q[3:0])};
      SELECT_COUNTERS: read_result = operation_addr_q[0] ? uncorrectable_count : corrected_count;
      default:         read_result = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      rdata_q <= 16'd0;
    else if (active_q && !operation_write_q)
      rdata_q <= read_result;
  end

  assign csr_rdata = rdata_q;

  // Pass counter clears and injection settings on
  assign clear_corrected = active_q && operation_write_q && operation_sel_q == SELECT_COUNTERS && !operation_addr_q[0];
  assign clear_uncorrectable = active_q && operation_write_q && operation_sel_q == SELECT_COUNTERS && operation_addr_q[0];
  assign inject_write = active_q && operation_write_q && operation_sel_q == SELECT_INJECTION;
  assign inject_setting = operation_wdata_q[2:0];

endmodule
