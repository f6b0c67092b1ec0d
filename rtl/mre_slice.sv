// Port slice

module mre_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ing_beat,
  input  logic [11:0]  ing_gid,
  input  logic         ing_valid,
  output logic         ing_credit,

  output logic [127:0] egr_beat,
  output logic         egr_valid,
  input  logic         egr_credit,

  output logic [7:0]   arb_req,
  input  logic [7:0]   arb_gnt,
  output logic         arb_credit,
  output logic [127:0] xbi_beat,
  input  logic [127:0] xbo_beat,
  input  logic         xbo_valid,
  input  logic         slot_start,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [1:0]   csr_sel,
  input  logic [11:0]  csr_addr,
  input  logic [7:0]   csr_wdata,
  output logic [15:0]  csr_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  logic         reset_q;
  logic         slot_q;
  logic [3:1]   phase_q;
  logic [3:0]   phase;

  logic         payload_write0;
  logic         payload_write1;
  logic [5:0]   payload_address;
  logic [255:0] payload_data;
  logic         lookup_request;
  logic [11:0]  lookup_gid;
  logic         lookup_ready;
  logic [7:0]   lookup_bitmap;
  logic         check_write;
  logic [5:0]   check_address;
  logic [10:0]  check_payload;
  logic [7:0]   check_bitmap;
  logic [6:0]   tail_pointer;
  logic         read_enable;
  logic [5:0]   read_address;
  logic         cell_valid;
  logic [511:0] cell_payload;
  logic [7:0]   cell_bitmap;
  logic         cell_uncorrectable;
  logic         head_leave;
  logic         clear_corrected;
  logic         clear_uncorrectable;
  logic         inject_write;
  logic [2:0]   inject_setting;
  logic [15:0]  corrected_count;
  logic [15:0]  uncorrectable_count;

  // Register the core reset at the boundary
  always_ff @(posedge clk)
    reset_q <= !rst_n;

  // Number the slot cycles from slot_start
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_q <= 1'b0;
      phase_q <= 3'd0;
    end else begin
      slot_q <= slot_start;
      phase_q <= {phase_q[2:1], slot_q};
    end
  end

  assign phase = {phase_q, slot_q};

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 2'b00;

  mre_ingress u_ingress (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .read_cycle      (phase[0]),
    .ing_beat        (ing_beat),
    .ing_gid         (ing_gid),
    .ing_valid       (ing_valid),
    .ing_credit      (ing_credit),
    .payload_write0  (payload_write0),
    .payload_write1  (payload_write1),
    .payload_address (payload_address),
    .payload_data    (payload_data),
    .lookup_request  (lookup_request),
    .lookup_gid      (lookup_gid),
    .lookup_ready    (lookup_ready),
    .lookup_bitmap   (lookup_bitmap),
    .check_write     (check_write),
    .check_address   (check_address),
    .check_payload   (check_payload),
    .check_bitmap    (check_bitmap),
    .tail_pointer    (tail_pointer),
    .head_leave      (head_leave)
  );

  mre_group_table u_group_table (
    .clk                 (clk),
    .reset               (reset_q),
    .scan_en             (scan_en),
    .lookup_cycle        (phase[0]),
    .operation_cycle     (phase[1]),
    .csr_valid           (csr_valid),
    .csr_write           (csr_write),
    .csr_sel             (csr_sel),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .lookup_request      (lookup_request),
    .lookup_gid          (lookup_gid),
    .lookup_ready        (lookup_ready),
    .lookup_bitmap       (lookup_bitmap),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .inject_write        (inject_write),
    .inject_setting      (inject_setting),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  mre_cell_store u_cell_store (
    .clk                 (clk),
    .reset               (reset_q),
    .scan_en             (scan_en),
    .read_cycle          (phase[0]),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .payload_write0      (payload_write0),
    .payload_write1      (payload_write1),
    .payload_address     (payload_address),
    .payload_data        (payload_data),
    .check_write         (check_write),
    .check_address       (check_address),
    .check_payload       (check_payload),
    .check_bitmap        (check_bitmap),
    .inject_write        (inject_write),
    .inject_setting      (inject_setting),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .cell_valid          (cell_valid),
    .cell_payload        (cell_payload),
    .cell_bitmap         (cell_bitmap),
    .cell_uncorrectable  (cell_uncorrectable)
  );

  mre_hol u_hol (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .phase              (phase),
    .arb_req            (arb_req),
    .arb_gnt            (arb_gnt),
    .xbi_beat           (xbi_beat),
    .tail_pointer       (tail_pointer),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .cell_valid         (cell_valid),
    .cell_payload       (cell_payload),
    .cell_bitmap        (cell_bitmap),
    .cell_uncorrectable (cell_uncorrectable),
    .head_leave         (head_leave)
  );

  mre_egress u_egress (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .xbo_beat   (xbo_beat),
    .xbo_valid  (xbo_valid),
    .arb_credit (arb_credit),
    .egr_beat   (egr_beat),
    .egr_valid  (egr_valid),
    .egr_credit (egr_credit)
  );

endmodule
