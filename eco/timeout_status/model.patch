--- a/model/piave_sync_model.sv
+++ b/model/piave_sync_model.sv
@@ -165,6 +165,7 @@
     bit [3:0]  lock_threshold;
     bit [8:0]  field_threshold;
     bit [8:0]  field_timeout;
+    bit        lock_timed_out;
     bit [31:0] carrier_nominal;
     bit [31:0] timing_nominal;
     bit [15:0] staging;
@@ -685,8 +686,14 @@
         d.field_lock = 0;
       if (y_valid && q.phase && q.position == 831) begin
         d.field_segments = (q.field_segments >= 511) ? 511 : q.field_segments + 1;
-        if (q.field_timeout != 0 && q.field_segments + 1 >= int'(q.field_timeout))
+        if (q.field_timeout != 0 && q.field_segments + 1 >= int'(q.field_timeout)) begin
           d.field_lock = 0;
+
+          // Flag a held lock that the timeout ends. This runs after the
+          // register access, so it wins over a clear in the same cycle.
+          if (q.field_lock && q.seg_lock && !q.field_check)
+            d.lock_timed_out = 1;
+        end
       end
 
       // Start on a detection while idle
@@ -824,7 +831,7 @@
           d.capture = q.timing_nominal[31:16];
           return q.timing_nominal[15:0];
         end
-        8'h20: return {10'b0, q.delay_first_pass, q.seg_first_pass, q.eq_field_odd, q.overrun, q.field_lock, q.seg_lock};
+        8'h20: return {9'b0, q.lock_timed_out, q.delay_first_pass, q.seg_first_pass, q.eq_field_odd, q.overrun, q.field_lock, q.seg_lock};
         8'h21: return 16'(q.peak);
         8'h22: return 16'(q.conf);
         8'h24: begin
@@ -849,6 +856,8 @@
         8'h10: begin
           d.control = data[2:0];
           d.overrun_clear = data[3];
+          if (data[4])
+            d.lock_timed_out = 0;
         end
         8'h11: d.carrier_gain = data[7:0];
         8'h12: d.timing_gain = data[7:0];
