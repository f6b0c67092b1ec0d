// Head of line and residue

module mre_hol (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   phase,

  output logic [7:0]   arb_req,
  input  logic [7:0]   arb_gnt,
  output logic [127:0] xbi_beat,

  input  logic [6:0]   tail_pointer,
  output logic         read_enable,
  output logic [5:0]   read_address,

  input  logic         cell_valid,
  input  logic [511:0] cell_payload,
  input  logic [7:0]   cell_bitmap,
  input  logic         cell_uncorrectable,

  output logic         head_leave
);

  logic [6:0]   prefetch_pointer_q;
  logic         next_valid_q;
  logic [511:0] next_q;
  logic [7:0]   next_bitmap_q;
  logic         head_valid_q;
  logic [511:0] head_q;
  logic [7:0]   residue_q;
  logic [7:0]   grant_q;
  logic [127:0] xbi_beat_q;

  logic [7:0]   residue_left;
  logic         advance;
  logic         head_load;
  logic         next_clk;
  logic         head_clk;

  // Prefetch the cell after the head
  assign read_enable = phase[0] && !next_valid_q && tail_pointer != prefetch_pointer_q;
  assign read_address = prefetch_pointer_q[5:0];

  always_ff @(posedge clk) begin
    if (reset)
      prefetch_pointer_q <= 7'd0;
    else if (read_enable)
      prefetch_pointer_q <= prefetch_pointer_q + 7'd1;
  end

  // Load the corrected cell into the next-cell register
  // An uncorrectable cell keeps an empty bitmap, so it never requests.
  mre_clock_gate u_gate_next (
    .clk       (clk),
    .enable    (cell_valid),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= cell_payload;
    next_bitmap_q <= cell_uncorrectable ? 8'd0 : cell_bitmap;
  end

  // Update the residue from the grant at the end of cycle 3
  // R is zero whenever the head register is empty, so an empty residue also
  // covers the empty head.
  assign residue_left = residue_q & ~grant_q;
  assign advance = phase[3] && residue_left == 8'd0;
  assign head_load = advance && next_valid_q;
  assign head_leave = phase[3] && head_valid_q && residue_left == 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= 8'd0;
      residue_q <= 8'd0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (phase[2])
        grant_q <= arb_gnt;
      if (advance) begin
        residue_q <= next_valid_q ? next_bitmap_q : 8'd0;
        head_valid_q <= next_valid_q;
      end else if (phase[3]) begin
        residue_q <= residue_left;
      end
      if (cell_valid)
        next_valid_q <= 1'b1;
      else if (head_load)
        next_valid_q <= 1'b0;
    end
  end

  mre_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk)
    head_q <= next_q;

  assign arb_req = residue_q;

  // Stream beat k of the head in cycle k + 1
  always_ff @(posedge clk) begin
    xbi_beat_q <= ({128{phase[0]}} & head_q[127:0])
                | ({128{phase[1]}} & head_q[255:128])
                | ({128{phase[2]}} & head_q[383:256])
                | ({128{phase[3]}} & head_q[511:384]);
  end

  assign xbi_beat = xbi_beat_q;

endmodule
