// Top-level smoke test

module top_smoke_tb;

  localparam int CLK_HALF_PS  = 588;
  localparam int PCLK_HALF_PS = 5000;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;
  localparam logic [11:0] GROUP = 12'h5A3;
  localparam int TIMEOUT_CYCLES = 2000;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b0;
  logic              presetn = 1'b0;
  logic              core_rst_n;

  logic [7:0][127:0] ing_beat = '0;
  logic [7:0][11:0]  ing_gid = '0;
  logic [7:0]        ing_valid = '0;
  logic [7:0]        ing_credit;
  logic [7:0][127:0] egr_beat;
  logic [7:0]        egr_valid;
  logic [7:0]        egr_credit = '0;

  logic [7:0]        uc_hold = '0;
  logic              uc_sof;
  logic [15:0]       paddr = '0;
  logic              psel = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite = 1'b0;
  logic [31:0]       pwdata = '0;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [18:0]       scan_in = '0;
  logic [18:0]       scan_out;

  logic [3:0][127:0] beats;
  int                failures = 0;
  int                cycle = 0;
  int                core_high_cycle = -1;
  int                first_credit_cycle = -1;
  int                ingress_credits = 0;
  int                sof_count = 0;
  int                egress_beats [8];
  logic [127:0]      received [8][8];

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
    .egr0_beat   (egr_beat[0]),
    .egr0_valid  (egr_valid[0]),
    .egr0_credit (egr_credit[0]),
    .ing1_beat   (ing_beat[1]),
    .ing1_gid    (ing_gid[1]),
    .ing1_valid  (ing_valid[1]),
    .ing1_credit (ing_credit[1]),
    .egr1_beat   (egr_beat[1]),
    .egr1_valid  (egr_valid[1]),
    .egr1_credit (egr_credit[1]),
    .ing2_beat   (ing_beat[2]),
    .ing2_gid    (ing_gid[2]),
    .ing2_valid  (ing_valid[2]),
    .ing2_credit (ing_credit[2]),
    .egr2_beat   (egr_beat[2]),
    .egr2_valid  (egr_valid[2]),
    .egr2_credit (egr_credit[2]),
    .ing3_beat   (ing_beat[3]),
    .ing3_gid    (ing_gid[3]),
    .ing3_valid  (ing_valid[3]),
    .ing3_credit (ing_credit[3]),
    .egr3_beat   (egr_beat[3]),
    .egr3_valid  (egr_valid[3]),
    .egr3_credit (egr_credit[3]),
    .ing4_beat   (ing_beat[4]),
    .ing4_gid    (ing_gid[4]),
    .ing4_valid  (ing_valid[4]),
    .ing4_credit (ing_credit[4]),
    .egr4_beat   (egr_beat[4]),
    .egr4_valid  (egr_valid[4]),
    .egr4_credit (egr_credit[4]),
    .ing5_beat   (ing_beat[5]),
    .ing5_gid    (ing_gid[5]),
    .ing5_valid  (ing_valid[5]),
    .ing5_credit (ing_credit[5]),
    .egr5_beat   (egr_beat[5]),
    .egr5_valid  (egr_valid[5]),
    .egr5_credit (egr_credit[5]),
    .ing6_beat   (ing_beat[6]),
    .ing6_gid    (ing_gid[6]),
    .ing6_valid  (ing_valid[6]),
    .ing6_credit (ing_credit[6]),
    .egr6_beat   (egr_beat[6]),
    .egr6_valid  (egr_valid[6]),
    .egr6_credit (egr_credit[6]),
    .ing7_beat   (ing_beat[7]),
    .ing7_gid    (ing_gid[7]),
    .ing7_valid  (ing_valid[7]),
    .ing7_credit (ing_credit[7]),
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

  // Clocks
  always #(CLK_HALF_PS) clk = ~clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  // Count cycles, and the ingress credits of port 0. The bench samples and
  // drives at the falling edge, so it has no race with the design's
  // registers in either simulator.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (core_rst_n === 1'b1 && core_high_cycle < 0) begin
      core_high_cycle <= cycle;
    end
    if (ing_credit[0] === 1'b1) begin
      ingress_credits <= ingress_credits + 1;
      if (first_credit_cycle < 0) begin
        first_credit_cycle <= cycle;
      end
    end
  end

  // Count start-of-slot marks for the unicast scheduler
  always @(negedge clk) begin
    if (uc_sof === 1'b1) begin
      sof_count <= sof_count + 1;
    end
  end

  // Collect egress beats
  always @(negedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (egr_valid[e] === 1'b1) begin
        if (egress_beats[e] < 8) begin
          received[e][egress_beats[e]] <= egr_beat[e];
        end
        egress_beats[e] <= egress_beats[e] + 1;
      end
    end
  end

  // Watchdog
  initial begin
    #(64'(TIMEOUT_CYCLES) * 2 * PCLK_HALF_PS);
    $error("watchdog expired");
    $display("SMOKE FAIL");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  ok   %s", what);
    end else begin
      $error("FAIL %s", what);
      failures++;
    end
  endtask

  // One APB access, setup then access phase until pready
  task automatic apb_access(input logic [15:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error);
    int waits = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      waits++;
    end
    read_value = prdata;
    error      = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    $display("  apb %s 0x%04h data 0x%08h pslverr %0d after %0d wait states",
             write ? "write" : "read ", address, write ? data : read_value, error, waits);
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          release_edges;

    for (int e = 0; e < 8; e++) begin
      egress_beats[e] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      beats[b] = {4{32'hC0DE_0000 + 32'(b)}} ^ {64'h0123_4567_89AB_CDEF, 64'(b) << 8};
    end

    $display("smoke: APB block out of reset, core held in reset");
    #(20 * PCLK_HALF_PS);
    @(negedge pclk);
    presetn = 1'b1;
    #(12 * PCLK_HALF_PS);
    apb_access(16'h0000, 1'b0, 32'd0, value, error);
    check(error === 1'b1, "access during rst_n ends with pslverr");
    check(value === 32'd0, "access during rst_n reads zero");

    $display("smoke: release rst_n and count edges to core_rst_n");
    @(posedge clk);
    #(CLK_HALF_PS / 2);
    rst_n = 1'b1;
    release_edges = 0;
    while (core_rst_n !== 1'b1 && release_edges < 10) begin
      @(posedge clk);
      #1;
      release_edges++;
    end
    check(release_edges == 4, $sformatf("core_rst_n rises at the third edge after the first sampling one (%0d)",
                                        release_edges - 1));

    check(^{ing_credit, egr_valid, uc_sof, pready, pslverr, scan_out} !== 1'bx,
          "control outputs are known after reset");

    $display("smoke: return egress credits and wait for ingress credits");
    egr_credit = '1;
    repeat (12) @(posedge clk);
    #1;
    egr_credit = '0;
    repeat (80) @(negedge clk);
    check(ingress_credits == 64, $sformatf("64 ingress credits after reset (%0d)", ingress_credits));
    check(sof_count == (cycle - core_high_cycle) / 4,
          $sformatf("uc_sof once per slot (%0d in %0d cycles)", sof_count, cycle - core_high_cycle));
    check(first_credit_cycle == core_high_cycle + 1,
          $sformatf("first ingress credit in the cycle after core_rst_n rises (%0d)",
                    first_credit_cycle - core_high_cycle));

    $display("smoke: read ID and write a broadcast bitmap");
    apb_access(16'h0000, 1'b0, 32'd0, value, error);
    check(error === 1'b0 && value === ID_VALUE, "ID reads 0x4D524501");
    apb_access(16'h4000 + 16'(GROUP) * 4, 1'b1, 32'h0000_00FF, value, error);
    check(error === 1'b0, "TABLE_LO write");
    apb_access(16'h4000 + 16'(GROUP) * 4, 1'b0, 32'd0, value, error);
    check(error === 1'b0 && value === 32'hFFFF_FFFF, "TABLE_LO reads the bitmap from slices 0 to 3");
    apb_access(16'h8000 + 16'(GROUP) * 4, 1'b0, 32'd0, value, error);
    check(error === 1'b0 && value === 32'hFFFF_FFFF, "TABLE_HI reads the bitmap from slices 4 to 7");

    $display("smoke: send one cell of group 0x%03h on ingress 0", GROUP);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      ing_valid[0] = 1'b1;
      ing_beat[0]  = beats[b];
      ing_gid[0]   = (b == 0) ? GROUP : 12'h000;
    end
    @(negedge clk);
    ing_valid[0] = 1'b0;
    ing_beat[0]  = '0;
    repeat (200) @(negedge clk);

    $display("smoke: check the copy at every egress");
    for (int e = 0; e < 8; e++) begin
      check(egress_beats[e] == 4, $sformatf("egress %0d received 4 beats (%0d)", e, egress_beats[e]));
      for (int b = 0; b < 4; b++) begin
        check(received[e][b] === beats[b], $sformatf("egress %0d beat %0d", e, b));
      end
    end
    check(ingress_credits == 65, $sformatf("the cell returned its ingress credit (%0d)", ingress_credits));

    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
