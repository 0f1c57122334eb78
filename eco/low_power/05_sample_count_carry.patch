Upper bits of the sample count behind a carry gate

Bits 31 to 8 of the sample count change only when an accepted sample
carries out of the low byte, so they move to a gate of their own enabled
on that carry. The low byte stays on the accept gate. No register value
changes.

--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -17,6 +17,8 @@
 
   logic sample_clk;
   logic count_clk;
+  logic carry_load;
+  logic carry_clk;
   logic valid0;
   logic accepted_last;
   logic dropped;
@@ -80,12 +82,31 @@
     .gated_clk   (count_clk)
   );
 
-  // Count accepted samples
+  // Count accepted samples in the low byte
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
-      sample_count <= 32'd0;
+      sample_count[7:0] <= 8'd0;
     end else begin
-      sample_count <= sample_count + 32'd1;
+      sample_count[7:0] <= sample_count[7:0] + 8'd1;
+    end
+  end
+
+  // Gate the upper bits on the carry out of the low byte
+  assign carry_load = accept & (&sample_count[7:0]);
+
+  clock_gate u_carry_gate (
+    .clk         (clk),
+    .enable      (carry_load),
+    .test_enable (scan_en),
+    .gated_clk   (carry_clk)
+  );
+
+  // Count the carries
+  always_ff @(posedge carry_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_count[31:8] <= 24'd0;
+    end else begin
+      sample_count[31:8] <= sample_count[31:8] + 24'd1;
     end
   end
 
