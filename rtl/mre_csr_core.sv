// Register crossing, clk side, and register bus

module mre_csr_core (
  input  logic             clk,
  input  logic             reset,
  input  logic             request,
  input  logic [15:0]      command_addr,
  input  logic             command_write,
  input  logic [7:0]       command_wdata,
  output logic             acknowledge,
  output logic             error,
  output logic             busy,
  output logic [31:0]      read_data,
  output logic [7:0]       csr_valid,
  output logic             csr_write,
  output logic [1:0]       csr_sel,
  output logic [11:0]      csr_addr,
  output logic [7:0]       csr_wdata,
  input  logic [7:0][15:0] csr_rdata,
  output logic [7:0]       egress_drop
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

  localparam logic [1:0] SEL_TABLE   = 2'd0;
  localparam logic [1:0] SEL_COUNTER = 2'd1;
  localparam logic [1:0] SEL_INJECT  = 2'd2;

  // Edges from the one that sends csr_valid to the one that takes csr_rdata
  localparam logic [3:0] RESULT_DELAY = 4'd12;

  typedef enum logic [1:0] {
    START,
    IDLE,
    RUN,
    ANSWER
  } state_t;

  state_t      state_q;
  logic [3:0]  count_q;
  logic        acknowledge_q;
  logic        busy_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic [7:0]  wdata_q;
  logic [7:0]  csr_valid_q;
  logic        csr_write_q;
  logic [1:0]  csr_sel_q;
  logic [11:0] csr_addr_q;
  logic [7:0]  csr_wdata_q;
  logic [7:0]  drop_q;

  logic        request_sync;
  logic        aligned;
  logic        is_id;
  logic        is_drop;
  logic        is_inject;
  logic        is_counter;
  logic        is_table_low;
  logic        is_table_high;
  logic        mapped;
  logic [2:0]  slice;
  logic [7:0]  slice_onehot;
  logic [7:0]  targets;
  logic [1:0]  sel;
  logic [11:0] bus_addr;
  logic [15:0] slice_rdata;
  logic [31:0] result;

  // Synchronize the request. The synchronizer has no reset, so a request
  // still raised when the core leaves reset is seen at once.
  mre_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Decode the captured address
  assign aligned       = (addr_q[1:0] == 2'b00);
  assign is_id         = (addr_q == 16'h0000);
  assign is_drop       = (addr_q == 16'h0004);
  assign is_inject     = aligned && (addr_q[15:5] == 11'h008);
  assign is_counter    = aligned && (addr_q[15:6] == 10'h008);
  assign is_table_low  = aligned && (addr_q[15:14] == 2'b01);
  assign is_table_high = aligned && (addr_q[15:14] == 2'b10);
  assign mapped        = is_id | is_drop | is_inject | is_counter | is_table_low | is_table_high;

  assign slice        = is_counter ? addr_q[5:3] : addr_q[4:2];
  assign slice_onehot = 8'b1 << slice;

  // Choose the slices and the bus operation
  always_comb begin
    targets  = '0;
    sel      = SEL_TABLE;
    bus_addr = addr_q[13:2];
    if (is_table_low || is_table_high) begin
      targets = '1;
    end else if (is_counter) begin
      targets  = slice_onehot;
      sel      = SEL_COUNTER;
      bus_addr = {11'd0, addr_q[2]};
    end else if (is_inject && write_q) begin
      targets = slice_onehot;
      sel     = SEL_INJECT;
    end
  end

  // Assemble the read result
  assign slice_rdata = csr_rdata[slice];

  always_comb begin
    result = '0;
    if (!write_q) begin
      if (is_id) begin
        result = ID_VALUE;
      end else if (is_drop) begin
        result = {24'd0, drop_q};
      end else if (is_counter) begin
        result = {16'd0, slice_rdata};
      end else if (is_table_low) begin
        result = {csr_rdata[3][7:0], csr_rdata[2][7:0], csr_rdata[1][7:0], csr_rdata[0][7:0]};
      end else if (is_table_high) begin
        result = {csr_rdata[7][7:0], csr_rdata[6][7:0], csr_rdata[5][7:0], csr_rdata[4][7:0]};
      end
    end
  end

  // Take, run and answer requests
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= START;
      count_q <= '0;
      busy_q  <= 1'b0;
    end else begin
      case (state_q)
        START: begin
          if (request_sync) begin
            busy_q  <= 1'b1;
            state_q <= ANSWER;
          end else begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            busy_q  <= 1'b1;
            count_q <= '0;
            state_q <= RUN;
          end
        end
        RUN: begin
          count_q <= count_q + 4'd1;
          if (count_q == RESULT_DELAY) begin
            if (request_sync) begin
              state_q <= ANSWER;
            end else begin
              busy_q  <= 1'b0;
              state_q <= IDLE;
            end
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            busy_q  <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge a request once it is answered, and keep the acknowledge
  // until the request drops, through a core reset too. It rises at the end
  // of RUN, or in START for a request that the core finds raised when it
  // leaves reset: one already acknowledged was answered before the reset and
  // keeps its answer, and one that is not is refused.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (!reset && (state_q == START || (state_q == RUN && count_q == RESULT_DELAY))) begin
      acknowledge_q <= 1'b1;
    end
  end

  // Hold the answer. It changes only while the acknowledge is low, so it
  // stays still from the acknowledge until the pclk side, which takes it once
  // it sees the acknowledge, has dropped its request. A core reset leaves it
  // alone. START refuses a request not yet answered with an error.
  always_ff @(posedge clk) begin
    if (!reset && !acknowledge_q) begin
      if (state_q == START && request_sync) begin
        error_q     <= 1'b1;
        read_data_q <= '0;
      end else if (state_q == RUN && count_q == RESULT_DELAY) begin
        error_q     <= ~mapped;
        read_data_q <= result;
      end
    end
  end

  // Capture the command when the request is taken
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      addr_q  <= command_addr;
      write_q <= command_write;
      wdata_q <= command_wdata;
    end
  end

  // Send the operation on the register bus one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_valid_q <= '0;
      csr_write_q <= 1'b0;
      csr_sel_q   <= SEL_TABLE;
      csr_addr_q  <= '0;
      csr_wdata_q <= '0;
    end else if (state_q == RUN && count_q == 4'd0) begin
      csr_valid_q <= targets;
      csr_write_q <= write_q;
      csr_sel_q   <= sel;
      csr_addr_q  <= bus_addr;
      csr_wdata_q <= wdata_q;
    end else begin
      csr_valid_q <= '0;
    end
  end

  // Write the drop setting in the cycle that sends the bus operation
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_q <= '0;
    end else if (state_q == RUN && count_q == 4'd0 && is_drop && write_q) begin
      drop_q <= wdata_q;
    end
  end

  assign acknowledge = acknowledge_q;
  assign error       = error_q;
  assign busy        = busy_q;
  assign read_data   = read_data_q;

  assign csr_valid = csr_valid_q;
  assign csr_write = csr_write_q;
  assign csr_sel   = csr_sel_q;
  assign csr_addr  = csr_addr_q;
  assign csr_wdata = csr_wdata_q;

  assign egress_drop = drop_q;

endmodule
