Field-sync tracker and wrap count behind gates of their own

The tracker (tracking, tracked phase, symbol count) loads only on a
detection, a tracked sample or the parity check, and the wrap count only
on a segment wrap or the parity check. Each moves from the ungated clock
to a gate enabled on exactly its loads. No register value changes.

--- a/rtl/field_sync.sv
+++ b/rtl/field_sync.sv
@@ -232,17 +232,35 @@
   logic [6:0] symbols_seen;
   logic       parity_check;
   logic       tracked_sample;
+  logic       track_load;
+  logic       track_clk;
 
   assign tracked_sample = y_valid & (phase == tracked_phase);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      parity_check <= 1'b0;
+    end else begin
+      parity_check <= tracking & tracked_sample & (symbols_seen == MIDDLE_END);
+    end
+  end
+
+  // Gate the tracker on a detection, a tracked sample or the parity check
+  assign track_load = (!tracking && (detect != 2'b00)) | parity_check | (tracking && tracked_sample);
+
+  clock_gate u_track_gate (
+    .clk         (clk),
+    .enable      (track_load),
+    .test_enable (scan_en),
+    .gated_clk   (track_clk)
+  );
+
+  always_ff @(posedge track_clk or negedge rst_n) begin
+    if (!rst_n) begin
       tracking      <= 1'b0;
       tracked_phase <= 1'b0;
       symbols_seen  <= '0;
-      parity_check  <= 1'b0;
     end else begin
-      parity_check <= tracking & tracked_sample & (symbols_seen == MIDDLE_END);
       if (!tracking && (detect != 2'b00)) begin
         tracking      <= 1'b1;
         tracked_phase <= ~detect[0];
@@ -286,6 +304,8 @@
   // wrap. A timeout of 0 never ends the lock.
   logic [8:0] wraps_since_field;
   logic       timeout_reached;
+  logic       wrap_load;
+  logic       wrap_clk;
 
   assign timeout_reached = (timeout_wraps != 9'd0)
                         && ({1'b0, wraps_since_field} + 10'd1 >= {1'b0, timeout_wraps});
@@ -293,17 +313,30 @@
   // Flag the cycle in which the timeout ends a held lock
   assign lock_timeout = field_lock && seg_lock && !parity_check && seg_wrap && timeout_reached;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Gate the wrap count on a wrap or the parity check
+  assign wrap_load = seg_wrap | parity_check;
+
+  clock_gate u_wrap_gate (
+    .clk         (clk),
+    .enable      (wrap_load),
+    .test_enable (scan_en),
+    .gated_clk   (wrap_clk)
+  );
+
+  always_ff @(posedge wrap_clk or negedge rst_n) begin
     if (!rst_n) begin
       wraps_since_field <= '0;
-      field_lock        <= 1'b0;
-    end else begin
-      if (parity_check) begin
-        wraps_since_field <= '0;
-      end else if (seg_wrap && (wraps_since_field != 9'h1FF)) begin
-        wraps_since_field <= wraps_since_field + 9'd1;
-      end
+    end else if (parity_check) begin
+      wraps_since_field <= '0;
+    end else if (wraps_since_field != 9'h1FF) begin
+      wraps_since_field <= wraps_since_field + 9'd1;
+    end
+  end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      field_lock <= 1'b0;
+    end else begin
       if (!seg_lock) begin
         field_lock <= 1'b0;
       end else if (parity_check) begin
