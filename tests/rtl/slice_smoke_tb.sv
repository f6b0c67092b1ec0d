// Slice smoke test

module slice_smoke_tb;

  import mre_pkg::EGRESS_DEPTH;

  // Egress port of the slice under test; the other seven are checked at the crossbar
  localparam int SELF = 3;
  localparam int MAX_CELLS = 64;
  localparam int STORE_CREDITS = 64;
  localparam int DOWNSTREAM_CREDITS = 6;
  localparam int TIMEOUT_CYCLES = 20000;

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
  logic [7:0]   arb_gnt;
  logic         arb_credit;
  logic [127:0] xbi_beat;
  logic [127:0] xbo_beat;
  logic         xbo_valid;
  logic         slot_start;
  logic         csr_valid = 1'b0;
  logic         csr_write = 1'b0;
  logic [1:0]   csr_sel = '0;
  logic [11:0]  csr_addr = '0;
  logic [7:0]   csr_wdata = '0;
  logic [15:0]  csr_rdata;
  logic [1:0]   scan_out;

  always #0.588 clk = !clk;

  mre_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_beat   (ing_beat),
    .ing_gid    (ing_gid),
    .ing_valid  (ing_valid),
    .ing_credit (ing_credit),
    .egr_beat   (egr_beat),
    .egr_valid  (egr_valid),
    .egr_credit (egr_credit),
    .arb_req    (arb_req),
    .arb_gnt    (arb_gnt),
    .arb_credit (arb_credit),
    .xbi_beat   (xbi_beat),
    .xbo_beat   (xbo_beat),
    .xbo_valid  (xbo_valid),
    .slot_start (slot_start),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_sel    (csr_sel),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  int failures = 0;
  int cycle = 0;
  logic [15:0] unused_rdata;

  task automatic fail(input string message);
    $display("SMOKE ERROR at cycle %0d: %s", cycle, message);
    failures++;
    if (failures == 20) begin
      $display("SMOKE FAIL: stopped after %0d errors", failures);
      $fatal(1, "smoke test failed");
    end
  endtask

  // Move the stimulus to just after a clock edge, so that no sampling process races with it
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Spine: slot counter, request station, grant register, crossbar stations
  logic         spine_reset_q = 1'b1;
  logic [1:0]   spine_cycle_q = '0;
  int           slot_q = 0;
  logic         slot_start_q = 1'b0;
  logic [7:0]   request_q = '0;
  logic [7:0]   grant_q = '0;
  logic [127:0] in_q;
  logic [127:0] out_q;
  logic         out_valid_q = 1'b0;
  logic         credit_in_q = 1'b0;
  int           egress_credit_q = EGRESS_DEPTH;

  assign slot_start = slot_start_q;
  assign arb_gnt = grant_q;
  assign xbo_beat = out_q;
  assign xbo_valid = out_valid_q;

  // Hold egress 5 in odd slots and egress 6 in every third, so that heads split
  function automatic logic [7:0] allowed(input int slot, input int credit);
    logic [7:0] mask;
    mask = 8'hff;
    if (slot % 2 == 1)
      mask[5] = 1'b0;
    if (slot % 3 == 0)
      mask[6] = 1'b0;
    if (credit < 4)
      mask[SELF] = 1'b0;
    return mask;
  endfunction

  logic [7:0] grant_next;
  assign grant_next = request_q & allowed(slot_q, egress_credit_q);

  always @(posedge clk) begin
    spine_reset_q <= !rst_n;
    if (spine_reset_q) begin
      spine_cycle_q <= '0;
      slot_q <= 0;
      slot_start_q <= 1'b0;
      request_q <= '0;
      grant_q <= '0;
      out_valid_q <= 1'b0;
      credit_in_q <= 1'b0;
      egress_credit_q <= EGRESS_DEPTH;
    end else begin
      spine_cycle_q <= spine_cycle_q + 2'd1;
      slot_start_q <= spine_cycle_q == 2'd2;
      if (spine_cycle_q == 2'd3)
        slot_q <= slot_q + 1;
      if (spine_cycle_q == 2'd0)
        request_q <= arb_req;
      if (spine_cycle_q == 2'd1)
        grant_q <= grant_next;
      in_q <= xbi_beat;
      out_q <= in_q;
      out_valid_q <= grant_q[SELF];
      credit_in_q <= arb_credit;
      egress_credit_q <= egress_credit_q + int'(credit_in_q) - ((spine_cycle_q == 2'd1 && grant_next[SELF]) ? 4 : 0);
    end
  end

  // Scoreboard of the cells sent, in order
  logic [127:0] cell_beat [MAX_CELLS][4];
  logic [7:0]   cell_remaining [MAX_CELLS];
  int           cells_sent = 0;
  int           front = 0;
  int           copy_cell = 0;
  int           copies = 0;
  int           egress_cells [$];
  int           egress_beat = 0;
  int           egress_beats = 0;
  int           split_grants = 0;
  int           credit_stalls = 0;

  always @(posedge clk) begin
    if (!spine_reset_q) begin
      cycle <= cycle + 1;

      // Check the beats that cross under the grant held
      if (grant_q != 8'd0 && in_q !== cell_beat[copy_cell][(int'(spine_cycle_q) + 2) % 4])
        fail($sformatf("cell %0d beat %0d crosses as %h", copy_cell, (int'(spine_cycle_q) + 2) % 4, in_q));

      // Check the request against the oldest unfinished cell, then take the grant
      if (spine_cycle_q == 2'd1 && request_q != 8'd0) begin
        while (front < cells_sent && cell_remaining[front] == 8'd0)
          front++;
        if (front >= cells_sent) begin
          fail($sformatf("request %b with no cell waiting", request_q));
        end else if (request_q !== cell_remaining[front]) begin
          fail($sformatf("cell %0d requests %b, expected %b", front, request_q, cell_remaining[front]));
        end else begin
          copy_cell = front;
          cell_remaining[front] = cell_remaining[front] & ~grant_next;
          copies += $countones(grant_next);
          split_grants += int'(grant_next != request_q);
          credit_stalls += int'(request_q[SELF] && !grant_next[SELF] && egress_credit_q < 4);
          if (grant_next[SELF])
            egress_cells.push_back(front);
        end
      end

      // Check the copies on the slice's own egress port
      if (egr_valid) begin
        if (egress_cells.size() == 0) begin
          fail("egress beat with no copy granted");
        end else begin
          if (egr_beat !== cell_beat[egress_cells[0]][egress_beat])
            fail($sformatf("egress beat %0d of cell %0d is %h", egress_beat, egress_cells[0], egr_beat));
          egress_beats++;
          egress_beat++;
          if (egress_beat == 4) begin
            egress_beat = 0;
            void'(egress_cells.pop_front());
          end
        end
      end
    end
  end

  // Downstream receiver: a few credits at first, then one per beat, at most one in each interval
  int downstream_owed = 0;
  int downstream_interval = 2;
  int downstream_given = 0;
  int downstream_received = 0;

  always @(posedge clk) begin
    if (spine_reset_q) begin
      downstream_owed = DOWNSTREAM_CREDITS;
      egr_credit <= 1'b0;
    end else begin
      if (egr_valid) begin
        downstream_owed++;
        downstream_received++;
        if (downstream_received > downstream_given)
          fail("egress beat sent without a credit");
      end
      if (egr_credit)
        downstream_given++;
      egr_credit <= 1'b0;
      if (downstream_owed > 0 && cycle % downstream_interval == 0) begin
        egr_credit <= 1'b1;
        downstream_owed--;
      end
    end
  end

  // Upstream credits
  int ingress_credits = 0;
  int credits_returned = 0;
  int first_credit_cycle = -1;
  int last_credit_cycle = -1;

  always @(posedge clk) begin
    if (!spine_reset_q && ing_credit) begin
      ingress_credits++;
      credits_returned++;
      if (first_credit_cycle < 0)
        first_credit_cycle = cycle;
      last_credit_cycle = cycle;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > TIMEOUT_CYCLES) begin
      $display("SMOKE FAIL: timeout");
      $fatal(1, "timeout");
    end
  end

  // Send one cell; the valid stays high so that the next cell can follow at once
  task automatic send_cell(input logic [11:0] gid, input logic [7:0] bitmap, input int gap);
    int index;
    while (ingress_credits == 0) begin
      step();
      ing_valid = 1'b0;
    end
    ingress_credits--;
    index = cells_sent;
    for (int beat = 0; beat < 4; beat++)
      cell_beat[index][beat] = {$urandom, $urandom, $urandom, $urandom};
    cell_remaining[index] = bitmap;
    cells_sent++;
    for (int beat = 0; beat < 4; beat++) begin
      step();
      ing_valid = 1'b1;
      ing_beat = cell_beat[index][beat];
      ing_gid = beat == 0 ? gid : ~gid;
      for (int idle = 0; idle < gap && beat < 3; idle++) begin
        step();
        ing_valid = 1'b0;
        ing_beat = ~cell_beat[index][beat];
      end
    end
  endtask

  task automatic stop_ingress();
    step();
    ing_valid = 1'b0;
  endtask

  // Wait until every cell has left and every copy has come out
  task automatic drain(input string label);
    int waited;
    int open_cells;
    stop_ingress();
    waited = 0;
    forever begin
      open_cells = 0;
      for (int index = 0; index < cells_sent; index++)
        open_cells += int'(cell_remaining[index] != 8'd0);
      if (open_cells == 0 && egress_cells.size() == 0 && credits_returned == STORE_CREDITS + cells_sent)
        break;
      if (waited == 2000) begin
        fail($sformatf("%s: %0d cells, %0d copies to the egress port and %0d credits still open",
                       label, open_cells, egress_cells.size(), STORE_CREDITS + cells_sent - credits_returned));
        break;
      end
      step();
      waited++;
    end
    $display("%s: %0d cells, %0d copies, %0d egress beats, %0d credits", label, cells_sent, copies,
             egress_beats, credits_returned);
  endtask

  // One register-bus operation; the result is taken twelve cycles after csr_valid
  task automatic csr_access(input logic write, input logic [1:0] sel, input logic [11:0] addr,
                            input logic [7:0] wdata, output logic [15:0] rdata);
    step();
    csr_valid = 1'b1;
    csr_write = write;
    csr_sel = sel;
    csr_addr = addr;
    csr_wdata = wdata;
    step();
    csr_valid = 1'b0;
    csr_write = 1'b0;
    csr_sel = ~sel;
    csr_addr = ~addr;
    csr_wdata = ~wdata;
    repeat (11)
      step();
    rdata = csr_rdata;
  endtask

  task automatic write_group(input logic [11:0] gid, input logic [7:0] bitmap);
    logic [15:0] unused;
    csr_access(1'b1, 2'd0, gid, bitmap, unused);
  endtask

  task automatic expect_read(input logic [1:0] sel, input logic [11:0] addr, input logic [15:0] expected,
                             input string label);
    logic [15:0] value;
    csr_access(1'b0, sel, addr, 8'd0, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", label, value, expected));
  endtask

  task automatic arm(input logic [2:0] setting);
    logic [15:0] unused;
    csr_access(1'b1, 2'd2, 12'd0, {5'd0, setting}, unused);
  endtask

  initial begin
    $display("reset");
    repeat (6)
      step();
    rst_n = 1'b1;

    // Fill the table: three groups share one word
    $display("table writes and read-back");
    write_group(12'h012, 8'b0000_1001);
    write_group(12'h01f, 8'b1110_1000);
    write_group(12'h010, 8'b0010_0110);
    write_group(12'habc, 8'b1111_1111);
    write_group(12'h7f3, 8'b0000_0000);
    write_group(12'h7f4, 8'b0100_0000);
    expect_read(2'd0, 12'h012, 16'h0009, "group 012");
    expect_read(2'd0, 12'h01f, 16'h00e8, "group 01f");
    expect_read(2'd0, 12'h010, 16'h0026, "group 010");
    expect_read(2'd0, 12'habc, 16'h00ff, "group abc");
    expect_read(2'd0, 12'h7f3, 16'h0000, "group 7f3");
    expect_read(2'd0, 12'h7f4, 16'h0040, "group 7f4");
    expect_read(2'd3, 12'h000, 16'h0000, "select 3");

    // The store's credits come back once after reset, in consecutive cycles
    if (credits_returned != STORE_CREDITS || last_credit_cycle - first_credit_cycle != STORE_CREDITS - 1)
      fail($sformatf("%0d credits after reset, cycles %0d to %0d", credits_returned, first_credit_cycle,
                     last_credit_cycle));

    // Send cells back to back, with gaps, and to an empty group
    $display("cells end to end");
    send_cell(12'h012, 8'b0000_1001, 0);
    send_cell(12'h01f, 8'b1110_1000, 0);
    send_cell(12'h010, 8'b0010_0110, 2);
    send_cell(12'habc, 8'b1111_1111, 0);
    send_cell(12'h7f3, 8'b0000_0000, 0);
    send_cell(12'h7f4, 8'b0100_0000, 1);
    send_cell(12'h012, 8'b0000_1001, 0);
    send_cell(12'habc, 8'b1111_1111, 0);
    send_cell(12'h01f, 8'b1110_1000, 0);
    send_cell(12'h010, 8'b0010_0110, 0);
    send_cell(12'habc, 8'b1111_1111, 3);
    send_cell(12'h7f3, 8'b0000_0000, 0);
    drain("traffic");

    // Send a burst to every egress, so that the egress port runs out of credit
    $display("burst to every egress");
    downstream_interval = 6;
    for (int count = 0; count < 10; count++)
      send_cell(12'habc, 8'b1111_1111, 0);
    drain("burst");
    downstream_interval = 2;
    if (credit_stalls == 0)
      fail("the burst never stalled on egress credit");

    // A single error in the payload and one in the bitmap are corrected and counted
    $display("single errors");
    arm(3'b001);
    send_cell(12'habc, 8'b1111_1111, 0);
    drain("payload single");
    arm(3'b011);
    send_cell(12'h01f, 8'b1110_1000, 0);
    drain("bitmap single");
    expect_read(2'd1, 12'h000, 16'd2, "corrected count");
    expect_read(2'd1, 12'h001, 16'd0, "uncorrectable count");

    // A double error leaves with no copy
    $display("double errors");
    arm(3'b101);
    send_cell(12'habc, 8'b0000_0000, 0);
    send_cell(12'h012, 8'b0000_1001, 0);
    drain("payload double");
    arm(3'b111);
    send_cell(12'h01f, 8'b0000_0000, 0);
    drain("bitmap double");
    expect_read(2'd1, 12'h000, 16'd2, "corrected count");
    expect_read(2'd1, 12'h001, 16'd2, "uncorrectable count");

    // Clear the counters one at a time
    $display("counter clears");
    csr_access(1'b1, 2'd1, 12'h000, 8'd0, unused_rdata);
    expect_read(2'd1, 12'h000, 16'd0, "corrected count after clear");
    expect_read(2'd1, 12'h001, 16'd2, "uncorrectable count before clear");
    csr_access(1'b1, 2'd1, 12'h001, 8'd0, unused_rdata);
    expect_read(2'd1, 12'h001, 16'd0, "uncorrectable count after clear");

    // Arming and disarming leaves the next cell clean
    arm(3'b101);
    arm(3'b000);
    send_cell(12'habc, 8'b1111_1111, 0);
    drain("disarmed");
    expect_read(2'd1, 12'h000, 16'd0, "corrected count after disarm");
    expect_read(2'd1, 12'h001, 16'd0, "uncorrectable count after disarm");

    if (failures == 0) begin
      $display("%0d cells, %0d copies, %0d beats at the egress port, %0d split grants, %0d credit stalls",
               cells_sent, copies, egress_beats, split_grants, credit_stalls);
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", failures);
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

endmodule
