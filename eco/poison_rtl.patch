--- a/rtl/amo.sv
+++ b/rtl/amo.sv
@@ -184,6 +184,8 @@
   logic        presel_load;
   logic        presel_entry;
   logic        presel_snapshot;
+  logic        presel_partial;
+  logic [7:0]  presel_sent;
   logic [3:0]  presel_op;
   logic        response_load;
   logic [7:0]  single_error;
@@ -394,6 +396,8 @@
     .presel_load         (presel_load),
     .presel_entry        (presel_entry),
     .presel_snapshot     (presel_snapshot),
+    .presel_partial      (presel_partial),
+    .presel_sent         (presel_sent),
     .presel_op           (presel_op),
     .response_load       (response_load),
     .single_error        (single_error),
@@ -401,6 +405,11 @@
     .north_home_valid    (north_home_valid),
     .north_home_snap     (north_home_snap),
     .north_home_included (north_home_included),
+    .north_msg_valid     (north_msg_valid),
+    .north_msg_type      (north_msg_type),
+    .north_msg_addr      (north_msg_addr),
+    .north_msg_snap      (north_msg_snap),
+    .north_msg_poison    (north_msg_poison),
     .south_rsp_valid     (south_rsp_valid),
     .south_rsp_tag       (south_rsp_tag),
     .inject_data_arm     (inject_data_arm),
@@ -532,6 +541,7 @@
     logic [63:0] data_rdata_way1;
     logic [63:0] data_wdata;
     logic [63:0] forward_word;
+    logic        forward_poison;
     logic [63:0] home_word [2];
 
     amo_clock_gate u_gate_column (
@@ -590,6 +600,7 @@
       .double_error     (double_error[w]),
       .forward_select   (forward_select[w]),
       .forward_word     (forward_word),
+      .forward_poison   (forward_poison),
       .lane_prep        (lane_prep),
       .prep_merge       (prep_merge[w]),
       .prep_owner       (prep_owner[w]),
@@ -618,25 +629,30 @@
       .presel_load      (presel_load),
       .presel_entry     (presel_entry),
       .presel_snapshot  (presel_snapshot),
+      .presel_partial   (presel_partial),
+      .presel_sent      (presel_sent[w]),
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
 
@@ -707,10 +723,7 @@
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
@@ -52,9 +53,12 @@
   input  logic        presel_load,
   input  logic        presel_entry,
   input  logic        presel_snapshot,
+  input  logic        presel_partial,
+  input  logic        presel_sent,
   input  logic [3:0]  presel_op,
   input  logic        response_load,
-  output logic [63:0] response_word
+  output logic [63:0] response_word,
+  output logic        response_poison
 );
 
   // ======================================================================
@@ -158,6 +162,9 @@
 
   assign forward_word = forward_select ? write_word : corrected_word;
 
+  // The flag of a forwarded column belongs to the stale macro word
+  assign forward_poison = double_error & ~forward_select;
+
   // ======================================================================
   // Lane feed
   // ======================================================================
@@ -249,10 +256,12 @@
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
@@ -264,21 +273,31 @@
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
+  // the home word unchanged. The agent leaves a poisoned word out of its
+  // home copy, so an included home line keeps the bit of a poisoned snapshot
+  // word and of every word sent poisoned after the READ_HOME.
   logic presel_clock;
+  logic presel_merge;
+  logic presel_poison;
+
+  assign presel_merge = presel_snapshot & ~snapshot_poison[presel_entry];
 
   amo_clock_gate u_gate_presel (
     .clk         (clk),
@@ -290,18 +309,22 @@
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
+      presel_poison <= (presel_partial & snapshot_poison[presel_entry]) | presel_sent;
     end
   end
 
   // Merge result
   logic        merge_clock;
   logic [63:0] merge_word;
+  logic        merge_poison;
 
   amo_clock_gate u_gate_merge (
     .clk         (clk),
@@ -313,9 +336,11 @@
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
 
@@ -332,9 +357,11 @@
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
@@ -80,6 +80,8 @@
   output logic        presel_load,
   output logic        presel_entry,
   output logic        presel_snapshot,
+  output logic        presel_partial,
+  output logic [7:0]  presel_sent,
   output logic [3:0]  presel_op,
   output logic        response_load,
   input  logic [7:0]  single_error,
@@ -88,6 +90,11 @@
   input  logic        north_home_valid,
   input  logic        north_home_snap,
   input  logic        north_home_included,
+  input  logic        north_msg_valid,
+  input  logic [1:0]  north_msg_type,
+  input  logic [41:0] north_msg_addr,
+  input  logic        north_msg_snap,
+  input  logic [7:0]  north_msg_poison,
 
   output logic        south_rsp_valid,
   output logic [3:0]  south_rsp_tag,
@@ -544,6 +551,7 @@
   assign presel_load = select;
   assign presel_entry = select_entry;
   assign presel_snapshot = snap_partial[select_entry] & ~snap_included[select_entry];
+  assign presel_partial = snap_partial[select_entry];
   assign presel_op = snap_op[select_entry];
   assign response_load = result_pending;
 
@@ -594,6 +602,61 @@
   end
 
   // ======================================================================
+  // Data messages while a read waits
+  // ======================================================================
+  // The agent builds an included home line without the words that an EVICT
+  // or PROBE_ACK of the line carried poisoned after the read's READ_HOME.
+  // Each entry keeps the line and those words, and the response poisons them.
+  logic [7:0] sent_poison [2];
+
+  for (genvar entry = 0; entry < 2; entry++) begin : g_sent
+    logic        home_here;
+    logic        read_slot;
+    logic        request_sent;
+    logic        data_sent;
+    logic        watching;
+    logic [41:0] line;
+    logic [7:0]  poison;
+
+    assign home_here = north_home_valid & (north_home_snap == 1'(entry));
+    assign read_slot = t0 & a_read & (a_snap == 1'(entry));
+    assign request_sent = north_msg_valid
+                        & (north_msg_type == MSG_READ_HOME)
+                        & (north_msg_snap == 1'(entry));
+    assign data_sent = north_msg_valid
+                     & ((north_msg_type == MSG_EVICT) | (north_msg_type == MSG_PROBE_ACK))
+                     & (north_msg_addr == line);
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        watching <= 1'b0;
+        line <= 42'd0;
+        poison <= 8'd0;
+      end
+      else begin
+        if (read_slot) begin
+          line <= a_line;
+        end
+
+        if (request_sent) begin
+          watching <= 1'b1;
+          poison <= 8'd0;
+        end
+        else if (home_here) begin
+          watching <= 1'b0;
+        end
+        else if (watching && data_sent) begin
+          poison <= poison | north_msg_poison;
+        end
+      end
+    end
+
+    assign sent_poison[entry] = poison;
+  end
+
+  assign presel_sent = snap_included[select_entry] ? sent_poison[select_entry] : 8'd0;
+
+  // ======================================================================
   // Response control
   // ======================================================================
   logic response_valid;
