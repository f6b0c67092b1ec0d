// Crossbar of copy beats

module mre_crossbar (
  input  logic              clk,
  input  logic              reset,
  input  logic [7:0][7:0]   select,
  input  logic [7:0]        discard,
  input  logic [7:0][127:0] xbi_beat,
  output logic [7:0][127:0] xbo_beat,
  output logic [7:0]        xbo_valid
);

  logic [7:0][127:0] in_q;
  logic [7:0][127:0] out_q;
  logic [7:0]        out_valid_q;
  logic [127:0][7:0] column;
  logic [7:0][127:0] out_d;

  // Input station
  always_ff @(posedge clk) begin
    in_q <= xbi_beat;
  end

  // Gather bit b of every input
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      for (int i = 0; i < 8; i++) begin
        column[b][i] = in_q[i][b];
      end
    end
  end

  // Select one input per output, bit by bit
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      for (int e = 0; e < 8; e++) begin
        out_d[e][b] = |(select[e] & column[b]);
      end
    end
  end

  // Output station
  always_ff @(posedge clk) begin
    out_q <= out_d;
  end

  // Mark the beats of granted copies that are not discarded
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        out_valid_q[e] <= |select[e] & ~discard[e];
      end
    end
  end

  assign xbo_beat  = out_q;
  assign xbo_valid = out_valid_q;

endmodule
