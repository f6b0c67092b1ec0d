diff --git a/rtl/mre_arbiter.sv b/rtl/mre_arbiter.sv
index 1703fef..8de458b 100644
--- a/rtl/mre_arbiter.sv
+++ b/rtl/mre_arbiter.sv
@@ -7,7 +7,9 @@ module mre_arbiter (
   input  logic [7:0][7:0] arb_req,
   input  logic [7:0]      arb_credit,
   input  logic [7:0]      hold,
-  output logic [7:0][7:0] grant
+  input  logic [7:0]      drop,
+  output logic [7:0][7:0] grant,
+  output logic [7:0]      discard
 );
 
   localparam int CREDIT_BITS = $clog2(mre_pkg::EGRESS_DEPTH + 1);
@@ -24,6 +26,7 @@ module mre_arbiter (
   // older_q[pair_index(i, j)] is high while ingress i ranks ahead of j.
   logic [7:0][7:0]             request_q;
   logic [7:0][7:0]             grant_q;
+  logic [7:0]                  discard_q;
   logic [27:0]                 older_q;
   logic [2:0]                  pointer_q;
   logic [7:0]                  credit_q;
@@ -63,7 +66,7 @@ module mre_arbiter (
   // Grant the first requester in the shared order
   always_comb begin
     for (int e = 0; e < 8; e++) begin
-      enable[e] = ~hold[e] & (count_q[e] >= CELL_BEATS);
+      enable[e] = ~hold[e] & ((count_q[e] >= CELL_BEATS) | drop[e]);
       for (int i = 0; i < 8; i++) begin
         win[e][i] = enable[e] & request_q[i][e];
         for (int j = 0; j < 8; j++) begin
@@ -84,13 +87,22 @@ module mre_arbiter (
     end
   end
 
+  // Discard register, loaded with the grants
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      discard_q <= '0;
+    end else if (phase == 2'd1) begin
+      discard_q <= drop;
+    end
+  end
+
   // Count free beats of each egress buffer
   always_ff @(posedge clk) begin
     if (reset) begin
       count_q <= {8{CREDIT_START}};
     end else begin
       for (int e = 0; e < 8; e++) begin
-        if (phase == 2'd1 && |win[e]) begin
+        if (phase == 2'd1 && |win[e] && !drop[e]) begin
           count_q[e] <= count_q[e] + CREDIT_BITS'(credit_q[e]) - CELL_BEATS;
         end else begin
           count_q[e] <= count_q[e] + CREDIT_BITS'(credit_q[e]);
@@ -147,6 +159,7 @@ module mre_arbiter (
     end
   end
 
-  assign grant = grant_q;
+  assign grant   = grant_q;
+  assign discard = discard_q;
 
 endmodule
diff --git a/rtl/mre_crossbar.sv b/rtl/mre_crossbar.sv
index f761c7c..2c18152 100644
--- a/rtl/mre_crossbar.sv
+++ b/rtl/mre_crossbar.sv
@@ -4,6 +4,7 @@ module mre_crossbar (
   input  logic              clk,
   input  logic              reset,
   input  logic [7:0][7:0]   select,
+  input  logic [7:0]        discard,
   input  logic [7:0][127:0] xbi_beat,
   output logic [7:0][127:0] xbo_beat,
   output logic [7:0]        xbo_valid
@@ -43,13 +44,13 @@ module mre_crossbar (
     out_q <= out_d;
   end
 
-  // Mark the beats of granted copies
+  // Mark the beats of granted copies that are not discarded
   always_ff @(posedge clk) begin
     if (reset) begin
       out_valid_q <= '0;
     end else begin
       for (int e = 0; e < 8; e++) begin
-        out_valid_q[e] <= |select[e];
+        out_valid_q[e] <= |select[e] & ~discard[e];
       end
     end
   end
diff --git a/rtl/mre_csr_core.sv b/rtl/mre_csr_core.sv
index bff40ae..cc7af77 100644
--- a/rtl/mre_csr_core.sv
+++ b/rtl/mre_csr_core.sv
@@ -16,7 +16,8 @@ module mre_csr_core (
   output logic [1:0]       csr_sel,
   output logic [11:0]      csr_addr,
   output logic [7:0]       csr_wdata,
-  input  logic [7:0][15:0] csr_rdata
+  input  logic [7:0][15:0] csr_rdata,
+  output logic [7:0]       egress_drop
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D52_4501;
@@ -49,10 +50,12 @@ module mre_csr_core (
   logic [1:0]  csr_sel_q;
   logic [11:0] csr_addr_q;
   logic [7:0]  csr_wdata_q;
+  logic [7:0]  drop_q;
 
   logic        request_sync;
   logic        aligned;
   logic        is_id;
+  logic        is_drop;
   logic        is_inject;
   logic        is_counter;
   logic        is_table_low;
@@ -78,11 +81,12 @@ module mre_csr_core (
   // Decode the captured address
   assign aligned       = (addr_q[1:0] == 2'b00);
   assign is_id         = (addr_q == 16'h0000);
+  assign is_drop       = (addr_q == 16'h0004);
   assign is_inject     = aligned && (addr_q[15:5] == 11'h008);
   assign is_counter    = aligned && (addr_q[15:6] == 10'h008);
   assign is_table_low  = aligned && (addr_q[15:14] == 2'b01);
   assign is_table_high = aligned && (addr_q[15:14] == 2'b10);
-  assign mapped        = is_id | is_inject | is_counter | is_table_low | is_table_high;
+  assign mapped        = is_id | is_drop | is_inject | is_counter | is_table_low | is_table_high;
 
   assign slice        = is_counter ? addr_q[5:3] : addr_q[4:2];
   assign slice_onehot = 8'b1 << slice;
@@ -112,6 +116,8 @@ module mre_csr_core (
     if (!write_q) begin
       if (is_id) begin
         result = ID_VALUE;
+      end else if (is_drop) begin
+        result = {24'd0, drop_q};
       end else if (is_counter) begin
         result = {16'd0, slice_rdata};
       end else if (is_table_low) begin
@@ -215,6 +221,15 @@ module mre_csr_core (
     end
   end
 
+  // Write the drop setting in the cycle that sends the bus operation
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drop_q <= '0;
+    end else if (state_q == RUN && count_q == 4'd0 && is_drop && write_q) begin
+      drop_q <= wdata_q;
+    end
+  end
+
   assign acknowledge = acknowledge_q;
   assign error       = error_q;
   assign busy        = busy_q;
@@ -226,4 +241,6 @@ module mre_csr_core (
   assign csr_addr  = csr_addr_q;
   assign csr_wdata = csr_wdata_q;
 
+  assign egress_drop = drop_q;
+
 endmodule
diff --git a/rtl/mre_top.sv b/rtl/mre_top.sv
index 4f99b90..ab78352 100644
--- a/rtl/mre_top.sv
+++ b/rtl/mre_top.sv
@@ -94,6 +94,8 @@ module mre_top (
   logic [7:0]        arb_credit;
   logic [7:0][7:0]   grant;
   logic [7:0]        hold;
+  logic [7:0]        egress_drop;
+  logic [7:0]        discard;
   logic [7:0][127:0] xbi_beat;
   logic [7:0][127:0] xbo_beat;
   logic [7:0]        xbo_valid;
@@ -154,7 +156,9 @@ module mre_top (
     .arb_req    (arb_req),
     .arb_credit (arb_credit),
     .hold       (hold),
-    .grant      (grant)
+    .drop       (egress_drop),
+    .grant      (grant),
+    .discard    (discard)
   );
 
   // Turn egress-major grants into each slice's won egresses
@@ -171,6 +175,7 @@ module mre_top (
     .clk       (clk),
     .reset     (spine_reset),
     .select    (grant),
+    .discard   (discard),
     .xbi_beat  (xbi_beat),
     .xbo_beat  (xbo_beat),
     .xbo_valid (xbo_valid)
@@ -227,7 +232,8 @@ module mre_top (
     .csr_sel       (csr_sel),
     .csr_addr      (csr_addr),
     .csr_wdata     (csr_wdata),
-    .csr_rdata     (csr_rdata)
+    .csr_rdata     (csr_rdata),
+    .egress_drop   (egress_drop)
   );
 
   // Slice 0
