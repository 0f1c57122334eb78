--- a/model/piave_sync_model.sv
+++ b/model/piave_sync_model.sv
@@ -164,6 +164,7 @@
     bit [7:0]  timing_gain;
     bit [3:0]  lock_threshold;
     bit [8:0]  field_threshold;
+    bit [8:0]  field_timeout;
     bit [31:0] carrier_nominal;
     bit [31:0] timing_nominal;
     bit [15:0] staging;
@@ -284,6 +285,7 @@
       q.timing_gain = 8'h63;
       q.lock_threshold = 4'h4;
       q.field_threshold = 9'h1C0;
+      q.field_timeout = 9'd314;
       q.timing_nominal = 32'h2765_A284;
       d = q;
     endfunction
@@ -678,12 +680,12 @@
         d.field_detect[h] = q.count_valid[h][2] && q.count[h][2] >= int'(q.field_threshold);
       end
 
-      // Lose field lock with segment lock or after 314 segments
+      // Lose field lock with segment lock or at the timeout
       if (!q.seg_lock)
         d.field_lock = 0;
       if (y_valid && q.phase && q.position == 831) begin
-        d.field_segments = (q.field_segments >= 313) ? 314 : q.field_segments + 1;
-        if (q.field_segments >= 313)
+        d.field_segments = (q.field_segments >= 511) ? 511 : q.field_segments + 1;
+        if (q.field_timeout != 0 && q.field_segments + 1 >= int'(q.field_timeout))
           d.field_lock = 0;
       end
 
@@ -813,6 +815,7 @@
         8'h12: return {8'b0, q.timing_gain};
         8'h13: return {12'b0, q.lock_threshold};
         8'h14: return {7'b0, q.field_threshold};
+        8'h15: return {7'b0, q.field_timeout};
         8'h18: begin
           d.capture = q.carrier_nominal[31:16];
           return q.carrier_nominal[15:0];
@@ -851,6 +854,7 @@
         8'h12: d.timing_gain = data[7:0];
         8'h13: d.lock_threshold = data[3:0];
         8'h14: d.field_threshold = data[8:0];
+        8'h15: d.field_timeout = data[8:0];
         8'h18, 8'h1A: d.staging = data;
         8'h19: d.carrier_nominal = {data, q.staging};
         8'h1B: d.timing_nominal = {data, q.staging};
