--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -168,6 +168,15 @@
   longint samples_dropped = 0;
   real timing_offset = 0.2;
 
+  // Source rate and the nominal steps written for it. The carrier offset is
+  // the workload's 2.0e-5 turn per sample at 53 Msps, held in hertz so that
+  // it scales with the rate.
+  real sample_msps = 53.0;
+  real carrier_offset_hz = 1060.0;
+  bit nominal_rewrite = 1'b1;
+  bit [31:0] timing_nominal_value;
+  bit [31:0] carrier_nominal_value;
+
   // Output statistics
   longint symbols_out = 0;
   int seg_marks = 0;
@@ -473,6 +482,7 @@
         end
         "timeout", "timeout_lock": limit_ms = 30.0;
         "timeout_off": limit_ms = 70.0;
+        "rate_workload", "rate_core_reset": limit_ms = 10.0;
         default: ;
       endcase
     end
@@ -707,6 +717,7 @@
 
     // Restart the source and the sample count
     source = new(seed);
+    set_sample_rate();
     timing_offset = 0.05 + 0.3 * source.uniform();
     samples_accepted = 0;
     samples_dropped = 0;
@@ -2984,6 +2995,173 @@
     expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
   endtask
 
+  // Source rate and nominal steps
+
+  // Set the source to the sample rate and derive both nominal steps. The
+  // timing step is in input samples per output sample, at two outputs per
+  // symbol of 4.5 MHz * 684 / 286, which gives the reset value 0x2765A284
+  // at 53 Msps.
+  function void set_sample_rate();
+    real step;
+    real turns;
+
+    source.samples_per_symbol = sample_msps * 1.0e6 / 10.762238e6;
+    step = sample_msps * 1.0e6 * 286.0 / (2.0 * 4.5e6 * 684.0);
+    turns = carrier_offset_hz / (sample_msps * 1.0e6);
+    timing_nominal_value = 32'(longint'(step * 268435456.0));
+    carrier_nominal_value = 32'(longint'(turns * 4294967296.0));
+  endfunction
+
+  // Time limits are given in segments at 53 Msps, and a segment takes more
+  // cycles at a higher rate
+  function int rate_segments(int segments);
+    return int'($ceil(segments * sample_msps / 53.0));
+  endfunction
+
+  // Hold the source rate to the clock, which takes one sample in two cycles
+  function void check_clock_rate();
+    real clock_msps;
+
+    clock_msps = 1000.0 / (2.0 * period_ns);
+    $display("[%0d] source at %0.3f Msps, clk at %0.3f ns takes %0.3f Msps", cycle, sample_msps,
+             period_ns, clock_msps);
+    if (clock_msps < sample_msps - 0.05 || clock_msps > sample_msps + 0.05)
+      fail($sformatf("source rate %0.3f Msps does not match the clk period %0.3f ns", sample_msps, period_ns));
+  endfunction
+
+  // Write both nominal steps, as software must after every core reset, and
+  // read them back
+  task automatic write_nominal_steps();
+    bit [31:0] value;
+
+    $display("[%0d] nominal steps for %0.1f Msps: TIMING_NOMINAL %h, CARRIER_NOMINAL %h", cycle,
+             sample_msps, timing_nominal_value, carrier_nominal_value);
+    write32(TIMING_NOMINAL, timing_nominal_value);
+    write32(CARRIER_NOMINAL, carrier_nominal_value);
+    read32(TIMING_NOMINAL, value);
+    expect_equal("TIMING_NOMINAL written", value, timing_nominal_value);
+    read32(CARRIER_NOMINAL, value);
+    expect_equal("CARRIER_NOMINAL written", value, carrier_nominal_value);
+  endtask
+
+  // Wait for a number of field marks and check that their parity
+  // alternates. The first mark is not held against one sent before.
+  task automatic wait_field_marks(int count, int segments);
+    int marks_before;
+    int repeats_first;
+    longint limit;
+
+    marks_before = field_marks_odd + field_marks_even;
+    repeats_first = -1;
+    limit = cycle + longint'(segments) * SEGMENT_CYCLES;
+    while (field_marks_odd + field_marks_even < marks_before + count) begin
+      wait_cycles(500);
+      if (repeats_first < 0 && field_marks_odd + field_marks_even > marks_before)
+        repeats_first = field_parity_repeats;
+      if (cycle > limit) begin
+        fail($sformatf("%0d of %0d field marks within %0d segments",
+                       field_marks_odd + field_marks_even - marks_before, count, segments));
+        return;
+      end
+    end
+    if (repeats_first >= 0 && field_parity_repeats != repeats_first)
+      fail("field parity did not alternate");
+  endtask
+
+  // Show how much of the timing step the loop carries
+  task automatic show_timing_correction(string when);
+    bit [31:0] value;
+
+    read32(TIMING_CORR, value);
+    $display("FIGURE timing_corr %s %0.6f samples", when, real'($signed(value)) / 268435456.0);
+  endtask
+
+  task automatic test_rate_workload();
+    bit [31:0] count_start;
+    bit [31:0] count_end;
+    longint cycle_start;
+    longint cycle_end;
+    real cycles_per_sample;
+    int spacing_before;
+
+    check_clock_rate();
+    write_nominal_steps();
+    source.carrier_turns = carrier_offset_hz / (sample_msps * 1.0e6);
+    start_stream(2);
+    wait_cycles(200);
+    read_count(count_start, cycle_start);
+    $display("[%0d] window opens at SAMPLES %0d", cycle, count_start);
+
+    wait_for_lock(1'b1, rate_segments(14));
+    if (sts_field_lock !== 1'b1)
+      return;
+    spacing_before = mark_spacing_good;
+    wait_field_marks(3, rate_segments(12));
+
+    read_count(count_end, cycle_end);
+    $display("[%0d] window closes at SAMPLES %0d", cycle, count_end);
+    cycles_per_sample = real'(cycle_end - cycle_start) / real'(count_end - count_start);
+    $display("FIGURE cycles_per_sample %0.3f, %0.3f Msps", cycles_per_sample,
+             1000.0 / (period_ns * cycles_per_sample));
+    if (cycles_per_sample > 2.0005)
+      fail($sformatf("%0.4f cycles per sample", cycles_per_sample));
+    if (mark_spacing_good < spacing_before + 2)
+      fail($sformatf("%0d segment marks 832 symbols apart after lock", mark_spacing_good - spacing_before));
+    show_timing_correction("at lock");
+    $display("[%0d] %0d segment marks, %0d at 832 symbols and %0d not, %0d odd and %0d even field marks",
+             cycle, seg_marks, mark_spacing_good, mark_spacing_other, field_marks_odd, field_marks_even);
+  endtask
+
+  // Core reset in mid-traffic at the source rate. The reset returns both
+  // nominal steps to their reset values, which suit 53 Msps with no carrier
+  // offset, so they are written again. The stream runs on throughout.
+  task automatic test_rate_core_reset();
+    bit [31:0] value;
+    longint symbols_at_lock;
+    int mismatches_at_lock;
+    int spacing_before;
+
+    check_clock_rate();
+    write_nominal_steps();
+    source.carrier_turns = carrier_offset_hz / (sample_msps * 1.0e6);
+    start_stream(2);
+    wait_for_lock(1'b1, rate_segments(14));
+    if (sts_field_lock !== 1'b1)
+      return;
+    wait_field_marks(2, rate_segments(8));
+    show_timing_correction("before the reset");
+
+    // Reset in mid-traffic
+    wait_cycles(source.random32() % 2000);
+    $display("[%0d] core reset in mid-traffic", cycle);
+    pulse_core_reset(6);
+    wait_cycles(4);
+    if (sts_seg_lock !== 1'b0 || sts_field_lock !== 1'b0 || eq_valid !== 1'b0)
+      fail("locks or output still up after core reset");
+    read32(TIMING_NOMINAL, value);
+    expect_equal("TIMING_NOMINAL after core reset", value, 32'h2765_A284);
+    read32(CARRIER_NOMINAL, value);
+    expect_equal("CARRIER_NOMINAL after core reset", value, 0);
+    if (nominal_rewrite)
+      write_nominal_steps();
+    else
+      $display("[%0d] nominal steps left at their reset values", cycle);
+
+    // Lock returns, and the output is compared for three fields more
+    wait_for_lock(1'b1, rate_segments(14));
+    if (sts_field_lock !== 1'b1)
+      return;
+    symbols_at_lock = symbols_out;
+    mismatches_at_lock = mismatches;
+    spacing_before = mark_spacing_good;
+    wait_field_marks(3, rate_segments(12));
+    if (mark_spacing_good < spacing_before + 2)
+      fail($sformatf("%0d segment marks 832 symbols apart after lock returned", mark_spacing_good - spacing_before));
+    show_timing_correction("after the reset");
+    $display("[%0d] %0d output symbols compared since lock returned, %0d mismatches", cycle,
+             symbols_out - symbols_at_lock, mismatches - mismatches_at_lock);
+  endtask
+
   // Run
   initial begin
     int wraps;
@@ -2992,7 +3170,10 @@
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
+    void'($value$plusargs("sample_msps=%f", sample_msps));
+    nominal_rewrite = !$test$plusargs("no_nominal_rewrite");
     source = new(seed);
+    set_sample_rate();
     timing_offset = 0.05 + 0.3 * source.uniform();
     $display("[0] test %s, seed %0d", test_name, seed);
 
@@ -3030,6 +3211,8 @@
         test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
+      "rate_workload":    test_rate_workload();
+      "rate_core_reset":  test_rate_core_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
