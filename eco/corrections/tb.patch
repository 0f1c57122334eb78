--- a/tb/piave_sync_source_pkg.sv
+++ b/tb/piave_sync_source_pkg.sv
@@ -88,10 +88,10 @@
       bit pn511[511];
       bit pn63[63];
 
-      pn511[0:8] = '{0, 1, 0, 0, 0, 0, 0, 0, 0};
+      pn511[0:8] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
       for (int n = 0; n + 9 < 511; n++)
         pn511[n + 9] = pn511[n + 7] ^ pn511[n + 6] ^ pn511[n + 4] ^ pn511[n + 3] ^ pn511[n + 1] ^ pn511[n];
-      pn63[0:5] = '{1, 0, 0, 1, 1, 1};
+      pn63[0:5] = '{1, 1, 1, 0, 0, 1};
       for (int n = 0; n + 6 < 63; n++)
         pn63[n + 6] = pn63[n + 1] ^ pn63[n];
 
--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -1843,7 +1843,7 @@
     expect_register(CFG_STATUS, 16'h0000);
     expect_register(CONTROL, 16'h0003);
     expect_register(CARRIER_GAIN, 16'h006E);
-    expect_register(TIMING_GAIN, 16'h0063);
+    expect_register(TIMING_GAIN, 16'h0082);
     expect_register(LOCK_CFG, 16'h0004);
     expect_register(FIELD_THR, 16'h01C0);
     expect_register(FIELD_TIMEOUT, 16'h013A);
@@ -1954,7 +1954,7 @@
     expect_register(CFG_STATUS, 16'h0001);
     set_resets(1'b1, 1'b1);
     expect_register(CARRIER_GAIN, 16'h006E);
-    expect_register(TIMING_GAIN, 16'h0063);
+    expect_register(TIMING_GAIN, 16'h0082);
     expect_register(FIELD_THR, 16'h01C0);
     expect_register(FIELD_TIMEOUT, 16'h013A);
     read32(SAMPLES, value);
