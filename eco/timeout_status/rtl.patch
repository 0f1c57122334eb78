--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -26,6 +26,7 @@
   output logic [31:0] timing_nominal,
   input  logic        seg_lock,
   input  logic        field_lock,
+  input  logic        lock_timeout,
   input  logic        overrun,
   input  logic        field_odd,
   input  logic        seg_first_pass,
@@ -67,6 +68,7 @@
   logic        capture_load;
   logic [15:0] capture_value;
   logic        bank_clk;
+  logic        lock_timed_out;
 
   // Synchronize the port request
   sync_2ff u_req_sync (
@@ -171,6 +173,18 @@
     end
   end
 
+  // Hold the timeout flag until software clears it
+  // A timeout in the cycle of the clear wins, so no timeout is missed.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_timed_out <= 1'b0;
+    end else if (lock_timeout) begin
+      lock_timed_out <= 1'b1;
+    end else if (write_strobe && held_addr == ADDR_CONTROL && held_wdata[4]) begin
+      lock_timed_out <= 1'b0;
+    end
+  end
+
   // Select the read data
   always_comb begin
     case (held_addr)
@@ -184,7 +198,7 @@
       ADDR_CARRIER_HIGH:      read_value = capture;
       ADDR_TIMING_LOW:        read_value = timing_nominal[15:0];
       ADDR_TIMING_HIGH:       read_value = capture;
-      ADDR_STATUS:            read_value = {10'b0, delay_first_pass, seg_first_pass, field_odd, overrun, field_lock, seg_lock};
+      ADDR_STATUS:            read_value = {9'b0, lock_timed_out, delay_first_pass, seg_first_pass, field_odd, overrun, field_lock, seg_lock};
       ADDR_SEG_PEAK:          read_value = {6'b0, seg_peak};
       ADDR_SEG_CONF:          read_value = {12'b0, seg_conf};
       ADDR_SAMPLES_LOW:       read_value = sample_count[15:0];
--- a/rtl/field_sync.sv
+++ b/rtl/field_sync.sv
@@ -15,7 +15,8 @@
   input  logic [8:0]  timeout_wraps,
   output logic        field_found,
   output logic        field_found_odd,
-  output logic        field_lock
+  output logic        field_lock,
+  output logic        lock_timeout
 );
 
   localparam int GROUPS = 32;
@@ -289,6 +290,9 @@
   assign timeout_reached = (timeout_wraps != 9'd0)
                         && ({1'b0, wraps_since_field} + 10'd1 >= {1'b0, timeout_wraps});
 
+  // Flag the cycle in which the timeout ends a held lock
+  assign lock_timeout = field_lock && seg_lock && !parity_check && seg_wrap && timeout_reached;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wraps_since_field <= '0;
--- a/rtl/piave_sync.sv
+++ b/rtl/piave_sync.sv
@@ -80,6 +80,7 @@
   logic        field_found;
   logic        field_found_odd;
   logic        field_lock;
+  logic        lock_timeout;
 
   // Comb and delay
   logic        comb_valid;
@@ -314,7 +315,8 @@
     .timeout_wraps   (field_timeout),
     .field_found     (field_found),
     .field_found_odd (field_found_odd),
-    .field_lock      (field_lock)
+    .field_lock      (field_lock),
+    .lock_timeout    (lock_timeout)
   );
 
   // Comb and segment delay
@@ -449,6 +451,7 @@
     .timing_nominal    (timing_nominal),
     .seg_lock          (seg_lock),
     .field_lock        (field_lock),
+    .lock_timeout      (lock_timeout),
     .overrun           (overrun),
     .field_odd         (eq_field_odd),
     .seg_first_pass    (seg_first_pass),
