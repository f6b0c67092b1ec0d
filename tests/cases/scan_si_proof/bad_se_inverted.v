// Three-flop scan chain, the middle flop with an inverted scan enable
module si_case (clk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] d;
 output [1:0] q;
 input scan_in;
 output scan_out;

 wire se_buf;
 wire se_bad;
 wire n0;
 wire n1;
 wire mix;
 wire both;

 INVx1_ASAP7_75t_R se_wrong (.A(scan_en),
    .Y(se_bad));
 BUFx2_ASAP7_75t_R se_tree (.A(scan_en),
    .Y(se_buf));
 SDFHx1_ASAP7_75t_R \first_q$_DFF_P_  (.CLK(clk),
    .QN(n0),
    .D(d[0]),
    .SE(se_buf),
    .SI(scan_in));
 XOR2xp5_ASAP7_75t_R mixer (.A(d[1]),
    .B(n0),
    .Y(mix));
 SDFHx1_ASAP7_75t_R \second_q$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(mix),
    .SE(se_bad),
    .SI(n0));
 AND2x2_ASAP7_75t_R joiner (.A(n0),
    .B(n1),
    .Y(both));
 SDFHx1_ASAP7_75t_R third_q (.CLK(clk),
    .QN(scan_out),
    .D(both),
    .SE(se_buf),
    .SI(n1));
 INVx1_ASAP7_75t_R out0 (.A(n0),
    .Y(q[0]));
 INVx1_ASAP7_75t_R out1 (.A(n1),
    .Y(q[1]));
endmodule
