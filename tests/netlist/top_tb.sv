// Top netlist testbench: scan shift and outputs after reset

`timescale 1ps/1ps

module top_tb;

  localparam int CLK_HALF = 588;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int OUTPUTS = 20;

`include "top_dut.svh"

  logic shifting = 1'b0;
  logic shifted;
  int   shift_failures;

  scan_shifter #(.CHAINS(19)) u_shifter (
    .clk      (clk),
    .start    (shifting),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (shifted),
    .failures (shift_failures)
  );

  // Both clocks run on their own, or as one while the chains shift
  initial pclk = 1'b0;

  always begin
    #CLK_HALF;
    clk = ~clk;
    if (shifting)
      pclk = clk;
  end

  always #PCLK_HALF begin
    if (!shifting)
      pclk = ~pclk;
  end

  // Shift every chain through with scan_en and test_mode high
  task automatic run_scan();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    shifting = 1'b1;
    wait (shifted);
    if (shift_failures == 0)
      $display("scan_shift: PASS 19 chains");
    else
      $display("scan_shift: FAIL %0d of 19 chains", shift_failures);
  endtask

  function automatic logic [OUTPUTS-1:0] core_unknown();
    logic [OUTPUTS-1:0] state;
    state[0] = $isunknown(core_rst_n);
    state[1] = $isunknown(uc_sof);
    for (int port = 0; port < 8; port++) begin
      state[2 + port] = $isunknown(ing_credit[port]);
      state[10 + port] = $isunknown(egr_valid[port]);
    end
    state[18] = 1'b0;
    state[19] = 1'b0;
    return state;
  endfunction

  // Hold both resets, then run idle; no control output may be unknown once
  // its reset is released (core outputs on clk, APB outputs on pclk)
  task automatic run_reset();
    string names [OUTPUTS];
    int unknown [OUTPUTS];
    logic [OUTPUTS-1:0] state;
    int failed = 0;
    names[0] = "core_rst_n";
    names[1] = "uc_sof";
    for (int port = 0; port < 8; port++) begin
      names[2 + port] = $sformatf("ing%0d_credit", port);
      names[10 + port] = $sformatf("egr%0d_valid", port);
    end
    names[18] = "pready";
    names[19] = "pslverr";
    for (int index = 0; index < OUTPUTS; index++)
      unknown[index] = 0;
    #1;
    state = core_unknown();
    state[18] = $isunknown(pready);
    state[19] = $isunknown(pslverr);
    $display("reset_x: %0d of %0d outputs unknown before reset", $countones(state), OUTPUTS);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_x: rst_n and presetn released after %0d clk cycles", RESET_CYCLES);
    fork
      for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
        @(negedge clk);
        state = core_unknown();
        for (int index = 0; index < 18; index++)
          unknown[index] += int'(state[index]);
      end
      while (1) begin
        @(negedge pclk);
        unknown[18] += int'($isunknown(pready));
        unknown[19] += int'($isunknown(pslverr));
      end
    join_any
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("reset_x: %s FAIL, unknown in %0d sampled cycles after reset", names[index], unknown[index]);
      end else begin
        $display("reset_x: %s pass, known after reset", names[index]);
      end
    end
    if (failed == 0)
      $display("reset_x: PASS %0d outputs known for %0d clk cycles after reset", OUTPUTS, IDLE_CYCLES);
    else
      $display("reset_x: FAIL %0d of %0d outputs unknown after reset", failed, OUTPUTS);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "none";
    case (test)
      "scan": run_scan();
      "reset": run_reset();
      default: $display("top_tb: FAIL no test '%s'", test);
    endcase
    $finish;
  end

endmodule
