// APB slave, pclk side of the register crossing

module mre_csr_apb (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_resetting,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_running,
  output logic        request,
  output logic [15:0] command_addr,
  output logic        command_write,
  output logic [7:0]  command_wdata,
  input  logic        acknowledge,
  input  logic        error,
  input  logic        busy,
  input  logic [31:0] read_data
);

  typedef enum logic {
    IDLE,
    REQUEST
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic [1:0]  request_age_q;
  logic [15:0] command_addr_q;
  logic        command_write_q;
  logic [7:0]  command_wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        running_sync;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        new_access;

  // Synchronize the core's levels. These synchronizers have no reset, so
  // that after an APB reset they already show the core's true state.
  mre_sync u_running_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (core_running),
    .sync_out (running_sync)
  );

  mre_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mre_sync u_busy_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (busy),
    .sync_out (busy_sync)
  );

  // Start in the setup phase, or in an access phase not yet answered
  assign new_access = psel & ~(penable & pready_q);

  // Run the access through the handshake
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
      request_age_q <= '0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      case (state_q)
        IDLE: begin
          if (new_access && !running_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (new_access && !acknowledge_sync && !busy_sync) begin
            request_q <= 1'b1;
            request_age_q <= '0;
            state_q   <= REQUEST;
          end
        end
        // Take the acknowledge first, because the core keeps it, and the
        // answer, through a reset that comes after it. Act on a low running
        // level only from the third edge after raising the request, when it
        // was sampled after the raise. An earlier sample can show a reset
        // that ended before the request reached the core, which then
        // answers the request.
        REQUEST: begin
          if (request_age_q != 2'd2) begin
            request_age_q <= request_age_q + 2'd1;
          end
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= error;
            prdata_q  <= read_data;
            state_q   <= IDLE;
          end else if (!running_sync && request_age_q == 2'd2) begin
            request_q <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state_q   <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command for the clk side while the request is raised
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && new_access) begin
      command_addr_q  <= paddr;
      command_write_q <= pwrite;
      command_wdata_q <= pwdata[7:0];
    end
  end

  // End every access at once while this block is in reset
  assign pready  = pready_q | apb_resetting;
  assign pslverr = pslverr_q | apb_resetting;
  assign prdata  = prdata_q;

  assign request       = request_q;
  assign command_addr  = command_addr_q;
  assign command_write = command_write_q;
  assign command_wdata = command_wdata_q;

endmodule
