Timing step behind a gate opened after a filter or nominal update

The step is a function of the nominal step and the loop correction
alone. It now loads in the cycle after a load of the loop filter
(including every cycle with the loop off) or a write of the nominal
step, and from reset on. An assertion checks that the step would not
have changed on any cycle the gate stays closed, so the register holds
the same value as before in every cycle.

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -24,6 +24,7 @@
   output logic [8:0]  field_timeout,
   output logic [31:0] carrier_nominal,
   output logic [31:0] timing_nominal,
+  output logic        timing_nominal_write,
   input  logic        seg_lock,
   input  logic        field_lock,
   input  logic        lock_timeout,
@@ -157,6 +158,9 @@
     end
   end
 
+  // Flag a write of the timing step
+  assign timing_nominal_write = write_strobe && held_addr == ADDR_TIMING_HIGH;
+
   // Stage the low half
   always_ff @(posedge bank_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/piave_sync.sv
+++ b/rtl/piave_sync.sv
@@ -122,6 +122,7 @@
   logic [8:0]  field_timeout;
   logic [31:0] carrier_nominal;
   logic [31:0] timing_nominal;
+  logic        timing_nominal_write;
 
   // Register handshake
   logic        core_req;
@@ -257,17 +258,18 @@
   );
 
   timing_loop u_timing_loop (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .te_valid   (te_valid),
-    .te         (te),
-    .enable     (timing_loop_on),
-    .kp         (timing_kp),
-    .ki         (timing_ki),
-    .nominal    (timing_nominal),
-    .step       (timing_step),
-    .correction (timing_corr)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
+    .te_valid      (te_valid),
+    .te            (te),
+    .enable        (timing_loop_on),
+    .kp            (timing_kp),
+    .ki            (timing_ki),
+    .nominal       (timing_nominal),
+    .nominal_write (timing_nominal_write),
+    .step          (timing_step),
+    .correction    (timing_corr)
   );
 
   // Segment and field sync
@@ -426,41 +428,42 @@
   );
 
   core_regs u_core_regs (
-    .clk               (clk),
-    .rst_n             (core_rst_n),
-    .handshake_clear_n (cfg_rst_n_core),
-    .scan_en           (scan_en),
-    .core_req          (core_req),
-    .held_write        (held_write),
-    .held_addr         (held_addr),
-    .held_wdata        (held_wdata),
-    .core_ack          (core_ack),
-    .core_rdata        (core_rdata),
-    .carrier_loop_on   (carrier_loop_on),
-    .timing_loop_on    (timing_loop_on),
-    .comb_on           (comb_on),
-    .overrun_clear     (overrun_clear),
-    .carrier_kp        (carrier_kp),
-    .carrier_ki        (carrier_ki),
-    .timing_kp         (timing_kp),
-    .timing_ki         (timing_ki),
-    .lock_threshold    (lock_threshold),
-    .field_threshold   (field_threshold),
-    .field_timeout     (field_timeout),
-    .carrier_nominal   (carrier_nominal),
-    .timing_nominal    (timing_nominal),
-    .seg_lock          (seg_lock),
-    .field_lock        (field_lock),
-    .lock_timeout      (lock_timeout),
-    .overrun           (overrun),
-    .field_odd         (eq_field_odd),
-    .seg_first_pass    (seg_first_pass),
-    .delay_first_pass  (delay_first_pass),
-    .seg_peak          (seg_peak),
-    .seg_conf          (seg_conf),
-    .sample_count      (sample_count),
-    .carrier_corr      (carrier_corr),
-    .timing_corr       (timing_corr)
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .handshake_clear_n    (cfg_rst_n_core),
+    .scan_en              (scan_en),
+    .core_req             (core_req),
+    .held_write           (held_write),
+    .held_addr            (held_addr),
+    .held_wdata           (held_wdata),
+    .core_ack             (core_ack),
+    .core_rdata           (core_rdata),
+    .carrier_loop_on      (carrier_loop_on),
+    .timing_loop_on       (timing_loop_on),
+    .comb_on              (comb_on),
+    .overrun_clear        (overrun_clear),
+    .carrier_kp           (carrier_kp),
+    .carrier_ki           (carrier_ki),
+    .timing_kp            (timing_kp),
+    .timing_ki            (timing_ki),
+    .lock_threshold       (lock_threshold),
+    .field_threshold      (field_threshold),
+    .field_timeout        (field_timeout),
+    .carrier_nominal      (carrier_nominal),
+    .timing_nominal       (timing_nominal),
+    .timing_nominal_write (timing_nominal_write),
+    .seg_lock             (seg_lock),
+    .field_lock           (field_lock),
+    .lock_timeout         (lock_timeout),
+    .overrun              (overrun),
+    .field_odd            (eq_field_odd),
+    .seg_first_pass       (seg_first_pass),
+    .delay_first_pass     (delay_first_pass),
+    .seg_peak             (seg_peak),
+    .seg_conf             (seg_conf),
+    .sample_count         (sample_count),
+    .carrier_corr         (carrier_corr),
+    .timing_corr          (timing_corr)
   );
 
   // Status outputs come straight from their registers
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]         kp,
   input  logic [3:0]         ki,
   input  logic [31:0]        nominal,
+  input  logic               nominal_write,
   output logic [31:0]        step,
   output logic signed [31:0] correction
 );
@@ -28,6 +29,8 @@
   logic signed [31:0] correction_next;
   logic signed [33:0] step_wide;
   logic [31:0]        step_next;
+  logic               step_load;
+  logic               step_clk;
 
   // Scale the timing error by rounded right shifts
   // The half-LSB term is zero for a shift of zero.
@@ -102,9 +105,31 @@
     end
   end
 
-  // Register the step, from reset at the nominal 2.4623 samples
+  // Load the step in the cycle after a filter or nominal update
+  // The step is a function of the nominal step and the correction alone, and
+  // both reset to a step equal to its own reset value.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      step_load <= 1'b1;
+    end else begin
+      step_load <= loop_load | nominal_write;
+    end
+  end
+
+  clock_gate u_step_gate (
+    .clk         (clk),
+    .enable      (step_load),
+    .test_enable (scan_en),
+    .gated_clk   (step_clk)
+  );
+
+  // Check that a skipped load would not have changed the step
+  assert property (@(posedge clk) disable iff (!rst_n) !step_load |-> step_next == step)
+    else $error("timing step skipped a load that changes it");
+
+  // Register the step, from reset at the nominal 2.4623 samples
+  always_ff @(posedge step_clk or negedge rst_n) begin
+    if (!rst_n) begin
       step <= 32'h2765_a284;
     end else begin
       step <= step_next;
