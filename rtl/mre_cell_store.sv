// Cell store with SEC-DED

module mre_cell_store
  import mre_ecc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_cycle,

  input  logic         read_enable,
  input  logic [5:0]   read_address,

  input  logic         payload_write0,
  input  logic         payload_write1,
  input  logic [5:0]   payload_address,
  input  logic [255:0] payload_data,

  input  logic         check_write,
  input  logic [5:0]   check_address,
  input  logic [10:0]  check_payload,
  input  logic [7:0]   check_bitmap,

  input  logic         inject_write,
  input  logic [2:0]   inject_setting,
  input  logic         clear_corrected,
  input  logic         clear_uncorrectable,
  output logic [15:0]  corrected_count,
  output logic [15:0]  uncorrectable_count,

  output logic         cell_valid,
  output logic [511:0] cell_payload,
  output logic [7:0]   cell_bitmap,
  output logic         cell_uncorrectable
);

  logic         inject_armed_q;
  logic         inject_target_q;
  logic         inject_double_q;
  logic         read_q;
  logic         decode_q;
  logic [511:0] raw_payload_q;
  logic [7:0]   raw_bitmap_q;
  logic [10:0]  payload_syndrome_q;
  logic [4:0]   bitmap_syndrome_q;
  logic [15:0]  corrected_q;
  logic [15:0]  uncorrectable_q;

  logic         inject_payload;
  logic         inject_bitmap;
  logic [1:0]   inject_flips;
  logic [255:0] payload0_data;
  logic [27:0]  check_data;
  logic [255:0] payload0_word;
  logic [255:0] payload1_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]  check_word;
  // verilator lint_on UNUSEDSIGNAL
  logic         raw_clk;
  logic         payload_error;
  logic         bitmap_error;
  logic         payload_bad;
  logic         bitmap_bad;
  logic         count_corrected;
  logic         count_uncorrectable;
  logic [15:0]  corrected_next;
  logic [15:0]  uncorrectable_next;
  logic         corrected_full;
  logic         uncorrectable_full;

  // Arm an error for the next write of its target
  assign inject_payload = inject_armed_q && !inject_target_q;
  assign inject_bitmap = inject_armed_q && inject_target_q;
  assign inject_flips = {inject_double_q, 1'b1};

  always_ff @(posedge clk) begin
    if (reset)
      inject_armed_q <= 1'b0;
    else if (inject_write)
      inject_armed_q <= inject_setting[0];
    else if ((inject_payload && payload_write0) || (inject_bitmap && check_write))
      inject_armed_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (inject_write) begin
      inject_target_q <= inject_setting[1];
      inject_double_q <= inject_setting[2];
    end
  end

  // Form the words as stored
  assign payload0_data = {payload_data[255:2], payload_data[1:0] ^ (inject_payload ? inject_flips : 2'b00)};
  assign check_data = {
    4'd0,
    bitmap_checks(check_bitmap),
    check_bitmap[7:2],
    check_bitmap[1:0] ^ (inject_bitmap ? inject_flips : 2'b00),
    check_payload
  };

  // Read in cycle 0, write in the other cycles
  mre_sram_64x256 u_payload0 (
    .clk          (clk),
    .chip_enable  (read_enable || payload_write0),
    .write_enable (payload_write0),
    .address      (read_cycle ? read_address : payload_address),
    .write_data   (payload0_data),
    .read_data    (payload0_word)
  );

  mre_sram_64x256 u_payload1 (
    .clk          (clk),
    .chip_enable  (read_enable || payload_write1),
    .write_enable (payload_write1),
    .address      (read_cycle ? read_address : payload_address),
    .write_data   (payload_data),
    .read_data    (payload1_word)
  );

  mre_sram_64x28 u_check (
    .clk          (clk),
    .chip_enable  (read_enable || check_write),
    .write_enable (check_write),
    .address      (read_cycle ? read_address : check_address),
    .write_data   (check_data),
    .read_data    (check_word)
  );

  // Register the read data with their syndromes in cycle 1
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      decode_q <= 1'b0;
    end else begin
      read_q <= read_enable;
      decode_q <= read_q;
    end
  end

  mre_clock_gate u_gate_raw (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_payload_q <= {payload1_word, payload0_word};
    raw_bitmap_q <= check_word[18:11];
    payload_syndrome_q <= payload_syndrome({payload1_word, payload0_word}, check_word[10:0]);
    bitmap_syndrome_q <= bitmap_syndrome(check_word[18:11], check_word[23:19]);
  end

  // Correct the cell in cycle 2
  assign payload_error = payload_syndrome_q != 11'd0;
  assign bitmap_error = bitmap_syndrome_q != 5'd0;
  assign payload_bad = payload_error && !payload_correctable(payload_syndrome_q);
  assign bitmap_bad = bitmap_error && !bitmap_correctable(bitmap_syndrome_q);

  assign cell_valid = decode_q;
  assign cell_payload = raw_payload_q ^ payload_flips(payload_syndrome_q);
  assign cell_bitmap = raw_bitmap_q ^ bitmap_flips(bitmap_syndrome_q);
  assign cell_uncorrectable = payload_bad || bitmap_bad;

  // Count each cell once, the clear winning
  assign count_uncorrectable = decode_q && cell_uncorrectable;
  assign count_corrected = decode_q && !cell_uncorrectable && (payload_error || bitmap_error);

  assign {corrected_full, corrected_next} = {1'b0, corrected_q} + 17'd1;
  assign {uncorrectable_full, uncorrectable_next} = {1'b0, uncorrectable_q} + 17'd1;

  always_ff @(posedge clk) begin
    if (reset || clear_corrected)
      corrected_q <= 16'd0;
    else if (count_corrected && !corrected_full)
      corrected_q <= corrected_next;
  end

  always_ff @(posedge clk) begin
    if (reset || clear_uncorrectable)
      uncorrectable_q <= 16'd0;
    else if (count_uncorrectable && !uncorrectable_full)
      uncorrectable_q <= uncorrectable_next;
  end

  assign corrected_count = corrected_q;
  assign uncorrectable_count = uncorrectable_q;

endmodule
