// Two stand-in slices and one spine flop
module mre_top (clk,
    scan_en,
    scan_in,
    ing0_beat,
    done,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] ing0_beat;
 output done;
 output scan_out;

 wire ing_late;
 wire xbi0;
 wire xbi0_late;
 wire xbi1;
 wire chain0;
 wire chain0_late;
 wire q;
 wire q_late;

 BUFx2_ASAP7_75t_R hold1 (.A(ing0_beat[1]),
    .Y(ing_late));
 mre_slice u_slice0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ing_beat({ing_late,
    ing0_beat[0]}),
    .scan_out(chain0),
    .xbi_beat(xbi0));
 BUFx2_ASAP7_75t_R hold2 (.A(xbi0),
    .Y(xbi0_late));
 BUFx2_ASAP7_75t_R hold3 (.A(chain0),
    .Y(chain0_late));
 SDFHx1_ASAP7_75t_R s0 (.CLK(clk),
    .D(xbi0_late),
    .SE(scan_en),
    .SI(chain0_late),
    .QN(q));
 HB1xp67_ASAP7_75t_R u_delay1 (.A(q),
    .Y(q_late));
 mre_slice u_slice1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(q),
    .ing_beat({ing0_beat[0],
    q_late}),
    .scan_out(scan_out),
    .xbi_beat(xbi1));
 BUFx2_ASAP7_75t_R u_done (.A(xbi1),
    .Y(done));
endmodule
