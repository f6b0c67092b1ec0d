// Egress copy buffer

module mre_egress
  import mre_pkg::EGRESS_DEPTH;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [127:0] xbo_beat,
  input  logic         xbo_valid,
  output logic         arb_credit,

  output logic [127:0] egr_beat,
  output logic         egr_valid,
  input  logic         egr_credit
);

  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH);
  localparam int COUNT_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EGRESS_DEPTH - 1);

  // Downstream credits held, one per beat
  localparam int CREDIT_BITS = 8;

  logic [127:0]            station_q;
  logic                    station_valid_q;
  // Each entry is written from its own gated clock. The buffer is a packed
  // vector, not an unpacked array, so that synthesis keeps it as flip-flops
  // and does not infer a memory with one write port per entry.
  // verilator lint_off MULTIDRIVEN
  logic [EGRESS_DEPTH-1:0][127:0] buffer_q;
  // verilator lint_on MULTIDRIVEN
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    egr_credit_q;
  logic [CREDIT_BITS-1:0]  credit_count_q;
  logic [127:0]            egr_beat_q;
  logic                    egr_valid_q;
  logic                    arb_credit_q;

  logic [127:0]            oldest;
  logic                    send;
  logic                    beat_clk;

  // Register the crossbar output
  always_ff @(posedge clk)
    station_q <= xbo_beat;

  always_ff @(posedge clk) begin
    if (reset)
      station_valid_q <= 1'b0;
    else
      station_valid_q <= xbo_valid;
  end

  // Write each valid beat into its entry
  for (genvar entry = 0; entry < EGRESS_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    mre_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (station_valid_q && write_pointer_q == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      buffer_q[entry] <= station_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer_q <= '0;
    else if (station_valid_q)
      write_pointer_q <= write_pointer_q == LAST_ENTRY ? '0 : write_pointer_q + 1'b1;
  end

  // Send a beat while downstream has room
  assign send = count_q != '0 && credit_count_q != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (send)
        read_pointer_q <= read_pointer_q == LAST_ENTRY ? '0 : read_pointer_q + 1'b1;
      count_q <= count_q + COUNT_BITS'(station_valid_q) - COUNT_BITS'(send);
    end
  end

  mre_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // Select the oldest entry; pointer values past the last entry never occur
  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < EGRESS_DEPTH; entry++) begin
      if (read_pointer_q == POINTER_BITS'(entry))
        oldest = buffer_q[entry];
    end
  end

  always_ff @(posedge beat_clk)
    egr_beat_q <= oldest;

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid_q <= 1'b0;
      arb_credit_q <= 1'b0;
    end else begin
      egr_valid_q <= send;
      arb_credit_q <= send;
    end
  end

  assign egr_beat = egr_beat_q;
  assign egr_valid = egr_valid_q;
  assign arb_credit = arb_credit_q;

  // Count the downstream credits
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_credit_q <= 1'b0;
      credit_count_q <= '0;
    end else begin
      egr_credit_q <= egr_credit;
      credit_count_q <= credit_count_q + CREDIT_BITS'(egr_credit_q) - CREDIT_BITS'(send);
    end
  end

endmodule
