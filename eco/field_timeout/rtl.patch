--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -21,6 +21,7 @@
   output logic [3:0]  timing_ki,
   output logic [3:0]  lock_threshold,
   output logic [8:0]  field_threshold,
+  output logic [8:0]  field_timeout,
   output logic [31:0] carrier_nominal,
   output logic [31:0] timing_nominal,
   input  logic        seg_lock,
@@ -41,6 +42,7 @@
   localparam logic [7:0] ADDR_TIMING_GAIN       = 8'h12;
   localparam logic [7:0] ADDR_LOCK_CFG          = 8'h13;
   localparam logic [7:0] ADDR_FIELD_THR         = 8'h14;
+  localparam logic [7:0] ADDR_FIELD_TIMEOUT     = 8'h15;
   localparam logic [7:0] ADDR_CARRIER_LOW       = 8'h18;
   localparam logic [7:0] ADDR_CARRIER_HIGH      = 8'h19;
   localparam logic [7:0] ADDR_TIMING_LOW        = 8'h1A;
@@ -112,6 +114,7 @@
       timing_ki       <= 4'h6;
       lock_threshold  <= 4'h4;
       field_threshold <= 9'h1C0;
+      field_timeout   <= 9'd314;
       carrier_nominal <= 32'h0000_0000;
       timing_nominal  <= 32'h2765_A284;
     end else begin
@@ -135,6 +138,9 @@
         ADDR_FIELD_THR: begin
           field_threshold <= held_wdata[8:0];
         end
+        ADDR_FIELD_TIMEOUT: begin
+          field_timeout <= held_wdata[8:0];
+        end
         ADDR_CARRIER_HIGH: begin
           carrier_nominal <= {held_wdata, staging};
         end
@@ -173,6 +179,7 @@
       ADDR_TIMING_GAIN:       read_value = {8'b0, timing_ki, timing_kp};
       ADDR_LOCK_CFG:          read_value = {12'b0, lock_threshold};
       ADDR_FIELD_THR:         read_value = {7'b0, field_threshold};
+      ADDR_FIELD_TIMEOUT:     read_value = {7'b0, field_timeout};
       ADDR_CARRIER_LOW:       read_value = carrier_nominal[15:0];
       ADDR_CARRIER_HIGH:      read_value = capture;
       ADDR_TIMING_LOW:        read_value = timing_nominal[15:0];
--- a/rtl/field_sync.sv
+++ b/rtl/field_sync.sv
@@ -12,6 +12,7 @@
   input  logic        seg_wrap,
   input  logic        seg_lock,
   input  logic [8:0]  threshold,
+  input  logic [8:0]  timeout_wraps,
   output logic        field_found,
   output logic        field_found_odd,
   output logic        field_lock
@@ -20,7 +21,6 @@
   localparam int GROUPS = 32;
   localparam int QUARTERS = 4;
   localparam int GROUPS_PER_QUARTER = GROUPS / QUARTERS;
-  localparam logic [8:0] WATCHDOG_WRAPS = 9'd314;
 
   // The count starts at 0 on detection, so 125 marks the 126th sample, the
   // last symbol of the middle PN63.
@@ -280,7 +280,14 @@
   end
 
   // Hold field lock
+  // The count saturates at its largest value rather than at the timeout, so a
+  // timeout written at or below the running count takes effect at the next
+  // wrap. A timeout of 0 never ends the lock.
   logic [8:0] wraps_since_field;
+  logic       timeout_reached;
+
+  assign timeout_reached = (timeout_wraps != 9'd0)
+                        && ({1'b0, wraps_since_field} + 10'd1 >= {1'b0, timeout_wraps});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -289,7 +296,7 @@
     end else begin
       if (parity_check) begin
         wraps_since_field <= '0;
-      end else if (seg_wrap && (wraps_since_field != WATCHDOG_WRAPS)) begin
+      end else if (seg_wrap && (wraps_since_field != 9'h1FF)) begin
         wraps_since_field <= wraps_since_field + 9'd1;
       end
 
@@ -297,7 +304,7 @@
         field_lock <= 1'b0;
       end else if (parity_check) begin
         field_lock <= 1'b1;
-      end else if (seg_wrap && (wraps_since_field == WATCHDOG_WRAPS - 9'd1)) begin
+      end else if (seg_wrap && timeout_reached) begin
         field_lock <= 1'b0;
       end
     end
--- a/rtl/piave_sync.sv
+++ b/rtl/piave_sync.sv
@@ -118,6 +118,7 @@
   logic [3:0]  timing_ki;
   logic [3:0]  lock_threshold;
   logic [8:0]  field_threshold;
+  logic [8:0]  field_timeout;
   logic [31:0] carrier_nominal;
   logic [31:0] timing_nominal;
 
@@ -310,6 +311,7 @@
     .seg_wrap        (seg_wrap),
     .seg_lock        (seg_lock),
     .threshold       (field_threshold),
+    .timeout_wraps   (field_timeout),
     .field_found     (field_found),
     .field_found_odd (field_found_odd),
     .field_lock      (field_lock)
@@ -442,6 +444,7 @@
     .timing_ki         (timing_ki),
     .lock_threshold    (lock_threshold),
     .field_threshold   (field_threshold),
+    .field_timeout     (field_timeout),
     .carrier_nominal   (carrier_nominal),
     .timing_nominal    (timing_nominal),
     .seg_lock          (seg_lock),
