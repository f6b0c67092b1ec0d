// Reset synchronizers and distribution

module mre_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic slice_rst_n,
  output logic spine_reset,
  output logic core_rst_n,
  output logic core_running,
  output logic apb_reset,
  output logic apb_resetting
);

  logic core_synced;
  logic core_level;
  logic distribution_q;
  logic spine_reset_q;
  logic core_rst_n_q;
  logic apb_synced;
  logic apb_level;

  // Synchronize the core reset
  mre_sync u_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (core_synced)
  );

  assign core_level = test_mode ? rst_n : core_synced;

  // Distribute the core reset
  always_ff @(posedge clk) begin
    distribution_q <= core_level;
  end

  // Release the spine, the slices and core_rst_n at the same edge. Counting
  // the edge that first samples rst_n high as edge 0, the synchronizer passes
  // it at edge 1 and the distribution register at edge 2. At edge 3 the
  // slices' own reset stations, spine_reset_q and core_rst_n_q take it, so
  // the cycle after edge 3 is the first one out of reset for all of them.
  always_ff @(posedge clk) begin
    spine_reset_q <= ~distribution_q;
    core_rst_n_q  <= distribution_q;
  end

  assign slice_rst_n  = distribution_q;
  assign spine_reset  = spine_reset_q;
  assign core_rst_n   = core_rst_n_q;
  assign core_running = distribution_q;

  // Synchronize the APB reset
  mre_sync u_apb_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (presetn),
    .sync_out (apb_synced)
  );

  assign apb_level = test_mode ? presetn : apb_synced;
  assign apb_reset = ~apb_level;

  // Tell the APB outputs about the reset from the synchronizer alone, so
  // that the test-mode bypass leaves no path from presetn to a port
  assign apb_resetting = ~apb_synced;

endmodule
