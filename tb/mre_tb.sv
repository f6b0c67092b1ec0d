// Ashford-MRE top-level testbench

`timescale 1ns/1ps

module mre_tb;

  localparam int PORTS = 8;
  localparam int STORE_CELLS = 64;
  localparam int GROUPS = 4096;
  localparam int MAX_CELLS = 65536;
  localparam int MAX_SLOTS = 65536;
  localparam int MAX_COPIES = 65536;
  localparam int ERROR_LIMIT = 10;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

  localparam int CELL_QUEUED = 0;
  localparam int CELL_SENDING = 1;
  localparam int CELL_STORED = 2;
  localparam int CELL_DONE = 3;
  localparam int CELL_LOST = 4;

  // Head wait bounds, in clk cycles
  localparam int SPREAD_LIMIT = 32;
  localparam int HEAD_AFTER_PREVIOUS = 36;
  localparam int HEAD_AFTER_ARRIVAL = 64;

  // Clocks
  real  period_ns = 1.176;
  real  quarter_ns = 0.294;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // clk stops low while clock_stop is set (see clockstop)
  bit clock_stop = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      if (!clock_stop || clk)
        clk = ~clk;
    end
  end

  // The APB clock starts at an odd offset, so its phase drifts against clk
  initial begin
    #3.337;
    forever #5.0 pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic                     rst_n = 1'b0;
  logic                     presetn = 1'b0;
  wire                      core_rst_n;
  logic [PORTS-1:0][127:0]  ing_beat;
  logic [PORTS-1:0][11:0]   ing_gid;
  logic [PORTS-1:0]         ing_valid;
  wire  [PORTS-1:0]         ing_credit;
  wire  [PORTS-1:0][127:0]  egr_beat;
  wire  [PORTS-1:0]         egr_valid;
  logic [PORTS-1:0]         egr_credit;
  logic [7:0]               uc_hold;
  wire                      uc_sof;
  logic [15:0]              paddr;
  logic                     psel;
  logic                     penable;
  logic                     pwrite;
  logic [31:0]              pwdata;
  wire  [31:0]              prdata;
  wire                      pready;
  wire                      pslverr;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [18:0]              scan_in = '0;
  wire  [18:0]              scan_out;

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

  // Random numbers (xorshift, so that every simulator draws the same stream)
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Results
  string test_name = "workload";
  int    errors = 0;
  bit    finishing = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void progress(string message);
    $display("[cycle %0d] %s: %s", cycle, test_name, message);
  endfunction

  // Cell table
  int           cell_count = 0;
  logic [127:0] cell_beat [MAX_CELLS][4];
  int           cell_pattern [MAX_CELLS];
  int           cell_port [MAX_CELLS];
  int           cell_group [MAX_CELLS];
  logic [7:0]   cell_map [MAX_CELLS];
  logic [7:0]   cell_other_map [MAX_CELLS];
  bit           cell_either [MAX_CELLS];
  bit           cell_drop [MAX_CELLS];
  logic [7:0]   cell_got [MAX_CELLS];
  int           cell_state [MAX_CELLS];
  int           cell_sent [MAX_CELLS];
  int           cell_first [MAX_CELLS];
  int           cell_last [MAX_CELLS];

  // Expected copies of each ingress-egress pair, oldest first
  int pair_q [PORTS][PORTS][$];
  int copies_missing = 0;
  int cells_unsent = 0;
  int copies_partial = 0;

  // Upstream port models
  int send_q [PORTS][$];
  int sent_cells [PORTS][$];
  int up_held [PORTS];
  int up_cell [PORTS];
  int up_beat [PORTS];
  int up_pulses [PORTS];
  int up_entered [PORTS];
  int up_gap_pct [PORTS];
  int up_pause_pct [PORTS];
  bit up_enable [PORTS];
  bit up_wait_burst = 1'b0;
  bit credit_now [PORTS];
  bit burst_gap_reported [PORTS];

  // Downstream port models
  int ds_capacity [PORTS];
  int ds_owed [PORTS];
  int ds_fill [PORTS];
  int ds_given [PORTS];
  int ds_received [PORTS];
  int ds_drain_pct [PORTS];
  int ds_credit_interval [PORTS];
  bit reset_noise = 1'b1;

  logic [127:0] copy_beat [PORTS][4];
  int           copy_beats [PORTS];
  int           copy_start [PORTS];

  // Copy records
  int copy_count = 0;
  int copy_egress_rec [MAX_COPIES];
  int copy_cell_rec [MAX_COPIES];
  int copy_start_rec [MAX_COPIES];

  // Core reset tracking
  bit reset_applied = 1'b0;
  int core_state = 0;
  int core_rise_cycle = -1000;
  int core_fall_cycle = -1;
  int expect_core_fall = -1;
  int expect_core_rise = -1;
  int resets_seen = 0;

  // Slots and unicast hold
  int         sof_first = -1;
  int         sof_last = -1;
  int         slot_count = 0;
  logic [7:0] slot_hold [MAX_SLOTS];
  logic [7:0] hold_fixed = 8'h00;
  logic [7:0] hold_alternate = 8'h00;
  logic [7:0] hold_random_mask = 8'h00;
  int         hold_random_pct = 0;

  // Timing checks
  bit check_phase = 1'b0;
  int copy_phase = -1;
  bit check_hold = 1'b0;
  int hold_latency = -1;
  int first_beat_cycle = -1;
  int window_start = -1;
  int window_end = -1;
  int window_beats = 0;

  // Group table model
  logic [7:0] table_value [GROUPS];
  logic [7:0] table_before [GROUPS];
  bit         table_known [GROUPS];
  bit         table_busy [GROUPS];
  real        table_done [GROUPS];

  bit group_used [GROUPS];

  // Error counter model
  int exp_corr [PORTS];
  int exp_uncorr [PORTS];

  // SRAM bit flips of the models (+ram_flip), one width per entry. Each RAM
  // gets 32 flips beyond one per bit, because writes made before reset from
  // a random start at gate level also step the flipped bit.
  localparam int FLIP_MARGIN = 32;

  string flip_list = "";
  int    flip_bits [$];

  // Traffic generator
  bit         traffic_on = 1'b0;
  logic [7:0] traffic_mask = 8'hFF;
  int         traffic_groups [$];
  int         traffic_pattern_pct = 10;

  // APB master state
  int  apb_phase = 0;
  bit  apb_abort = 1'b0;
  bit  apb_checks = 1'b0;
  real apb_done_time = 0.0;

  // Egress drop model. A write to EGRESS_DROP can reach the core's register
  // at any time between the call and pready, and a slot whose grants are
  // decided after pready uses it. A bit being set may therefore act from the
  // call on, and a bit being cleared may still act up to DROP_SETTLE cycles
  // (three slots) after pready. A copy to egress N may be missing only if
  // its cell was in the store at some time in that window. It must not
  // arrive if its cell entered DROP_SETTLE cycles or more after the pready
  // of the set and the copy started before the clear was called.
  localparam logic [15:0] ADDR_EGRESS_DROP = 16'h0004;
  localparam int DROP_SETTLE = 12;
  localparam int NEVER = 32'h7FFF_FFFF;

  logic [7:0] drop_value = 8'h00;
  int         drop_until [PORTS] = '{default: -1};
  int         drop_sure_from [PORTS][$];
  int         drop_sure_to [PORTS][$];
  logic [7:0] cell_drop_ok [MAX_CELLS];
  int         cell_left [MAX_CELLS];
  int         credit_cycles [PORTS][$];
  bit         credit_log = 1'b0;
  string      run_names [$];

  // ------------------------------------------------------------------
  // Cells

  function automatic int new_cell(int port, int group, int pattern);
    int index;
    if (cell_count >= MAX_CELLS) begin
      fail("the bench's cell table is full");
      finish_run();
      return 0;
    end
    index = cell_count;
    cell_count++;
    cell_pattern[index] = pattern;
    cell_port[index] = port;
    cell_group[index] = group;
    cell_map[index] = 8'h00;
    cell_other_map[index] = 8'h00;
    cell_either[index] = 1'b0;
    cell_drop[index] = 1'b0;
    cell_got[index] = 8'h00;
    cell_state[index] = CELL_QUEUED;
    cell_sent[index] = -1;
    cell_first[index] = -1;
    cell_last[index] = -1;
    cell_drop_ok[index] = 8'h00;
    cell_left[index] = -1;
    return index;
  endfunction

  // Fill the payload when the upstream starts the cell
  function automatic void make_beats(int index);
    for (int b = 0; b < 4; b++) begin
      case (cell_pattern[index])
        1: cell_beat[index][b] = '1;
        2: cell_beat[index][b] = '0;
        3: cell_beat[index][b] = {16{8'hA5}} ^ {128{b[0]}};
        default: cell_beat[index][b] = random128();
      endcase
    end
    // Tag beat 0 with the ingress and the cell number, clear of the bits that error injection flips
    cell_beat[index][0][127:100] = {4'hA, 4'(cell_port[index]), 20'(index)};
  endfunction

  function automatic int send_cell(int port, int group, int pattern = 0, bit drop = 1'b0);
    int index;
    index = new_cell(port, group, pattern);
    cell_drop[index] = drop;
    send_q[port].push_back(index);
    return index;
  endfunction

  function automatic bit optional_at(int index, int egress);
    logic [7:0] differ;
    differ = cell_map[index] ^ cell_other_map[index];
    if (cell_drop_ok[index][egress])
      return 1'b1;
    return cell_either[index] && differ[egress];
  endfunction

  // Look the group up as the engine must have done for a cell whose fourth
  // beat arrives now. A write in flight, or one that ended within three
  // cycles, leaves either bitmap allowed.
  function automatic void cell_entered(int index);
    int port;
    int group;
    logic [7:0] expected;
    port = cell_port[index];
    group = cell_group[index];
    cell_state[index] = CELL_STORED;
    cell_sent[index] = cycle;
    up_entered[port]++;
    sent_cells[port].push_back(index);
    if (!table_known[group])
      fail($sformatf("bench error: cell %0d uses group %0d before the group was written", index, group));
    if (table_busy[group] || $realtime < table_done[group] + 3.0 * period_ns) begin
      cell_map[index] = table_before[group];
      cell_other_map[index] = table_value[group];
      cell_either[index] = table_before[group] != table_value[group];
    end else begin
      cell_map[index] = table_value[group];
    end
    // A copy to an egress whose drop may be in effect can be discarded
    for (int e = 0; e < PORTS; e++)
      if (drop_open(e))
        cell_drop_ok[index][e] = 1'b1;
    // With SRAM bit flips every stored cell carries one correctable error
    if (flip_bits.size() > 0)
      exp_corr[port]++;
    if (cell_drop[index])
      return;
    expected = cell_map[index] | (cell_either[index] ? cell_other_map[index] : 8'h00);
    for (int e = 0; e < PORTS; e++)
      if (expected[e]) begin
        pair_q[port][e].push_back(index);
        if (!optional_at(index, e))
          copies_missing++;
      end
    if (!cell_either[index] && cell_map[index] == 8'h00)
      cell_state[index] = CELL_DONE;
  endfunction

  // ------------------------------------------------------------------
  // Copy checks

  function automatic void copy_arrived(int egress);
    logic [127:0] first;
    int port;
    int index;
    int position;
    int start;
    int sample;
    int offset;
    int phase;
    first = copy_beat[egress][0];
    start = copy_start[egress];
    port = int'(first[123:120]);
    index = int'(first[119:100]);
    if (first[127:124] != 4'hA || port >= PORTS || index >= cell_count || cell_port[index] != port) begin
      fail($sformatf("egress %0d: the copy starting in cycle %0d matches no cell sent (beat 0 %h)",
                     egress, start, first));
      return;
    end

    position = -1;
    for (int k = 0; k < pair_q[port][egress].size(); k++)
      if (pair_q[port][egress][k] == index) begin
        position = k;
        break;
      end
    if (position < 0) begin
      fail($sformatf("egress %0d: unexpected copy of cell %0d from ingress %0d (bitmap %02h, copies so far %02h)",
                     egress, index, port, cell_map[index], cell_got[index]));
      return;
    end
    for (int k = 0; k < position; k++)
      if (!optional_at(pair_q[port][egress][k], egress))
        fail($sformatf("egress %0d: cell %0d from ingress %0d arrived before cell %0d of the same ingress",
                       egress, index, port, pair_q[port][egress][k]));
    for (int k = 0; k <= position; k++)
      if (!optional_at(pair_q[port][egress].pop_front(), egress))
        copies_missing--;

    for (int b = 0; b < 4; b++)
      if (copy_beat[egress][b] !== cell_beat[index][b]) begin
        fail($sformatf("egress %0d: beat %0d of cell %0d from ingress %0d is %h, expected %h",
                       egress, b, index, port, copy_beat[egress][b], cell_beat[index][b]));
        break;
      end

    cell_got[index][egress] = 1'b1;
    if (cell_first[index] < 0 || start < cell_first[index])
      cell_first[index] = start;
    if (start > cell_last[index])
      cell_last[index] = start;
    if (!cell_either[index] && cell_got[index] == cell_map[index])
      cell_state[index] = CELL_DONE;
    if (copy_count < MAX_COPIES) begin
      copy_egress_rec[copy_count] = egress;
      copy_cell_rec[copy_count] = index;
      copy_start_rec[copy_count] = start;
    end
    copy_count++;

    // With credits always returned no copy waits in an egress buffer, so
    // every copy starts at the same phase of the slot
    if (check_phase && sof_first >= 0) begin
      phase = (start - sof_first) % 4;
      if (copy_phase < 0)
        copy_phase = phase;
      else if (phase != copy_phase)
        fail($sformatf("egress %0d: copy of cell %0d starts at slot phase %0d, earlier copies at %0d",
                       egress, index, phase, copy_phase));
    end

    if (check_hold && hold_latency >= 0 && sof_first >= 0) begin
      sample = start - hold_latency;
      offset = sample - sof_first;
      if (offset / 4 >= MAX_SLOTS)
        ;
      else if (offset < 0 || offset % 4 != 0)
        fail($sformatf("egress %0d: copy of cell %0d starting in cycle %0d follows no uc_hold sample",
                       egress, index, start));
      else if (slot_hold[offset / 4][egress])
        fail($sformatf("egress %0d: copy of cell %0d was granted in a slot held by uc_hold (sampled in cycle %0d as %02h)",
                       egress, index, sample, slot_hold[offset / 4]));
    end

    drop_check_copy(egress, index, start);
  endfunction

  // ------------------------------------------------------------------
  // Egress drop checks

  function automatic bit drop_open(int egress);
    return cycle <= drop_until[egress];
  endfunction

  function automatic void drop_check_copy(int egress, int index, int start);
    for (int k = 0; k < drop_sure_from[egress].size(); k++)
      if (cell_sent[index] >= drop_sure_from[egress][k]
          && (start <= drop_sure_to[egress][k] || (cell_left[index] >= 0 && cell_left[index] <= drop_sure_to[egress][k])))
        fail($sformatf("egress %0d: copy of cell %0d from ingress %0d (entered cycle %0d, started %0d) was granted while the egress was dropped from cycle %0d",
                       egress, index, cell_port[index], cell_sent[index], start, drop_sure_from[egress][k]));
  endfunction

  // Cells within the window of a set may lose their copy
  function automatic void drop_mark_stored(int egress);
    int index;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < pair_q[p][egress].size(); k++) begin
        index = pair_q[p][egress][k];
        if (cell_left[index] >= 0 || optional_at(index, egress))
          continue;
        cell_drop_ok[index][egress] = 1'b1;
        copies_missing--;
      end
  endfunction

  // Bits that may be missing from a copy set are those of cell_drop_ok
  function automatic bit drop_fits(int index, logic [7:0] got, logic [7:0] map);
    return (got & ~map) == 8'h00 && ((got ^ map) & ~cell_drop_ok[index]) == 8'h00;
  endfunction

  // A core reset clears EGRESS_DROP
  function automatic void drop_reset();
    drop_value = 8'h00;
    for (int e = 0; e < PORTS; e++) begin
      drop_until[e] = -1;
      if (drop_sure_to[e].size() > 0 && drop_sure_to[e][$] == NEVER)
        drop_sure_to[e][$] = cycle;
    end
  endfunction

  // Cells leave their store in order, so the credits after the 64 of a
  // reset name the cell that left. A credit can lag its cell's departure,
  // which only widens the cell's stay.
  function automatic void track_leaves();
    int position;
    for (int p = 0; p < PORTS; p++)
      if (credit_now[p]) begin
        if (credit_log)
          credit_cycles[p].push_back(cycle);
        position = up_pulses[p] - STORE_CELLS - 1;
        if (position >= 0 && position < sent_cells[p].size())
          cell_left[sent_cells[p][position]] = cycle;
      end
  endfunction

  // ------------------------------------------------------------------
  // Port models, evaluated at the falling edge of clk. Outputs are read for
  // the current cycle and inputs are driven for sampling at its end.

  always @(negedge clk)
    if (!finishing)
      port_cycle();

  function automatic void port_cycle();
    logic core;
    core = core_rst_n;
    if (!reset_applied) begin
      drive_noise();
    end else if (core === 1'b1) begin
      if (core_state != 2)
        leave_reset();
      core_state = 2;
      if (expect_core_fall >= 0 && cycle >= expect_core_fall) begin
        fail($sformatf("core_rst_n is still high in cycle %0d, four edges after rst_n fell", cycle));
        expect_core_fall = -1;
      end
      watch_slots();
      watch_ingress_credits();
      track_leaves();
      serve_egresses();
      drive_ingresses();
      for (int p = 0; p < PORTS; p++)
        if (credit_now[p])
          up_held[p]++;
    end else if (core === 1'b0) begin
      if (core_state != 1)
        enter_reset();
      core_state = 1;
      if (expect_core_rise >= 0 && cycle >= expect_core_rise) begin
        fail($sformatf("core_rst_n is still low in cycle %0d, four edges after rst_n rose", cycle));
        expect_core_rise = -1;
      end
      // The first cycle with core_rst_n low may still carry the last beat
      // and credit; the port models are in reset and ignore both
      for (int p = 0; p < PORTS; p++) begin
        if (cycle > core_fall_cycle && ing_credit[p] !== 1'b0)
          fail($sformatf("ingress %0d: credit while the core is in reset", p));
        if (cycle > core_fall_cycle && egr_valid[p] !== 1'b0)
          fail($sformatf("egress %0d: beat while the core is in reset", p));
      end
      drive_noise();
    end else begin
      if (core_state != 0)
        fail("core_rst_n is unknown");
      drive_noise();
    end
    cells_unsent = 0;
    copies_partial = 0;
    for (int p = 0; p < PORTS; p++) begin
      cells_unsent += send_q[p].size() + (up_cell[p] >= 0 ? 1 : 0);
      copies_partial += copy_beats[p] != 0 ? 1 : 0;
    end
  endfunction

  function automatic void enter_reset();
    if (core_state == 2) begin
      if (expect_core_fall >= 0) begin
        if (cycle != expect_core_fall)
          fail($sformatf("core_rst_n fell in cycle %0d, expected %0d", cycle, expect_core_fall));
        expect_core_fall = -1;
      end else begin
        fail("core_rst_n fell while rst_n was high");
      end
    end
    core_fall_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      if (up_cell[p] >= 0)
        cell_state[up_cell[p]] = CELL_LOST;
      up_cell[p] = -1;
      up_beat[p] = 0;
      for (int k = 0; k < sent_cells[p].size(); k++)
        if (cell_state[sent_cells[p][k]] == CELL_STORED)
          cell_state[sent_cells[p][k]] = CELL_LOST;
      sent_cells[p].delete();
      for (int e = 0; e < PORTS; e++)
        pair_q[p][e].delete();
      copies_missing = 0;
      up_held[p] = 0;
      up_pulses[p] = 0;
      up_entered[p] = 0;
      copy_beats[p] = 0;
      ds_owed[p] = 0;
      ds_fill[p] = 0;
      ds_given[p] = 0;
      ds_received[p] = 0;
      exp_corr[p] = 0;
      exp_uncorr[p] = 0;
    end
    drop_reset();
  endfunction

  function automatic void leave_reset();
    if (expect_core_rise >= 0) begin
      if (cycle != expect_core_rise)
        fail($sformatf("core_rst_n rose in cycle %0d, expected %0d", cycle, expect_core_rise));
      expect_core_rise = -1;
    end else begin
      fail("core_rst_n rose while rst_n was low");
    end
    core_rise_cycle = cycle;
    resets_seen++;
    sof_first = -1;
    sof_last = -1;
    slot_count = 0;
    copy_phase = -1;
    for (int p = 0; p < PORTS; p++) begin
      ds_owed[p] = ds_capacity[p];
      ds_fill[p] = 0;
      ds_given[p] = 0;
      ds_received[p] = 0;
      copy_beats[p] = 0;
      burst_gap_reported[p] = 1'b0;
    end
  endfunction

  // Drive random beats, gids and credits while the core is in reset: the
  // engine must take none of them
  function automatic void drive_noise();
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = reset_noise && chance(50);
      ing_beat[p] = random128();
      ing_gid[p] = 12'(random32());
      egr_credit[p] = reset_noise && chance(50);
    end
    uc_hold = 8'(random32());
  endfunction

  function automatic void watch_slots();
    logic [7:0] hold;
    logic [7:0] draw;
    if (uc_sof === 1'b1) begin
      if (sof_first < 0) begin
        sof_first = cycle;

      end else if (cycle - sof_last != 4) begin
        fail($sformatf("uc_sof %0d cycles after the previous one", cycle - sof_last));
      end
      sof_last = cycle;
      hold = hold_fixed;
      if (slot_count % 2 == 1)
        hold = hold | hold_alternate;
      for (int e = 0; e < PORTS; e++)
        if (hold_random_mask[e] && chance(hold_random_pct))
          hold[e] = 1'b1;
      uc_hold = hold;
      if (slot_count < MAX_SLOTS)
        slot_hold[slot_count] = hold;
      slot_count++;
    end else begin
      if (uc_sof !== 1'b0)
        fail("uc_sof is unknown");
      if (sof_last >= 0 && cycle - sof_last > 4)
        fail($sformatf("no uc_sof for %0d cycles", cycle - sof_last));
      // No bound is given for the first slot after reset; 16 slots is generous
      if (sof_first < 0 && cycle - core_rise_cycle > 64) begin
        fail("no uc_sof within 64 cycles after reset");
        sof_first = cycle;
        sof_last = cycle;
      end
      // Outside the sampling cycle uc_hold carries noise
      draw = random32();
      uc_hold = 8'(draw);
    end
  endfunction

  function automatic void watch_ingress_credits();
    int since;
    since = cycle - core_rise_cycle;
    for (int p = 0; p < PORTS; p++) begin
      credit_now[p] = 1'b0;
      if (ing_credit[p] !== 1'b0 && ing_credit[p] !== 1'b1) begin
        fail($sformatf("ingress %0d: credit is unknown", p));
        continue;
      end
      if (since == 0 && ing_credit[p])
        fail($sformatf("ingress %0d: credit in the first cycle in which core_rst_n is high", p));
      if (since >= 1 && since <= STORE_CELLS && !ing_credit[p] && !burst_gap_reported[p]) begin
        fail($sformatf("ingress %0d: no credit in cycle %0d after reset; the 64 credits must be consecutive", p, since));
        burst_gap_reported[p] = 1'b1;
      end
      if (ing_credit[p]) begin
        credit_now[p] = 1'b1;
        up_pulses[p]++;
        if (up_pulses[p] > STORE_CELLS + up_entered[p])
          fail($sformatf("ingress %0d: %0d credits returned for %0d cells taken since reset",
                         p, up_pulses[p], up_entered[p]));
      end
    end
  endfunction

  function automatic void serve_egresses();
    bit pulse;
    for (int e = 0; e < PORTS; e++) begin
      pulse = ds_owed[e] > 0 && cycle % ds_credit_interval[e] == 0;
      if (egr_valid[e] === 1'b1) begin
        if (ds_received[e] >= ds_given[e])
          fail($sformatf("egress %0d: beat sent with no credit (%0d beats for %0d credits)",
                         e, ds_received[e] + 1, ds_given[e]));
        ds_received[e]++;
        ds_fill[e]++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        if (cycle >= window_start && cycle < window_end)
          window_beats++;
        if (copy_beats[e] == 0)
          copy_start[e] = cycle;
        copy_beat[e][copy_beats[e]] = egr_beat[e];
        copy_beats[e]++;
        if (copy_beats[e] == 4) begin
          copy_beats[e] = 0;
          copy_arrived(e);
        end
      end else if (egr_valid[e] !== 1'b0) begin
        fail($sformatf("egress %0d: valid is unknown", e));
      end
      if (pulse) begin
        ds_given[e]++;
        ds_owed[e]--;
      end
      egr_credit[e] = pulse;
      if (ds_fill[e] > 0 && chance(ds_drain_pct[e])) begin
        ds_fill[e]--;
        ds_owed[e]++;
      end
    end
  endfunction

  function automatic void drive_ingresses();
    bit send;
    int index;
    for (int p = 0; p < PORTS; p++) begin
      send = 1'b0;
      if (up_cell[p] < 0) begin
        if (send_q[p].size() > 0 && up_held[p] > 0 && up_enable[p] && !chance(up_gap_pct[p])
            && !(up_wait_burst && cycle - core_rise_cycle <= STORE_CELLS + 8)) begin
          up_cell[p] = send_q[p].pop_front();
          make_beats(up_cell[p]);
          up_beat[p] = 0;
          up_held[p]--;
          cell_state[up_cell[p]] = CELL_SENDING;
          send = 1'b1;
        end
      end else if (!chance(up_pause_pct[p])) begin
        send = 1'b1;
      end
      if (send) begin
        index = up_cell[p];
        ing_valid[p] = 1'b1;
        ing_beat[p] = cell_beat[index][up_beat[p]];
        ing_gid[p] = up_beat[p] == 0 ? 12'(cell_group[index]) : 12'(random32());
        up_beat[p]++;
        if (up_beat[p] == 4) begin
          up_cell[p] = -1;
          cell_entered(index);
        end
      end else begin
        ing_valid[p] = 1'b0;
        ing_beat[p] = random128();
        ing_gid[p] = 12'(random32());
      end
    end
  endfunction

  // Traffic generator
  always @(posedge clk)
    if (traffic_on && !finishing)
      top_up_traffic();

  function automatic void top_up_traffic();
    int group;
    int pattern;
    for (int p = 0; p < PORTS; p++)
      if (traffic_mask[p] && send_q[p].size() < 2) begin
        group = traffic_groups[random_range(0, traffic_groups.size() - 1)];
        pattern = chance(traffic_pattern_pct) ? random_range(1, 3) : 0;
        void'(send_cell(p, group, pattern));
      end
  endfunction

  // prdata must read zero outside the cycle in which pready is high
  always @(negedge pclk)
    if (apb_checks && !finishing && pready !== 1'b1 && prdata !== 32'h0)
      fail($sformatf("prdata is %h while pready is low", prdata));

  // ------------------------------------------------------------------
  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(int count);
    repeat (4 * count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < PORTS; e++)
        if (pair_q[p][e].size() > 0 && shown < 8) begin
          $display("  ingress %0d to egress %0d: %0d copies outstanding, the oldest cell %0d (entered cycle %0d)",
                   p, e, pair_q[p][e].size(), pair_q[p][e][0], cell_sent[pair_q[p][e][0]]);
          shown++;
        end
    for (int p = 0; p < PORTS; p++)
      if (send_q[p].size() > 0 || up_cell[p] >= 0)
        $display("  ingress %0d: %0d cells unsent, %0d credits held", p, send_q[p].size(), up_held[p]);
  endfunction

  // A wait that runs out of time reports what is outstanding and ends the
  // run from one place
  string stalled_what = "";

  always @(posedge clk)
    if (stalled_what != "" && !finishing) begin
      fail($sformatf("%s: %0d cells unsent and %0d copies missing", stalled_what, cells_unsent, copies_missing));
      report_missing();
      finish_run();
    end

  // The totals are those of the last falling edge. Every wait first lets a
  // falling edge pass, so that the totals count the cells queued before the
  // call, even those queued after the last falling edge
  task automatic wait_entered(int limit, string what);
    int start;
    start = cycle;
    @(negedge clk);
    do begin
      @(posedge clk);
      if (cycle - start > limit) begin
        stalled_what = what;
        wait (finishing);
      end
    end while (cells_unsent > 0);
  endtask

  task automatic wait_delivered(int limit, string what);
    int start;
    start = cycle;
    @(negedge clk);
    do begin
      @(posedge clk);
      if (cycle - start > limit) begin
        stalled_what = what;
        wait (finishing);
      end
    end while (cells_unsent > 0 || copies_missing > 0 || copies_partial > 0);
  endtask

  function automatic bit credits_back();
    for (int p = 0; p < PORTS; p++)
      if (up_held[p] != STORE_CELLS)
        return 1'b0;
    return 1'b1;
  endfunction

  // All copies out and every credit back at the upstream
  task automatic wait_quiet(int limit, string what);
    int start;
    wait_delivered(limit, what);
    start = cycle;
    while (!credits_back() && cycle - start < 400)
      @(posedge clk);
    if (!credits_back())
      for (int p = 0; p < PORTS; p++)
        if (up_held[p] != STORE_CELLS)
          fail($sformatf("%s: ingress %0d holds %0d credits, expected %0d", what, p, up_held[p], STORE_CELLS));
  endtask

  // ------------------------------------------------------------------
  // APB master. Inputs change 1 ns after the rising edge of pclk, and
  // outputs are read at the falling edge. One process drives the bus and
  // the runs post their accesses to it.

  logic [15:0] request_address;
  bit          request_write;
  logic [31:0] request_data;
  bit          request_idle;
  bit          request_pending = 1'b0;
  logic [31:0] response_data;
  bit          response_error;
  bit          response_cut;

  initial
    forever begin
      wait (request_pending);
      if (request_idle)
        apb_release();
      else
        apb_transfer();
      request_pending = 1'b0;
    end

  task automatic apb_transfer();
    int waits;
    logic [31:0] draw;
    response_data = 32'h0;
    response_error = 1'b0;
    response_cut = 1'b0;
    waits = 0;
    @(posedge pclk);
    #1;
    draw = random32();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_write ? request_data : draw;
    apb_phase = 1;
    @(posedge pclk);
    #1;
    if (apb_abort) begin
      response_cut = 1'b1;
      apb_phase = 0;
      return;
    end
    penable = 1'b1;
    apb_phase = 2;
    forever begin
      @(negedge pclk);
      if (apb_abort) begin
        response_cut = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        fail($sformatf("APB access to %h: pready is unknown", request_address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h took more than %0d wait states", request_address, APB_WAIT_LIMIT));
        finish_run();
      end
    end
    if (!response_cut) begin
      response_data = prdata;
      response_error = pslverr === 1'b1;
      if (pslverr !== 1'b0 && pslverr !== 1'b1)
        fail($sformatf("APB access to %h: pslverr is unknown", request_address));
    end
    apb_done_time = $realtime + 5.0;
    apb_phase = 0;
  endtask

  task automatic apb_release();
    logic [31:0] draw;
    @(posedge pclk);
    #1;
    draw = random32();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = draw[31];
    paddr = draw[15:0];
    pwdata = random32();
  endtask

  // An access starts in the first pclk cycle after the call. Successive
  // calls with no apb_idle between them give back-to-back accesses.
  task automatic apb_xfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit cut);
    request_address = address;
    request_write = write;
    request_data = data;
    request_idle = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
    cut = response_cut;
  endtask

  task automatic apb_idle();
    request_idle = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // Expected error: 0 or 1, or -1 for either
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input int expect_error,
                           output bit error);
    logic [31:0] read_data;
    bit cut;
    apb_xfer(address, 1'b1, data, read_data, error, cut);
    apb_idle();
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB write to %h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, input int expect_error,
                          output logic [31:0] read_data, output bit error);
    bit cut;
    apb_xfer(address, 1'b0, 32'h0, read_data, error, cut);
    apb_idle();
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB read of %h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, 0, error);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    apb_read(address, 0, value, error);
    if (!error && value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [15:0] addr_inject(int slice);
    return 16'h0100 + 16'(4 * slice);
  endfunction

  function automatic logic [15:0] addr_corr(int slice);
    return 16'h0200 + 16'(8 * slice);
  endfunction

  function automatic logic [15:0] addr_uncorr(int slice);
    return 16'h0204 + 16'(8 * slice);
  endfunction

  function automatic logic [15:0] addr_table(int group, bit high);
    return (high ? 16'h8000 : 16'h4000) + 16'(4 * group);
  endfunction

  // Write a bitmap through TABLE_LO or TABLE_HI at random. Cells whose
  // lookup may meet the write are marked busy three cycles before the
  // setup phase.
  task automatic table_write(int group, logic [7:0] value);
    bit high;
    bit error;
    bit cut;
    logic [31:0] read_data;
    logic [31:0] draw;
    draw = random32();
    high = draw[0];
    table_before[group] = table_known[group] ? table_value[group] : value;
    table_value[group] = value;
    table_busy[group] = 1'b1;
    #(3.0 * period_ns);
    apb_xfer(addr_table(group, high), 1'b1, {draw[31:8], value}, read_data, error, cut);
    apb_idle();
    if (error)
      fail($sformatf("table write of group %0d ended with pslverr", group));
    table_done[group] = apb_done_time;
    table_busy[group] = 1'b0;
    table_known[group] = 1'b1;
  endtask

  // Read a group from all eight slices, slice S in bits 8S+7:8S
  task automatic table_read(int group, output logic [63:0] slices, output bit error);
    logic [31:0] low_word;
    logic [31:0] high_word;
    bit low_error;
    bit high_error;
    apb_read(addr_table(group, 1'b0), -1, low_word, low_error);
    apb_read(addr_table(group, 1'b1), -1, high_word, high_error);
    slices = {high_word, low_word};
    error = low_error || high_error;
  endtask

  function automatic bit slices_agree(logic [63:0] slices);
    for (int s = 1; s < PORTS; s++)
      if (slices[8*s +: 8] != slices[7:0])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic table_check(int group);
    logic [63:0] slices;
    bit error;
    table_read(group, slices, error);
    if (error)
      fail($sformatf("table read of group %0d ended with pslverr", group));
    else if (slices !== {8{table_value[group]}})
      fail($sformatf("group %0d reads %h from slices 7 to 0, expected %02h in each",
                     group, slices, table_value[group]));
  endtask

  // Loops that call tasks carry Verilator's unroll_disable pragma. Unrolled,
  // every inlined APB access is copied per iteration and the generated
  // model takes many minutes to compile.

  // Read a group after an access that a reset cut, with three of the
  // groups that share its table word (all 15 when whole is set): every
  // slice must agree, the cut group must hold its old or its new bitmap,
  // and its neighbours must be untouched
  task automatic word_check(int cut_group, logic [7:0] old_value, logic [7:0] new_value, bit must_be_new,
                            bit whole = 1'b0);
    logic [63:0] slices;
    bit error;
    int base;
    int g;
    base = cut_group & ~15;
    /* verilator unroll_disable */
    for (int k = 0; k < (whole ? 16 : 4); k++) begin
      if (whole)
        g = base + k;
      else if (k == 0)
        g = cut_group;
      else
        g = base + random_range(0, 15);
      table_read(g, slices, error);
      if (error) begin
        fail($sformatf("table read of group %0d ended with pslverr", g));
        continue;
      end
      if (!slices_agree(slices))
        fail($sformatf("group %0d differs between slices: %h", g, slices));
      if (g == cut_group) begin
        if (slices[7:0] != new_value && (must_be_new || slices[7:0] != old_value))
          fail($sformatf("group %0d reads %02h after the cut write, expected %02h%s", g, slices[7:0], new_value,
                         must_be_new ? "" : $sformatf(" or %02h", old_value)));
        table_value[g] = slices[7:0];
        table_known[g] = 1'b1;
      end else if (slices !== {8{table_value[g]}}) begin
        fail($sformatf("group %0d reads %h, expected %02h in each slice: a cut write disturbed its word",
                       g, slices, table_value[g]));
      end
    end
  endtask

  task automatic check_counters(string what);
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++) begin
      reg_check(addr_corr(s), 32'(exp_corr[s]), $sformatf("%s: ERR_CORR[%0d]", what, s));
      reg_check(addr_uncorr(s), 32'(exp_uncorr[s]), $sformatf("%s: ERR_UNCORR[%0d]", what, s));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  // In test mode rst_n skips its two-stage synchronizer
  task automatic core_reset_assert();
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b0;
    expect_core_fall = cycle + (test_mode ? 2 : 4);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    expect_core_rise = cycle + (test_mode ? 2 : 4);
  endtask

  // Change test_mode only while both resets have been high for a while, so
  // that neither reset level moves
  task automatic set_test_mode(bit value);
    apb_idle();
    wait_pclk(4);
    test_mode = value;
    wait_pclk(4);
  endtask

  task automatic wait_core_up(int extra);
    int start;
    start = cycle;
    while (core_state != 2 || rst_n !== 1'b1 || expect_core_rise >= 0) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail("core_rst_n did not rise");
        finish_run();
      end
    end
    while (cycle < core_rise_cycle + extra)
      @(posedge clk);
  endtask

  task automatic power_on_reset();
    logic [31:0] draw;
    rst_n = 1'b0;
    presetn = 1'b0;
    draw = random32();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = draw[15:0];
    pwdata = random32();
    uc_hold = 8'h00;
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = 1'b0;
      ing_beat[p] = '0;
      ing_gid[p] = '0;
      egr_credit[p] = 1'b0;
      up_held[p] = 0;
      up_cell[p] = -1;
      up_beat[p] = 0;
      up_gap_pct[p] = 0;
      up_pause_pct[p] = 0;
      up_enable[p] = 1'b1;
      ds_drain_pct[p] = 100;
      ds_credit_interval[p] = 1;
      copy_beats[p] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_used[g] = 1'b0;
      table_known[g] = 1'b0;
      table_busy[g] = 1'b0;
      table_done[g] = -1000.0;
    end
    repeat (8) @(posedge clk);
    reset_applied = 1'b1;
    repeat (4) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    core_reset_release();
    wait_core_up(STORE_CELLS + 4);
    apb_checks = 1'b1;
    progress("out of reset");
  endtask

  // ------------------------------------------------------------------
  // End of a run

  function automatic void final_checks();
    logic [7:0] got;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < PORTS; e++)
        for (int k = 0; k < pair_q[p][e].size(); k++)
          if (!optional_at(pair_q[p][e][k], e))
            fail($sformatf("cell %0d from ingress %0d never reached egress %0d", pair_q[p][e][k], p, e));
    /* verilator unroll_disable */
    for (int c = 0; c < cell_count; c++) begin
      if (cell_state[c] != CELL_STORED && cell_state[c] != CELL_DONE)
        continue;
      got = cell_got[c];
      if (cell_drop_ok[c] != 8'h00 && !cell_drop[c]) begin
        if (!drop_fits(c, got, cell_map[c]) && !(cell_either[c] && drop_fits(c, got, cell_other_map[c])))
          fail($sformatf("cell %0d from ingress %0d was copied to %02h, expected %02h%s less any of %02h", c,
                         cell_port[c], got, cell_map[c],
                         cell_either[c] ? $sformatf(" or %02h", cell_other_map[c]) : "", cell_drop_ok[c]));
        continue;
      end
      if (cell_drop[c] && got != 8'h00)
        fail($sformatf("cell %0d from ingress %0d had an uncorrectable error but was copied to %02h",
                       c, cell_port[c], got));
      else if (!cell_drop[c] && got != cell_map[c] && !(cell_either[c] && got == cell_other_map[c]))
        fail($sformatf("cell %0d from ingress %0d was copied to %02h, expected %02h%s", c, cell_port[c], got,
                       cell_map[c], cell_either[c] ? $sformatf(" or %02h", cell_other_map[c]) : ""));
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (up_held[p] != STORE_CELLS)
        fail($sformatf("ingress %0d holds %0d credits at the end, expected %0d", p, up_held[p], STORE_CELLS));
      if (copy_beats[p] != 0)
        fail($sformatf("egress %0d ended in the middle of a copy", p));
    end
  endfunction

  task automatic drain(string what);
    traffic_on = 1'b0;
    hold_fixed = 8'h00;
    hold_alternate = 8'h00;
    hold_random_mask = 8'h00;
    for (int p = 0; p < PORTS; p++) begin
      up_enable[p] = 1'b1;
      ds_drain_pct[p] = 100;
      ds_credit_interval[p] = 1;
    end
    progress($sformatf("draining after %s", what));
    wait_quiet(20000, what);
    wait_slots(50);
    final_checks();
    check_counters("end of run");
    reg_check(16'h0000, ID_VALUE, "ID");
  endtask

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("%s: %0d cells, %0d copies checked, %0d cycles, %0d core resets", test_name, cell_count,
             copy_count, cycle, resets_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endfunction

  always @(posedge clk)
    if (!finishing && (errors >= ERROR_LIMIT || cycle > WATCHDOG_CYCLES)) begin
      if (cycle > WATCHDOG_CYCLES)
        fail("watchdog: the run did not end");
      finish_run();
    end

  // ------------------------------------------------------------------
  // Helpers for the runs

  function automatic int pick_group();
    int group;
    do
      group = random_range(0, GROUPS - 1);
    while (group_used[group]);
    group_used[group] = 1'b1;
    return group;
  endfunction

  function automatic logic [7:0] random_bitmap(bit allow_empty);
    logic [7:0] map;
    int kind;
    kind = random_range(0, 15);
    if (kind == 0)
      map = 8'hFF;
    else if (kind <= 3)
      map = 8'h01 << random_range(0, 7);
    else if (kind == 4 && allow_empty)
      map = 8'h00;
    else
      do map = 8'(random32()); while (map == 8'h00);
    return map;
  endfunction

  task automatic program_traffic_groups(int count, bit allow_empty);
    int group;
    traffic_groups.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      group = pick_group();
      table_write(group, random_bitmap(allow_empty));
      traffic_groups.push_back(group);
    end
  endtask

  task automatic random_ports(int gap_max, int pause_max);
    for (int p = 0; p < PORTS; p++) begin
      up_gap_pct[p] = random_range(0, gap_max);
      up_pause_pct[p] = random_range(0, pause_max);
    end
  endtask

  // ------------------------------------------------------------------
  // workload: sustained random multicast on every port, with table
  // rewrites and register reads over APB

  bit apb_background_on = 1'b0;
  bit apb_background_done = 1'b1;

  task automatic apb_background();
    int group;
    int kind;
    apb_background_done = 1'b0;
    while (apb_background_on) begin
      kind = random_range(0, 9);
      group = traffic_groups[random_range(0, traffic_groups.size() - 1)];
      if (kind < 4)
        table_write(group, random_bitmap(1'b1));
      else if (kind < 6)
        table_check(group);
      else if (kind == 6)
        reg_check(addr_corr(random_range(0, 7)), 32'h0, "ERR_CORR");
      else if (kind == 7)
        reg_check(addr_uncorr(random_range(0, 7)), 32'h0, "ERR_UNCORR");
      else if (kind == 8)
        reg_check(16'h0000, ID_VALUE, "ID");
      else
        reg_check(addr_inject(random_range(0, 7)), 32'h0, "ERR_INJECT");
      wait_pclk(random_range(0, 20));
    end
    apb_background_done = 1'b1;
  endtask

  task automatic test_workload();
    int beats;
    for (int e = 0; e < PORTS; e++)
      ds_capacity[e] = random_range(4, 32);
    power_on_reset();
    program_traffic_groups(48, 1'b1);
    hold_random_mask = 8'hFF;
    hold_random_pct = 4;
    traffic_on = 1'b1;
    apb_background_on = 1'b1;
    fork
      apb_background();
    join_none
    for (int phase = 0; phase < 5; phase++) begin
      random_ports(phase == 0 ? 5 : 40, 15);
      for (int e = 0; e < PORTS; e++)
        ds_drain_pct[e] = random_range(55, 100);
      progress($sformatf("traffic phase %0d", phase));
      wait_slots(500);
    end
    apb_background_on = 1'b0;
    wait (apb_background_done);
    beats = 0;
    for (int e = 0; e < PORTS; e++)
      beats += ds_received[e];
    progress($sformatf("%0d egress beats in %0d cycles", beats, cycle - core_rise_cycle));
  endtask

  // ------------------------------------------------------------------
  // saturation: broadcast cells back to back from every ingress

  task automatic test_saturation();
    int group;
    int fill;
    group = 12'h5A3;
    power_on_reset();
    table_write(group, 8'hFF);
    check_phase = 1'b1;
    traffic_groups.delete();
    traffic_groups.push_back(group);
    traffic_pattern_pct = 0;
    traffic_on = 1'b1;
    while (first_beat_cycle < 0)
      @(posedge clk);
    window_start = first_beat_cycle + 4 * 50;
    window_end = window_start + 4 * 400;
    progress($sformatf("first egress beat in cycle %0d, window %0d to %0d", first_beat_cycle, window_start,
                       window_end));
    while (cycle <= window_end)
      @(posedge clk);
    traffic_on = 1'b0;
    fill = window_beats * 100 / (PORTS * 4 * 400);
    progress($sformatf("%0d beats in the window", window_beats));
    $display("FIGURE egress_fill_pct %0d", fill);
    if (fill < 95)
      fail($sformatf("egress fill %0d%% is below 95%%", fill));
  endtask

  // ------------------------------------------------------------------
  // backtoback: fanout-1 heads leave one per slot

  int one_group [PORTS];

  task automatic program_one_groups(int base);
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++) begin
      one_group[e] = base + e;
      table_write(one_group[e], 8'h01 << e);
    end
  endtask

  task automatic hold_all_and_load();
    hold_fixed = 8'hFF;
    wait_slots(3);
  endtask

  task automatic release_and_deliver(string what);
    int copies_before;
    wait_entered(4000, what);
    copies_before = copy_count;
    wait_slots(10);
    if (copy_count != copies_before)
      fail($sformatf("%s: %0d copies left while every egress was held", what, copy_count - copies_before));
    hold_fixed = 8'h00;
    wait_delivered(4000, what);
  endtask

  function automatic void check_spacing(int cells [$], string what);
    /* verilator unroll_disable */
    for (int k = 1; k < cells.size(); k++)
      if (cell_first[cells[k]] - cell_first[cells[k-1]] != 4)
        fail($sformatf("%s: cell %0d starts %0d cycles after cell %0d, expected 4", what, cells[k],
                       cell_first[cells[k]] - cell_first[cells[k-1]], cells[k-1]));
  endfunction

  task automatic test_backtoback();
    int cells [$];
    int per_port [PORTS][$];
    int egress;
    int previous;
    power_on_reset();
    program_one_groups(12'h210);
    check_phase = 1'b1;

    progress("one ingress, consecutive heads to different egresses");
    hold_all_and_load();
    previous = -1;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      do egress = random_range(0, 7); while (egress == previous);
      previous = egress;
      cells.push_back(send_cell(2, one_group[egress]));
    end
    release_and_deliver("one ingress");
    check_spacing(cells, "ingress 2");

    progress("every ingress, a permutation of egresses in each slot");
    hold_all_and_load();
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      for (int p = 0; p < PORTS; p++)
        per_port[p].push_back(send_cell(p, one_group[(p + k) % PORTS], k % 4));
    release_and_deliver("permutation");
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      check_spacing(per_port[p], $sformatf("ingress %0d", p));

    progress("one ingress, consecutive heads to one egress");
    cells.delete();
    hold_all_and_load();
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      cells.push_back(send_cell(5, one_group[3]));
    release_and_deliver("one egress");
    check_spacing(cells, "ingress 5 to egress 3");

    progress("one ingress without a hold, cells back to back");
    cells.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      cells.push_back(send_cell(6, one_group[k % PORTS]));
    wait_delivered(4000, "back to back");
  endtask

  // ------------------------------------------------------------------
  // headwait: the eight-slot bound, measured at the egress ports
  //
  // A head requests from the slot in which it becomes head and, while its
  // egresses are neither held nor full, is granted within eight slots, so
  // its first and last grants are at most seven slots (28 cycles) apart.
  // With credits always returned no copy waits in an egress buffer, so
  // every copy reaches its port a fixed time after its grant, and the
  // spread at the ports equals that of the grants. One slot is added as
  // margin for the fixed pipeline, giving SPREAD_LIMIT = 32 cycles.
  //
  // The next cell of an ingress becomes head in the slot after its
  // predecessor's last grant if it is already in the next-cell register,
  // so its first copy starts at least 4 cycles after that copy and its last
  // at most 32 cycles after it, 36 with the margin (HEAD_AFTER_PREVIOUS).
  // A cell that finds its queue empty is framed, written and committed
  // (lookup in cycle 0, commit in cycle 2) within 7 cycles of its fourth
  // beat at the port, read in the next cycle 0, corrected into the
  // next-cell register in cycle 2 and moved to the head at the end of
  // cycle 3: it requests within 13 cycles. Its last grant follows within
  // 7 slots and cycle 2, and the copy reaches the port 5 cycles after G
  // (XI, XO, EI, buffer, output register): 47 cycles in all.
  // HEAD_AFTER_ARRIVAL = 64 leaves about four slots of margin.

  function automatic void check_head_waits(output int worst_spread, output int worst_wait);
    int index;
    int previous_last;
    int limit;
    worst_spread = 0;
    worst_wait = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      previous_last = -1;
      /* verilator unroll_disable */
      for (int k = 0; k < sent_cells[p].size(); k++) begin
        index = sent_cells[p][k];
        if (cell_got[index] == 8'h00)
          continue;
        if (cell_last[index] - cell_first[index] > worst_spread)
          worst_spread = cell_last[index] - cell_first[index];
        if (cell_last[index] - cell_first[index] > SPREAD_LIMIT)
          fail($sformatf("cell %0d from ingress %0d: copies spread over %0d cycles, the bound is %0d",
                         index, p, cell_last[index] - cell_first[index], SPREAD_LIMIT));
        if (previous_last >= 0 && cell_first[index] < previous_last + 4)
          fail($sformatf("cell %0d from ingress %0d: first copy %0d cycles after the last copy of the cell before it",
                         index, p, cell_first[index] - previous_last));
        limit = cell_sent[index] + HEAD_AFTER_ARRIVAL;
        if (previous_last >= 0 && previous_last + HEAD_AFTER_PREVIOUS > limit)
          limit = previous_last + HEAD_AFTER_PREVIOUS;
        if (cell_last[index] > limit)
          fail($sformatf("cell %0d from ingress %0d: last copy in cycle %0d, later than the bound %0d",
                         index, p, cell_last[index], limit));
        if (previous_last >= 0 && cell_last[index] - previous_last > worst_wait)
          worst_wait = cell_last[index] - previous_last;
        previous_last = cell_last[index];
      end
    end
  endfunction

  // Heads that became head in the same slot leave in a rotating order
  function automatic void check_rotation(int cells [PORTS], string what);
    int order [PORTS];
    int swap;
    for (int k = 0; k < PORTS; k++)
      order[k] = cells[k];
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS - 1 - i; j++)
        if (cell_first[order[j]] > cell_first[order[j+1]]) begin
          swap = order[j];
          order[j] = order[j+1];
          order[j+1] = swap;
        end
    /* verilator unroll_disable */
    for (int k = 0; k < PORTS; k++)
      if (cell_last[order[k]] != cell_first[order[k]])
        fail($sformatf("%s: broadcast cell %0d from ingress %0d was split over several slots", what, order[k],
                       cell_port[order[k]]));
    /* verilator unroll_disable */
    for (int k = 1; k < PORTS; k++) begin
      if (cell_first[order[k]] - cell_first[order[k-1]] != 4)
        fail($sformatf("%s: head of ingress %0d left %0d cycles after that of ingress %0d, expected 4", what,
                       cell_port[order[k]], cell_first[order[k]] - cell_first[order[k-1]], cell_port[order[k-1]]));
      if (cell_port[order[k]] != (cell_port[order[k-1]] + 1) % PORTS)
        fail($sformatf("%s: heads left in the order %0d, %0d, not in rotating order", what,
                       cell_port[order[k-1]], cell_port[order[k]]));
    end
  endfunction

  // Fair share of an egress that grants only every second slot. The
  // shared order moves a head only up while it waits, and each grant goes
  // to the first requester in it, so a waiting head is granted after at
  // most seven others. With every store full the next head of an ingress
  // is ready in the slot after its last grant, and the copies of one
  // egress reach its port in grant order, so at most seven copies of other
  // ingresses lie between two copies of one ingress. The egress sends one
  // copy every eight cycles (a credit every second cycle, or a grant every
  // second slot), so two copies of one ingress start at most eight copies,
  // 64 cycles, apart. A pointer alone would leave half the ingresses with
  // no copy at all.
  localparam int FAIR_OTHERS_LIMIT = PORTS - 1;
  localparam int FAIR_GAP_LIMIT = 64;

  function automatic void check_fair_share(int egress, int from_copy, int to_copy, string what);
    int last_position [PORTS];
    int last_start [PORTS];
    int copies [PORTS];
    int position;
    int port;
    int worst_others;
    int worst_gap;
    int fewest;
    int most;
    position = 0;
    worst_others = 0;
    worst_gap = 0;
    for (int p = 0; p < PORTS; p++) begin
      last_position[p] = -1;
      last_start[p] = -1;
      copies[p] = 0;
    end
    /* verilator unroll_disable */
    for (int k = from_copy; k < to_copy && k < MAX_COPIES; k++) begin
      if (copy_egress_rec[k] != egress)
        continue;
      port = cell_port[copy_cell_rec[k]];
      if (last_position[port] >= 0) begin
        if (position - last_position[port] - 1 > worst_others)
          worst_others = position - last_position[port] - 1;
        if (copy_start_rec[k] - last_start[port] > worst_gap)
          worst_gap = copy_start_rec[k] - last_start[port];
        if (position - last_position[port] - 1 > FAIR_OTHERS_LIMIT)
          fail($sformatf("%s: %0d copies of other ingresses between two copies of ingress %0d, at most %0d",
                         what, position - last_position[port] - 1, port, FAIR_OTHERS_LIMIT));
        if (copy_start_rec[k] - last_start[port] > FAIR_GAP_LIMIT)
          fail($sformatf("%s: copies of ingress %0d start %0d cycles apart (cycle %0d), at most %0d", what, port,
                         copy_start_rec[k] - last_start[port], copy_start_rec[k], FAIR_GAP_LIMIT));
      end
      last_position[port] = position;
      last_start[port] = copy_start_rec[k];
      copies[port]++;
      position++;
    end
    if (position < 8 * PORTS)
      fail($sformatf("%s: only %0d copies at egress %0d", what, position, egress));
    fewest = position;
    most = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (copies[p] < position / PORTS - 1)
        fail($sformatf("%s: ingress %0d got %0d of %0d copies at egress %0d", what, p, copies[p], position,
                       egress));
      if (copies[p] < fewest)
        fewest = copies[p];
      if (copies[p] > most)
        most = copies[p];
    end
    progress($sformatf("%s: %0d copies, %0d to %0d per ingress, at most %0d others between two, %0d cycles apart",
                       what, position, fewest, most, worst_others, worst_gap));
  endfunction

  // Send fanout-1 cells from every ingress to one egress until every store
  // is full, then record the copies for some slots
  task automatic fair_share_phase(int egress, int slots, string what);
    int from_copy;
    int to_copy;
    bit full;
    int start;
    int saved_groups [$];
    saved_groups = traffic_groups;
    traffic_groups.delete();
    traffic_groups.push_back(one_group[egress]);
    traffic_mask = 8'hFF;
    random_ports(0, 0);
    traffic_on = 1'b1;
    start = cycle;
    do begin
      wait_slots(1);
      full = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (up_held[p] != 0)
          full = 1'b0;
      if (cycle - start > 4000) begin
        fail($sformatf("%s: the stores did not fill", what));
        finish_run();
      end
    end while (!full);
    from_copy = copy_count;
    wait_slots(slots);
    to_copy = copy_count;
    traffic_on = 1'b0;
    traffic_groups = saved_groups;
    check_fair_share(egress, from_copy, to_copy, what);
  endtask

  task automatic test_headwait();
    int broadcast;
    int cells [PORTS];
    int worst_spread;
    int worst_wait;
    power_on_reset();
    broadcast = 12'h0C7;
    group_used[broadcast] = 1'b1;
    table_write(broadcast, 8'hFF);
    for (int g = 12'h0D0; g < 12'h0D8; g++)
      group_used[g] = 1'b1;
    program_one_groups(12'h0D0);
    program_traffic_groups(24, 1'b0);
    check_phase = 1'b1;

    progress("random multicast, no hold, credits always returned");
    random_ports(60, 10);
    traffic_on = 1'b1;
    wait_slots(700);
    random_ports(5, 0);
    wait_slots(500);
    traffic_on = 1'b0;
    wait_quiet(8000, "random multicast");

    progress("eight broadcast heads in one slot");
    random_ports(0, 0);
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      wait_cycles(random_range(1, 9));
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++)
        cells[p] = send_cell(p, broadcast);
      wait_quiet(2000, "broadcast heads");
      check_rotation(cells, $sformatf("round %0d", round));
    end

    check_head_waits(worst_spread, worst_wait);
    progress($sformatf("widest copy spread %0d cycles, longest head turn %0d cycles", worst_spread, worst_wait));

    // Copies wait in the egress buffer here, so the slot phase varies
    progress("every ingress to egress 0, whose downstream returns a credit every second cycle");
    check_phase = 1'b0;
    ds_credit_interval[0] = 2;
    fair_share_phase(0, 300, "paced egress 0");
    ds_credit_interval[0] = 1;
    wait_quiet(8000, "paced egress 0");
  endtask

  // ------------------------------------------------------------------
  // unicast: no multicast copy is granted to a held egress

  task automatic test_unicast();
    int cells [PORTS];
    int release_slot [PORTS];
    int latency [PORTS];
    int slot_before;
    int copies_before;
    int egress;
    power_on_reset();
    for (int g = 12'h330; g < 12'h338; g++)
      group_used[g] = 1'b1;
    program_one_groups(12'h330);
    program_traffic_groups(16, 1'b0);
    check_phase = 1'b1;

    // Calibrate: a held cell is granted in the first slot after its egress
    // is released, so its copy starts a fixed time after that uc_sof
    progress("calibration: all held, then one egress released at a time");
    hold_fixed = 8'hFF;
    wait_slots(3);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      cells[p] = send_cell(p, one_group[(p + 3) % PORTS]);
    wait_entered(1000, "calibration");
    copies_before = copy_count;
    wait_slots(40);
    if (copy_count != copies_before)
      fail("copies left while every egress was held");
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++) begin
      slot_before = slot_count;
      hold_fixed[e] = 1'b0;
      wait_slots(4);
      release_slot[e] = -1;
      for (int n = slot_before; n < slot_count && release_slot[e] < 0; n++)
        if (!slot_hold[n][e])
          release_slot[e] = n;
    end
    wait_delivered(1000, "calibration");
    for (int p = 0; p < PORTS; p++) begin
      egress = (p + 3) % PORTS;
      latency[egress] = cell_first[cells[p]] - (sof_first + 4 * release_slot[egress]);
    end
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++)
      if (latency[e] != latency[0])
        fail($sformatf("egress %0d: copy %0d cycles after its release, egress 0 after %0d", e, latency[e],
                       latency[0]));
    hold_latency = latency[0];
    progress($sformatf("a copy starts %0d cycles after the uc_sof that releases its egress", hold_latency));
    if (hold_latency < 4 || hold_latency > 24)
      fail($sformatf("release-to-copy latency of %0d cycles is not plausible", hold_latency));
    check_hold = 1'b1;

    progress("every ingress to egress 0, held by unicast in alternate slots");
    hold_alternate = 8'h01;
    fair_share_phase(0, 300, "egress 0 held in alternate slots");
    hold_alternate = 8'h00;
    wait_quiet(8000, "egress 0 held in alternate slots");

    progress("egresses 0 and 5 held in alternate slots, the others at random");
    random_ports(20, 5);
    hold_alternate = 8'h21;
    hold_random_mask = 8'hDE;
    hold_random_pct = 30;
    traffic_on = 1'b1;
    wait_slots(600);
    hold_alternate = 8'h00;

    progress("every egress held for 160 slots");
    hold_fixed = 8'hFF;
    hold_random_mask = 8'h00;
    wait_slots(4);
    copies_before = copy_count;
    wait_slots(160);
    if (copy_count != copies_before)
      fail($sformatf("%0d copies left while every egress was held", copy_count - copies_before));
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      if (up_held[p] != 0)
        fail($sformatf("ingress %0d still holds %0d credits after 160 held slots", p, up_held[p]));
    traffic_on = 1'b0;
    hold_fixed = 8'h00;
    wait_quiet(20000, "release of all egresses");

    progress("egress 4 held for 150 slots, traffic on the others");
    hold_fixed = 8'h10;
    traffic_on = 1'b1;
    wait_slots(150);
    hold_fixed = 8'h00;
    wait_slots(100);
  endtask

  // ------------------------------------------------------------------
  // twoingress: copies from two ingresses to one egress in consecutive slots

  task automatic two_to_one(int first_port, int second_port, int egress, int count, int pattern);
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      void'(send_cell(first_port, one_group[egress], pattern));
      void'(send_cell(second_port, one_group[egress], pattern == 1 ? 2 : pattern));
    end
  endtask

  // After the release the two heads alternate: a new head has waited less
  // than the other ingress's head
  function automatic void check_alternation(int egress, int from_copy, int expected, string what);
    int last_start;
    int last_port;
    int seen;
    int index;
    last_start = -1;
    last_port = -1;
    seen = 0;
    /* verilator unroll_disable */
    for (int k = from_copy; k < copy_count && k < MAX_COPIES; k++) begin
      if (copy_egress_rec[k] != egress)
        continue;
      index = copy_cell_rec[k];
      if (last_start >= 0) begin
        if (copy_start_rec[k] - last_start != 4)
          fail($sformatf("%s: copy of cell %0d starts %0d cycles after the one before, expected 4", what, index,
                         copy_start_rec[k] - last_start));
        if (cell_port[index] == last_port)
          fail($sformatf("%s: two consecutive copies from ingress %0d; the other ingress's head has waited longer",
                         what, last_port));
      end
      last_start = copy_start_rec[k];
      last_port = cell_port[index];
      seen++;
    end
    if (seen != expected)
      fail($sformatf("%s: %0d copies at egress %0d, expected %0d", what, seen, egress, expected));
  endfunction

  task automatic test_twoingress();
    int from_copy;
    power_on_reset();
    program_one_groups(12'h450);
    check_phase = 1'b1;

    progress("ingresses 0 and 1 to egress 6, all ones against all zeros");
    hold_fixed = 8'h40;
    wait_slots(3);
    two_to_one(0, 1, 6, 12, 1);
    wait_entered(2000, "two to one");
    wait_slots(10);
    from_copy = copy_count;
    hold_fixed = 8'h00;
    wait_delivered(2000, "two to one");
    check_alternation(6, from_copy, 24, "egress 6");

    progress("four pairs of ingresses, one egress each, random payloads");
    hold_fixed = 8'hA5;
    wait_slots(3);
    two_to_one(0, 1, 5, 10, 0);
    two_to_one(2, 3, 0, 10, 3);
    two_to_one(4, 5, 2, 10, 1);
    two_to_one(6, 7, 7, 10, 0);
    wait_entered(2000, "pairs");
    wait_slots(10);
    from_copy = copy_count;
    hold_fixed = 8'h00;
    wait_delivered(2000, "pairs");
    check_alternation(5, from_copy, 20, "egress 5");
    check_alternation(0, from_copy, 20, "egress 0");
    check_alternation(2, from_copy, 20, "egress 2");
    check_alternation(7, from_copy, 20, "egress 7");

    progress("ingresses 0 and 1 to egress 6 without a hold");
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      void'(send_cell(0, one_group[6], random_range(0, 3)));
      void'(send_cell(1, one_group[6], random_range(0, 3)));
    end
    wait_delivered(4000, "two to one, no hold");
  endtask

  // ------------------------------------------------------------------
  // table: writes and read-back through TABLE_LO and TABLE_HI

  task automatic test_table();
    int groups [$];
    int shuffled [$];
    int group;
    int swap;
    int position;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [15:0] unmapped [$];
    bit error;
    bit cut;
    power_on_reset();

    progress("ID and the reset values");
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      reg_check(16'h0000, ID_VALUE, "ID");
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++)
      reg_check(addr_inject(s), 32'h0, $sformatf("ERR_INJECT[%0d]", s));
    check_counters("after reset");

    progress("writes to 256 groups");
    for (int g = 0; g < 16; g++) begin
      groups.push_back(g);
      groups.push_back(GROUPS - 16 + g);
    end
    for (int b = 0; b < 12; b++) begin
      groups.push_back(1 << b);
      groups.push_back((GROUPS - 1) ^ (1 << b));
    end
    foreach (groups[k])
      group_used[groups[k]] = 1'b1;
    while (groups.size() < 256)
      groups.push_back(pick_group());
    /* verilator unroll_disable */
    foreach (groups[k])
      table_write(groups[k], 8'(random32()));

    progress("read-back in random order");
    shuffled = groups;
    for (int k = shuffled.size() - 1; k > 0; k--) begin
      position = random_range(0, k);
      swap = shuffled[k];
      shuffled[k] = shuffled[position];
      shuffled[position] = swap;
    end
    /* verilator unroll_disable */
    foreach (shuffled[k])
      table_check(shuffled[k]);

    progress("write and read back to back");
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      group = groups[random_range(0, groups.size() - 1)];
      value = random32();
      apb_xfer(addr_table(group, value[8]), 1'b1, value, read_data, error, cut);
      if (error)
        fail($sformatf("table write of group %0d ended with pslverr", group));
      table_value[group] = value[7:0];
      apb_xfer(addr_table(group, value[9]), 1'b0, 32'h0, read_data, error, cut);
      if (error || read_data !== {4{value[7:0]}})
        fail($sformatf("group %0d read right after its write gives %h (pslverr %0d), expected %h", group,
                       read_data, error, {4{value[7:0]}}));
      apb_idle();
    end

    progress("unmapped addresses");
    unmapped.push_back(16'h0008);
    unmapped.push_back(16'h00FC);
    unmapped.push_back(16'h0120);
    unmapped.push_back(16'h01FC);
    unmapped.push_back(16'h0240);
    unmapped.push_back(16'h02FC);
    unmapped.push_back(16'h0300);
    unmapped.push_back(16'h1000);
    unmapped.push_back(16'h3FFC);
    unmapped.push_back(16'hC000);
    unmapped.push_back(16'hC000 + 16'(4 * groups[5]));
    unmapped.push_back(16'hFFFC);
    /* verilator unroll_disable */
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], 1, read_data, error);
      apb_write(unmapped[k], random32(), 1, error);
    end
    table_check(groups[5]);
    check_counters("after unmapped writes");
    reg_check(16'h0000, ID_VALUE, "ID");

    progress("traffic while the groups are rewritten");
    program_traffic_groups(16, 1'b1);
    check_phase = 1'b1;
    random_ports(30, 10);
    traffic_on = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      group = traffic_groups[random_range(0, traffic_groups.size() - 1)];
      table_write(group, random_bitmap(1'b1));
      table_check(group);
    end
    traffic_on = 1'b0;
    wait_quiet(8000, "traffic with rewrites");

    progress("final read-back of every group written");
    /* verilator unroll_disable */
    foreach (groups[k])
      if (k % 2 == 0)
        table_check(groups[k]);
    /* verilator unroll_disable */
    foreach (traffic_groups[k])
      table_check(traffic_groups[k]);
  endtask

  // ------------------------------------------------------------------
  // errors: single and double errors in payload and bitmap

  task automatic arm(int slice, int setting);
    reg_write(addr_inject(slice), 32'(setting));
    wait_cycles(30);
  endtask

  // Arm every slice, then send one cell with the error and three clean ones
  task automatic error_round(int setting, int group, string what);
    bit double_error;
    double_error = setting[2];
    progress(what);
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++)
      reg_write(addr_inject(s), 32'(setting));
    reg_check(addr_inject(random_range(0, 7)), 32'h0, "ERR_INJECT");
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      void'(send_cell(p, group, 0, double_error));
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        void'(send_cell(p, group));
      if (double_error)
        exp_uncorr[p]++;
      else
        exp_corr[p]++;
    end
    wait_quiet(4000, what);
    check_counters(what);
  endtask

  // Arm an error on every slice, clear the counter it will reach, then send
  // the cell with the error
  task automatic clear_then_count(bit double_error, int group);
    progress($sformatf("%s errors armed before their counter is cleared", double_error ? "double" : "single"));
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++)
      reg_write(addr_inject(s), {29'h0, double_error, s[0], 1'b1});
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++)
      reg_write(double_error ? addr_uncorr(s) : addr_corr(s), random32());
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      void'(send_cell(p, group, 0, double_error));
      void'(send_cell(p, group));
      if (double_error)
        exp_uncorr[p]++;
      else
        exp_corr[p]++;
    end
    wait_quiet(4000, "errors after a clear");
    check_counters("errors after a clear");
  endtask

  task automatic test_errors();
    int group;
    int held_group;
    power_on_reset();
    group = 12'h6B1;
    held_group = 12'h6B2;
    // Bit 0 of the bitmap is set, so a flipped, uncorrected bit 0 drops egress 0
    table_write(group, 8'h5B);
    table_write(held_group, 8'h04);
    program_one_groups(12'h6C0);
    check_phase = 1'b1;

    error_round(1, group, "single payload errors");
    error_round(3, group, "single bitmap errors");
    error_round(5, group, "double payload errors");
    error_round(7, group, "double bitmap errors");

    progress("arming again replaces, writing 0 disarms");
    reg_write(addr_inject(1), 32'd5);
    reg_write(addr_inject(1), 32'd1);
    reg_write(addr_inject(2), 32'd7);
    reg_write(addr_inject(2), 32'd0);
    reg_write(addr_inject(3), 32'd1);
    reg_write(addr_inject(3), 32'd7);
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int p = 1; p <= 3; p++)
      for (int k = 0; k < 3; k++)
        void'(send_cell(p, group, 0, p == 3 && k == 0));
    exp_corr[1]++;
    exp_uncorr[3]++;
    wait_quiet(2000, "rearm");
    check_counters("rearm");

    progress("both counters of every slice clear on write");
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++) begin
      if (exp_corr[s] == 0 || exp_uncorr[s] == 0)
        fail($sformatf("bench error: a counter of slice %0d is zero before its clear", s));
      reg_write(addr_corr(s), random32());
      exp_corr[s] = 0;
      reg_write(addr_uncorr(s), random32());
      exp_uncorr[s] = 0;
    end
    check_counters("after clearing");

    // The clear must act once. Each slice gets no other register access
    // between its clear and the error, so a clear that kept acting would
    // hide the count.
    clear_then_count(1'b0, group);
    clear_then_count(1'b1, group);

    progress("errors on a head held by unicast");
    hold_fixed = 8'h04;
    wait_slots(3);
    arm(3, 1);
    void'(send_cell(3, held_group));
    wait_entered(200, "held head");
    wait_slots(4);
    arm(3, 3);
    void'(send_cell(3, held_group));
    exp_corr[3] += 2;
    wait_slots(60);
    check_counters("head and next cell held");
    wait_slots(60);
    check_counters("held for 120 slots");

    progress("double error on a cell of a held egress leaves at once");
    arm(4, 5);
    void'(send_cell(4, held_group, 0, 1'b1));
    exp_uncorr[4]++;
    wait_entered(200, "double error on a held egress");
    wait_slots(30);
    if (up_held[4] != STORE_CELLS)
      fail($sformatf("ingress 4 holds %0d credits: the cell with a double error did not leave", up_held[4]));
    check_counters("double error on a held egress");
    hold_fixed = 8'h00;
    wait_quiet(2000, "release");
    check_counters("after release");

    progress("single errors armed while every ingress streams");
    traffic_groups.delete();
    traffic_groups.push_back(group);
    for (int e = 0; e < PORTS; e++)
      traffic_groups.push_back(one_group[e]);
    random_ports(30, 10);
    traffic_on = 1'b1;
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++) begin
      reg_write(addr_inject(s), s % 2 == 0 ? 32'd1 : 32'd3);
      exp_corr[s]++;
      wait_slots(20);
    end
    traffic_on = 1'b0;
    wait_quiet(4000, "errors under traffic");
    check_counters("errors under traffic");

    progress("double errors between cells of the other ingresses");
    /* verilator unroll_disable */
    for (int round = 0; round < PORTS; round++) begin
      traffic_mask = ~(8'h01 << round);
      traffic_on = 1'b1;
      wait_slots(10);
      arm(round, round % 2 == 0 ? 5 : 7);
      void'(send_cell(round, one_group[(round + 3) % PORTS], 0, 1'b1));
      void'(send_cell(round, one_group[(round + 3) % PORTS]));
      exp_uncorr[round]++;
      wait_slots(20);
      traffic_on = 1'b0;
      wait_delivered(4000, "double errors under traffic");
    end
    traffic_mask = 8'hFF;
  endtask

  // ------------------------------------------------------------------
  // emptygroup: cells of an empty group leave with no copy

  task automatic test_emptygroup();
    int empty_a;
    int empty_b;
    int pulses;
    power_on_reset();
    empty_a = 12'h123;
    empty_b = 12'h124;
    group_used[empty_a] = 1'b1;
    group_used[empty_b] = 1'b1;
    table_write(12'h125, 8'h81);
    group_used[12'h125] = 1'b1;
    table_write(empty_a, 8'h00);
    table_write(empty_b, 8'h00);
    program_one_groups(12'h380);
    for (int e = 0; e < PORTS; e++)
      group_used[one_group[e]] = 1'b1;
    check_phase = 1'b1;

    progress("100 empty cells from each ingress, back to back");
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 100; k++)
        void'(send_cell(p, k % 2 == 0 ? empty_a : empty_b));
    wait_quiet(4000, "empty cells");
    if (copy_count != 0)
      fail($sformatf("%0d copies of empty cells", copy_count));

    progress("empty and full groups mixed");
    program_traffic_groups(8, 1'b0);
    traffic_groups.push_back(empty_a);
    traffic_groups.push_back(empty_b);
    traffic_groups.push_back(12'h125);
    for (int k = 0; k < 8; k++)
      traffic_groups.push_back(k % 2 == 0 ? empty_a : empty_b);
    random_ports(30, 10);
    traffic_on = 1'b1;
    wait_slots(400);
    traffic_on = 1'b0;
    wait_quiet(8000, "mixed");

    progress("empty cells behind a held head return no credit");
    hold_fixed = 8'h10;
    wait_slots(3);
    void'(send_cell(3, one_group[4]));
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++)
      void'(send_cell(3, empty_a));
    wait_entered(400, "behind a held head");
    pulses = up_pulses[3];
    wait_slots(40);
    if (up_pulses[3] != pulses || up_held[3] != STORE_CELLS - 11)
      fail($sformatf("ingress 3 got %0d credits while its head was held", up_pulses[3] - pulses));
    hold_fixed = 8'h00;
    wait_quiet(2000, "release");
  endtask

  // ------------------------------------------------------------------
  // storefull: all 64 cells queued behind a held or full egress

  task automatic fill_store(string what);
    int pulses [PORTS];
    bit full;
    int start;
    start = cycle;
    do begin
      wait_slots(1);
      full = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (up_held[p] != 0 || up_cell[p] >= 0)
          full = 1'b0;
      if (cycle - start > 8000) begin
        fail($sformatf("%s: the stores did not fill", what));
        finish_run();
      end
    end while (!full);
    for (int p = 0; p < PORTS; p++)
      pulses[p] = up_pulses[p];
    wait_slots(100);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (up_pulses[p] != pulses[p])
        fail($sformatf("%s: ingress %0d got %0d credits with its store full", what, p, up_pulses[p] - pulses[p]));
      if (up_held[p] != 0)
        fail($sformatf("%s: ingress %0d holds %0d credits with its store full", what, p, up_held[p]));
    end
  endtask

  task automatic test_storefull();
    int group;
    power_on_reset();
    check_phase = 1'b1;

    progress("egress 3 held by unicast, every cell needs it");
    traffic_groups.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      group = pick_group();
      table_write(group, 8'(random32()) | 8'h08);
      traffic_groups.push_back(group);
    end
    hold_fixed = 8'h08;
    wait_slots(3);
    random_ports(10, 5);
    traffic_on = 1'b1;
    fill_store("held egress");
    traffic_on = 1'b0;
    for (int p = 0; p < PORTS; p++)
      send_q[p].delete();
    progress("egress 3 released");
    hold_fixed = 8'h00;
    wait_quiet(20000, "held egress");

    progress("egress 5 full, its downstream returns no credit");
    check_phase = 1'b0;
    traffic_groups.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      group = pick_group();
      table_write(group, 8'(random32()) | 8'h20);
      traffic_groups.push_back(group);
    end
    ds_drain_pct[5] = 0;
    traffic_on = 1'b1;
    fill_store("full egress");
    traffic_on = 1'b0;
    for (int p = 0; p < PORTS; p++)
      send_q[p].delete();
    if (ds_received[5] != ds_given[5])
      fail($sformatf("egress 5 used %0d of %0d credits while full", ds_received[5], ds_given[5]));
    progress("downstream of egress 5 resumes");
    ds_drain_pct[5] = 100;
    wait_quiet(20000, "full egress");
  endtask

  // ------------------------------------------------------------------
  // corereset: rst_n alone

  // Start an APB access and assert rst_n during it; the delay counts from
  // the start of its setup phase
  task automatic cut_by_core_reset(logic [15:0] address, bit write, logic [31:0] data, int delay_ns,
                                   int low_cycles, output bit error, output logic [31:0] read_data);
    bit cut;
    fork
      apb_xfer(address, write, data, read_data, error, cut);
      begin
        wait (apb_phase != 0);
        #(delay_ns);
        core_reset_assert();
        wait_cycles(low_cycles);
        core_reset_release();
      end
    join
    apb_idle();
  endtask

  task automatic test_corereset();
    int word;
    int group;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [31:0] read_data;
    bit error;
    int cut_count;
    power_on_reset();
    word = 12'h3A0;
    /* verilator unroll_disable */
    for (int g = word; g < word + 16; g++) begin
      group_used[g] = 1'b1;
      table_write(g, 8'(random32()));
    end
    group_used[12'h3F0] = 1'b1;
    table_write(12'h3F0, 8'h01);
    program_traffic_groups(12, 1'b1);
    random_ports(30, 10);
    traffic_on = 1'b1;

    progress("a corrected error counted before the reset");
    arm(2, 1);
    wait_slots(150);
    exp_corr[2] = 1;
    check_counters("before reset");

    progress("rst_n in mid-traffic, credits pulsed during reset");
    ds_capacity[0] = 4;
    ds_drain_pct[0] = 0;
    up_wait_burst = 1'b1;
    wait_slots(50);
    core_reset_assert();
    wait_cycles(random_range(8, 30));
    core_reset_release();
    wait_core_up(STORE_CELLS + 20);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      if (up_pulses[p] != STORE_CELLS)
        fail($sformatf("ingress %0d: %0d credits after reset with no cell sent, expected %0d", p, up_pulses[p],
                       STORE_CELLS));
    up_wait_burst = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      void'(send_cell(1, 12'h3F0));
    wait_slots(60);
    if (ds_received[0] != 4)
      fail($sformatf("egress 0 sent %0d beats on the 4 credits of its downstream", ds_received[0]));
    ds_drain_pct[0] = 100;
    ds_capacity[0] = 16;
    check_counters("after reset");

    // A reset of 30 cycles or more lasts over three pclk cycles, so the APB
    // block sees it before the core can have taken the request
    progress("rst_n in the setup phase of a table write and of a read");
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      cut_by_core_reset(addr_table(group, k[0]), 1'b1, {24'h0, new_value}, random_range(0, 4),
                        random_range(30, 60), error, read_data);
      if (!error)
        fail("a table write cut by rst_n in its setup phase ended without pslverr");
      wait_core_up(20);
      wait_pclk(8);
      word_check(group, old_value, new_value, 1'b0);
      cut_by_core_reset(addr_table(group, k[1]), 1'b0, 32'h0, random_range(0, 4), random_range(30, 60), error,
                        read_data);
      if (!error)
        fail("a table read cut by rst_n in its setup phase ended without pslverr");
      wait_core_up(20);
      wait_pclk(8);
    end

    progress("rst_n at a random point of a table write");
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = old_value ^ 8'h5A;
      cut_by_core_reset(addr_table(group, k[0]), 1'b1, {24'h0, new_value}, random_range(0, 60),
                        random_range(4, 30), error, read_data);
      wait_core_up(20);
      wait_pclk(8);
      word_check(group, old_value, new_value, !error);
    end

    progress("APB accesses while the core is in reset");
    group = word + random_range(0, 15);
    old_value = table_value[group];
    core_reset_assert();
    wait_pclk(6);
    apb_write(addr_table(group, 1'b0), {24'h0, ~old_value}, 1, error);
    apb_read(16'h0000, 1, read_data, error);
    apb_read(addr_table(group, 1'b1), 1, read_data, error);
    core_reset_release();
    wait_core_up(20);
    wait_pclk(8);
    word_check(group, old_value, old_value, 1'b1);

    progress("APB access in the first pclk cycle after rst_n rises");
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      core_reset_assert();
      wait_cycles(random_range(20, 60));
      core_reset_release();
      if (k % 2 == 0) begin
        apb_write(addr_table(group, 1'b0), {24'h0, new_value}, -1, error);
        wait_core_up(20);
        wait_pclk(8);
        word_check(group, old_value, error ? old_value : new_value, 1'b1);
      end else begin
        apb_read(16'h0000, -1, read_data, error);
        if (!error && read_data !== ID_VALUE)
          fail($sformatf("ID reads %h in the first cycle after rst_n rises", read_data));
        wait_core_up(20);
      end
    end

    progress("APB access in the first pclk cycle after core_rst_n rises");
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      core_reset_assert();
      wait_cycles(random_range(20, 60));
      core_reset_release();
      wait (core_rst_n === 1'b1);
      if (k % 2 == 0) begin
        apb_write(addr_table(group, 1'b1), {24'h0, new_value}, -1, error);
        wait_core_up(20);
        wait_pclk(8);
        word_check(group, old_value, error ? old_value : new_value, 1'b1);
      end else begin
        apb_read(addr_table(group, 1'b0), -1, read_data, error);
        if (!error && read_data !== {4{old_value}})
          fail($sformatf("group %0d reads %h in the first cycle after core_rst_n rises", group, read_data));
        wait_core_up(20);
      end
    end

    progress("accesses after the reset are served");
    wait_pclk(10);
    reg_check(16'h0000, ID_VALUE, "ID");
    group = word + random_range(0, 15);
    table_write(group, ~table_value[group]);
    table_check(group);

    // When a short pulse cuts an access is not stated: one that ends before
    // the request reaches the core may leave the access served
    progress("resets too short for the APB block to see, during table writes");
    cut_count = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      cut_by_core_reset(addr_table(group, 1'b0), 1'b1, {24'h0, new_value}, random_range(0, 40), 2, error,
                        read_data);
      cut_count += error;
      wait_core_up(20);
      wait_pclk(8);
      word_check(group, old_value, new_value, !error);
    end
    progress($sformatf("%0d of 6 writes cut by a short pulse ended with pslverr", cut_count));
    word_check(word, table_value[word], table_value[word], 1'b1, 1'b1);

    progress("test mode: rst_n in mid-traffic without its synchronizer");
    set_test_mode(1'b1);
    wait_slots(20);
    core_reset_assert();
    wait_cycles(random_range(8, 30));
    core_reset_release();
    wait_core_up(STORE_CELLS + 20);
    wait_slots(50);
    group = word + random_range(0, 15);
    table_write(group, ~table_value[group]);
    table_check(group);
    set_test_mode(1'b0);

    wait_slots(100);
  endtask

  // ------------------------------------------------------------------
  // apbreset: presetn alone

  task automatic presetn_release_and_first(logic [15:0] address, bit write, logic [31:0] data,
                                           output logic [31:0] read_data);
    bit error;
    bit cut;
    @(posedge pclk);
    #(random_range(5, 95) / 10.0);
    presetn = 1'b1;
    apb_abort = 1'b0;
    apb_xfer(address, write, data, read_data, error, cut);
    apb_idle();
    if (error)
      fail($sformatf("the APB access in the first cycle after presetn rises (%h) ended with pslverr", address));
  endtask

  task automatic test_apbreset();
    int word;
    int group;
    int other;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] seen;
    logic [31:0] read_data;
    bit error;
    bit cut;
    bit completed;
    power_on_reset();
    word = 12'h7C0;
    /* verilator unroll_disable */
    for (int g = word; g < word + 16; g++) begin
      group_used[g] = 1'b1;
      table_write(g, 8'(random32()));
    end
    program_traffic_groups(12, 1'b1);
    check_phase = 1'b1;
    random_ports(30, 10);
    traffic_on = 1'b1;
    wait_slots(50);

    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      progress($sformatf("round %0d: presetn with no access", round));
      @(posedge pclk);
      #(random_range(5, 95) / 10.0);
      presetn = 1'b0;
      wait_pclk(random_range(1, 6));
      presetn_release_and_first(16'h0000, 1'b0, 32'h0, read_data);
      if (read_data !== ID_VALUE)
        fail($sformatf("ID reads %h in the first cycle after presetn rises", read_data));

      progress($sformatf("round %0d: presetn cuts a table write", round));
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      fork
        apb_xfer(addr_table(group, round[0]), 1'b1, {24'h0, new_value}, read_data, error, cut);
        begin
          wait (apb_phase != 0);
          #(random_range(1, 60));
          presetn = 1'b0;
          apb_abort = 1'b1;
          psel = 1'b0;
          penable = 1'b0;
        end
      join
      completed = !cut;
      if (completed && error)
        fail("a table write ended with pslverr before presetn fell");
      wait_pclk(random_range(1, 5));
      presetn_release_and_first(addr_table(group, 1'b0), 1'b0, 32'h0, read_data);
      seen = read_data[7:0];
      if (read_data !== {4{seen}})
        fail($sformatf("group %0d differs between slices 0 to 3 after a cut write: %h", group, read_data));
      if (seen != new_value && (completed || seen != old_value))
        fail($sformatf("group %0d reads %02h after a write cut by presetn, expected %02h or %02h", group, seen,
                       old_value, new_value));
      table_value[group] = seen;
      wait_pclk(20);
      word_check(group, seen, seen, 1'b1);

      progress($sformatf("round %0d: accesses while presetn is low", round));
      group = word + random_range(0, 15);
      other = word + (group - word + random_range(1, 15)) % 16;
      old_value = table_value[group];
      @(posedge pclk);
      #1;
      presetn = 1'b0;
      wait_pclk(4);
      apb_write(addr_table(group, 1'b1), {24'h0, ~old_value}, 1, error);
      apb_read(16'h0000, 1, read_data, error);
      apb_read(addr_table(other, 1'b0), 1, read_data, error);
      wait_pclk(2);
      new_value = 8'(random32());
      presetn_release_and_first(addr_table(other, 1'b1), 1'b1, {24'h0, new_value}, read_data);
      table_value[other] = new_value;
      wait_pclk(4);
      table_check(other);
      // A write refused during presetn must not leave the slices disagreeing
      word_check(group, old_value, ~old_value, 1'b0);

      progress($sformatf("round %0d: presetn cuts a read", round));
      group = word + random_range(0, 15);
      fork
        apb_xfer(addr_table(group, 1'b1), 1'b0, 32'h0, read_data, error, cut);
        begin
          wait (apb_phase != 0);
          #(random_range(1, 40));
          presetn = 1'b0;
          apb_abort = 1'b1;
          psel = 1'b0;
          penable = 1'b0;
        end
      join
      wait_pclk(random_range(1, 4));
      presetn_release_and_first(addr_table(group, 1'b1), 1'b0, 32'h0, read_data);
      if (read_data !== {4{table_value[group]}})
        fail($sformatf("group %0d reads %h from slices 4 to 7 after a cut read, expected %02h in each", group,
                       read_data, table_value[group]));

      // The APB block sees presetn two pclk edges late, so this write can
      // still reach the core and land; it is held to the rule of a cut write
      progress($sformatf("round %0d: a table write starts as presetn falls", round));
      group = word + random_range(0, 15);
      old_value = table_value[group];
      new_value = ~old_value;
      @(posedge pclk);
      #(random_range(5, 95) / 10.0);
      presetn = 1'b0;
      apb_write(addr_table(group, round[1]), {24'h0, new_value}, 1, error);
      wait_pclk(random_range(2, 5));
      presetn_release_and_first(addr_table(group, 1'b0), 1'b0, 32'h0, read_data);
      seen = read_data[7:0];
      if (read_data !== {4{seen}})
        fail($sformatf("group %0d differs between slices 0 to 3 after a write under presetn: %h", group, read_data));
      if (seen != new_value && seen != old_value)
        fail($sformatf("group %0d reads %02h after a write under presetn, expected %02h or %02h", group, seen,
                       old_value, new_value));
      table_value[group] = seen;
      wait_pclk(20);
      word_check(group, seen, seen, 1'b1);
    end

    word_check(word, table_value[word], table_value[word], 1'b1, 1'b1);

    // The synchronizer still drives pready and pslverr, so the bench keeps
    // the same timing around presetn and checks that the block is out of
    // reset whenever presetn is high, and in reset whenever it is low
    progress("test mode: presetn without its synchronizer");
    set_test_mode(1'b1);
    reg_check(16'h0000, ID_VALUE, "ID in test mode");
    group = word + random_range(0, 15);
    table_write(group, ~table_value[group]);
    table_check(group);
    old_value = table_value[group];
    @(posedge pclk);
    #(random_range(5, 95) / 10.0);
    presetn = 1'b0;
    wait_pclk(4);
    apb_write(addr_table(group, 1'b0), {24'h0, ~old_value}, 1, error);
    apb_read(16'h0000, 1, read_data, error);
    wait_pclk(2);
    presetn_release_and_first(16'h0000, 1'b0, 32'h0, read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after presetn rises in test mode", read_data));
    table_check(group);
    set_test_mode(1'b0);
    reg_check(16'h0000, ID_VALUE, "ID after test mode");
    wait_slots(50);
  endtask

  // ------------------------------------------------------------------
  // resetcredit: a one-cycle core reset on each beat of a copy, and the
  // egress's count of free beats after it

  localparam int EGRESS_DEPTH = 15;
  localparam int CREDIT_STEPS = 5;

  int beat_egress = -1;
  int beat_cycles [$];

  always @(negedge clk)
    if (beat_egress >= 0 && !finishing && egr_valid[beat_egress] === 1'b1)
      beat_cycles.push_back(cycle);

  // Queue one cell just after a uc_sof, so that on an idle engine its copy
  // leaves a fixed number of cycles later
  task automatic send_in_slot(int port, int egress, output int start);
    do
      @(negedge clk);
    while (uc_sof !== 1'b1);
    #(quarter_ns);
    start = cycle;
    void'(send_cell(port, one_group[egress]));
  endtask

  // Drive rst_n low in one cycle, so that exactly one rising edge samples it
  task automatic pulse_core_reset(int low_cycle, output int driven);
    do
      @(negedge clk);
    while (cycle < low_cycle - 1);
    core_reset_assert();
    driven = cycle;
    core_reset_release();
  endtask

  // The beats seen must follow each other from the cycle that the timing
  // copy gave, up to the first cycle with core_rst_n low, which may still
  // carry one
  function automatic bit copy_placed(int first);
    int seen;
    seen = 0;
    foreach (beat_cycles[k]) begin
      if (seen == 4 || beat_cycles[k] != first + seen || beat_cycles[k] > core_fall_cycle)
        return 1'b0;
      seen++;
    end
    return seen == 4 || first + seen >= core_fall_cycle;
  endfunction

  // Hold the downstream, queue more fanout-1 cells than the egress can
  // take, then return its credits one at a time. The grants show as the
  // ingress credits of the cells, and C credits must give exactly
  // (EGRESS_DEPTH + C) / 4 of them and C beats.
  task automatic check_free_beats(int port, int egress, string what, output bit good);
    int granted;
    int expected;
    // Queue the cells and let the grants settle
    ds_drain_pct[egress] = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++)
      void'(send_cell(port, one_group[egress], random_range(0, 3)));
    wait_entered(2000, what);
    wait_slots(16);
    good = 1'b1;
    /* verilator unroll_disable */
    for (int step = 0; step <= CREDIT_STEPS && good; step++) begin
      // Return one credit, as if one beat drained
      if (step > 0) begin
        ds_fill[egress]--;
        ds_owed[egress]++;
        wait_slots(8);
      end
      granted = up_pulses[port] - STORE_CELLS;
      expected = (EGRESS_DEPTH + ds_given[egress]) / 4;
      if (granted != expected || ds_received[egress] != ds_given[egress]) begin
        fail($sformatf("%s: egress %0d granted %0d copies and sent %0d beats on %0d credits, expected %0d copies and %0d beats",
                       what, egress, granted, ds_received[egress], ds_given[egress], expected, ds_given[egress]));
        good = 1'b0;
      end
    end
    ds_drain_pct[egress] = 100;
  endtask

  function automatic string beat_name(int position);
    if (position < 0)
      return "the cycle before beat 0";
    if (position > 3)
      return $sformatf("the %0d%s cycle after beat 3", position - 3, position == 4 ? "st" : position == 5 ? "nd" :
                       position == 6 ? "rd" : "th");
    return $sformatf("beat %0d", position);
  endfunction

  task automatic test_resetcredit();
    int port;
    int start;
    int latency;
    int first;
    int driven;
    bit good;
    string what;
    power_on_reset();
    pick_one_groups();

    /* verilator unroll_disable */
    for (int egress = 0; egress < PORTS; egress++) begin
      port = (egress + random_range(1, 7)) % PORTS;

      // Time a copy with no reset
      beat_egress = egress;
      beat_cycles.delete();
      send_in_slot(port, egress, start);
      wait_delivered(400, $sformatf("egress %0d, timing copy", egress));
      latency = beat_cycles.size() > 0 ? beat_cycles[0] - start : 0;
      if (beat_cycles.size() != 4 || beat_cycles[3] != beat_cycles[0] + 3)
        fail($sformatf("egress %0d: the timing copy did not leave in four consecutive cycles", egress));
      progress($sformatf("egress %0d: a copy from ingress %0d leaves %0d cycles after its cell is queued", egress,
                         port, latency));

      // Place the cycle with core_rst_n low from the cycle before beat 0 to
      // the fourth after beat 3, where rst_n itself is low in beats 0 to 3
      /* verilator unroll_disable */
      for (int position = -1; position <= 7; position++) begin
        what = $sformatf("egress %0d, core_rst_n low in %s", egress, beat_name(position));
        beat_cycles.delete();
        send_in_slot(port, egress, start);
        first = start + latency;
        pulse_core_reset(first + position - 4, driven);
        wait_core_up(STORE_CELLS + 4);
        if (driven != first + position - 4 || !copy_placed(first))
          fail($sformatf("%s: the copy did not leave from cycle %0d as timed, so the reset missed its cycle", what,
                         first));
        check_free_beats(port, egress, what, good);
        if (good) begin
          progress($sformatf("%s: %0d copies granted, one per four credits from the first", what,
                             up_pulses[port] - STORE_CELLS));
        end else begin
          // A long reset brings the count back, so the sweep can go on
          progress($sformatf("%s: long core reset before the next trial", what));
          core_reset_assert();
          wait_cycles(20);
          core_reset_release();
          wait_core_up(STORE_CELLS + 4);
        end
        wait_quiet(4000, what);
      end
    end
    beat_egress = -1;
  endtask

  // ------------------------------------------------------------------
  // resetaccess: a short core reset at every clk cycle of a table access
  //
  // Every access starts its setup phase 0.05 to 0.5 ns after the rising
  // clk edge that begins a slot, so the request and the acknowledge meet
  // the same clk cycles in every trial and the outcomes line up by offset.
  // At the rated clocks no pclk edge of the access then comes within
  // 0.05 ns of a rising clk edge.

  localparam real PCLK_NS = 10.0;
  localparam real PHASE_FROM_NS = 0.05;
  localparam real PHASE_TO_NS = 0.5;
  localparam real AFTER_ACK_NS = 30.0;
  localparam int  ACCESS_LEAD = 3;
  localparam int  SWEEP_EDGES = 90;
  localparam int  CORE_ANSWER = 19;

  localparam int SERVED = 0;
  localparam int REFUSED = 1;
  localparam int CUT_WRITTEN = 2;

  // Return at a pclk edge whose access, ACCESS_LEAD cycles later, will
  // start at the slot phase above
  task automatic wait_access_phase();
    real slot_start;
    real phase;
    do
      @(negedge clk);
    while (uc_sof !== 1'b1);
    slot_start = $realtime - period_ns / 2.0;
    do begin
      @(posedge pclk);
      phase = $realtime + PCLK_NS * ACCESS_LEAD - slot_start;
      while (phase >= 4.0 * period_ns)
        phase -= 4.0 * period_ns;
    end while (phase < PHASE_FROM_NS || phase >= PHASE_TO_NS);
  endtask

  // Start an access and drive rst_n low for low_cycles from the given clk
  // edge after the phase choice. The offset counts from the start of the
  // setup phase, and late is set if core_rst_n was still low when the
  // setup phase ended.
  task automatic reset_in_access(logic [15:0] address, bit write, logic [31:0] data, int edges, int low_cycles,
                                 output bit error, output logic [31:0] read_data, output real offset_ns,
                                 output bit late);
    real setup_ns;
    real fall_ns;
    real rise_ns;
    bit cut;
    wait_access_phase();
    setup_ns = $realtime + PCLK_NS * ACCESS_LEAD;
    fork
      // Run the access
      begin
        wait_pclk(ACCESS_LEAD - 1);
        apb_xfer(address, write, data, read_data, error, cut);
        apb_idle();
      end
      // Pulse rst_n from the chosen edge
      begin
        repeat (edges) @(posedge clk);
        core_reset_assert();
        fall_ns = $realtime;
        wait_cycles(low_cycles - 1);
        core_reset_release();
        @(posedge core_rst_n);
        rise_ns = $realtime;
      end
    join
    offset_ns = fall_ns - setup_ns;
    late = rise_ns > setup_ns + PCLK_NS;
    wait_core_up(4);
    wait_pclk(5);
  endtask

  function automatic string outcome_name(int outcome);
    if (outcome == SERVED)
      return "served";
    if (outcome == REFUSED)
      return "pslverr, no effect";
    return "pslverr, written in all eight slices";
  endfunction

  // Check the read-back of a write met by a reset, and name its outcome
  function automatic int write_outcome(string what, int group, bit error, bit read_error, logic [63:0] slices,
                                       logic [7:0] old_value, logic [7:0] new_value);
    logic [7:0] seen;
    seen = slices[7:0];
    if (read_error)
      fail($sformatf("%s: the read-back ended with pslverr", what));
    else if (!slices_agree(slices))
      fail($sformatf("%s: group %0d differs between slices: %h", what, group, slices));
    else if (!error && seen != new_value)
      fail($sformatf("%s: no pslverr, but group %0d reads %02h, not the new %02h", what, group, seen, new_value));
    else if (seen != new_value && seen != old_value)
      fail($sformatf("%s: group %0d reads %02h, expected %02h or %02h", what, group, seen, old_value, new_value));
    if (!error)
      return SERVED;
    return seen == new_value ? CUT_WRITTEN : REFUSED;
  endfunction

  // A reset that is over before the setup phase ends cannot cut the
  // access, which may then be served or refused with no effect. The other
  // offsets must give one run that ends with pslverr, then served ones.
  function automatic void check_sweep(int outcome [$], real offsets [$], bit late [$], int low_cycles, string what);
    int first;
    int last;
    int early_written;
    int early_refused;
    int gaps;
    int after_ack;
    real early_at;
    real gap_at;
    real after_at;
    first = -1;
    last = -1;
    early_written = 0;
    early_refused = 0;
    after_ack = 0;
    foreach (outcome[k])
      if (!late[k]) begin
        if (outcome[k] == REFUSED)
          early_refused++;
        if (outcome[k] == CUT_WRITTEN) begin
          if (early_written == 0)
            early_at = offsets[k];
          early_written++;
        end
      end else if (outcome[k] != SERVED) begin
        if (first < 0)
          first = k;
        last = k;
      end
    foreach (outcome[k])
      if (offsets[k] >= AFTER_ACK_NS && outcome[k] != SERVED) begin
        if (after_ack == 0)
          after_at = offsets[k];
        after_ack++;
      end

    if (early_written > 0)
      fail($sformatf("%s: %0d offsets whose reset was over before the setup phase ended gave pslverr and carried out the write, the first at %0.2f ns",
                     what, early_written, early_at));
    if (after_ack > 0)
      fail($sformatf("%s: %0d offsets from %0.2f ns on, after the core's acknowledge, ended with pslverr", what,
                     after_ack, after_at));
    if (first < 0) begin
      fail($sformatf("%s: no access was cut", what));
      return;
    end
    gaps = 0;
    for (int k = first; k <= last; k++)
      if (outcome[k] == SERVED) begin
        if (gaps == 0)
          gap_at = offsets[k];
        gaps++;
      end
    if (gaps > 0)
      fail($sformatf("%s: %0d offsets inside the cut run were served, the first at %0.2f ns", what, gaps, gap_at));
    if (first == 0 || last == outcome.size() - 1)
      fail($sformatf("%s: the sweep does not begin and end with served offsets", what));
    if (last - first + 1 > CORE_ANSWER + low_cycles)
      fail($sformatf("%s: the cut run from %0.2f to %0.2f ns has %0d offsets, more than the %0d that the core's answer allows",
                     what, offsets[first], offsets[last], last - first + 1, CORE_ANSWER + low_cycles));
    progress($sformatf("%s: %0d offsets refused before the setup phase ended, cut from %0.2f to %0.2f ns (%0d offsets, at most %0d)",
                       what, early_refused, offsets[first], offsets[last], last - first + 1, CORE_ANSWER + low_cycles));
  endfunction

  task automatic access_sweep(bit write, int low_cycles, int group);
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [63:0] slices;
    logic [31:0] read_data;
    logic [31:0] draw;
    bit error;
    bit read_error;
    bit late_reset;
    real offset_ns;
    int outcome [$];
    real offsets [$];
    bit late [$];
    string kind;
    string what;
    if (write)
      kind = $sformatf("table write, %0d-cycle reset", low_cycles);
    else
      kind = $sformatf("table read, %0d-cycle reset", low_cycles);
    progress($sformatf("%s, %0d offsets", kind, SWEEP_EDGES));
    /* verilator unroll_disable */
    for (int edges = 0; edges < SWEEP_EDGES; edges++) begin
      // Use a new bitmap at every offset, so that no stale result can pass
      old_value = table_value[group];
      new_value = 8'(29 * edges + 101 * low_cycles + (write ? 7 : 0));
      if (new_value == old_value)
        new_value = ~new_value;
      if (!write)
        table_write(group, new_value);
      draw = random32();
      reset_in_access(addr_table(group, draw[0]), write, {draw[31:8], new_value}, edges, low_cycles, error,
                      read_data, offset_ns, late_reset);
      what = $sformatf("%s at %0.2f ns", kind, offset_ns);
      offsets.push_back(offset_ns);
      late.push_back(late_reset);

      if (!write) begin
        if (!error && read_data !== {4{new_value}})
          fail($sformatf("%s: read %h without pslverr, expected %h", what, read_data, {4{new_value}}));
        if (error && read_data !== 32'h0)
          fail($sformatf("%s: read %h with pslverr, but a cut access returns zero", what, read_data));
        outcome.push_back(error ? REFUSED : SERVED);
        progress($sformatf("%s: %s", what, outcome_name(outcome[$])));
        continue;
      end

      // Read back all eight slices
      table_read(group, slices, read_error);
      outcome.push_back(write_outcome(what, group, error, read_error, slices, old_value, new_value));
      table_value[group] = slices[7:0];
      progress($sformatf("%s: %s", what, outcome_name(outcome[$])));
    end
    check_sweep(outcome, offsets, late, low_cycles, kind);
  endtask

  task automatic test_resetaccess();
    int group;
    power_on_reset();
    group = pick_group();
    table_write(group, 8'h00);
    access_sweep(1'b1, 1, group);
    access_sweep(1'b1, 2, group);
    access_sweep(1'b0, 1, group);
    access_sweep(1'b0, 2, group);
    table_check(group);
  endtask

  // ------------------------------------------------------------------
  // clockstop: clk stopped once core_rst_n is low, with a table write
  // waiting for the core, and with one that the core has acknowledged

  localparam real WAITING_NS = 15.0;
  localparam real ACKNOWLEDGED_NS = 31.0;
  localparam int  STOP_PCLK = 12;

  // Drive rst_n low at the given time after the setup phase begins, stop
  // clk once core_rst_n is low, and hold it stopped for STOP_PCLK pclk
  // cycles, in which an ID read must end with pslverr
  task automatic stopped_write(int group, logic [7:0] value, real reset_ns, output bit error,
                               output real answer_ns);
    real setup_ns;
    real stop_ns;
    int stop_cycle;
    logic [31:0] read_data;
    logic [31:0] draw;
    bit id_error;
    bit cut;
    draw = random32();
    wait_access_phase();
    setup_ns = $realtime + PCLK_NS * ACCESS_LEAD;
    fork
      // Run the access
      begin
        wait_pclk(ACCESS_LEAD - 1);
        apb_xfer(addr_table(group, draw[0]), 1'b1, {draw[31:8], value}, read_data, error, cut);
        answer_ns = $realtime;
        apb_idle();
      end
      // Reset the core, then stop clk
      begin
        #(setup_ns + reset_ns - $realtime);
        core_reset_assert();
        @(negedge core_rst_n);
        @(negedge clk);
        clock_stop = 1'b1;
        stop_ns = $realtime;
        stop_cycle = cycle;
      end
    join
    answer_ns -= stop_ns;

    // Read ID while clk is still stopped
    apb_read(16'h0000, 1, read_data, id_error);
    wait_pclk(STOP_PCLK);
    if (cycle != stop_cycle)
      fail("clockstop: clk did not stay stopped");

    // Restart clk, then release the reset
    clock_stop = 1'b0;
    wait_cycles(4);
    core_reset_release();
    wait_core_up(4);
    wait_pclk(5);
  endtask

  task automatic test_clockstop();
    int word;
    int group;
    logic [7:0] old_value;
    logic [7:0] new_value;
    bit error;
    real answer_ns;
    power_on_reset();

    // Program a whole table word, so that a cut write can be checked
    // against its neighbours
    word = pick_group() & ~15;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++)
      table_write(word + k, 8'(random32()));
    group = word + random_range(0, 15);

    // A write waiting for the core is cut and ends with pslverr
    old_value = table_value[group];
    new_value = 8'hA5;
    progress("reset 15 ns into a table write, then clk stopped");
    stopped_write(group, new_value, WAITING_NS, error, answer_ns);
    if (!error)
      fail("clockstop: a write cut by a reset with clk stopped ended without pslverr");
    if (answer_ns > 8.0 * PCLK_NS)
      fail($sformatf("clockstop: the cut write ended %0.1f ns after clk stopped", answer_ns));
    word_check(group, old_value, new_value, 1'b0);

    // A write that the core acknowledged ends with its result
    old_value = table_value[group];
    new_value = 8'h5A;
    progress("reset 31 ns into a table write, after the acknowledge, then clk stopped");
    stopped_write(group, new_value, ACKNOWLEDGED_NS, error, answer_ns);
    if (error)
      fail("clockstop: a write acknowledged before the reset ended with pslverr");
    word_check(group, old_value, new_value, 1'b1);
    table_check(group);
  endtask

  // ------------------------------------------------------------------
  // Egress drop: helpers for the drop runs

  // Write EGRESS_DROP and move the windows of the bits that change
  task automatic drop_write(logic [7:0] value);
    logic [7:0] rising;
    logic [7:0] falling;
    logic [7:0] closed;
    logic [31:0] read_data;
    logic [31:0] draw;
    bit error;
    bit cut;
    int done;
    rising = value & ~drop_value;
    falling = drop_value & ~value;
    closed = 8'h00;
    for (int e = 0; e < PORTS; e++) begin
      if (rising[e]) begin
        drop_until[e] = NEVER;
        drop_mark_stored(e);
      end
      if (falling[e] && drop_sure_to[e].size() > 0 && drop_sure_to[e][$] == NEVER) begin
        drop_sure_to[e][$] = cycle;
        closed[e] = 1'b1;
      end
    end
    draw = random32();
    apb_xfer(ADDR_EGRESS_DROP, 1'b1, {draw[31:8], value}, read_data, error, cut);
    done = cycle;
    apb_idle();
    if (error)
      fail($sformatf("EGRESS_DROP write of %02h ended with pslverr", value));

    // A refused write leaves the register as it was
    for (int e = 0; e < PORTS; e++)
      if (error) begin
        if (rising[e])
          drop_until[e] = done;
        if (closed[e])
          drop_sure_to[e][$] = NEVER;
      end else begin
        if (rising[e]) begin
          drop_sure_from[e].push_back(done + DROP_SETTLE);
          drop_sure_to[e].push_back(NEVER);
        end
        if (falling[e])
          drop_until[e] = done + DROP_SETTLE;
      end
    if (error) begin
      progress($sformatf("EGRESS_DROP write of %02h refused in cycle %0d", value, done));
    end else begin
      drop_value = value;
      progress($sformatf("EGRESS_DROP written %02h, pready in cycle %0d", value, done));
    end
  endtask

  // Start the write a number of quarter cycles after a uc_sof, so that the
  // register changes at different points of the slot
  task automatic drop_write_at(logic [7:0] value, int quarters);
    do
      @(negedge clk);
    while (uc_sof !== 1'b1);
    #(quarters * quarter_ns);
    drop_write(value);
  endtask

  task automatic drop_check(string what);
    reg_check(ADDR_EGRESS_DROP, {24'h0, drop_value}, $sformatf("%s: EGRESS_DROP", what));
  endtask

  // Copies to an egress that must still arrive
  function automatic int copies_owed(int egress);
    int owed;
    owed = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < pair_q[p][egress].size(); k++)
        if (!optional_at(pair_q[p][egress][k], egress))
          owed++;
    return owed;
  endfunction

  // Every cell sent has left its store and every credit is back, while
  // copies may still wait in the egress buffers
  task automatic wait_left(int limit, string what);
    int start;
    start = cycle;
    @(negedge clk);
    do begin
      @(posedge clk);
      if (cycle - start > limit) begin
        stalled_what = what;
        wait (finishing);
      end
    end while (cells_unsent > 0 || !credits_back());
  endtask

  task automatic pick_one_groups();
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++) begin
      one_group[e] = pick_group();
      table_write(one_group[e], 8'h01 << e);
    end
  endtask

  task automatic pick_traffic_groups(int count, logic [7:0] always_set, logic [7:0] never_set);
    int group;
    logic [7:0] map;
    traffic_groups.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      group = pick_group();
      do
        map = (8'(random32()) | always_set) & ~never_set;
      while (map == 8'h00);
      table_write(group, map);
      traffic_groups.push_back(group);
    end
  endtask

  // Every downstream stops draining and ingress P sends fanout-1 cells to
  // egress P, more than its buffer holds. The engine must then spend exactly
  // the credits returned so far: fewer means that its count lost credits,
  // more would be a beat sent with no credit.
  task automatic check_credit_use(string what);
    int cells;
    progress($sformatf("%s: every downstream stops, each egress must spend exactly its credits", what));
    for (int e = 0; e < PORTS; e++)
      ds_drain_pct[e] = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      cells = ds_capacity[p] / 4 + 3;
      /* verilator unroll_disable */
      for (int k = 0; k < cells; k++)
        void'(send_cell(p, one_group[p], random_range(0, 3)));
    end
    wait_entered(4000, what);
    wait_slots(60);
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++)
      if (ds_received[e] != ds_given[e] || ds_owed[e] != 0)
        fail($sformatf("%s: egress %0d sent %0d beats on %0d credits (%0d unreturned) with copies waiting", what,
                       e, ds_received[e], ds_given[e], ds_owed[e]));
    for (int e = 0; e < PORTS; e++)
      ds_drain_pct[e] = 100;
    wait_delivered(4000, what);
  endtask

  // The head wait bounds of headwait with dropped egresses, whose grants
  // the bench cannot see. A cell's visible copies must keep the spread
  // bound. The bound on its last copy chains from the previous cell of its
  // ingress: from that cell's last copy if all its copies are visible, else
  // from that cell's own bound, which its hidden last grant also meets.
  // The phase must start with every queue empty.
  function automatic void check_head_waits_dropped(int from_cycle, logic [7:0] dropped, string what);
    int index;
    int bound;
    int previous;
    int limit;
    int spread;
    int worst_spread;
    int checked;
    worst_spread = 0;
    checked = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      previous = -1;
      /* verilator unroll_disable */
      for (int k = 0; k < sent_cells[p].size(); k++) begin
        index = sent_cells[p][k];
        if (cell_sent[index] < from_cycle)
          continue;
        limit = cell_sent[index] + HEAD_AFTER_ARRIVAL;
        if (previous >= 0 && previous + HEAD_AFTER_PREVIOUS > limit)
          limit = previous + HEAD_AFTER_PREVIOUS;
        bound = limit;
        if (cell_got[index] != 8'h00) begin
          checked++;
          spread = cell_last[index] - cell_first[index];
          if (spread > worst_spread)
            worst_spread = spread;
          if (spread > SPREAD_LIMIT)
            fail($sformatf("%s: cell %0d from ingress %0d: copies spread over %0d cycles, the bound is %0d", what,
                           index, p, spread, SPREAD_LIMIT));
          if (cell_last[index] > limit)
            fail($sformatf("%s: cell %0d from ingress %0d: last copy in cycle %0d, later than the bound %0d", what,
                           index, p, cell_last[index], limit));
          if ((cell_map[index] & dropped) == 8'h00)
            bound = cell_last[index];
        end
        previous = bound;
      end
    end
    progress($sformatf("%s: %0d cells checked, widest copy spread %0d cycles", what, checked, worst_spread));
  endfunction

  // Count the copies that a window allowed to be discarded and those that
  // had to be: a cell that entered after the drop acted and left before its
  // clear was called can have had no copy there
  function automatic void drop_summary();
    int allowed;
    int discarded;
    int required;
    bit must;
    allowed = 0;
    discarded = 0;
    required = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < cell_count; c++) begin
      if ((cell_state[c] != CELL_STORED && cell_state[c] != CELL_DONE) || cell_drop[c])
        continue;
      for (int e = 0; e < PORTS; e++) begin
        if (!cell_map[c][e])
          continue;
        if (cell_drop_ok[c][e]) begin
          allowed++;
          if (!cell_got[c][e])
            discarded++;
        end
        must = 1'b0;
        for (int k = 0; k < drop_sure_from[e].size(); k++)
          if (cell_sent[c] >= drop_sure_from[e][k] && cell_left[c] >= 0 && cell_left[c] <= drop_sure_to[e][k])
            must = 1'b1;
        if (must) begin
          required++;
          if (cell_got[c][e])
            fail($sformatf("cell %0d from ingress %0d reached egress %0d, which was dropped for all its stay", c,
                           cell_port[c], e));
        end
      end
    end
    progress($sformatf("%0d copies were allowed to be discarded, %0d were, %0d had to be", allowed, discarded,
                       required));
  endfunction

  // ------------------------------------------------------------------
  // dropstall: a downstream that stops returning credit stalls the stream
  // until its egress is dropped

  task automatic test_dropstall();
    int target;
    int broadcast;
    int start;
    int pulses [PORTS];
    int beats;
    int fill;
    power_on_reset();
    target = random_range(0, 7);
    pick_one_groups();
    broadcast = pick_group();
    table_write(broadcast, 8'hFF);
    pick_traffic_groups(6, 8'h01 << target, 8'h00);
    drop_check("after reset");

    progress($sformatf("egress %0d stops returning credit under a stream that needs it", target));
    ds_drain_pct[target] = 0;
    random_ports(10, 5);
    traffic_on = 1'b1;
    fill_store($sformatf("egress %0d stalled", target));

    progress($sformatf("stream stalled, egress %0d dropped", target));
    for (int p = 0; p < PORTS; p++)
      pulses[p] = up_pulses[p];
    beats = ds_received[target];
    drop_write(8'h01 << target);
    drop_check("after the drop");
    // A head waits at most eight slots once its egresses are dropped or
    // not full, so every ingress sends a cell in eight slots or fewer
    wait_slots(100);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      if (up_pulses[p] - pulses[p] < 100 / 8 - 2)
        fail($sformatf("ingress %0d: %0d credits in 100 slots after the drop, the stream still stalls", p,
                       up_pulses[p] - pulses[p]));
    traffic_on = 1'b0;
    wait_left(8000, $sformatf("drain with egress %0d dropped", target));
    wait_slots(20);
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++)
      if (e != target && copies_owed(e) != 0)
        fail($sformatf("egress %0d: %0d copies missing after the drain", e, copies_owed(e)));
    if (ds_received[target] != beats)
      fail($sformatf("egress %0d: %0d beats while its downstream returned no credit", target,
                     ds_received[target] - beats));
    progress($sformatf("drained, %0d copies to egress %0d wait for credit in the engine", copies_owed(target),
                       target));

    progress($sformatf("random multicast with egress %0d dropped and full, head wait bounds", target));
    pick_traffic_groups(4, 8'h01 << target, 8'h00);
    for (int k = 0; k < 4; k++)
      traffic_groups.push_back(traffic_groups[k]);
    random_ports(60, 10);
    start = cycle;
    traffic_on = 1'b1;
    wait_slots(300);
    random_ports(5, 0);
    wait_slots(150);
    traffic_on = 1'b0;
    wait_left(8000, "random multicast with a dropped egress");
    wait_slots(20);
    check_head_waits_dropped(start, 8'h01 << target, "dropped and full egress");

    progress($sformatf("broadcast saturation with egress %0d dropped", target));
    traffic_groups.delete();
    traffic_groups.push_back(broadcast);
    random_ports(0, 0);
    window_beats = 0;
    window_start = cycle + 4 * 50;
    window_end = window_start + 4 * 200;
    traffic_on = 1'b1;
    while (cycle <= window_end)
      @(posedge clk);
    traffic_on = 1'b0;
    fill = window_beats * 100 / ((PORTS - 1) * 4 * 200);
    progress($sformatf("%0d beats in the window, fill %0d%% of the egresses not dropped", window_beats, fill));
    if (fill < 95)
      fail($sformatf("egress fill %0d%% with egress %0d dropped is below 95%%", fill, target));
    wait_left(8000, "saturation with a dropped egress");

    progress($sformatf("downstream of egress %0d resumes, the copies granted before the drop arrive", target));
    ds_drain_pct[target] = 100;
    wait_delivered(4000, "copies granted before the drop");

    progress($sformatf("EGRESS_DROP cleared, egress %0d serves again", target));
    drop_write(8'h00);
    drop_check("after the clear");
    wait_slots(4);
    check_credit_use("after the clear");
    pick_traffic_groups(6, 8'h01 << target, 8'h00);
    random_ports(20, 5);
    traffic_on = 1'b1;
    wait_slots(150);
    traffic_on = 1'b0;
    drop_summary();
  endtask

  // ------------------------------------------------------------------
  // dropmid: EGRESS_DROP set and cleared while cells stream

  task automatic test_dropmid();
    int target;
    logic [7:0] value;
    for (int e = 0; e < PORTS; e++)
      ds_capacity[e] = random_range(4, 32);
    power_on_reset();
    pick_one_groups();
    program_traffic_groups(24, 1'b1);

    // The writes start at every quarter cycle of a slot in turn, and pclk
    // drifts against clk. Under the light load of the first six rounds cells
    // stay briefly, so many enter and leave while the drop is surely in
    // effect. Under the heavy load of the last six the queues are full and
    // copies wait for credit when the setting changes.
    progress("light load");
    for (int p = 0; p < PORTS; p++)
      up_gap_pct[p] = random_range(94, 97);
    for (int e = 0; e < PORTS; e++)
      ds_drain_pct[e] = random_range(80, 100);
    traffic_on = 1'b1;
    wait_slots(50);
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      if (round == 6) begin
        progress("heavy load");
        random_ports(30, 15);
        for (int e = 0; e < PORTS; e++)
          ds_drain_pct[e] = random_range(55, 100);
      end
      target = random_range(0, 7);
      value = round % 4 == 3 ? 8'(random32()) | (8'h01 << target) : 8'h01 << target;
      progress($sformatf("round %0d: drop %02h", round, value));
      drop_write_at(value, round % 16);
      wait_slots(random_range(20, 60));
      if (round % 3 == 2) begin
        value = 8'h01 << ((target + random_range(1, 7)) % PORTS);
        progress($sformatf("round %0d: drop changed to %02h", round, value));
        drop_write_at(value, (round + 8) % 16);
        wait_slots(random_range(10, 30));
      end
      drop_write_at(8'h00, (5 * round + 7) % 16);
      wait_slots(random_range(10, 40));
    end
    drop_check("after the last clear");
    traffic_on = 1'b0;
    wait_quiet(8000, "drop set and cleared");
    check_credit_use("after the last clear");

    progress("traffic after the last clear");
    random_ports(30, 15);
    traffic_on = 1'b1;
    wait_slots(200);
    traffic_on = 1'b0;
    drop_summary();
  endtask

  // ------------------------------------------------------------------
  // dropunicast: a dropped egress held by unicast grants nothing

  // Queue fanout-1 cells of one ingress to the held target, then release
  // the hold in the given pattern and take the spacing of their credits
  task automatic held_queue_credits(int port, int target, bit alternate, int count, int spacing, string what);
    int gap;
    hold_fixed = 8'h01 << target;
    wait_slots(3);
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++)
      void'(send_cell(port, one_group[target]));
    wait_entered(2000, what);
    wait_slots(6);
    credit_cycles[port].delete();
    credit_log = 1'b1;
    hold_fixed = 8'h00;
    hold_alternate = alternate ? 8'h01 << target : 8'h00;
    wait_left(4000, what);
    credit_log = 1'b0;
    hold_alternate = 8'h00;
    if (credit_cycles[port].size() != count)
      fail($sformatf("%s: %0d credits at ingress %0d, expected %0d", what, credit_cycles[port].size(), port, count));
    /* verilator unroll_disable */
    for (int k = 1; k < credit_cycles[port].size(); k++) begin
      gap = credit_cycles[port][k] - credit_cycles[port][k-1];
      if (gap != spacing)
        fail($sformatf("%s: heads of ingress %0d left %0d cycles apart, expected %0d", what, port, gap, spacing));
    end
  endtask

  task automatic test_dropunicast();
    int target;
    int other;
    int solo_port;
    int pair_port;
    int pair;
    int cells [$];
    int pulses [PORTS];
    int beats;
    power_on_reset();
    target = random_range(0, 7);
    other = (target + random_range(1, 7)) % PORTS;
    solo_port = random_range(0, 7);
    pair_port = (solo_port + random_range(1, 7)) % PORTS;
    pick_one_groups();
    pair = pick_group();
    table_write(pair, (8'h01 << target) | (8'h01 << other));
    check_phase = 1'b1;

    progress($sformatf("egress %0d held by unicast and dropped, heads that name it wait", target));
    hold_fixed = 8'h01 << target;
    wait_slots(3);
    drop_write(8'h01 << target);
    wait_slots(4);
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      void'(send_cell(solo_port, one_group[target]));
      cells.push_back(send_cell(pair_port, pair));
    end
    wait_entered(1000, "heads behind a held, dropped egress");
    for (int p = 0; p < PORTS; p++)
      pulses[p] = up_pulses[p];
    beats = ds_received[target];
    wait_slots(40);
    if (up_pulses[solo_port] != pulses[solo_port])
      fail($sformatf("ingress %0d: %0d heads for the held, dropped egress %0d left", solo_port,
                     up_pulses[solo_port] - pulses[solo_port], target));
    if (up_pulses[pair_port] != pulses[pair_port])
      fail($sformatf("ingress %0d: %0d heads for egresses %0d and %0d left while %0d was held", pair_port,
                     up_pulses[pair_port] - pulses[pair_port], target, other, target));
    if (cell_got[cells[0]][other] !== 1'b1)
      fail($sformatf("cell %0d: no copy at egress %0d, which is not held", cells[0], other));
    if (cell_got[cells[1]][other] !== 1'b0)
      fail($sformatf("cell %0d reached egress %0d although the head before it waits", cells[1], other));

    progress($sformatf("hold of egress %0d released with the drop set", target));
    hold_fixed = 8'h00;
    wait_left(2000, "release of the held, dropped egress");
    wait_delivered(2000, "release of the held, dropped egress");
    if (ds_received[target] != beats)
      fail($sformatf("egress %0d: %0d beats while dropped", target, ds_received[target] - beats));

    progress($sformatf("16 heads for egress %0d alone, dropped and not held: one leaves in every slot", target));
    held_queue_credits(solo_port, target, 1'b0, 16, 4, "dropped, not held");
    progress($sformatf("16 heads for egress %0d alone, dropped and held in alternate slots", target));
    held_queue_credits(solo_port, target, 1'b1, 16, 8, "dropped, held in alternate slots");
    if (ds_received[target] != beats)
      fail($sformatf("egress %0d: %0d beats while dropped", target, ds_received[target] - beats));

    progress($sformatf("random multicast and random hold on every egress, egress %0d dropped", target));
    check_phase = 1'b0;
    pick_traffic_groups(12, 8'h00, 8'h00);
    traffic_groups.push_back(pair);
    traffic_groups.push_back(one_group[target]);
    random_ports(30, 10);
    hold_random_mask = 8'hFF;
    hold_random_pct = 30;
    traffic_on = 1'b1;
    wait_slots(400);
    traffic_on = 1'b0;
    hold_random_mask = 8'h00;
    wait_left(8000, "random hold with a dropped egress");
    wait_delivered(4000, "random hold with a dropped egress");

    progress($sformatf("EGRESS_DROP cleared, egress %0d held and released", target));
    drop_write(8'h00);
    hold_fixed = 8'h01 << target;
    wait_slots(3);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      void'(send_cell(solo_port, one_group[target]));
    wait_entered(1000, "held after the clear");
    beats = ds_received[target];
    wait_slots(20);
    if (ds_received[target] != beats)
      fail($sformatf("egress %0d: %0d beats while held", target, ds_received[target] - beats));
    hold_fixed = 8'h00;
    wait_delivered(2000, "held after the clear");
    drop_summary();
  endtask

  // ------------------------------------------------------------------
  // dropall: every egress dropped

  task automatic test_dropall();
    int pulses [PORTS];
    int beats;
    int copies;
    power_on_reset();
    pick_one_groups();
    program_traffic_groups(16, 1'b1);
    random_ports(20, 10);

    progress("no downstream returns credit, the stores fill");
    for (int e = 0; e < PORTS; e++)
      ds_drain_pct[e] = 0;
    traffic_on = 1'b1;
    fill_store("every egress stalled");

    progress("every egress dropped, the stream flows with nothing delivered");
    for (int p = 0; p < PORTS; p++)
      pulses[p] = up_pulses[p];
    beats = 0;
    for (int e = 0; e < PORTS; e++)
      beats += ds_received[e];
    drop_write(8'hFF);
    drop_check("every egress dropped");
    wait_slots(200);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      if (up_pulses[p] - pulses[p] < 200 / 8 - 2)
        fail($sformatf("ingress %0d: %0d credits in 200 slots with every egress dropped", p, up_pulses[p] - pulses[p]));
    traffic_on = 1'b0;
    wait_left(8000, "every egress dropped");
    for (int e = 0; e < PORTS; e++)
      beats -= ds_received[e];
    if (beats != 0)
      fail($sformatf("%0d beats reached the egresses with no credit returned", -beats));

    progress("downstreams resume, the copies granted before the drop arrive");
    for (int e = 0; e < PORTS; e++)
      ds_drain_pct[e] = 100;
    wait_delivered(4000, "copies granted before the drop");
    wait_slots(10);

    progress("traffic with every egress dropped and every downstream returning credit");
    beats = 0;
    for (int e = 0; e < PORTS; e++)
      beats += ds_received[e];
    copies = copy_count;
    for (int p = 0; p < PORTS; p++)
      pulses[p] = up_pulses[p];
    traffic_on = 1'b1;
    wait_slots(300);
    traffic_on = 1'b0;
    wait_left(8000, "every egress dropped, downstreams free");
    wait_slots(20);
    for (int e = 0; e < PORTS; e++)
      beats -= ds_received[e];
    if (beats != 0 || copy_count != copies)
      fail($sformatf("%0d beats and %0d copies reached the egresses with every egress dropped", -beats,
                     copy_count - copies));
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++)
      if (up_pulses[p] - pulses[p] < 300 / 8 - 2)
        fail($sformatf("ingress %0d: %0d credits in 300 slots with every egress dropped", p, up_pulses[p] - pulses[p]));

    progress("EGRESS_DROP cleared");
    drop_write(8'h00);
    drop_check("after the clear");
    wait_slots(4);
    check_credit_use("after the clear");
    traffic_on = 1'b1;
    wait_slots(150);
    traffic_on = 1'b0;
    drop_summary();
  endtask

  // ------------------------------------------------------------------
  // dropregs: EGRESS_DROP as a register

  task automatic test_dropregs();
    logic [7:0] values [$];
    logic [15:0] refused [$];
    logic [31:0] read_data;
    logic [31:0] draw;
    bit error;
    bit cut;
    int broadcast;
    int groups [$];
    power_on_reset();
    group_used[1] = 1'b1;
    broadcast = pick_group();
    table_write(broadcast, 8'hFF);
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      groups.push_back(pick_group());
      table_write(groups[k], 8'(random32()));
    end
    check_phase = 1'b1;

    progress("reset value and read-back of written values");
    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after reset");
    values.push_back(8'hFF);
    values.push_back(8'h00);
    values.push_back(8'hA5);
    values.push_back(8'h5A);
    for (int e = 0; e < PORTS; e++)
      values.push_back(8'h01 << e);
    for (int e = 0; e < PORTS; e++)
      values.push_back(~(8'h01 << e));
    for (int k = 0; k < 4; k++)
      values.push_back(8'(random32()));
    /* verilator unroll_disable */
    foreach (values[k]) begin
      drop_write(values[k]);
      drop_check($sformatf("after writing %02h", values[k]));
    end

    progress("write and read back to back");
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      draw = random32();
      drop_write(draw[7:0]);
      apb_xfer(ADDR_EGRESS_DROP, 1'b1, ~draw, read_data, error, cut);
      if (error)
        fail("EGRESS_DROP write ended with pslverr");
      apb_xfer(ADDR_EGRESS_DROP, 1'b0, 32'h0, read_data, error, cut);
      apb_idle();
      if (error || read_data !== {24'h0, ~draw[7:0]})
        fail($sformatf("EGRESS_DROP read right after its write gives %h (pslverr %0d), expected %h", read_data,
                       error, {24'h0, ~draw[7:0]}));
      drop_write(8'h00);
    end

    progress("unaligned and neighbouring addresses end with pslverr and leave EGRESS_DROP");
    drop_write(8'hC3);
    refused.push_back(16'h0001);
    refused.push_back(16'h0002);
    refused.push_back(16'h0003);
    refused.push_back(16'h0005);
    refused.push_back(16'h0006);
    refused.push_back(16'h0007);
    refused.push_back(16'h0008);
    refused.push_back(16'h000C);
    refused.push_back(16'h0014);
    refused.push_back(16'h0024);
    refused.push_back(16'h0044);
    refused.push_back(16'h0084);
    refused.push_back(16'h0404);
    refused.push_back(16'h0804);
    refused.push_back(16'h1004);
    refused.push_back(16'h2004);
    refused.push_back(16'hC004);
    /* verilator unroll_disable */
    foreach (refused[k]) begin
      apb_read(refused[k], 1, read_data, error);
      apb_write(refused[k], {random32() | 32'hFF}, 1, error);
      apb_write(refused[k], {random32() & ~32'hFF}, 1, error);
    end
    drop_check("after the refused accesses");

    progress("the other registers");
    reg_check(16'h0000, ID_VALUE, "ID with EGRESS_DROP set");
    apb_write(16'h0000, 32'h0000_003C, -1, error);
    reg_check(16'h0000, ID_VALUE, "ID after a write");
    drop_check("after a write to ID");
    /* verilator unroll_disable */
    for (int s = 0; s < PORTS; s++)
      reg_check(addr_inject(s), 32'h0, $sformatf("ERR_INJECT[%0d] with EGRESS_DROP set", s));
    check_counters("with EGRESS_DROP set");
    reg_write(addr_inject(1), 32'h0);
    reg_write(addr_uncorr(0), 32'h0000_0055);
    reg_write(addr_corr(0), 32'h0000_00AA);
    reg_write(addr_table(1, 1'b0), 32'h0000_003C);
    reg_write(addr_table(1, 1'b1), 32'h0000_0096);
    table_value[1] = 8'h96;
    table_known[1] = 1'b1;
    table_check(1);
    /* verilator unroll_disable */
    foreach (groups[k])
      table_check(groups[k]);
    drop_check("after writes to the other registers");

    progress("broadcast cells with EGRESS_DROP set");
    drop_write(8'h5A);
    wait_slots(4);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send_cell(p, broadcast));
    wait_left(2000, "broadcast with EGRESS_DROP 5A");
    wait_delivered(2000, "broadcast with EGRESS_DROP 5A");

    progress("presetn alone keeps EGRESS_DROP");
    @(posedge pclk);
    #(random_range(5, 95) / 10.0);
    presetn = 1'b0;
    wait_pclk(random_range(2, 6));
    presetn_release_and_first(ADDR_EGRESS_DROP, 1'b0, 32'h0, read_data);
    if (read_data !== {24'h0, drop_value})
      fail($sformatf("EGRESS_DROP reads %h in the first cycle after presetn rises, expected %h", read_data,
                     {24'h0, drop_value}));
    wait_pclk(4);
    drop_check("after presetn");
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send_cell(p, broadcast));
    wait_left(2000, "broadcast after presetn");
    wait_delivered(2000, "broadcast after presetn");

    drop_summary();
    progress("rst_n alone clears EGRESS_DROP");
    core_reset_assert();
    wait_cycles(random_range(8, 30));
    core_reset_release();
    wait_core_up(STORE_CELLS + 20);
    drop_check("after rst_n");
    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after rst_n");
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send_cell(p, broadcast));
    wait_delivered(2000, "broadcast after rst_n");

    progress("accesses to EGRESS_DROP while the core is in reset are refused");
    drop_write(8'h81);
    core_reset_assert();
    wait_pclk(6);
    apb_write(ADDR_EGRESS_DROP, 32'h0000_00FF, 1, error);
    apb_read(ADDR_EGRESS_DROP, 1, read_data, error);
    core_reset_release();
    wait_core_up(20);
    wait_pclk(8);
    reg_check(ADDR_EGRESS_DROP, 32'h0, "EGRESS_DROP after a write refused in reset");
    reg_check(16'h0000, ID_VALUE, "ID");
    drop_summary();
  endtask

  // ------------------------------------------------------------------
  // Runs after the first of a list (+test=A,B)

  function automatic void split_runs();
    int start;
    run_names.delete();
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    test_name = run_names[0];
  endfunction

  // Put the core in reset, clear what the runs leave behind, and seed the
  // random stream from the run's name as at the start
  task automatic next_run(string name, int seed);
    progress($sformatf("core reset before run %s, %0d errors so far", name, errors));
    core_reset_assert();
    wait_cycles(8);
    test_name = name;
    random_state = 64'h2545_F491_4F6C_DD1D;
    for (int k = 0; k < test_name.len(); k++)
      random_state = (random_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 64'h0)
      random_state = 64'h1;
    check_phase = 1'b0;
    check_hold = 1'b0;
    hold_latency = -1;
    first_beat_cycle = -1;
    window_start = -1;
    window_end = -1;
    window_beats = 0;
    hold_random_pct = 0;
    traffic_mask = 8'hFF;
    traffic_groups.delete();
    traffic_pattern_pct = 10;
    up_wait_burst = 1'b0;
    reset_noise = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ds_capacity[p] = 16;
      send_q[p].delete();
    end
    $display("mre_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "dropstall":   test_dropstall();
      "dropmid":     test_dropmid();
      "dropunicast": test_dropunicast();
      "dropall":     test_dropall();
      "dropregs":    test_dropregs();
      "resetcredit": test_resetcredit();
      "resetaccess": test_resetaccess();
      "clockstop":   test_clockstop();
      default:       fail($sformatf("no run named %s to follow another run", test_name));
    endcase
    drain(test_name);
  endtask

  // ------------------------------------------------------------------
  // SRAM bit flips: with +ram_flip the cell store models flip one bit of
  // every cell they store, and a last phase sends enough cells for each
  // listed RAM to step its flip through all its bits

  // Read the widths of the list, the widest cell store word where none is given
  function automatic void read_flip_list();
    string entry;
    int start;
    int at;
    flip_bits.delete();
    if (!$value$plusargs("ram_flip=%s", flip_list))
      return;
    start = 0;
    for (int i = 0; i <= flip_list.len(); i++) begin
      if (i < flip_list.len() && flip_list[i] != ",")
        continue;
      entry = flip_list.substr(start, i - 1);
      start = i + 1;
      at = -1;
      for (int j = 0; j < entry.len(); j++)
        if (entry[j] == "@")
          at = j;
      flip_bits.push_back(at >= 0 ? entry.substr(at + 1, entry.len() - 1).atoi() : 256);
    end
  endfunction

  // The store writes the cells of an ingress at consecutive addresses from
  // 0 after reset, so the bench knows which RAM flips each cell
  task automatic flip_sweep();
    int groups [PORTS];
    int flips [PORTS][$];
    int cells;
    int entry;
    bit more;
    wait_entered(4000, "cells before the SRAM bit flips");
    progress($sformatf("SRAM bit flips, %0d entries (%s)", flip_bits.size(), flip_list));
    /* verilator unroll_disable */
    for (int e = 0; e < PORTS; e++) begin
      groups[e] = pick_group();
      table_write(groups[e], 8'h01 << e);
    end

    // Size the sweep
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < flip_bits.size(); k++)
        flips[p].push_back(0);
    cells = 0;
    do begin
      for (int p = 0; p < PORTS; p++) begin
        entry = (up_entered[p] + cells) % STORE_CELLS % flip_bits.size();
        flips[p][entry] = flips[p][entry] + 1;
      end
      cells++;
      more = 1'b0;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < flip_bits.size(); k++)
          if (flips[p][k] < flip_bits[k] + FLIP_MARGIN)
            more = 1'b1;
    end while (more);

    // Send fanout-1 cells, a permutation of egresses in each round
    progress($sformatf("%0d cells from every ingress", cells));
    wait_cycles(1);
    for (int k = 0; k < cells; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send_cell(p, groups[(p + k) % PORTS], random_range(0, 3)));
    wait_delivered(20 * cells + 4000, "SRAM bit flips");
    check_counters("SRAM bit flips");
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    split_runs();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < test_name.len(); k++)
      random_state = (random_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 64'h0)
      random_state = 64'h1;
    uc_hold = 8'h00;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 16'h0;
    pwdata = 32'h0;
    ing_valid = '0;
    ing_beat = '0;
    ing_gid = '0;
    egr_credit = '0;
    for (int p = 0; p < PORTS; p++) begin
      up_cell[p] = -1;
      up_enable[p] = 1'b1;
      up_held[p] = 0;
      ds_capacity[p] = 16;
      ds_drain_pct[p] = 100;
      ds_credit_interval[p] = 1;
    end
    read_flip_list();
    $display("mre_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "saturation": test_saturation();
      "backtoback": test_backtoback();
      "headwait":   test_headwait();
      "unicast":    test_unicast();
      "twoingress": test_twoingress();
      "table":      test_table();
      "errors":     test_errors();
      "emptygroup": test_emptygroup();
      "storefull":  test_storefull();
      "corereset":  test_corereset();
      "apbreset":   test_apbreset();
      "dropstall":  test_dropstall();
      "dropmid":    test_dropmid();
      "dropunicast": test_dropunicast();
      "dropall":    test_dropall();
      "dropregs":   test_dropregs();
      "resetcredit": test_resetcredit();
      "resetaccess": test_resetaccess();
      "clockstop":  test_clockstop();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    if (flip_bits.size() > 0)
      flip_sweep();
    drain(test_name);
    /* verilator unroll_disable */
    for (int k = 1; k < run_names.size(); k++)
      next_run(run_names[k], seed);
    finish_run();
  end

endmodule
