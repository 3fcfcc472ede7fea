--- a/rtl/amo.sv
+++ b/rtl/amo.sv
@@ -184,6 +184,7 @@
   logic        presel_load;
   logic        presel_entry;
   logic        presel_snapshot;
+  logic        presel_partial;
   logic [3:0]  presel_op;
   logic        response_load;
   logic [7:0]  single_error;
@@ -394,6 +395,7 @@
     .presel_load         (presel_load),
     .presel_entry        (presel_entry),
     .presel_snapshot     (presel_snapshot),
+    .presel_partial      (presel_partial),
     .presel_op           (presel_op),
     .response_load       (response_load),
     .single_error        (single_error),
@@ -532,6 +534,7 @@
     logic [63:0] data_rdata_way1;
     logic [63:0] data_wdata;
     logic [63:0] forward_word;
+    logic        forward_poison;
     logic [63:0] home_word [2];
 
     amo_clock_gate u_gate_column (
@@ -590,6 +593,7 @@
       .double_error     (double_error[w]),
       .forward_select   (forward_select[w]),
       .forward_word     (forward_word),
+      .forward_poison   (forward_poison),
       .lane_prep        (lane_prep),
       .prep_merge       (prep_merge[w]),
       .prep_owner       (prep_owner[w]),
@@ -618,25 +622,29 @@
       .presel_load      (presel_load),
       .presel_entry     (presel_entry),
       .presel_snapshot  (presel_snapshot),
+      .presel_partial   (presel_partial),
       .presel_op        (presel_op),
       .response_load    (response_load),
-      .response_word    (south_rsp_line[64*w +: 64])
+      .response_word    (south_rsp_line[64*w +: 64]),
+      .response_poison  (south_rsp_poison[w])
     );
 
     // North band
     amo_column_north u_column_north (
-      .clk            (column_clock),
-      .reset          (core_reset),
-      .scan_en        (scan_en),
-      .home_load      (home_load),
-      .home_line_word (north_home_line[64*w +: 64]),
-      .home_word      (home_word),
-      .evict_load     (evict_load),
-      .forward_word   (forward_word),
-      .outbound_load  (outbound_load),
-      .outbound_entry (outbound_entry),
-      .outbound_data  (outbound_data),
-      .outbound_word  (north_msg_line[64*w +: 64])
+      .clk             (column_clock),
+      .reset           (core_reset),
+      .scan_en         (scan_en),
+      .home_load       (home_load),
+      .home_line_word  (north_home_line[64*w +: 64]),
+      .home_word       (home_word),
+      .evict_load      (evict_load),
+      .forward_word    (forward_word),
+      .forward_poison  (forward_poison),
+      .outbound_load   (outbound_load),
+      .outbound_entry  (outbound_entry),
+      .outbound_data   (outbound_data),
+      .outbound_word   (north_msg_line[64*w +: 64]),
+      .outbound_poison (north_msg_poison[w])
     );
   end
 
@@ -707,10 +715,7 @@
   // ======================================================================
   // Tied outputs
   // ======================================================================
-  // Poison stays low until the late change drives it from the double-error
-  // flags; scan insertion connects the chains.
-  assign south_rsp_poison = 8'd0;
-  assign north_msg_poison = 8'd0;
+  // Scan insertion connects the chains
   assign scan_out = 9'd0;
 
 endmodule
--- a/rtl/amo_column.sv
+++ b/rtl/amo_column.sv
@@ -21,6 +21,7 @@
 
   input  logic        forward_select,
   output logic [63:0] forward_word,
+  output logic        forward_poison,
 
   input  logic        lane_prep,
   input  logic        prep_merge,
@@ -52,9 +53,11 @@
   input  logic        presel_load,
   input  logic        presel_entry,
   input  logic        presel_snapshot,
+  input  logic        presel_partial,
   input  logic [3:0]  presel_op,
   input  logic        response_load,
-  output logic [63:0] response_word
+  output logic [63:0] response_word,
+  output logic        response_poison
 );
 
   // ======================================================================
@@ -158,6 +161,9 @@
 
   assign forward_word = forward_select ? write_word : corrected_word;
 
+  // The flag of a forwarded column belongs to the stale macro word
+  assign forward_poison = double_error & ~forward_select;
+
   // ======================================================================
   // Lane feed
   // ======================================================================
@@ -249,10 +255,12 @@
   // Snapshot entries
   // ======================================================================
   logic [63:0] snapshot_word [2];
+  logic        snapshot_poison [2];
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_snapshot
     logic        snapshot_clock;
     logic [63:0] word;
+    logic        poison;
 
     amo_clock_gate u_gate_snapshot (
       .clk         (clk),
@@ -264,21 +272,31 @@
     always_ff @(posedge snapshot_clock) begin
       if (reset) begin
         word <= 64'd0;
+        poison <= 1'b0;
       end
       else begin
         word <= forward_word;
+        poison <= forward_poison;
       end
     end
 
     assign snapshot_word[entry] = word;
+    assign snapshot_poison[entry] = poison;
   end
 
   // ======================================================================
   // Merge path
   // ======================================================================
   // Preselected snapshot word. The identity stands in for a missing or
-  // already included partial, so the lane returns the home word unchanged.
+  // already included partial and for a poisoned word, so the lane returns
+  // the home word unchanged. A poisoned word keeps its bit even when the
+  // home line already includes the partial, because the agent leaves that
+  // word out of its home copy.
   logic presel_clock;
+  logic presel_merge;
+  logic presel_poison;
+
+  assign presel_merge = presel_snapshot & ~snapshot_poison[presel_entry];
 
   amo_clock_gate u_gate_presel (
     .clk         (clk),
@@ -290,18 +308,22 @@
   always_ff @(posedge presel_clock) begin
     if (reset) begin
       presel_word <= 64'd0;
+      presel_poison <= 1'b0;
     end
-    else if (presel_snapshot) begin
+    else if (presel_merge) begin
       presel_word <= snapshot_word[presel_entry];
+      presel_poison <= 1'b0;
     end
     else begin
       presel_word <= amo_identity(presel_op);
+      presel_poison <= presel_partial & snapshot_poison[presel_entry];
     end
   end
 
   // Merge result
   logic        merge_clock;
   logic [63:0] merge_word;
+  logic        merge_poison;
 
   amo_clock_gate u_gate_merge (
     .clk         (clk),
@@ -313,9 +335,11 @@
   always_ff @(posedge merge_clock) begin
     if (reset) begin
       merge_word <= 64'd0;
+      merge_poison <= 1'b0;
     end
     else begin
       merge_word <= lane_result;
+      merge_poison <= presel_poison;
     end
   end
 
@@ -332,9 +356,11 @@
   always_ff @(posedge response_clock) begin
     if (reset) begin
       response_word <= 64'd0;
+      response_poison <= 1'b0;
     end
     else begin
       response_word <= merge_word;
+      response_poison <= merge_poison;
     end
   end
 
--- a/rtl/amo_column_north.sv
+++ b/rtl/amo_column_north.sv
@@ -13,11 +13,13 @@
 
   input  logic [1:0]  evict_load,
   input  logic [63:0] forward_word,
+  input  logic        forward_poison,
 
   input  logic        outbound_load,
   input  logic        outbound_entry,
   input  logic        outbound_data,
-  output logic [63:0] outbound_word
+  output logic [63:0] outbound_word,
+  output logic        outbound_poison
 );
 
   // ======================================================================
@@ -52,10 +54,12 @@
   // Eviction entries
   // ======================================================================
   logic [63:0] evict_word [2];
+  logic        evict_poison [2];
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_evict
     logic        evict_clock;
     logic [63:0] word;
+    logic        poison;
 
     amo_clock_gate u_gate_evict (
       .clk         (clk),
@@ -67,13 +71,16 @@
     always_ff @(posedge evict_clock) begin
       if (reset) begin
         word <= 64'd0;
+        poison <= 1'b0;
       end
       else begin
         word <= forward_word;
+        poison <= forward_poison;
       end
     end
 
     assign evict_word[entry] = word;
+    assign evict_poison[entry] = poison;
   end
 
   // ======================================================================
@@ -92,12 +99,15 @@
   always_ff @(posedge outbound_clock) begin
     if (reset) begin
       outbound_word <= 64'd0;
+      outbound_poison <= 1'b0;
     end
     else if (outbound_data) begin
       outbound_word <= evict_word[outbound_entry];
+      outbound_poison <= evict_poison[outbound_entry];
     end
     else begin
       outbound_word <= 64'd0;
+      outbound_poison <= 1'b0;
     end
   end
 
--- a/rtl/amo_race.sv
+++ b/rtl/amo_race.sv
@@ -80,6 +80,7 @@
   output logic        presel_load,
   output logic        presel_entry,
   output logic        presel_snapshot,
+  output logic        presel_partial,
   output logic [3:0]  presel_op,
   output logic        response_load,
   input  logic [7:0]  single_error,
@@ -544,6 +545,7 @@
   assign presel_load = select;
   assign presel_entry = select_entry;
   assign presel_snapshot = snap_partial[select_entry] & ~snap_included[select_entry];
+  assign presel_partial = snap_partial[select_entry];
   assign presel_op = snap_op[select_entry];
   assign response_load = result_pending;
 
