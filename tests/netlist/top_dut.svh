// Top ports and the netlist under test

  logic         clk = 1'b0;
  logic         pclk;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         core_rst_n;
  logic [127:0] ing_beat [8];
  logic [11:0]  ing_gid [8];
  logic [7:0]   ing_valid = '0;
  logic [7:0]   ing_credit;
  logic [127:0] egr_beat [8];
  logic [7:0]   egr_valid;
  logic [7:0]   egr_credit = '0;
  logic [7:0]   uc_hold = '0;
  logic         uc_sof;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  initial begin
    for (int port = 0; port < 8; port++) begin
      ing_beat[port] = '0;
      ing_gid[port] = '0;
    end
  end

  mre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .core_rst_n  (core_rst_n),
    .ing0_beat   (ing_beat[0]),
    .ing0_gid    (ing_gid[0]),
    .ing0_valid  (ing_valid[0]),
    .ing0_credit (ing_credit[0]),
    .ing1_beat   (ing_beat[1]),
    .ing1_gid    (ing_gid[1]),
    .ing1_valid  (ing_valid[1]),
    .ing1_credit (ing_credit[1]),
    .ing2_beat   (ing_beat[2]),
    .ing2_gid    (ing_gid[2]),
    .ing2_valid  (ing_valid[2]),
    .ing2_credit (ing_credit[2]),
    .ing3_beat   (ing_beat[3]),
    .ing3_gid    (ing_gid[3]),
    .ing3_valid  (ing_valid[3]),
    .ing3_credit (ing_credit[3]),
    .ing4_beat   (ing_beat[4]),
    .ing4_gid    (ing_gid[4]),
    .ing4_valid  (ing_valid[4]),
    .ing4_credit (ing_credit[4]),
    .ing5_beat   (ing_beat[5]),
    .ing5_gid    (ing_gid[5]),
    .ing5_valid  (ing_valid[5]),
    .ing5_credit (ing_credit[5]),
    .ing6_beat   (ing_beat[6]),
    .ing6_gid    (ing_gid[6]),
    .ing6_valid  (ing_valid[6]),
    .ing6_credit (ing_credit[6]),
    .ing7_beat   (ing_beat[7]),
    .ing7_gid    (ing_gid[7]),
    .ing7_valid  (ing_valid[7]),
    .ing7_credit (ing_credit[7]),
    .egr0_beat   (egr_beat[0]),
    .egr0_valid  (egr_valid[0]),
    .egr0_credit (egr_credit[0]),
    .egr1_beat   (egr_beat[1]),
    .egr1_valid  (egr_valid[1]),
    .egr1_credit (egr_credit[1]),
    .egr2_beat   (egr_beat[2]),
    .egr2_valid  (egr_valid[2]),
    .egr2_credit (egr_credit[2]),
    .egr3_beat   (egr_beat[3]),
    .egr3_valid  (egr_valid[3]),
    .egr3_credit (egr_credit[3]),
    .egr4_beat   (egr_beat[4]),
    .egr4_valid  (egr_valid[4]),
    .egr4_credit (egr_credit[4]),
    .egr5_beat   (egr_beat[5]),
    .egr5_valid  (egr_valid[5]),
    .egr5_credit (egr_credit[5]),
    .egr6_beat   (egr_beat[6]),
    .egr6_valid  (egr_valid[6]),
    .egr6_credit (egr_credit[6]),
    .egr7_beat   (egr_beat[7]),
    .egr7_valid  (egr_valid[7]),
    .egr7_credit (egr_credit[7]),
    .uc_hold     (uc_hold),
    .uc_sof      (uc_sof),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
