// Scan shift driver and checker

module scan_shifter #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  localparam int COMPARED = 512;
  localparam int MOST = 16384;

  int   lengths [CHAINS];
  bit   inverting [CHAINS];
  int   cycles;
  int   shifts;
  bit   sent [CHAINS][MOST];
  bit   seen [CHAINS][MOST];
  logic [31:0] lfsr [CHAINS];

  initial begin
    scan_in = '0;
    done = 1'b0;
    failures = 0;
    cycles = 0;
    shifts = 0;
    wait (start);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift: FAIL no +length%0d", chain);
        value = 0;
        failures++;
      end
      lengths[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift: FAIL no +invert%0d", chain);
        failures++;
      end
      inverting[chain] = value != 0;
      lfsr[chain] = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
      if (lengths[chain] > cycles)
        cycles = lengths[chain];
    end
    cycles += COMPARED;
    if (cycles > MOST) begin
      $display("scan_shift: FAIL chains longer than %0d flops", MOST - COMPARED);
      failures++;
      done = 1'b1;
    end
  end

  // Drive and sample on the falling edge, away from the shift edge
  always @(negedge clk) begin
    if (start && !done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shifts] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] <= lfsr[chain][0];
        sent[chain][shifts] = lfsr[chain][0];
      end
      shifts++;
      if (shifts % 1024 == 0)
        $display("scan_shift: %0d of %0d shifts", shifts, cycles);
      if (shifts == cycles)
        finish();
    end
  end

  // Compare each chain's output with its input one chain length earlier
  task automatic finish();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      int wrong = 0;
      int found = -1;
      string outcome;
      string polarity = inverting[chain] ? "inverted" : "not inverted";
      for (int cycle = length; cycle < length + COMPARED; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverting[chain]))
          wrong++;
      if (wrong != 0) begin
        for (int delay = 0; delay <= cycles - COMPARED / 2 && found < 0; delay++) begin
          int same = 0;
          int opposite = 0;
          for (int cycle = delay; cycle < delay + COMPARED / 2; cycle++) begin
            same += int'(seen[chain][cycle] === sent[chain][cycle - delay]);
            opposite += int'(seen[chain][cycle] === !sent[chain][cycle - delay]);
          end
          if (same == COMPARED / 2 || opposite == COMPARED / 2)
            found = delay;
        end
        failures++;
        if (found < 0)
          outcome = "no shift count reproduces the input";
        else
          outcome = $sformatf("the input comes out after %0d shifts", found);
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong after %0d shifts (%s); %s", chain, wrong, COMPARED,
                 length, polarity, outcome);
      end else begin
        $display("scan_shift: chain %0d pass, %0d bits out after %0d shifts (%s)", chain, COMPARED, length, polarity);
      end
    end
    done = 1'b1;
  endtask

endmodule
