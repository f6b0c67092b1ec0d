// Two instances named hold1
module core (clk,
    scan_en,
    scan_in,
    din,
    dout,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] din;
 output dout;
 output scan_out;

 wire si0;
 wire q0;
 wire si1;
 wire q1;
 wire d0;
 wire d0_n;
 wire d1;
 wire q1_late;
 wire d2;
 wire q2;

 TAPCELL_ASAP7_75t_R tap0 ();
 HB1xp67_ASAP7_75t_R u_delay0 (.A(scan_in),
    .Y(si0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d0),
    .SE(scan_en),
    .SI(si0),
    .QN(q0));
 BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(si1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(d1),
    .SE(scan_en),
    .SI(si1),
    .QN(q1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .D(d2),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 BUFx2_ASAP7_75t_R hold1 (.A(din[0]),
    .Y(d0_n));
 INVx1_ASAP7_75t_R u_inv0 (.A(d0_n),
    .Y(d0));
 AND2x2_ASAP7_75t_R u_and (.A(q0),
    .B(din[1]),
    .Y(d1));
 BUFx2_ASAP7_75t_SL hold3 (.A(q1),
    .Y(q1_late));
 NAND2xp33_ASAP7_75t_R u_nand (.A(q1_late),
    .B(din[1]),
    .Y(d2));
 BUFx2_ASAP7_75t_R u_out (.A(q2),
    .Y(dout));
 assign scan_out = q2;
endmodule
