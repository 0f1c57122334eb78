Read registers of the register port behind a gate of their own

The capture register and the read data register load only on a read
strobe, and the read data also on the handshake clear, so both move from
the ungated clock to a gate enabled on exactly those loads. No register
value changes.

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -69,6 +69,8 @@
   logic [15:0] capture_value;
   logic        bank_clk;
   logic        lock_timed_out;
+  logic        read_load;
+  logic        read_clk;
 
   // Synchronize the port request
   sync_2ff u_req_sync (
@@ -225,8 +227,19 @@
     endcase
   end
 
+  // Gate the read registers on the read strobe
+  // The handshake clear opens the gate too, so the read data still clears.
+  assign read_load = read_strobe | ~handshake_clear_n;
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_load),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
   // Capture the high half on a low-half read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge read_clk or negedge rst_n) begin
     if (!rst_n) begin
       capture <= 16'h0000;
     end else if (read_strobe && capture_load) begin
@@ -235,7 +248,7 @@
   end
 
   // Hold the read data for the port
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     if (!handshake_clear_n) begin
       core_rdata <= 16'h0000;
     end else if (read_strobe) begin
