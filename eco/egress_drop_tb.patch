--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -309,6 +309,28 @@
   bit  apb_checks = 1'b0;
   real apb_done_time = 0.0;
 
+  // Egress drop model. A write to EGRESS_DROP can reach the core's register
+  // at any time between the call and pready, and a slot whose grants are
+  // decided after pready uses it. A bit being set may therefore act from the
+  // call on, and a bit being cleared may still act up to DROP_SETTLE cycles
+  // (three slots) after pready. A copy to egress N may be missing only if
+  // its cell was in the store at some time in that window. It must not
+  // arrive if its cell entered DROP_SETTLE cycles or more after the pready
+  // of the set and the copy started before the clear was called.
+  localparam logic [15:0] ADDR_EGRESS_DROP = 16'h0004;
+  localparam int DROP_SETTLE = 12;
+  localparam int NEVER = 32'h7FFF_FFFF;
+
+  logic [7:0] drop_value = 8'h00;
+  int         drop_until [PORTS] = '{default: -1};
+  int         drop_sure_from [PORTS][$];
+  int         drop_sure_to [PORTS][$];
+  logic [7:0] cell_drop_ok [MAX_CELLS];
+  int         cell_left [MAX_CELLS];
+  int         credit_cycles [PORTS][$];
+  bit         credit_log = 1'b0;
+  string      run_names [$];
+
   // ------------------------------------------------------------------
   // Cells
 
@@ -333,6 +355,8 @@
     cell_sent[index] = -1;
     cell_first[index] = -1;
     cell_last[index] = -1;
+    cell_drop_ok[index] = 8'h00;
+    cell_left[index] = -1;
     return index;
   endfunction
 
@@ -361,6 +385,8 @@
   function automatic bit optional_at(int index, int egress);
     logic [7:0] differ;
     differ = cell_map[index] ^ cell_other_map[index];
+    if (cell_drop_ok[index][egress])
+      return 1'b1;
     return cell_either[index] && differ[egress];
   endfunction
 
@@ -386,6 +412,10 @@
     end else begin
       cell_map[index] = table_value[group];
     end
+    // A copy to an egress whose drop may be in effect can be discarded
+    for (int e = 0; e < PORTS; e++)
+      if (drop_open(e))
+        cell_drop_ok[index][e] = 1'b1;
     // With SRAM bit flips every stored cell carries one correctable error
     if (flip_bits.size() > 0)
       exp_corr[port]++;
@@ -487,6 +517,66 @@
         fail($sformatf("egress %0d: copy of cell %0d was granted in a slot held by uc_hold (sampled in cycle %0d as %02h)",
                        egress, index, sample, slot_hold[offset / 4]));
     end
+
+    drop_check_copy(egress, index, start);
+  endfunction
+
+  // ------------------------------------------------------------------
+  // Egress drop checks
+
+  function automatic bit drop_open(int egress);
+    return cycle <= drop_until[egress];
+  endfunction
+
+  function automatic void drop_check_copy(int egress, int index, int start);
+    for (int k = 0; k < drop_sure_from[egress].size(); k++)
+      if (cell_sent[index] >= drop_sure_from[egress][k]
+          && (start <= drop_sure_to[egress][k] || (cell_left[index] >= 0 && cell_left[index] <= drop_sure_to[egress][k])))
+        fail($sformatf("egress %0d: copy of cell %0d from ingress %0d (entered cycle %0d, started %0d) was granted while the egress was dropped from cycle %0d",
+                       egress, index, cell_port[index], cell_sent[index], start, drop_sure_from[egress][k]));
+  endfunction
+
+  // Cells within the window of a set may lose their copy
+  function automatic void drop_mark_stored(int egress);
+    int index;
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < pair_q[p][egress].size(); k++) begin
+        index = pair_q[p][egress][k];
+        if (cell_left[index] >= 0 || optional_at(index, egress))
+          continue;
+        cell_drop_ok[index][egress] = 1'b1;
+        copies_missing--;
+      end
+  endfunction
+
+  // Bits that may be missing from a copy set are those of cell_drop_ok
+  function automatic bit drop_fits(int index, logic [7:0] got, logic [7:0] map);
+    return (got & ~map) == 8'h00 && ((got ^ map) & ~cell_drop_ok[index]) == 8'h00;
+  endfunction
+
+  // A core reset clears EGRESS_DROP
+  function automatic void drop_reset();
+    drop_value = 8'h00;
+    for (int e = 0; e < PORTS; e++) begin
+      drop_until[e] = -1;
+      if (drop_sure_to[e].size() > 0 && drop_sure_to[e][$] == NEVER)
+        drop_sure_to[e][$] = cycle;
+    end
+  endfunction
+
+  // Cells leave their store in order, so the credits after the 64 of a
+  // reset name the cell that left. A credit can lag its cell's departure,
+  // which only widens the cell's stay.
+  function automatic void track_leaves();
+    int position;
+    for (int p = 0; p < PORTS; p++)
+      if (credit_now[p]) begin
+        if (credit_log)
+          credit_cycles[p].push_back(cycle);
+        position = up_pulses[p] - STORE_CELLS - 1;
+        if (position >= 0 && position < sent_cells[p].size())
+          cell_left[sent_cells[p][position]] = cycle;
+      end
   endfunction
 
   // ------------------------------------------------------------------
@@ -512,6 +602,7 @@
       end
       watch_slots();
       watch_ingress_credits();
+      track_leaves();
       serve_egresses();
       drive_ingresses();
       for (int p = 0; p < PORTS; p++)
@@ -581,6 +672,7 @@
       exp_corr[p] = 0;
       exp_uncorr[p] = 0;
     end
+    drop_reset();
   endfunction
 
   function automatic void leave_reset();
@@ -1230,6 +1322,13 @@
       if (cell_state[c] != CELL_STORED && cell_state[c] != CELL_DONE)
         continue;
       got = cell_got[c];
+      if (cell_drop_ok[c] != 8'h00 && !cell_drop[c]) begin
+        if (!drop_fits(c, got, cell_map[c]) && !(cell_either[c] && drop_fits(c, got, cell_other_map[c])))
+          fail($sformatf("cell %0d from ingress %0d was copied to %02h, expected %02h%s less any of %02h", c,
+                         cell_port[c], got, cell_map[c],
+                         cell_either[c] ? $sformatf(" or %02h", cell_other_map[c]) : "", cell_drop_ok[c]));
+        continue;
+      end
       if (cell_drop[c] && got != 8'h00)
         fail($sformatf("cell %0d from ingress %0d had an uncorrectable error but was copied to %02h",
                        c, cell_port[c], got));
@@ -1996,7 +2095,7 @@
     end
 
     progress("unmapped addresses");
-    unmapped.push_back(16'h0004);
+    unmapped.push_back(16'h0008);
     unmapped.push_back(16'h00FC);
     unmapped.push_back(16'h0120);
     unmapped.push_back(16'h01FC);
@@ -2731,6 +2830,818 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Egress drop: helpers for the drop runs
+
+  // Write EGRESS_DROP and move the windows of the bits that change
+  task automatic drop_write(logic [7:0] value);
+    logic [7:0] rising;
+    logic [7:0] falling;
+    logic [7:0] closed;
+    logic [31:0] read_data;
+    logic [31:0] draw;
+    bit error;
+    bit cut;
+    int done;
+    rising = value & ~drop_value;
+    falling = drop_value & ~value;
+    closed = 8'h00;
+    for (int e = 0; e < PORTS; e++) begin
+      if (rising[e]) begin
+        drop_until[e] = NEVER;
+        drop_mark_stored(e);
+      end
+      if (falling[e] && drop_sure_to[e].size() > 0 && drop_sure_to[e][$] == NEVER) begin
+        drop_sure_to[e][$] = cycle;
+        closed[e] = 1'b1;
+      end
+    end
+    draw = random32();
+    apb_xfer(ADDR_EGRESS_DROP, 1'b1, {draw[31:8], value}, read_data, error, cut);
+    done = cycle;
+    apb_idle();
+    if (error)
+      fail($sformatf("EGRESS_DROP write of %02h ended with pslverr", value));
+
+    // A refused write leaves the register as it was
+    for (int e = 0; e < PORTS; e++)
+      if (error) begin
+        if (rising[e])
+          drop_until[e] = done;
+        if (closed[e])
+          drop_sure_to[e][$] = NEVER;
+      end else begin
+        if (rising[e]) begin
+          drop_sure_from[e].push_back(done + DROP_SETTLE);
+          drop_sure_to[e].push_back(NEVER);
+        end
+        if (falling[e])
+          drop_until[e] = done + DROP_SETTLE;
+      end
+    if (error) begin
+      progress($sformatf("EGRESS_DROP write of %02h refused in cycle %0d", value, done));
+    end else begin
+      drop_value = value;
+      progress($sformatf("EGRESS_DROP written %02h, pready in cycle %0d", value, done));
+    end
+  endtask
+
+  // Start the write a number of quarter cycles after a uc_sof, so that the
+  // register changes at different points of the slot
+  task automatic drop_write_at(logic [7:0] value, int quarters);
+    do
+      @(negedge clk);
+    while (uc_sof !== 1'b1);
+    #(quarters * quarter_ns);
+    drop_write(value);
+  endtask
+
+  task automatic drop_check(string what);
+    reg_check(ADDR_EGRESS_DROP, {24'h0, drop_value}, $sformatf("%s: EGRESS_DROP", what));
+  endtask
+
+  // Copies to an egress that must still arrive
+  function automatic int copies_owed(int egress);
+    int owed;
+    owed = 0;
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < pair_q[p][egress].size(); k++)
+        if (!optional_at(pair_q[p][egress][k], egress))
+          owed++;
+    return owed;
+  endfunction
+
+  // Every cell sent has left its store and every credit is back, while
+  // copies may still wait in the egress buffers
+  task automatic wait_left(int limit, string what);
+    int start;
+    start = cycle;
+    @(negedge clk);
+    do begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        stalled_what = what;
+        wait (finishing);
+      end
+    end while (cells_unsent > 0 || !credits_back());
+  endtask
+
+  task automatic pick_one_groups();
+    /* verilator unroll_disable */
+    for (int e = 0; e < PORTS; e++) begin
+      one_group[e] = pick_group();
+      table_write(one_group[e], 8'h01 << e);
+    end
+  endtask
+
+  task automatic pick_traffic_groups(int count, logic [7:0] always_set, logic [7:0] never_set);
+    int group;
+    logic [7:0] map;
+    traffic_groups.delete();
+    /* verilator unroll_disable */
+    for (int k = 0; k < count; k++) begin
+      group = pick_group();
+      do
+        map = (8'(random32()) | always_set) & ~never_set;
+      while (map == 8'h00);
+      table_write(group, map);
+      traffic_groups.push_back(group);
+    end
+  endtask
+
+  // Every downstream stops draining and ingress P sends fanout-1 cells to
+  // egress P, more than its buffer holds. The engine must then spend exactly
+  // the credits returned so far: fewer means that its count lost credits,
+  // more would be a beat sent with no credit.
+  task automatic check_credit_use(string what);
+    int cells;
+    progress($sformatf("%s: every downstream stops, each egress must spend exactly its credits", what));
+    for (int e = 0; e < PORTS; e++)
+      ds_drain_pct[e] = 0;
+    /* verilator unroll_disable */
+    for (int p = 0; p < PORTS; p++) begin
+      cells = ds_capacity[p] / 4 + 3;
+      /* verilator unroll_disable */
+      for (int k = 0; k < cells; k++)
+        void'(send_cell(p, one_group[p], random_range(0, 3)));
+    end
+    wait_entered(4000, what);
+    wait_slots(60);
+    /* verilator unroll_disable */
+    for (int e = 0; e < PORTS; e++)
+      if (ds_received[e] != ds_given[e] || ds_owed[e] != 0)
+        fail($sformatf("%s: egress %0d sent %0d beats on %0d credits (%0d unreturned) with copies waiting", what,
+                       e, ds_received[e], ds_given[e], ds_owed[e]));
+    for (int e = 0; e < PORTS; e++)
+      ds_drain_pct[e] = 100;
+    wait_delivered(4000, what);
+  endtask
+
+  // The head wait bounds of headwait with dropped egresses, whose grants
+  // the bench cannot see. A cell's visible copies must keep the spread
+  // bound. The bound on its last copy chains from the previous cell of its
+  // ingress: from that cell's last copy if all its copies are visible, else
+  // from that cell's own bound, which its hidden last grant also meets.
+  // The phase must start with every queue empty.
+  function automatic void check_head_waits_dropped(int from_cycle, logic [7:0] dropped, string what);
+    int index;
+    int bound;
+    int previous;
+    int limit;
+    int spread;
+    int worst_spread;
+    int checked;
+    worst_spread = 0;
+    checked = 0;
+    /* verilator unroll_disable */
+    for (int p = 0; p < PORTS; p++) begin
+      previous = -1;
+      /* verilator unroll_disable */
+      for (int k = 0; k < sent_cells[p].size(); k++) begin
+        index = sent_cells[p][k];
+        if (cell_sent[index] < from_cycle)
+          continue;
+        limit = cell_sent[index] + HEAD_AFTER_ARRIVAL;
+        if (previous >= 0 && previous + HEAD_AFTER_PREVIOUS > limit)
+          limit = previous + HEAD_AFTER_PREVIOUS;
+        bound = limit;
+        if (cell_got[index] != 8'h00) begin
+          checked++;
+          spread = cell_last[index] - cell_first[index];
+          if (spread > worst_spread)
+            worst_spread = spread;
+          if (spread > SPREAD_LIMIT)
+            fail($sformatf("%s: cell %0d from ingress %0d: copies spread over %0d cycles, the bound is %0d", what,
+                           index, p, spread, SPREAD_LIMIT));
+          if (cell_last[index] > limit)
+            fail($sformatf("%s: cell %0d from ingress %0d: last copy in cycle %0d, later than the bound %0d", what,
+                           index, p, cell_last[index], limit));
+          if ((cell_map[index] & dropped) == 8'h00)
+            bound = cell_last[index];
+        end
+        previous = bound;
+      end
+    end
+    progress($sformatf("%s: %0d cells checked, widest copy spread %0d cycles", what, checked, worst_spread));
+  endfunction
+
+  // Count the copies that a window allowed to be discarded and those that
+  // had to be: a cell that entered after the drop acted and left before its
+  // clear was called can have had no copy there
+  function automatic void drop_summary();
+    int allowed;
+    int discarded;
+    int required;
+    bit must;
+    allowed = 0;
+    discarded = 0;
+    required = 0;
+    /* verilator unroll_disable */
+    for (int c = 0; c < cell_count; c++) begin
+      if ((cell_state[c] != CELL_STORED && cell_state[c] != CELL_DONE) || cell_drop[c])
+        continue;
+      for (int e = 0; e < PORTS; e++) begin
+        if (!cell_map[c][e])
+          continue;
+        if (cell_drop_ok[c][e]) begin
+          allowed++;
+          if (!cell_got[c][e])
+            discarded++;
+        end
+        must = 1'b0;
+        for (int k = 0; k < drop_sure_from[e].size(); k++)
+          if (cell_sent[c] >= drop_sure_from[e][k] && cell_left[c] >= 0 && cell_left[c] <= drop_sure_to[e][k])
+            must = 1'b1;
+        if (must) begin
+          required++;
+          if (cell_got[c][e])
+            fail($sformatf("cell %0d from ingress %0d reached egress %0d, which was dropped for all its stay", c,
+                           cell_port[c], e));
+        end
+      end
+    end
+    progress($sformatf("%0d copies were allowed to be discarded, %0d were, %0d had to be", allowed, discarded,
+                       required));
+  endfunction
+
+  // ------------------------------------------------------------------
+  // dropstall: a downstream that stops returning credit stalls the stream
+  // until its egress is dropped
+
+  task automatic test_dropstall();
+    int target;
+    int broadcast;
+    int start;
+    int pulses [PORTS];
+    int beats;
+    int fill;
+    power_on_reset();
+    target = random_range(0, 7);
+    pick_one_groups();
+    broadcast = pick_group();
+    table_write(broadcast, 8'hFF);
+    pick_traffic_groups(6, 8'h01 << target, 8'h00);
+    drop_check("after reset");
+
+    progress($sformatf("egress %0d stops returning credit under a stream that needs it", target));
+    ds_drain_pct[target] = 0;
+    random_ports(10, 5);
+    traffic_on = 1'b1;
+    fill_store($sformatf("egress %0d stalled", target));
+
+    progress($sformatf("stream stalled, egress %0d dropped", target));
+    for (int p = 0; p < PORTS; p++)
+      pulses[p] = up_pulses[p];
+    beats = ds_received[target];
+    drop_write(8'h01 << target);
+    drop_check("after the drop");
+    // A head waits at most eight slots once its egresses are dropped or
+    // not full, so every ingress sends a cell in eight slots or fewer
+    wait_slots(100);
+    /* verilator unroll_disable */
+    for (int p = 0; p < PORTS; p++)
+      if (up_pulses[p] - pulses[p] < 100 / 8 - 2)
+        fail($sformatf("ingress %0d: %0d credits in 100 slots after the drop, the stream still stalls", p,
+                       up_pulses[p] - pulses[p]));
+    traffic_on = 1'b0;
+    wait_left(8000, $sformatf("drain with egress %0d dropped", target));
+    wait_slots(20);
+    /* verilator unroll_disable */
+    for (int e = 0; e < PORTS; e++)
+      if (e != target && copies_owed(e) != 0)
+        fail($sformatf("egress %0d: %0d copies missing after the drain", e, copies_owed(e)));
+    if (ds_received[target] != beats)
+      fail($sformatf("egress %0d: %0d beats while its downstream returned no credit", target,
+                     ds_received[target] - beats));
+    progress($sformatf("drained, %0d copies to egress %0d wait for credit in the engine", copies_owed(target),
+                       target));
+
+    progress($sformatf("random multicast with egress %0d dropped and full, head wait bounds", target));
+    pick_traffic_groups(4, 8'h01 << target, 8'h00);
+    for (int k = 0; k < 4; k++)
+      traffic_groups.push_back(traffic_groups[k]);
+    random_ports(60, 10);
+    start = cycle;
+    traffic_on = 1'b1;
+    wait_slots(300);
+    random_ports(5, 0);
+    wait_slots(150);
+    traffic_on = 1'b0;
+    wait_left(8000, "random multicast with a dropped egress");
+    wait_slots(20);
+    check_head_waits_dropped(start, 8'h01 << target, "dropped and full egress");
+
+    progress($sformatf("broadcast saturation with egress %0d dropped", target));
+    traffic_groups.delete();
+    traffic_groups.push_back(broadcast);
+    random_ports(0, 0);
+    window_beats = 0;
+    window_start = cycle + 4 * 50;
+    window_end = window_start + 4 * 200;
+    traffic_on = 1'b1;
+    while (cycle <= window_end)
+      @(posedge clk);
+    traffic_on = 1'b0;
+    fill = window_beats * 100 / ((PORTS - 1) * 4 * 200);
+    progress($sformatf("%0d beats in the window, fill %0d%% of the egresses not dropped", window_beats, fill));
+    if (fill < 95)
+      fail($sformatf("egress fill %0d%% with egress %0d dropped is below 95%%", fill, target));
+    wait_left(8000, "saturation with a dropped egress");
+
+    progress($sformatf("downstream of egress %0d resumes, the copies granted before the drop arrive", target));
+    ds_drain_pct[target] = 100;
+    wait_delivered(4000, "copies granted before the drop");
+
+    progress($sformatf("EGRESS_DROP cleared, egress %0d serves again", target));
+    drop_write(8'h00);
+    drop_check("after the clear");
+    wait_slots(4);
+    check_credit_use("after the clear");
+    pick_traffic_groups(6, 8'h01 << target, 8'h00);
+    random_ports(20, 5);
+    traffic_on = 1'b1;
+    wait_slots(150);
+    traffic_on = 1'b0;
+    drop_summary();
+  endtask
+
+  // ------------------------------------------------------------------
+  // dropmid: EGRESS_DROP set and cleared while cells stream
+
+  task automatic test_dropmid();
+    int target;
+    logic [7:0] value;
+    for (int e = 0; e < PORTS; e++)
+      ds_capacity[e] = random_range(4, 32);
+    power_on_reset();
+    pick_one_groups();
+    program_traffic_groups(24, 1'b1);
+
+    // The writes start at every quarter cycle of a slot in turn, and pclk
+    // drifts against clk. Under the light load of the first six rounds cells
+    // stay briefly, so many enter and leave while the drop is surely in
+    // effect. Under the heavy load of the last six the queues are full and
+    // copies wait for credit when the setting changes.
+    progress("light load");
+    for (int p = 0; p < PORTS; p++)
+      up_gap_pct[p] = random_range(94, 97);
+    for (int e = 0; e < PORTS; e++)
+      ds_drain_pct[e] = random_range(80, 100);
+    traffic_on = 1'b1;
+    wait_slots(50);
+    /* verilator unroll_disable */
+    for (int round = 0; round < 12; round++) begin
+      if (round == 6) begin
+        progress("heavy load");
+        random_ports(30, 15);
+        for (int e = 0; e < PORTS; e++)
+          ds_drain_pct[e] = random_range(55, 100);
+      end
+      target = random_range(0, 7);
+      value = round % 4 == 3 ? 8'(random32()) | (8'h01 << target) : 8'h01 << target;
+      progress($sformatf("round %0d: drop %02h", round, value));
+      drop_write_at(value, round % 16);
+      wait_slots(random_range(20, 60));
+      if (round % 3 == 2) begin
+        value = 8'h01 << ((target + random_range(1, 7)) % PORTS);
+        progress($sformatf("round %0d: drop changed to %02h", round, value));
+        drop_write_at(value, (round + 8) % 16);
+        wait_slots(random_range(10, 30));
+      end
+      drop_write_at(8'h00, (5 * round + 7) % 16);
+      wait_slots(random_range(10, 40));
+    end
+    drop_check("after the last clear");
+    traffic_on = 1'b0;
+    wait_quiet(8000, "drop set and cleared");
+    check_credit_use("after the last clear");
+
+    progress("traffic after the last clear");
+    random_ports(30, 15);
+    traffic_on = 1'b1;
+    wait_slots(200);
+    traffic_on = 1'b0;
+    drop_summary();
+  endtask
+
+  // ------------------------------------------------------------------
+  // dropunicast: a dropped egress held by unicast grants nothing
+
+  // Queue fanout-1 cells of one ingress to the held target, then release
+  // the hold in the given pattern and take the spacing of their credits
+  task automatic held_queue_credits(int port, int target, bit alternate, int count, int spacing, string what);
+    int gap;
+    hold_fixed = 8'h01 << target;
+    wait_slots(3);
+    /* verilator unroll_disable */
+    for (int k = 0; k < count; k++)
+      void'(send_cell(port, one_group[target]));
+    wait_entered(2000, what);
+    wait_slots(6);
+    credit_cycles[port].delete();
+    credit_log = 1'b1;
+    hold_fixed = 8'h00;
+    hold_alternate = alternate ? 8'h01 << target : 8'h00;
+    wait_left(4000, what);
+    credit_log = 1'b0;
+    hold_alternate = 8'h00;
+    if (credit_cycles[port].size() != count)
+      fail($sformatf("%s: %0d credits at ingress %0d, expected %0d", what, credit_cycles[port].size(), port, count));
+    /* verilator unroll_disable */
+    for (int k = 1; k < credit_cycles[port].size(); k++) begin
+      gap = credit_cycles[port][k] - credit_cycles[port][k-1];
+      if (gap != spacing)
+        fail($sformatf("%s: heads of ingress %0d left %0d cycles apart, expected %0d", what, port, gap, spacing));
+    end
+  endtask
+
+  task automatic test_dropunicast();
+    int target;
+    int other;
+    int solo_port;
+    int pair_port;
+    int pair;
+    int cells [$];
+    int pulses [PORTS];
+    int beats;
+    power_on_reset();
+    target = random_range(0, 7);
+    other = (target + random_range(1, 7)) % PORTS;
+    solo_port = random_range(0, 7);
+    pair_port = (solo_port + random_range(1, 7)) % PORTS;
+    pick_one_groups();
+    pair = pick_group();
+    table_write(pair, (8'h01 << target) | (8'h01 << other));
+    check_phase = 1'b1;
+
+    progress($sformatf("egress %0d held by unicast and dropped, heads that name it wait", target));
+    hold_fixed = 8'h01 << target;
+    wait_slots(3);
+    drop_write(8'h01 << target);
+    wait_slots(4);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      void'(send_cell(solo_port, one_group[target]));
+      cells.push_back(send_cell(pair_port, pair));
+    end
+    wait_entered(1000, "heads behind a held, dropped egress");
+    for (int p = 0; p < PORTS; p++)
+      pulses[p] = up_pulses[p];
+    beats = ds_received[target];
+    wait_slots(40);
+    if (up_pulses[solo_port] != pulses[solo_port])
+      fail($sformatf("ingress %0d: %0d heads for the held, dropped egress %0d left", solo_port,
+                     up_pulses[solo_port] - pulses[solo_port], target));
+    if (up_pulses[pair_port] != pulses[pair_port])
+      fail($sformatf("ingress %0d: %0d heads for egresses %0d and %0d left while %0d was held", pair_port,
+                     up_pulses[pair_port] - pulses[pair_port], target, other, target));
+    if (cell_got[cells[0]][other] !== 1'b1)
+      fail($sformatf("cell %0d: no copy at egress %0d, which is not held", cells[0], other));
+    if (cell_got[cells[1]][other] !== 1'b0)
+      fail($sformatf("cell %0d reached egress %0d although the head before it waits", cells[1], other));
+
+    progress($sformatf("hold of egress %0d released with the drop set", target));
+    hold_fixed = 8'h00;
+    wait_left(2000, "release of the held, dropped egress");
+    wait_delivered(2000, "release of the held, dropped egress");
+    if (ds_received[target] != beats)
+      fail($sformatf("egress %0d: %0d beats while dropped", target, ds_received[target] - beats));
+
+    progress($sformatf("16 heads for egress %0d alone, dropped and not held: one leaves in every slot", target));
+    held_queue_credits(solo_port, target, 1'b0, 16, 4, "dropped, not held");
+    progress($sformatf("16 heads for egress %0d alone, dropped and held in alternate slots", target));
+    held_queue_credits(solo_port, target, 1'b1, 16, 8, "dropped, held in alternate slots");
+    if (ds_received[target] != beats)
+      fail($sformatf("egress %0d: %0d beats while dropped", target, ds_received[target] - beats));
+
+    progress($sformatf("random multicast and random hold on every egress, egress %0d dropped", target));
+    check_phase = 1'b0;
+    pick_traffic_groups(12, 8'h00, 8'h00);
+    traffic_groups.push_back(pair);
+    traffic_groups.push_back(one_group[target]);
+    random_ports(30, 10);
+    hold_random_mask = 8'hFF;
+    hold_random_pct = 30;
+    traffic_on = 1'b1;
+    wait_slots(400);
+    traffic_on = 1'b0;
+    hold_random_mask = 8'h00;
+    wait_left(8000, "random hold with a dropped egress");
+    wait_delivered(4000, "random hold with a dropped egress");
+
+    progress($sformatf("EGRESS_DROP cleared, egress %0d held and released", target));
+    drop_write(8'h00);
+    hold_fixed = 8'h01 << target;
+    wait_slots(3);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 4; k++)
+      void'(send_cell(solo_port, one_group[target]));
+    wait_entered(1000, "held after the clear");
+    beats = ds_received[target];
+    wait_slots(20);
+    if (ds_received[target] != beats)
+      fail($sformatf("egress %0d: %0d beats while held", target, ds_received[target] - beats));
+    hold_fixed = 8'h00;
+    wait_delivered(2000, "held after the clear");
+    drop_summary();
+  endtask
+
+  // ------------------------------------------------------------------
+  // dropall: every egress dropped
+
+  task automatic test_dropall();
+    int pulses [PORTS];
+    int beats;
+    int copies;
+    power_on_reset();
+    pick_one_groups();
+    program_traffic_groups(16, 1'b1);
+    random_ports(20, 10);
+
+    progress("no downstream returns credit, the stores fill");
+    for (int e = 0; e < PORTS; e++)
+      ds_drain_pct[e] = 0;
+    traffic_on = 1'b1;
+    fill_store("every egress stalled");
+
+    progress("every egress dropped, the stream flows with nothing delivered");
+    for (int p = 0; p < PORTS; p++)
+      pulses[p] = up_pulses[p];
+    beats = 0;
+    for (int e = 0; e < PORTS; e++)
+      beats += ds_received[e];
+    drop_write(8'hFF);
+    drop_check("every egress dropped");
+    wait_slots(200);
+    /* verilator unroll_disable */
+    for (int p = 0; p < PORTS; p++)
+      if (up_pulses[p] - pulses[p] < 200 / 8 - 2)
+        fail($sformatf("ingress %0d: %0d credits in 200 slots with every egress dropped", p, up_pulses[p] - pulses[p]));
+    traffic_on = 1'b0;
+    wait_left(8000, "every egress dropped");
+    for (int e = 0; e < PORTS; e++)
+      beats -= ds_received[e];
+    if (beats != 0)
+      fail($sformatf("%0d beats reached the egresses with no credit returned", -beats));
+
+    progress("downstreams resume, the copies granted before the drop arrive");
+    for (int e = 0; e < PORTS; e++)
+      ds_drain_pct[e] = 100;
+    wait_delivered(4000, "copies granted before the drop");
+    wait_slots(10);
+
+    progress("traffic with every egress dropped and every downstream returning credit");
+    beats = 0;
+    for (int e = 0; e < PORTS; e++)
+      beats += ds_received[e];
+    copies = copy_count;
+    for (int p = 0; p < PORTS; p++)
+      pulses[p] = up_pulses[p];
+    traffic_on = 1'b1;
+    wait_slots(300);
+    traffic_on = 1'b0;
+    wait_left(8000, "every egress dropped, downstreams free");
+    wait_slots(20);
+    for (int e = 0; e < PORTS; e++)
+      beats -= ds_received[e];
+    if (beats != 0 || copy_count != copies)
+      fail($sformatf("%0d beats and %0d copies reached the egresses with every egress dropped", -beats,
+                     copy_count - copies));
+    /* verilator unroll_disable */
+    for (int p = 0; p < PORTS; p++)
+      if (up_pulses[p] - pulses[p] < 300 / 8 - 2)
+        fail($sformatf("ingress %0d: %0d credits in 300 slots with every egress dropped", p, up_pulses[p] - pulses[p]));
+
+    progress("EGRESS_DROP cleared");
+    drop_write(8'h00);
+    drop_check("after the clear");
+    wait_slots(4);
+    check_credit_use("after the clear");
+    traffic_on = 1'b1;
+    wait_slots(150);
+    traffic_on = 1'b0;
+    drop_summary();
+  endtask
+
+  // ------------------------------------------------------------------
+  // dropregs: EGRESS_DROP as a register
+
+  task automatic test_dropregs();
+    logic [7:0] values [$];
+    logic [15:0] refused [$];
+    logic [31:0] read_data;
+    logic [31:0] draw;
+    bit error;
+    bit cut;
+    int broadcast;
+    int groups [$];
+    power_on_reset();
+    group_used[1] = 1'b1;
+    broadcast = pick_group();
+    table_write(broadcast, 8'hFF);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      groups.push_back(pick_group());
+      table_write(groups[k], 8'(random32()));
+    end
+    check_phase = 1'b1;
+
+    progress("reset value and read-back of written values");
+    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after reset");
+    values.push_back(8'hFF);
+    values.push_back(8'h00);
+    values.push_back(8'hA5);
+    values.push_back(8'h5A);
+    for (int e = 0; e < PORTS; e++)
+      values.push_back(8'h01 << e);
+    for (int e = 0; e < PORTS; e++)
+      values.push_back(~(8'h01 << e));
+    for (int k = 0; k < 4; k++)
+      values.push_back(8'(random32()));
+    /* verilator unroll_disable */
+    foreach (values[k]) begin
+      drop_write(values[k]);
+      drop_check($sformatf("after writing %02h", values[k]));
+    end
+
+    progress("write and read back to back");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      draw = random32();
+      drop_write(draw[7:0]);
+      apb_xfer(ADDR_EGRESS_DROP, 1'b1, ~draw, read_data, error, cut);
+      if (error)
+        fail("EGRESS_DROP write ended with pslverr");
+      apb_xfer(ADDR_EGRESS_DROP, 1'b0, 32'h0, read_data, error, cut);
+      apb_idle();
+      if (error || read_data !== {24'h0, ~draw[7:0]})
+        fail($sformatf("EGRESS_DROP read right after its write gives %h (pslverr %0d), expected %h", read_data,
+                       error, {24'h0, ~draw[7:0]}));
+      drop_write(8'h00);
+    end
+
+    progress("unaligned and neighbouring addresses end with pslverr and leave EGRESS_DROP");
+    drop_write(8'hC3);
+    refused.push_back(16'h0001);
+    refused.push_back(16'h0002);
+    refused.push_back(16'h0003);
+    refused.push_back(16'h0005);
+    refused.push_back(16'h0006);
+    refused.push_back(16'h0007);
+    refused.push_back(16'h0008);
+    refused.push_back(16'h000C);
+    refused.push_back(16'h0014);
+    refused.push_back(16'h0024);
+    refused.push_back(16'h0044);
+    refused.push_back(16'h0084);
+    refused.push_back(16'h0404);
+    refused.push_back(16'h0804);
+    refused.push_back(16'h1004);
+    refused.push_back(16'h2004);
+    refused.push_back(16'hC004);
+    /* verilator unroll_disable */
+    foreach (refused[k]) begin
+      apb_read(refused[k], 1, read_data, error);
+      apb_write(refused[k], {random32() | 32'hFF}, 1, error);
+      apb_write(refused[k], {random32() & ~32'hFF}, 1, error);
+    end
+    drop_check("after the refused accesses");
+
+    progress("the other registers");
+    reg_check(16'h0000, ID_VALUE, "ID with EGRESS_DROP set");
+    apb_write(16'h0000, 32'h0000_003C, -1, error);
+    reg_check(16'h0000, ID_VALUE, "ID after a write");
+    drop_check("after a write to ID");
+    /* verilator unroll_disable */
+    for (int s = 0; s < PORTS; s++)
+      reg_check(addr_inject(s), 32'h0, $sformatf("ERR_INJECT[%0d] with EGRESS_DROP set", s));
+    check_counters("with EGRESS_DROP set");
+    reg_write(addr_inject(1), 32'h0);
+    reg_write(addr_uncorr(0), 32'h0000_0055);
+    reg_write(addr_corr(0), 32'h0000_00AA);
+    reg_write(addr_table(1, 1'b0), 32'h0000_003C);
+    reg_write(addr_table(1, 1'b1), 32'h0000_0096);
+    table_value[1] = 8'h96;
+    table_known[1] = 1'b1;
+    table_check(1);
+    /* verilator unroll_disable */
+    foreach (groups[k])
+      table_check(groups[k]);
+    drop_check("after writes to the other registers");
+
+    progress("broadcast cells with EGRESS_DROP set");
+    drop_write(8'h5A);
+    wait_slots(4);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++)
+      for (int p = 0; p < PORTS; p++)
+        void'(send_cell(p, broadcast));
+    wait_left(2000, "broadcast with EGRESS_DROP 5A");
+    wait_delivered(2000, "broadcast with EGRESS_DROP 5A");
+
+    progress("presetn alone keeps EGRESS_DROP");
+    @(posedge pclk);
+    #(random_range(5, 95) / 10.0);
+    presetn = 1'b0;
+    wait_pclk(random_range(2, 6));
+    presetn_release_and_first(ADDR_EGRESS_DROP, 1'b0, 32'h0, read_data);
+    if (read_data !== {24'h0, drop_value})
+      fail($sformatf("EGRESS_DROP reads %h in the first cycle after presetn rises, expected %h", read_data,
+                     {24'h0, drop_value}));
+    wait_pclk(4);
+    drop_check("after presetn");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 4; k++)
+      for (int p = 0; p < PORTS; p++)
+        void'(send_cell(p, broadcast));
+    wait_left(2000, "broadcast after presetn");
+    wait_delivered(2000, "broadcast after presetn");
+
+    drop_summary();
+    progress("rst_n alone clears EGRESS_DROP");
+    core_reset_assert();
+    wait_cycles(random_range(8, 30));
+    core_reset_release();
+    wait_core_up(STORE_CELLS + 20);
+    drop_check("after rst_n");
+    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after rst_n");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 4; k++)
+      for (int p = 0; p < PORTS; p++)
+        void'(send_cell(p, broadcast));
+    wait_delivered(2000, "broadcast after rst_n");
+
+    progress("accesses to EGRESS_DROP while the core is in reset are refused");
+    drop_write(8'h81);
+    core_reset_assert();
+    wait_pclk(6);
+    apb_write(ADDR_EGRESS_DROP, 32'h0000_00FF, 1, error);
+    apb_read(ADDR_EGRESS_DROP, 1, read_data, error);
+    core_reset_release();
+    wait_core_up(20);
+    wait_pclk(8);
+    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after a write refused in reset");
+    reg_check(16'h0000, ID_VALUE, "ID");
+    drop_summary();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Runs after the first of a list (+test=A,B)
+
+  function automatic void split_runs();
+    int start;
+    run_names.delete();
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    test_name = run_names[0];
+  endfunction
+
+  // Put the core in reset, clear what the runs leave behind, and seed the
+  // random stream from the run's name as at the start
+  task automatic next_run(string name, int seed);
+    progress($sformatf("core reset before run %s, %0d errors so far", name, errors));
+    core_reset_assert();
+    wait_cycles(8);
+    test_name = name;
+    random_state = 64'h2545_F491_4F6C_DD1D;
+    for (int k = 0; k < test_name.len(); k++)
+      random_state = (random_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
+    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
+    if (random_state == 64'h0)
+      random_state = 64'h1;
+    check_phase = 1'b0;
+    check_hold = 1'b0;
+    hold_latency = -1;
+    first_beat_cycle = -1;
+    window_start = -1;
+    window_end = -1;
+    window_beats = 0;
+    hold_random_pct = 0;
+    traffic_mask = 8'hFF;
+    traffic_groups.delete();
+    traffic_pattern_pct = 10;
+    up_wait_burst = 1'b0;
+    reset_noise = 1'b1;
+    for (int p = 0; p < PORTS; p++) begin
+      ds_capacity[p] = 16;
+      send_q[p].delete();
+    end
+    $display("mre_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    case (test_name)
+      "dropstall":   test_dropstall();
+      "dropmid":     test_dropmid();
+      "dropunicast": test_dropunicast();
+      "dropall":     test_dropall();
+      "dropregs":    test_dropregs();
+      default:       fail($sformatf("no run named %s to follow another run", test_name));
+    endcase
+    drain(test_name);
+  endtask
+
+  // ------------------------------------------------------------------
   // SRAM bit flips: with +ram_flip the cell store models flip one bit of
   // every cell they store, and a last phase sends enough cells for each
   // listed RAM to step its flip through all its bits
@@ -2807,6 +3718,7 @@
     int seed;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
+    split_runs();
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     for (int k = 0; k < test_name.len(); k++)
@@ -2847,11 +3759,19 @@
       "storefull":  test_storefull();
       "corereset":  test_corereset();
       "apbreset":   test_apbreset();
+      "dropstall":  test_dropstall();
+      "dropmid":    test_dropmid();
+      "dropunicast": test_dropunicast();
+      "dropall":    test_dropall();
+      "dropregs":   test_dropregs();
       default:      fail($sformatf("no run named %s", test_name));
     endcase
     if (flip_bits.size() > 0)
       flip_sweep();
     drain(test_name);
+    /* verilator unroll_disable */
+    for (int k = 1; k < run_names.size(); k++)
+      next_run(run_names[k], seed);
     finish_run();
   end
 
