// Slice netlist testbench

`timescale 1ps/1ps

module slice_tb;

  localparam int HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] ing_beat = '0;
  logic [11:0]  ing_gid = '0;
  logic         ing_valid = 1'b0;
  logic         ing_credit;
  logic [127:0] egr_beat;
  logic         egr_valid;
  logic         egr_credit = 1'b0;
  logic [7:0]   arb_req;
  logic [7:0]   arb_gnt = '0;
  logic         arb_credit;
  logic [127:0] xbi_beat;
  logic [127:0] xbo_beat = '0;
  logic         xbo_valid = 1'b0;
  logic         slot_start = 1'b0;
  logic         csr_valid = 1'b0;
  logic         csr_write = 1'b0;
  logic [1:0]   csr_sel = '0;
  logic [11:0]  csr_addr = '0;
  logic [7:0]   csr_wdata = '0;
  logic [15:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  logic         shifting = 1'b0;
  logic         shifted;
  int           shift_failures;

  mre_slice dut (.*);

  scan_shifter #(.CHAINS(2)) u_shifter (
    .clk      (clk),
    .start    (shifting),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (shifted),
    .failures (shift_failures)
  );

  always #HALF_PERIOD clk = ~clk;

  // Shift every chain through with scan_en high
  task automatic run_scan();
    scan_en = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    shifting = 1'b1;
    wait (shifted);
    if (shift_failures == 0)
      $display("scan_shift: PASS 2 chains");
    else
      $display("scan_shift: FAIL %0d of 2 chains", shift_failures);
  endtask

  // Hold reset, then run idle with the spine's slot pulse; no control
  // output may be unknown once reset is released
  task automatic run_reset();
    int unknown [4];
    int known_from [4];
    string names [4] = '{"arb_req", "arb_credit", "ing_credit", "egr_valid"};
    logic [3:0] state;
    int failed = 0;
    for (int index = 0; index < 4; index++) begin
      unknown[index] = 0;
      known_from[index] = -1;
    end
    rst_n = 1'b0;
    #1;
    state = {$isunknown(arb_req), $isunknown(arb_credit), $isunknown(ing_credit), $isunknown(egr_valid)};
    $display("reset_x: %0d of 4 outputs unknown before reset", $countones(state));
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x: reset released after %0d cycles", RESET_CYCLES);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      slot_start = cycle % 4 == 3;
      state = {$isunknown(arb_req), $isunknown(arb_credit), $isunknown(ing_credit), $isunknown(egr_valid)};
      for (int index = 0; index < 4; index++) begin
        if (state[3 - index]) begin
          unknown[index]++;
          known_from[index] = -1;
        end else if (known_from[index] < 0) begin
          known_from[index] = cycle;
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("reset_x: %s FAIL, unknown in %0d of %0d cycles after reset%s", names[index], unknown[index],
                 IDLE_CYCLES, known_from[index] < 0 ? ", still at the end" : "");
      end else begin
        $display("reset_x: %s pass, known in all %0d cycles after reset", names[index], IDLE_CYCLES);
      end
    end
    if (failed == 0)
      $display("reset_x: PASS 4 outputs known after reset");
    else
      $display("reset_x: FAIL %0d of 4 outputs unknown after reset", failed);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "none";
    case (test)
      "scan": run_scan();
      "reset": run_reset();
      default: $display("slice_tb: FAIL no test '%s'", test);
    endcase
    $finish;
  end

endmodule
