Bench run of the sample count across carries

The upper bits of the sample count load on their own gate, enabled on the
carry out of the low byte. The run test=sample_carry holds the stream so
that SAMPLES stands at counts just below, at and across three carries out of
the low byte and the carry into the high half, and reads it there, and
reads each carried count in the cycle before, at and after the edge at
which it steps.

--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -2984,6 +2984,95 @@
     expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
   endtask
 
+  // Sample count across carries
+
+  // Run the stream until the given number of samples has been accepted, then
+  // hold it until the last one is counted
+  task automatic stream_to_count(longint count);
+    stream_on = 1'b1;
+    while (samples_accepted < count)
+      wait_cycles(1);
+    stream_on = 1'b0;
+    wait_cycles(4);
+  endtask
+
+  task automatic expect_count(string when);
+    bit [31:0] value;
+
+    read32(SAMPLES, value);
+    expect_equal($sformatf("SAMPLES %s", when), value, samples_accepted);
+  endtask
+
+  // Read SAMPLES with one sample counted at the access edge plus an offset.
+  // A sample driven at edge N is counted at edge N + 2, and a read at the
+  // edge of the count returns the count before it.
+  task automatic read_count_at_sample(int offset);
+    bit [15:0] low;
+    bit [15:0] high;
+    bit [31:0] expected;
+    longint access_edge;
+
+    access_edge = -1;
+    fork
+      read_register(SAMPLES, low);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge cfg_clk);
+        wait_cycles(1);
+        access_edge = access_edge_predicted;
+        if (cycle > access_edge + offset - 3) begin
+          fail($sformatf("too late to count a sample %0d cycles from the access edge", offset));
+        end else begin
+          while (cycle < access_edge + offset - 3)
+            wait_cycles(1);
+          gap_count = stream_gap;
+          stream_on = 1'b1;
+          wait_cycles(1);
+          stream_on = 1'b0;
+        end
+      end
+    join
+    if (model.access_edge != access_edge)
+      fail($sformatf("SAMPLES read performed at clk edge %0d, predicted %0d", model.access_edge, access_edge));
+    read_register(SAMPLES + 8'd1, high);
+    wait_cycles(4);
+
+    expected = (offset < 0) ? 32'(samples_accepted) : 32'(samples_accepted - 1);
+    $display("[%0d] SAMPLES read at clk edge %0d with a sample counted %0d cycles from it: %h",
+             cycle, access_edge, offset, {high, low});
+    expect_equal($sformatf("SAMPLES read with a sample counted %0d cycles from the access", offset),
+                 {high, low}, expected);
+  endtask
+
+  // Counts just below, at and across a carry out of the low byte, and out
+  // of the low half, with the stream held so that each count stands still.
+  // The carried count is read in the cycle before, at and after the edge at
+  // which it steps.
+  task automatic test_sample_carry();
+    int offsets[3] = '{-1, 0, 1};
+    longint carry;
+
+    start_stream(2);
+    foreach (offsets[n]) begin
+      carry = 256 * (n + 1);
+      $display("[%0d] carry at %0d samples", cycle, carry);
+      stream_to_count(carry - 2);
+      expect_count("two samples before the carry");
+      stream_to_count(carry - 1);
+      expect_count("one sample before the carry");
+      read_count_at_sample(offsets[n]);
+      expect_count("after the carry");
+    end
+
+    $display("[%0d] carry into the high half at 65536 samples", cycle);
+    stream_to_count(65534);
+    expect_count("two samples before the high-half carry");
+    stream_to_count(65535);
+    expect_count("one sample before the high-half carry");
+    read_count_at_sample(0);
+    expect_count("after the high-half carry");
+  endtask
+
   // Run
   initial begin
     int wraps;
@@ -3030,6 +3119,7 @@
         test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
+      "sample_carry":     test_sample_carry();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
