Segment position on the phase-1 sample clock

The segment position steps exactly when a phase-1 sample arrives, which
is the enable of the existing phase-1 sample gate, so the counter moves
from the ungated clock to that gate's clock. No register value changes.

--- a/rtl/seg_sync.sv
+++ b/rtl/seg_sync.sv
@@ -44,23 +44,20 @@
     end
   endfunction
 
+  logic [1:0] sample_clks;
+
   // Count the stream position
   assign seg_wrap = y_valid & phase & (position == LAST_POSITION);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase      <= 1'b0;
-      position   <= '0;
       first_pass <= 1'b1;
     end else begin
       if (y_valid) begin
         phase <= ~phase;
       end
 
-      if (y_valid && phase) begin
-        position <= (position == LAST_POSITION) ? 10'd0 : position + 10'd1;
-      end
-
       if (seg_wrap) begin
         first_pass <= 1'b0;
       end
@@ -113,6 +110,8 @@
       .gated_clk   (sample_clk)
     );
 
+    assign sample_clks[h] = sample_clk;
+
     always_ff @(posedge sample_clk or negedge rst_n) begin
       if (!rst_n) begin
         y_history1      <= '0;
@@ -175,6 +174,17 @@
     assign write_first_pass[h] = corr_first_pass;
   end
 
+  // Advance the position on the phase-1 sample clock
+  // The phase-1 sample gate opens exactly when the position steps, so it
+  // serves the counter as well.
+  always_ff @(posedge sample_clks[1] or negedge rst_n) begin
+    if (!rst_n) begin
+      position <= '0;
+    end else begin
+      position <= (position == LAST_POSITION) ? 10'd0 : position + 10'd1;
+    end
+  end
+
   assign ram0_read  = ram_read[0];
   assign ram0_write = ram_write[0];
   assign ram0_addr  = ram_addr[0];
