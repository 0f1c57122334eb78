Output delay's I and Q words in one 1024x64 macro

The I and Q macros of the output delay share address, enables and cycle,
so they merge into one word of a RM_IHPSG13_1P_1024x64_c2_bm_bist with no
change of schedule. Bits 24:0 hold the I word with its 1.3 fields (symbol
sample, mid-symbol sample, segment mark) and bits 55:32 the Q word's two
samples; the mark, which 1.3 stored in both words, is stored once. The
wrapper sram_1024x64 ties off the BIST port, sets the bit mask to all ones
and A_DLY high, and keeps the single-port assertion. No register changes.

diff --git a/design.json b/design.json
index c30373a..5619a40 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/reset_sync.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_1024x32.sv",
+    "rtl/sram_1024x64.sv",
     "rtl/input_stage.sv",
     "rtl/carrier_nco.sv",
     "rtl/sine_table.sv",
@@ -76,7 +77,8 @@
   "spec": "doc/specification.rst",
   "model": "model/piave_sync_model.sv",
   "macros": [
-    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
+    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff --git a/rtl/piave_sync.sv b/rtl/piave_sync.sv
index 3db8a27..5395fba 100644
--- a/rtl/piave_sync.sv
+++ b/rtl/piave_sync.sv
@@ -104,10 +104,8 @@ module piave_sync #(
   logic        delay_ram_read;
   logic        delay_ram_write;
   logic [9:0]  delay_ram_addr;
-  logic [31:0] delay_ram_wdata_i;
-  logic [31:0] delay_ram_wdata_q;
-  logic [31:0] delay_ram_rdata_i;
-  logic [31:0] delay_ram_rdata_q;
+  logic [63:0] delay_ram_wdata;
+  logic [63:0] delay_ram_rdata;
 
   // Configuration
   logic        carrier_loop_on;
@@ -356,10 +354,8 @@ module piave_sync #(
     .ram_read        (delay_ram_read),
     .ram_write       (delay_ram_write),
     .ram_addr        (delay_ram_addr),
-    .ram_wdata_i     (delay_ram_wdata_i),
-    .ram_wdata_q     (delay_ram_wdata_q),
-    .ram_rdata_i     (delay_ram_rdata_i),
-    .ram_rdata_q     (delay_ram_rdata_q),
+    .ram_wdata       (delay_ram_wdata),
+    .ram_rdata       (delay_ram_rdata),
     .eq_valid        (eq_valid),
     .eq_i            (eq_i),
     .eq_q            (eq_q),
@@ -388,22 +384,13 @@ module piave_sync #(
     .rdata        (seg_ram1_rdata)
   );
 
-  sram_1024x32 u_delay_ram_i (
+  sram_1024x64 u_delay_ram (
     .clk          (clk),
     .read_enable  (delay_ram_read),
     .write_enable (delay_ram_write),
     .addr         (delay_ram_addr),
-    .wdata        (delay_ram_wdata_i),
-    .rdata        (delay_ram_rdata_i)
-  );
-
-  sram_1024x32 u_delay_ram_q (
-    .clk          (clk),
-    .read_enable  (delay_ram_read),
-    .write_enable (delay_ram_write),
-    .addr         (delay_ram_addr),
-    .wdata        (delay_ram_wdata_q),
-    .rdata        (delay_ram_rdata_q)
+    .wdata        (delay_ram_wdata),
+    .rdata        (delay_ram_rdata)
   );
 
   // Register port and bank
diff --git a/rtl/seg_delay.sv b/rtl/seg_delay.sv
index b44f24a..2986cca 100644
--- a/rtl/seg_delay.sv
+++ b/rtl/seg_delay.sv
@@ -17,10 +17,8 @@ module seg_delay (
   output logic        ram_read,
   output logic        ram_write,
   output logic [9:0]  ram_addr,
-  output logic [31:0] ram_wdata_i,
-  output logic [31:0] ram_wdata_q,
-  input  logic [31:0] ram_rdata_i,
-  input  logic [31:0] ram_rdata_q,
+  output logic [63:0] ram_wdata,
+  input  logic [63:0] ram_rdata,
   output logic        eq_valid,
   output logic [11:0] eq_i,
   output logic [11:0] eq_q,
@@ -115,14 +113,16 @@ module seg_delay (
   end
 
   // Register the old word at the macro pins
+  // Bits 24:0 hold the I word with the segment mark, bits 55:32 the Q word;
+  // the mark is stored once.
   logic        read_clk;
   logic [24:0] old_word_i;
   logic [23:0] old_word_q;
   logic [6:0]  unused_rdata_i;
   logic [7:0]  unused_rdata_q;
 
-  assign unused_rdata_i = ram_rdata_i[31:25];
-  assign unused_rdata_q = ram_rdata_q[31:24];
+  assign unused_rdata_i = ram_rdata[31:25];
+  assign unused_rdata_q = ram_rdata[63:56];
 
   clock_gate u_read_gate (
     .clk         (clk),
@@ -136,20 +136,19 @@ module seg_delay (
       old_word_i <= '0;
       old_word_q <= '0;
     end else begin
-      old_word_i <= ram_rdata_i[24:0];
-      old_word_q <= ram_rdata_q[23:0];
+      old_word_i <= ram_rdata[24:0];
+      old_word_q <= ram_rdata[55:32];
     end
   end
 
-  // Drive the macros
+  // Drive the macro
   assign ram_read    = mid_sample;
   assign ram_write   = write_valid;
 
   // The comb output holds until its next sample, at least four cycles on,
   // so the address and the mid-symbol sample still stand at the write.
   assign ram_addr    = c_position;
-  assign ram_wdata_i = {7'b0, word_mark, c_i, symbol_i};
-  assign ram_wdata_q = {7'b0, word_mark, c_q, symbol_q};
+  assign ram_wdata   = {8'b0, c_q, symbol_q, 7'b0, word_mark, c_i, symbol_i};
 
   // Emit the old word as two samples
   logic emit_symbol;
diff --git a/rtl/sram_1024x64.sv b/rtl/sram_1024x64.sv
new file mode 100644
index 0000000..ac6b6c3
--- /dev/null
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,41 @@
+// Single-port SRAM wrapper
+
+module sram_1024x64 (
+  input  logic        clk,
+  input  logic        read_enable,
+  input  logic        write_enable,
+  input  logic [9:0]  addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  logic memory_enable;
+
+  assign memory_enable = read_enable | write_enable;
+
+  // Check single-port use
+  // The macro has one port, so a read and a write may never meet in a cycle.
+  assert property (@(posedge clk) !(read_enable && write_enable));
+
+  // A_DLY high as the datasheet asks; BIST port unused
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (memory_enable),
+    .A_WEN       (write_enable),
+    .A_REN       (read_enable),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        ({64{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'b0),
+    .A_BIST_DIN  (64'b0),
+    .A_BIST_BM   (64'b0)
+  );
+
+endmodule
