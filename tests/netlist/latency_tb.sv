// Fixed latencies on the top netlist

`timescale 1ps/1ps

module latency_tb;

  localparam int CLK_HALF = 588;
  localparam int PCLK_HALF = 5000;
  localparam int WATCH_CYCLES = 200;
  localparam logic [11:0] GROUP = 12'd5;
  localparam logic [7:0] BITMAP = 8'h25;
  localparam logic [127:0] BEATS [4] = '{
    128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210,
    128'h1111_2222_3333_4444_5555_6666_7777_8888,
    128'h9999_aaaa_bbbb_cccc_dddd_eeee_ffff_0000,
    128'h5a5a_a5a5_0f0f_f0f0_3c3c_c3c3_6969_9696
  };

`include "top_dut.svh"

  assign scan_in = '0;

  // Register outputs of the netlist, named from the plan: residue,
  // request, grant, grant_slice, xbar_in, xbar_out, station and buffer
`include "latency_probes.svh"

  always #CLK_HALF clk = ~clk;
  initial pclk = 1'b0;
  always #PCLK_HALF pclk = ~pclk;

  int cycle = -1;
  int residue_at = -1;
  int updated_at = -1;
  int request_at = -1;
  int grant_at = -1;
  int grant_slice_at = -1;
  int xbar_in_at = -1;
  int egress_grant_at [8];
  int xbar_out_at [8];
  int station_at [8];
  int buffer_at [8];
  logic [7:0] residue_loaded;

  // APB write of one word
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge pclk);
    paddr = address;
    pwdata = data;
    pwrite = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1)
      @(posedge pclk);
    if (pslverr !== 1'b0)
      $display("latency: write of 0x%h to 0x%h ended with pslverr", data, address);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  function automatic bit holds_beat(input logic [BUFFER_BITS-1:0] entries, input logic [127:0] beat);
    for (int entry = 0; entry < BUFFER_BITS / 128; entry++)
      if (entries[entry * 128 +: 128] === beat)
        return 1'b1;
    return 1'b0;
  endfunction

  // Note the first cycle in which each register shows the cell
  always @(negedge clk) begin
    if (cycle >= 0) begin
      cycle++;
      if (residue_at < 0 && residue !== 8'd0 && !$isunknown(residue)) begin
        residue_at = cycle;
        residue_loaded = residue;
      end else if (residue_at >= 0 && updated_at < 0 && residue !== residue_loaded) begin
        updated_at = cycle;
      end
      if (request_at < 0 && request !== 8'd0 && !$isunknown(request))
        request_at = cycle;
      if (grant_at < 0 && grant !== 8'd0 && !$isunknown(grant))
        grant_at = cycle;
      if (grant_slice_at < 0 && grant_slice !== 8'd0 && !$isunknown(grant_slice))
        grant_slice_at = cycle;
      if (xbar_in_at < 0 && xbar_in === BEATS[0])
        xbar_in_at = cycle;
      for (int egress = 0; egress < 8; egress++) begin
        if (egress_grant_at[egress] < 0 && grant[egress] === 1'b1)
          egress_grant_at[egress] = cycle;
        if (xbar_out_at[egress] < 0 && xbar_out[egress] === BEATS[0])
          xbar_out_at[egress] = cycle;
        if (station_at[egress] < 0 && station[egress] === BEATS[0])
          station_at[egress] = cycle;
        if (buffer_at[egress] < 0 && holds_beat(buffer[egress], BEATS[0]))
          buffer_at[egress] = cycle;
      end
    end
  end

  initial begin
    for (int egress = 0; egress < 8; egress++) begin
      egress_grant_at[egress] = -1;
      xbar_out_at[egress] = -1;
      station_at[egress] = -1;
      buffer_at[egress] = -1;
    end

    // Reset both domains, then wait for the core and its credits
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (core_rst_n === 1'b1);
    $display("latency: core out of reset at %0t ps", $time);

    // Give the group its bitmap in every table
    apb_write(16'h4000 + 16'(GROUP) * 16'd4, 32'(BITMAP));
    $display("latency: group %0d has bitmap 0x%h", GROUP, BITMAP);
    repeat (100) @(negedge clk);

    // Send one cell on the watched ingress
    cycle = 0;
    for (int beat = 0; beat < 4; beat++) begin
      ing_valid[INGRESS] = 1'b1;
      ing_beat[INGRESS] = BEATS[beat];
      ing_gid[INGRESS] = beat == 0 ? GROUP : 12'd0;
      @(negedge clk);
    end
    ing_valid[INGRESS] = 1'b0;
    ing_beat[INGRESS] = '0;
    wait (cycle >= WATCH_CYCLES);

    // Report each register's first cycle, -1 where it never showed the cell
    $display("latency: ingress %0d cell sent in cycles 0 to 3, residue loaded 0x%h", INGRESS, residue_loaded);
    $display("latency: event residue %0d", residue_at);
    $display("latency: event request %0d", request_at);
    $display("latency: event grant %0d", grant_at);
    $display("latency: event grant_slice %0d", grant_slice_at);
    $display("latency: event residue_updated %0d", updated_at);
    for (int egress = 0; egress < 8; egress++) begin
      if (BITMAP[egress]) begin
        $display("latency: egress %0d event grant %0d", egress, egress_grant_at[egress]);
        $display("latency: egress %0d event xbar_in %0d", egress, xbar_in_at);
        $display("latency: egress %0d event xbar_out %0d", egress, xbar_out_at[egress]);
        $display("latency: egress %0d event station %0d", egress, station_at[egress]);
        $display("latency: egress %0d event buffer %0d", egress, buffer_at[egress]);
      end
    end
    $display("latency: done");
    $finish;
  end

endmodule
