// Ingress writer

module mre_ingress
  import mre_ecc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_cycle,

  input  logic [127:0] ing_beat,
  input  logic [11:0]  ing_gid,
  input  logic         ing_valid,
  output logic         ing_credit,

  output logic         payload_write0,
  output logic         payload_write1,
  output logic [5:0]   payload_address,
  output logic [255:0] payload_data,

  output logic         lookup_request,
  output logic [11:0]  lookup_gid,
  input  logic         lookup_ready,
  input  logic [7:0]   lookup_bitmap,

  output logic         check_write,
  output logic [5:0]   check_address,
  output logic [10:0]  check_payload,
  output logic [7:0]   check_bitmap,
  output logic [6:0]   tail_pointer,

  input  logic         head_leave
);

  logic [127:0] station_beat_q;
  logic [11:0]  station_gid_q;
  logic         station_valid_q;
  logic [1:0]   beat_index_q;
  logic [11:0]  cell_gid_q;
  logic [10:0]  check_q;
  logic [127:0] stage_q;
  logic [127:0] hold_q;
  logic         defer_q;
  logic         defer_pair_q;
  logic [5:0]   write_pointer_q;
  logic [6:0]   tail_pointer_q;
  logic [1:0][10:0] entry_check_q;
  logic [1:0][11:0] entry_gid_q;
  logic [1:0]   entry_count_q;
  logic         entry_read_q;
  logic         entry_write_q;
  logic [6:0]   owed_q;
  logic         credit_q;

  logic         first_beat;
  logic         even_beat;
  logic         odd_beat;
  logic         last_beat;
  logic         defer;
  logic [3:0][10:0] place_checks;
  logic [10:0]  cell_check;
  logic         stage_clk;
  logic         hold_clk;

  // Register the port
  always_ff @(posedge clk) begin
    station_beat_q <= ing_beat;
    station_gid_q <= ing_gid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      station_valid_q <= 1'b0;
    else
      station_valid_q <= ing_valid;
  end

  // Frame the cell
  always_ff @(posedge clk) begin
    if (reset)
      beat_index_q <= 2'd0;
    else if (station_valid_q)
      beat_index_q <= beat_index_q + 2'd1;
  end

  assign first_beat = station_valid_q && beat_index_q == 2'd0;
  assign even_beat = station_valid_q && !beat_index_q[0];
  assign odd_beat = station_valid_q && beat_index_q[0];
  assign last_beat = station_valid_q && beat_index_q == 2'd3;

  always_ff @(posedge clk) begin
    if (first_beat)
      cell_gid_q <= station_gid_q;
  end

  // Accumulate the payload check bits
  // Each beat place has its own fixed encoder, so the beat index only selects
  // among four results instead of steering every data bit.
  for (genvar place = 0; place < 4; place++) begin : g_place
    assign place_checks[place] = payload_beat_checks(station_beat_q, 2'(place));
  end

  assign cell_check = (first_beat ? 11'd0 : check_q) ^ place_checks[beat_index_q];

  always_ff @(posedge clk) begin
    if (station_valid_q)
      check_q <= cell_check;
  end

  // Stage the first beat of each pair
  mre_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (even_beat),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_q <= station_beat_q;

  // Hold a second beat that meets the store's read cycle
  // The pair is then written one cycle late. The next second beat is at
  // least two cycles behind, so the late write never meets another one.
  assign defer = odd_beat && read_cycle;

  mre_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (defer),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_q <= station_beat_q;

  always_ff @(posedge clk) begin
    if (reset)
      defer_q <= 1'b0;
    else
      defer_q <= defer;
  end

  always_ff @(posedge clk) begin
    if (defer)
      defer_pair_q <= beat_index_q[1];
  end

  // Write the payload pairs
  assign payload_write0 = (odd_beat && !beat_index_q[1] && !read_cycle) || (defer_q && !defer_pair_q);
  assign payload_write1 = (odd_beat && beat_index_q[1] && !read_cycle) || (defer_q && defer_pair_q);
  assign payload_address = write_pointer_q;
  assign payload_data = {defer_q ? hold_q : station_beat_q, stage_q};

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer_q <= 6'd0;
    else if (payload_write1)
      write_pointer_q <= write_pointer_q + 6'd1;
  end

  // Queue complete cells for the lookup
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (last_beat && entry_write_q == 1'(entry)) begin
        entry_check_q[entry] <= cell_check;
        entry_gid_q[entry] <= cell_gid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count_q <= 2'd0;
      entry_read_q <= 1'b0;
      entry_write_q <= 1'b0;
    end else begin
      entry_count_q <= entry_count_q + 2'(last_beat) - 2'(lookup_ready);
      if (lookup_ready)
        entry_read_q <= !entry_read_q;
      if (last_beat)
        entry_write_q <= !entry_write_q;
    end
  end

  assign lookup_request = read_cycle && entry_count_q != 2'd0;
  assign lookup_gid = entry_read_q ? entry_gid_q[1] : entry_gid_q[0];

  // Commit the oldest cell with its bitmap
  assign check_write = lookup_ready;
  assign check_address = tail_pointer_q[5:0];
  assign check_payload = entry_read_q ? entry_check_q[1] : entry_check_q[0];
  assign check_bitmap = lookup_bitmap;
  assign tail_pointer = tail_pointer_q;

  always_ff @(posedge clk) begin
    if (reset)
      tail_pointer_q <= 7'd0;
    else if (lookup_ready)
      tail_pointer_q <= tail_pointer_q + 7'd1;
  end

  // Return credits, all of the store after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 7'(mre_pkg::CELLS);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + 7'(head_leave) - 7'(owed_q != 7'd0);
      credit_q <= owed_q != 7'd0;
    end
  end

  assign ing_credit = credit_q;

endmodule
