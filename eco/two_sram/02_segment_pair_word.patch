Segment-sync integrals of both phases in one 1024x64 word, read once and written once

Bits 23:0 of a position's word hold the phase-0 integral and bits 55:32
the phase-1 integral. The word is read at the phase-0 sample of its
position, and both halves load into their read registers from that read;
it is written once, with both integrals, on the cycle on which 1.3 wrote
the phase-1 integral. The phase-0 operands hold from the phase-0 sample
to the next one, so the phase-0 integral is still valid at that write,
and nothing writes the word between the two samples of a position, so the
phase-1 prior that loads one sample earlier is the same value. The peak
tracker keeps the 1.3 phase-0 write cycle as an internal strobe, and the
phase-1 integral is used only on its write cycle, so every register
outside the macro holds the 1.3 value on every cycle.

Three assertions, simulation only, check the schedule in every bench run:
no phase-0 sample inside an open pair (read to write, the write cycle
included); every prior read outside the first pass comes from a word
written since the core reset; and both halves of a write belong to one
position and pass.

diff --git a/design.json b/design.json
index 5619a40..3003793 100644
--- a/design.json
+++ b/design.json
@@ -4,7 +4,6 @@
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
     "rtl/clock_gate.sv",
-    "rtl/sram_1024x32.sv",
     "rtl/sram_1024x64.sv",
     "rtl/input_stage.sv",
     "rtl/carrier_nco.sv",
@@ -77,7 +76,6 @@
   "spec": "doc/specification.rst",
   "model": "model/piave_sync_model.sv",
   "macros": [
-    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
     "RM_IHPSG13_1P_1024x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
diff --git a/rtl/piave_sync.sv b/rtl/piave_sync.sv
index 5395fba..1aeb7c2 100644
--- a/rtl/piave_sync.sv
+++ b/rtl/piave_sync.sv
@@ -91,16 +91,11 @@ module piave_sync #(
   logic        delay_first_pass;
 
   // SRAM ports
-  logic        seg_ram0_read;
-  logic        seg_ram0_write;
-  logic [9:0]  seg_ram0_addr;
-  logic [31:0] seg_ram0_wdata;
-  logic [31:0] seg_ram0_rdata;
-  logic        seg_ram1_read;
-  logic        seg_ram1_write;
-  logic [9:0]  seg_ram1_addr;
-  logic [31:0] seg_ram1_wdata;
-  logic [31:0] seg_ram1_rdata;
+  logic        seg_ram_read;
+  logic        seg_ram_write;
+  logic [9:0]  seg_ram_addr;
+  logic [63:0] seg_ram_wdata;
+  logic [63:0] seg_ram_rdata;
   logic        delay_ram_read;
   logic        delay_ram_write;
   logic [9:0]  delay_ram_addr;
@@ -288,16 +283,11 @@ module piave_sync #(
     .first_pass     (seg_first_pass),
     .te_valid       (te_valid),
     .te             (te),
-    .ram0_read      (seg_ram0_read),
-    .ram0_write     (seg_ram0_write),
-    .ram0_addr      (seg_ram0_addr),
-    .ram0_wdata     (seg_ram0_wdata),
-    .ram0_rdata     (seg_ram0_rdata),
-    .ram1_read      (seg_ram1_read),
-    .ram1_write     (seg_ram1_write),
-    .ram1_addr      (seg_ram1_addr),
-    .ram1_wdata     (seg_ram1_wdata),
-    .ram1_rdata     (seg_ram1_rdata)
+    .ram_read       (seg_ram_read),
+    .ram_write      (seg_ram_write),
+    .ram_addr       (seg_ram_addr),
+    .ram_wdata      (seg_ram_wdata),
+    .ram_rdata      (seg_ram_rdata)
   );
 
   field_sync #(
@@ -366,22 +356,13 @@ module piave_sync #(
   );
 
   // Memories
-  sram_1024x32 u_seg_ram0 (
+  sram_1024x64 u_seg_ram (
     .clk          (clk),
-    .read_enable  (seg_ram0_read),
-    .write_enable (seg_ram0_write),
-    .addr         (seg_ram0_addr),
-    .wdata        (seg_ram0_wdata),
-    .rdata        (seg_ram0_rdata)
-  );
-
-  sram_1024x32 u_seg_ram1 (
-    .clk          (clk),
-    .read_enable  (seg_ram1_read),
-    .write_enable (seg_ram1_write),
-    .addr         (seg_ram1_addr),
-    .wdata        (seg_ram1_wdata),
-    .rdata        (seg_ram1_rdata)
+    .read_enable  (seg_ram_read),
+    .write_enable (seg_ram_write),
+    .addr         (seg_ram_addr),
+    .wdata        (seg_ram_wdata),
+    .rdata        (seg_ram_rdata)
   );
 
   sram_1024x64 u_delay_ram (
diff --git a/rtl/seg_sync.sv b/rtl/seg_sync.sv
index c602001..24deda8 100644
--- a/rtl/seg_sync.sv
+++ b/rtl/seg_sync.sv
@@ -17,16 +17,11 @@ module seg_sync (
   output logic        first_pass,
   output logic        te_valid,
   output logic [24:0] te,
-  output logic        ram0_read,
-  output logic        ram0_write,
-  output logic [9:0]  ram0_addr,
-  output logic [31:0] ram0_wdata,
-  input  logic [31:0] ram0_rdata,
-  output logic        ram1_read,
-  output logic        ram1_write,
-  output logic [9:0]  ram1_addr,
-  output logic [31:0] ram1_wdata,
-  input  logic [31:0] ram1_rdata
+  output logic        ram_read,
+  output logic        ram_write,
+  output logic [9:0]  ram_addr,
+  output logic [63:0] ram_wdata,
+  input  logic [63:0] ram_rdata
 );
 
   localparam logic [9:0] LAST_POSITION = 10'd831;
@@ -64,18 +59,22 @@ module seg_sync (
     end
   end
 
-  // Integrate each phase in its own macro
-  logic [1:0]       ram_read;
-  logic [1:0]       ram_write;
-  logic [1:0][9:0]  ram_addr;
-  logic [1:0][31:0] ram_wdata;
-  logic [1:0][31:0] ram_rdata;
+  // Integrate both phases in one word of the macro
+  // Bits 23:0 hold the phase-0 integral and bits 55:32 the phase-1 integral
+  // of a position. The word is read once, at the phase-0 sample, and written
+  // once, with both integrals, on the cycle on which the phase-1 integral
+  // was written when each phase had a macro of its own.
+  logic [1:0]       sample_valid;
+  logic [1:0]       write_strobe;
   logic [1:0][23:0] integral;
   logic [1:0][9:0]  write_position;
   logic [1:0]       write_first_pass;
+  logic [1:0][23:0] read_field;
+  logic             pair_read;
+  logic             read_clk;
 
-  assign ram_rdata[0] = ram0_rdata;
-  assign ram_rdata[1] = ram1_rdata;
+  assign read_field[0] = ram_rdata[23:0];
+  assign read_field[1] = ram_rdata[55:32];
 
   for (genvar h = 0; h < 2; h++) begin : g_phase
     logic               sample;
@@ -88,7 +87,6 @@ module seg_sync (
     logic [9:0]         corr_position;
     logic               corr_first_pass;
     logic               read_valid;
-    logic               read_clk;
     logic [23:0]        read_word;
     logic               write_valid;
     logic signed [23:0] prior;
@@ -102,7 +100,7 @@ module seg_sync (
 
     // Register the sample with its read
     // These hold until the next sample of this phase, eight or more cycles
-    // on, so the write two cycles later still takes them.
+    // on, so the phase-0 operands still stand at the pair's write.
     clock_gate u_sample_gate (
       .clk         (clk),
       .enable      (sample),
@@ -131,6 +129,7 @@ module seg_sync (
     end
 
     // Advance the enable chain
+    // Phase 0 ends in the peak tracker's strobe, phase 1 in the pair's write.
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         read_valid  <= 1'b0;
@@ -141,35 +140,27 @@ module seg_sync (
       end
     end
 
-    // Register the read data at the macro pins
-    clock_gate u_read_gate (
-      .clk         (clk),
-      .enable      (read_valid),
-      .test_enable (scan_en),
-      .gated_clk   (read_clk)
-    );
-
+    // Register this phase's half of the word read at the phase-0 sample
+    // The phase-1 prior thus loads one sample earlier than its own sample;
+    // nothing writes the word in between.
     always_ff @(posedge read_clk or negedge rst_n) begin
       if (!rst_n) begin
         read_word <= '0;
       end else begin
-        read_word <= ram_rdata[h][23:0];
+        read_word <= read_field[h];
       end
     end
 
     // Leak and integrate
-    // The macros are never cleared, so the first segment after reset takes
+    // The macro is never cleared, so the first segment after reset takes
     // its read data as zero.
     assign prior        = corr_first_pass ? 24'sd0 : $signed(read_word);
     assign prior_decay  = (25'(prior) + 25'sd8) >>> 4;
     assign integral_sum = (26'(prior) + 26'(corr)) - 26'(prior_decay);
     assign integral[h]  = sat24(integral_sum);
 
-    // Drive the macro
-    assign ram_read[h]         = sample;
-    assign ram_write[h]        = write_valid;
-    assign ram_addr[h]         = write_valid ? corr_position : position;
-    assign ram_wdata[h]        = {8'b0, integral[h]};
+    assign sample_valid[h]     = sample;
+    assign write_strobe[h]     = write_valid;
     assign write_position[h]   = corr_position;
     assign write_first_pass[h] = corr_first_pass;
   end
@@ -185,14 +176,67 @@ module seg_sync (
     end
   end
 
-  assign ram0_read  = ram_read[0];
-  assign ram0_write = ram_write[0];
-  assign ram0_addr  = ram_addr[0];
-  assign ram0_wdata = ram_wdata[0];
-  assign ram1_read  = ram_read[1];
-  assign ram1_write = ram_write[1];
-  assign ram1_addr  = ram_addr[1];
-  assign ram1_wdata = ram_wdata[1];
+  // Register the read data at the macro pins
+  assign pair_read = g_phase[0].read_valid;
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (pair_read),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  // Drive the macro
+  // Read at the phase-0 sample; write both integrals at the phase-1 write.
+  assign ram_read  = sample_valid[0];
+  assign ram_write = write_strobe[1];
+  assign ram_addr  = write_strobe[1] ? write_position[1] : position;
+  assign ram_wdata = {8'b0, integral[1], 8'b0, integral[0]};
+
+`ifndef SYNTHESIS
+  // Check the pair schedule
+  // A pair opens at its phase-0 sample (the read) and closes at its write.
+  // No phase-0 sample may fall inside an open pair, its write cycle
+  // included, or the phase-0 operands would change before the write.
+  logic pair_open;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pair_open <= 1'b0;
+    end else if (sample_valid[0]) begin
+      pair_open <= 1'b1;
+    end else if (write_strobe[1]) begin
+      pair_open <= 1'b0;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid[0] && pair_open))
+    else $error("segment sync: phase-0 sample inside an open pair");
+
+  // Check every prior read outside the first pass
+  // A position's word counts as written from its write on, until the core
+  // reset sets the first pass again; a read whose prior is used must find
+  // its word written.
+  bit [1023:0] word_written;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_written <= '0;
+    end else if (ram_write) begin
+      word_written[ram_addr] <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   pair_read && !g_phase[0].corr_first_pass |-> word_written[g_phase[0].corr_position])
+    else $error("segment sync: prior read from a word not written since the first pass");
+
+  // Both halves of a written word belong to one position and pass
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   write_strobe[1] |-> write_position[0] == write_position[1]
+                                       && write_first_pass[0] == write_first_pass[1])
+    else $error("segment sync: the two halves of a write belong to different positions");
+`endif
 
   // Track the phase-0 peak and evaluate it at position 0
   logic               peak_clk;
@@ -205,9 +249,13 @@ module seg_sync (
   assign conf_next     = peak_repeated ? ((conf == 4'd15) ? 4'd15 : conf + 4'd1)
                                        : ((conf < 4'd2) ? 4'd0 : conf - 4'd2);
 
+  // The tracker's strobe is the phase-0 end of the enable chain, the cycle
+  // on which the phase-0 integral was written when each phase had a macro
+  // of its own. It no longer drives the macro, and the tracker sees every
+  // integral on the same cycle as before.
   clock_gate u_peak_gate (
     .clk         (clk),
-    .enable      (ram_write[0]),
+    .enable      (write_strobe[0]),
     .test_enable (scan_en),
     .gated_clk   (peak_clk)
   );
@@ -249,11 +297,11 @@ module seg_sync (
   // With the peak at 0 the pair straddles the wrap, so position 831 is written last
   assign early_position = (peak == 10'd0) ? 10'd0 : peak - 10'd1;
   assign late_position  = (peak == 10'd0) ? LAST_POSITION : peak;
-  assign late_write     = ram_write[1] & (write_position[1] == late_position);
+  assign late_write     = write_strobe[1] & (write_position[1] == late_position);
 
   clock_gate u_error_gate (
     .clk         (clk),
-    .enable      (ram_write[1]),
+    .enable      (write_strobe[1]),
     .test_enable (scan_en),
     .gated_clk   (error_clk)
   );
