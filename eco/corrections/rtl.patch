--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -115,8 +115,8 @@
       comb_on         <= 1'b0;
       carrier_kp      <= 4'hE;
       carrier_ki      <= 4'h6;
-      timing_kp       <= 4'h3;
-      timing_ki       <= 4'h6;
+      timing_kp       <= 4'h2;
+      timing_ki       <= 4'h8;
       lock_threshold  <= 4'h4;
       field_threshold <= 9'h1C0;
       field_timeout   <= 9'd314;
@@ -232,8 +232,7 @@
   end
 
   // Gate the read registers on the read strobe
-  // The handshake clear opens the gate too, so the read data still clears.
-  assign read_load = read_strobe | ~handshake_clear_n;
+  assign read_load = read_strobe;
 
   clock_gate u_read_gate (
     .clk         (clk),
@@ -251,11 +250,10 @@
     end
   end
 
-  // Hold the read data for the port
+  // Hold the read data for the port until the next read
+  // The handshake clear leaves it alone; the port clears its own copy.
   always_ff @(posedge read_clk) begin
-    if (!handshake_clear_n) begin
-      core_rdata <= 16'h0000;
-    end else if (read_strobe) begin
+    if (read_strobe) begin
       core_rdata <= read_value;
     end
   end
--- a/rtl/field_sync.sv
+++ b/rtl/field_sync.sv
@@ -32,7 +32,7 @@
     logic [510:0] symbols;
     logic [510:0] image;
     symbols = '0;
-    symbols[1] = 1'b1;
+    symbols[7] = 1'b1;
     for (int n = 0; n < 502; n++) begin
       symbols[n + 9] = symbols[n + 7] ^ symbols[n + 6] ^ symbols[n + 4]
                      ^ symbols[n + 3] ^ symbols[n + 1] ^ symbols[n];
@@ -49,8 +49,8 @@
     logic [62:0] image;
     symbols = '0;
     symbols[0] = 1'b1;
-    symbols[3] = 1'b1;
-    symbols[4] = 1'b1;
+    symbols[1] = 1'b1;
+    symbols[2] = 1'b1;
     symbols[5] = 1'b1;
     for (int n = 0; n < 57; n++) begin
       symbols[n + 6] = symbols[n + 1] ^ symbols[n];
