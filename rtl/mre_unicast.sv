// Unicast hold stations

module mre_unicast (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] phase,
  input  logic [7:0] uc_hold,
  output logic       uc_sof,
  output logic [7:0] hold
);

  logic       sof_q;
  logic [7:0] north_q;
  logic [7:0] centre_q;

  // North-end station: mark cycle 3 and sample the hold at its end
  always_ff @(posedge clk) begin
    if (reset) begin
      sof_q   <= 1'b0;
      north_q <= '0;
    end else begin
      sof_q <= (phase == 2'd2);
      if (sof_q) begin
        north_q <= uc_hold;
      end
    end
  end

  // Centre station, valid in cycle 1 of the next slot. It has no reset, so
  // that the wire from the north end reaches its input directly.
  always_ff @(posedge clk) begin
    centre_q <= north_q;
  end

  assign uc_sof = sof_q;
  assign hold   = centre_q;

endmodule
