// Stand-in slice with one scan flop
module mre_slice (clk,
    scan_en,
    scan_in,
    ing_beat,
    scan_out,
    xbi_beat);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] ing_beat;
 output scan_out;
 output xbi_beat;

 wire d;
 wire q;

 AND2x2_ASAP7_75t_R u_and (.A(ing_beat[0]),
    .B(ing_beat[1]),
    .Y(d));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q));
 BUFx2_ASAP7_75t_R u_out0 (.A(q),
    .Y(xbi_beat));
 BUFx2_ASAP7_75t_R u_out1 (.A(q),
    .Y(scan_out));
endmodule
