Bench run of the field parity at its threshold

The run test=field_parity locks, stops the field syncs until their marks have
passed, and then sends 126 field syncs, one in every second segment, each
with a window of its middle PN63 inverted. In the first 63 the window is 31
elements long and starts at element 0, 1, ... 62 in turn, and in the second
63 it is 32 elements long. The count against PN63 is then 32 or 31, either
side of the threshold of 32, and the parity that each field mark must carry
follows from the parity sent and the window's length. The source builds
PN63 on its own, so the run judges the correlator's PN63 against the
source's as well as against the model in every cycle. Every element lies
outside the window in 32 of the 63 field syncs of the first round and inside
it in 32 of the second, so a correlator whose PN63 is wrong in any set of
elements moves the count across the threshold in at least one field sync of
each round. The run fails on a missing or extra field mark and on every mark
whose parity is not that of its count.

--- a/tb/piave_sync_source_pkg.sv
+++ b/tb/piave_sync_source_pkg.sv
@@ -24,6 +24,12 @@
     int field_length = FIELD_SYNC_SYMBOLS;
     int pn_errors = 0;
 
+    // Masks of middle PN63 elements to invert, one taken by each field sync
+    // in turn (bit n for element n), and the parity of each field that took
+    // one
+    bit [62:0] middle_flips[$];
+    bit middle_flips_odd[$];
+
     // Framing state
     int position;
     int segment;
@@ -102,6 +108,16 @@
         pattern[574 + n] = (pn63[n] ^ !odd) ? 5 : -5;
         pattern[637 + n] = pn63[n] ? 5 : -5;
       end
+
+      // Invert the middle elements of the next mask
+      if (middle_flips.size() > 0) begin
+        bit [62:0] flips;
+        flips = middle_flips.pop_front();
+        middle_flips_odd.push_back(odd);
+        for (int n = 0; n < 63; n++)
+          if (flips[n])
+            pattern[574 + n] = -pattern[574 + n];
+      end
     endfunction
 
     // Move the segment structure on by a number of symbols, as if the
--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -1962,6 +1962,92 @@
       fail("SAMPLES not cleared by core reset");
   endtask
 
+  // Middle PN63 at the parity threshold
+
+  // Parity of each field mark while watched
+  bit parity_watch = 1'b0;
+  bit watched_parity[$];
+
+  always @(negedge clk) begin
+    if (parity_watch && checking && eq_valid === 1'b1 && eq_mid === 1'b0 && eq_field_mark === 1'b1)
+      watched_parity.push_back(eq_field_odd === 1'b1);
+  end
+
+  // Each field's middle PN63 has a cyclic window of elements inverted, 31
+  // in the first round of 63 field syncs and 32 in the second, so that its
+  // count against PN63 is 32 or 31, either side of the threshold. Every
+  // element lies outside the window in 32 of the 63 windows of the first
+  // round and inside it in 32 of the second, so a correlator whose PN63 is
+  // wrong in any set of elements moves some count of each round across the
+  // threshold.
+  task automatic test_field_parity();
+    localparam int WINDOWS = 63;
+    int fields;
+    int inverted;
+    int count;
+    int wrong;
+    bit expected_odd;
+    bit sent_odd;
+    longint limit;
+
+    start_stream(2);
+    wait_for_lock(1'b1, 14);
+
+    // Let the marks of the unchanged field syncs pass
+    source.field_spacing = 0;
+    wait_cycles(3 * SEGMENT_CYCLES);
+
+    // Queue one window per field sync
+    for (int round = 0; round < 2; round++) begin
+      for (int start = 0; start < WINDOWS; start++) begin
+        bit [62:0] mask;
+        mask = '0;
+        for (int n = 0; n < 31 + round; n++)
+          mask[(start + n) % WINDOWS] = 1'b1;
+        source.middle_flips.push_back(mask);
+      end
+    end
+    fields = source.middle_flips.size();
+
+    // Send a field sync in every second segment until the windows run out.
+    // Field syncs in every segment would build up the segment integrals at
+    // positions where the fixed sequences match the segment sync pattern,
+    // until the peak moves and segment lock is lost.
+    $display("[%0d] %0d field syncs with inverted middle PN63 windows, one every second segment", cycle, fields);
+    watched_parity.delete();
+    parity_watch = 1'b1;
+    source.field_spacing = 2;
+    limit = cycle + longint'(2 * fields + 4) * SEGMENT_CYCLES;
+    while (source.middle_flips.size() > 0 && cycle < limit)
+      wait_cycles(100);
+    source.field_spacing = 0;
+    wait_cycles(3 * SEGMENT_CYCLES);
+    parity_watch = 1'b0;
+    if (source.middle_flips.size() > 0)
+      fail($sformatf("%0d windows not sent", source.middle_flips.size()));
+
+    // Judge each mark by the count of its middle PN63
+    $display("[%0d] %0d field marks for %0d field syncs sent", cycle, watched_parity.size(),
+             source.middle_flips_odd.size());
+    if (watched_parity.size() != source.middle_flips_odd.size())
+      fail($sformatf("%0d field marks for %0d field syncs", watched_parity.size(), source.middle_flips_odd.size()));
+    wrong = 0;
+    for (int field = 0; field < watched_parity.size() && field < source.middle_flips_odd.size(); field++) begin
+      inverted = 31 + field / WINDOWS;
+      sent_odd = source.middle_flips_odd[field];
+      count = sent_odd ? WINDOWS - inverted : inverted;
+      expected_odd = count >= 32;
+      if (watched_parity[field] != expected_odd) begin
+        wrong++;
+        fail($sformatf("field %0d, window from element %0d: %s field with %0d elements inverted, count %0d, marked %s",
+                       field, field % WINDOWS, parity_name(sent_odd), inverted, count,
+                       parity_name(watched_parity[field])));
+      end
+    end
+    $display("[%0d] %0d field marks with the parity of their count, %0d without", cycle,
+             watched_parity.size() - wrong, wrong);
+  endtask
+
   task automatic test_limits();
     bit [31:0] value;
     longint start_cycle;
@@ -2998,6 +3084,7 @@
 
     first_reset();
     case (test_name)
+      "field_parity": test_field_parity();
       "workload":     test_workload();
       "core_reset":   test_core_reset();
       "cfg_reset":    test_cfg_reset();
