// Ashford-MRE top level

module mre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  output logic         core_rst_n,
  input  logic [127:0] ing0_beat,
  input  logic [11:0]  ing0_gid,
  input  logic         ing0_valid,
  output logic         ing0_credit,
  output logic [127:0] egr0_beat,
  output logic         egr0_valid,
  input  logic         egr0_credit,
  input  logic [127:0] ing1_beat,
  input  logic [11:0]  ing1_gid,
  input  logic         ing1_valid,
  output logic         ing1_credit,
  output logic [127:0] egr1_beat,
  output logic         egr1_valid,
  input  logic         egr1_credit,
  input  logic [127:0] ing2_beat,
  input  logic [11:0]  ing2_gid,
  input  logic         ing2_valid,
  output logic         ing2_credit,
  output logic [127:0] egr2_beat,
  output logic         egr2_valid,
  input  logic         egr2_credit,
  input  logic [127:0] ing3_beat,
  input  logic [11:0]  ing3_gid,
  input  logic         ing3_valid,
  output logic         ing3_credit,
  output logic [127:0] egr3_beat,
  output logic         egr3_valid,
  input  logic         egr3_credit,
  input  logic [127:0] ing4_beat,
  input  logic [11:0]  ing4_gid,
  input  logic         ing4_valid,
  output logic         ing4_credit,
  output logic [127:0] egr4_beat,
  output logic         egr4_valid,
  input  logic         egr4_credit,
  input  logic [127:0] ing5_beat,
  input  logic [11:0]  ing5_gid,
  input  logic         ing5_valid,
  output logic         ing5_credit,
  output logic [127:0] egr5_beat,
  output logic         egr5_valid,
  input  logic         egr5_credit,
  input  logic [127:0] ing6_beat,
  input  logic [11:0]  ing6_gid,
  input  logic         ing6_valid,
  output logic         ing6_credit,
  output logic [127:0] egr6_beat,
  output logic         egr6_valid,
  input  logic         egr6_credit,
  input  logic [127:0] ing7_beat,
  input  logic [11:0]  ing7_gid,
  input  logic         ing7_valid,
  output logic         ing7_credit,
  output logic [127:0] egr7_beat,
  output logic         egr7_valid,
  input  logic         egr7_credit,
  input  logic [7:0]   uc_hold,
  output logic         uc_sof,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic              slice_rst_n;
  logic              spine_reset;
  logic              core_running;
  logic              apb_reset;
  logic              apb_resetting;

  logic [1:0]        phase_q;
  logic [7:0]        slot_start_q;

  logic [7:0][7:0]   arb_req;
  logic [7:0][7:0]   arb_gnt;
  logic [7:0]        arb_credit;
  logic [7:0][7:0]   grant;
  logic [7:0]        hold;
  logic [7:0]        egress_drop;
  logic [7:0]        discard;
  logic [7:0][127:0] xbi_beat;
  logic [7:0][127:0] xbo_beat;
  logic [7:0]        xbo_valid;

  logic              request;
  logic [15:0]       command_addr;
  logic              command_write;
  logic [7:0]        command_wdata;
  logic              acknowledge;
  logic              error;
  logic              busy;
  logic [31:0]       read_data;
  logic [7:0]        csr_valid;
  logic              csr_write;
  logic [1:0]        csr_sel;
  logic [11:0]       csr_addr;
  logic [7:0]        csr_wdata;
  logic [7:0][15:0]  csr_rdata;

  // Resets
  mre_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .slice_rst_n  (slice_rst_n),
    .spine_reset  (spine_reset),
    .core_rst_n   (core_rst_n),
    .core_running (core_running),
    .apb_reset    (apb_reset),
    .apb_resetting (apb_resetting)
  );

  // Count the slot, cycle 0 first out of reset
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Start the slot in every slice, one register per slice
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      slot_start_q <= '0;
    end else begin
      slot_start_q <= {8{phase_q == 2'd2}};
    end
  end

  // Arbiter
  mre_arbiter u_arbiter (
    .clk        (clk),
    .reset      (spine_reset),
    .phase      (phase_q),
    .arb_req    (arb_req),
    .arb_credit (arb_credit),
    .hold       (hold),
    .drop       (egress_drop),
    .grant      (grant),
    .discard    (discard)
  );

  // Turn egress-major grants into each slice's won egresses
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 8; e++) begin
        arb_gnt[i][e] = grant[e][i];
      end
    end
  end

  // Crossbar
  mre_crossbar u_crossbar (
    .clk       (clk),
    .reset     (spine_reset),
    .select    (grant),
    .discard   (discard),
    .xbi_beat  (xbi_beat),
    .xbo_beat  (xbo_beat),
    .xbo_valid (xbo_valid)
  );

  // Unicast hold
  mre_unicast u_unicast (
    .clk     (clk),
    .reset   (spine_reset),
    .phase   (phase_q),
    .uc_hold (uc_hold),
    .uc_sof  (uc_sof),
    .hold    (hold)
  );

  // APB slave
  mre_csr_apb u_csr_apb (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .apb_resetting (apb_resetting),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_running  (core_running),
    .request       (request),
    .command_addr  (command_addr),
    .command_write (command_write),
    .command_wdata (command_wdata),
    .acknowledge   (acknowledge),
    .error         (error),
    .busy          (busy),
    .read_data     (read_data)
  );

  // Register bus
  mre_csr_core u_csr_core (
    .clk           (clk),
    .reset         (spine_reset),
    .request       (request),
    .command_addr  (command_addr),
    .command_write (command_write),
    .command_wdata (command_wdata),
    .acknowledge   (acknowledge),
    .error         (error),
    .busy          (busy),
    .read_data     (read_data),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_sel       (csr_sel),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .egress_drop   (egress_drop)
  );

  // Slice 0
  mre_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing0_beat),
    .ing_gid    (ing0_gid),
    .ing_valid  (ing0_valid),
    .ing_credit (ing0_credit),
    .egr_beat   (egr0_beat),
    .egr_valid  (egr0_valid),
    .egr_credit (egr0_credit),
    .arb_req    (arb_req[0]),
    .arb_gnt    (arb_gnt[0]),
    .arb_credit (arb_credit[0]),
    .xbi_beat   (xbi_beat[0]),
    .xbo_beat   (xbo_beat[0]),
    .xbo_valid  (xbo_valid[0]),
    .slot_start (slot_start_q[0]),
    .csr_valid  (csr_valid[0]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  // Slice 1
  mre_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing1_beat),
    .ing_gid    (ing1_gid),
    .ing_valid  (ing1_valid),
    .ing_credit (ing1_credit),
    .egr_beat   (egr1_beat),
    .egr_valid  (egr1_valid),
    .egr_credit (egr1_credit),
    .arb_req    (arb_req[1]),
    .arb_gnt    (arb_gnt[1]),
    .arb_credit (arb_credit[1]),
    .xbi_beat   (xbi_beat[1]),
    .xbo_beat   (xbo_beat[1]),
    .xbo_valid  (xbo_valid[1]),
    .slot_start (slot_start_q[1]),
    .csr_valid  (csr_valid[1]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  // Slice 2
  mre_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing2_beat),
    .ing_gid    (ing2_gid),
    .ing_valid  (ing2_valid),
    .ing_credit (ing2_credit),
    .egr_beat   (egr2_beat),
    .egr_valid  (egr2_valid),
    .egr_credit (egr2_credit),
    .arb_req    (arb_req[2]),
    .arb_gnt    (arb_gnt[2]),
    .arb_credit (arb_credit[2]),
    .xbi_beat   (xbi_beat[2]),
    .xbo_beat   (xbo_beat[2]),
    .xbo_valid  (xbo_valid[2]),
    .slot_start (slot_start_q[2]),
    .csr_valid  (csr_valid[2]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  // Slice 3
  mre_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing3_beat),
    .ing_gid    (ing3_gid),
    .ing_valid  (ing3_valid),
    .ing_credit (ing3_credit),
    .egr_beat   (egr3_beat),
    .egr_valid  (egr3_valid),
    .egr_credit (egr3_credit),
    .arb_req    (arb_req[3]),
    .arb_gnt    (arb_gnt[3]),
    .arb_credit (arb_credit[3]),
    .xbi_beat   (xbi_beat[3]),
    .xbo_beat   (xbo_beat[3]),
    .xbo_valid  (xbo_valid[3]),
    .slot_start (slot_start_q[3]),
    .csr_valid  (csr_valid[3]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Slice 4
  mre_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing4_beat),
    .ing_gid    (ing4_gid),
    .ing_valid  (ing4_valid),
    .ing_credit (ing4_credit),
    .egr_beat   (egr4_beat),
    .egr_valid  (egr4_valid),
    .egr_credit (egr4_credit),
    .arb_req    (arb_req[4]),
    .arb_gnt    (arb_gnt[4]),
    .arb_credit (arb_credit[4]),
    .xbi_beat   (xbi_beat[4]),
    .xbo_beat   (xbo_beat[4]),
    .xbo_valid  (xbo_valid[4]),
    .slot_start (slot_start_q[4]),
    .csr_valid  (csr_valid[4]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  // Slice 5
  mre_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing5_beat),
    .ing_gid    (ing5_gid),
    .ing_valid  (ing5_valid),
    .ing_credit (ing5_credit),
    .egr_beat   (egr5_beat),
    .egr_valid  (egr5_valid),
    .egr_credit (egr5_credit),
    .arb_req    (arb_req[5]),
    .arb_gnt    (arb_gnt[5]),
    .arb_credit (arb_credit[5]),
    .xbi_beat   (xbi_beat[5]),
    .xbo_beat   (xbo_beat[5]),
    .xbo_valid  (xbo_valid[5]),
    .slot_start (slot_start_q[5]),
    .csr_valid  (csr_valid[5]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  // Slice 6
  mre_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing6_beat),
    .ing_gid    (ing6_gid),
    .ing_valid  (ing6_valid),
    .ing_credit (ing6_credit),
    .egr_beat   (egr6_beat),
    .egr_valid  (egr6_valid),
    .egr_credit (egr6_credit),
    .arb_req    (arb_req[6]),
    .arb_gnt    (arb_gnt[6]),
    .arb_credit (arb_credit[6]),
    .xbi_beat   (xbi_beat[6]),
    .xbo_beat   (xbo_beat[6]),
    .xbo_valid  (xbo_valid[6]),
    .slot_start (slot_start_q[6]),
    .csr_valid  (csr_valid[6]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  // Slice 7
  mre_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .ing_beat   (ing7_beat),
    .ing_gid    (ing7_gid),
    .ing_valid  (ing7_valid),
    .ing_credit (ing7_credit),
    .egr_beat   (egr7_beat),
    .egr_valid  (egr7_valid),
    .egr_credit (egr7_credit),
    .arb_req    (arb_req[7]),
    .arb_gnt    (arb_gnt[7]),
    .arb_credit (arb_credit[7]),
    .xbi_beat   (xbi_beat[7]),
    .xbo_beat   (xbo_beat[7]),
    .xbo_valid  (xbo_valid[7]),
    .slot_start (slot_start_q[7]),
    .csr_valid  (csr_valid[7]),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Tie off the spine and APB chains, which are stitched after placement
  assign scan_out[18:16] = '0;

endmodule
