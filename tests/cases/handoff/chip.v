// Chip for the hand-off read-back

module chip (clk, pclk, start, psel_in);
  input clk;
  input pclk;
  input start;
  input psel_in;

  wire valid_q;
  wire valid_d;
  wire egress_valid;
  wire egress_q;
  wire credit;
  wire credit_q;
  wire select_q;
  wire ready;
  wire ready_q;

  // Launch into the engine on clk
  INVx1_ASAP7_75t_R u_valid_inv (.A(start), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R u_valid_q (.CLK(clk), .D(valid_d), .QN(valid_q));

  // Capture from the engine on clk
  DFFHQNx1_ASAP7_75t_R u_egress_q (.CLK(clk), .D(egress_valid), .QN(egress_q));
  DFFHQNx1_ASAP7_75t_R u_credit_q (.CLK(clk), .D(credit), .QN(credit_q));

  // APB select out and ready back on pclk
  DFFHQNx1_ASAP7_75t_R u_select_q (.CLK(pclk), .D(psel_in), .QN(select_q));
  DFFHQNx1_ASAP7_75t_R u_ready_q (.CLK(pclk), .D(ready), .QN(ready_q));

  mre_top u_engine (
    .clk(clk),
    .pclk(pclk),
    .ing0_valid(valid_q),
    .ing0_credit(credit),
    .egr0_valid(egress_valid),
    .psel(select_q),
    .pready(ready)
  );
endmodule
