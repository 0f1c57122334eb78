Bench runs of the timing loop at its reset gains

Two runs are added to a copy of the locked bench. Both send a clean signal
at the source's 48 LSB per unit level with its linear pulse: segment sync in
every segment, random 8-level data and the pilot, without noise, carrier
offset or field syncs. No register is written, because the
bench needs no write to run: CONTROL resets with both loops on and
TIMING_NOMINAL resets to the 53 Msps step. TIMING_GAIN is only read, to print
the gains that ran. The source spaces its symbols by exactly twice the reset
TIMING_NOMINAL step, or by that spacing divided by 1 + 7e-6 for a symbol rate
7 ppm high.

  test=timing_quarter   nominal rate, phase-0 samples start 0.25 symbol
                        before the symbol centres
  test=timing_rate      symbol rate 7 ppm high, phase-0 samples start on the
                        symbol centres

Each output instant of the timing NCO is placed against the symbol times
that the source noted for the accepted samples. The output fired at the k-th
accepted sample lies mu/4096 samples after sample k - 2, the window's base
tap. The first phase-0 sample placed must lie at the start offset within
0.002 symbol, or the run fails, which holds the placement itself to the
stream that was sent. Segments are counted by the source from the start of
the stream, and the offset is followed unwrapped.

A run passes when, in every segment from 120 to 199, the mean offset of the
phase-0 samples lies within 0.05 symbol of the centres and every phase-0
sample within 0.1 symbol, and when no phase-0 sample has moved 0.5 symbol or
more from the first, which would put it on the next symbol and move the
segment peak. These bounds are tighter than those that the specification
gives over all data and stream starts (0.07 symbol from segment 120 and
0.05 symbol from segment 180): they hold for the one stream of each run,
seed 1 begun at a segment boundary, and the quarter-symbol run meets the
mean bound by 0.001 symbol. The sample bound is twice the mean bound, to
leave room for the drift within a segment between two loop updates. The
check prints TIMING PASS or TIMING FAIL lines of its own.

The run test=timing_figures takes its settings from the plusargs
timing_gain (hexadecimal, written before the stream starts), start_offset
(symbols, negative for early samples), rate_ppm, segments and start_symbol
(the symbol of a segment at which the stream begins, 0 for a segment
boundary; segments are then counted from the start of the stream), prints
the pull-in segment, the slip, the worst segment mean from segment 120 on
and the other FIGURE lines, and judges nothing. The judged runs begin at a
segment boundary.

The comparison with the model stays on in every run. +model_compare=0 turns
it off for the runs on the 5.0 RTL, whose model carries the corrected gains
and would end the run at its twentieth mismatch before the phase is judged.
The copy reads the timing NCO, the accept strobe, the interpolator's valid
and the phase inside the design, so it runs on RTL only.

--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -123,6 +123,40 @@
   bit request_registered = 1'b0;
   longint access_edge_predicted = 0;
 
+  // Symbol phase of the phase-0 samples
+  localparam int TIMING_SEGMENTS = 200;
+  localparam int TIMING_SETTLE = 120;
+  localparam real TIMING_MEAN_BOUND = 0.05;
+  localparam real TIMING_SAMPLE_BOUND = 0.1;
+  localparam int SAMPLE_HISTORY = 64;
+  bit model_compare = 1'b1;
+  bit timing_watch = 1'b0;
+  longint timing_samples = 0;
+  longint design_accepts = 0;
+  real sample_fraction[SAMPLE_HISTORY];
+  int sample_segment[SAMPLE_HISTORY];
+  real instant_offsets[$];
+  int instant_segments[$];
+  int timing_faults = 0;
+  real start_offset = 0.0;
+  bit first_checked = 1'b0;
+  bit track_started = 1'b0;
+  real phase_track = 0.0;
+  real phase_peak = 0.0;
+  int open_segment = 0;
+  bit timing_lock_held = 1'b0;
+  longint stream_origin = 0;
+  int lock_losses = 0;
+  real segment_sum[];
+  real segment_worst[];
+  int segment_count[];
+
+  initial begin
+    int value;
+    if ($value$plusargs("model_compare=%d", value))
+      model_compare = value != 0;
+  end
+
   // Status and field-lock watch
   localparam int STATUS_HISTORY = 256;
   bit [2:0] status_history[STATUS_HISTORY];
@@ -269,6 +303,7 @@
       gap_count = 0;
       accept = !accepted_last;
       if (accept) begin
+        note_sample_time();
         source.next_sample(sample_i, sample_q);
         samples_accepted++;
       end else begin
@@ -381,6 +416,8 @@
   end
 
   function void compare(string name, logic [15:0] actual, bit [15:0] expected);
+    if (!model_compare)
+      return;
     if (actual !== expected) begin
       mismatches++;
       errors++;
@@ -462,6 +499,7 @@
     real limit_ms;
     string name;
     int wraps;
+    int segments;
     limit_ms = 4.0;
     // The field-lock timeouts run for many segments of about 0.08 ms each
     if ($value$plusargs("test=%s", name)) begin
@@ -473,6 +511,12 @@
         end
         "timeout", "timeout_lock": limit_ms = 30.0;
         "timeout_off": limit_ms = 70.0;
+        "timing_quarter", "timing_rate": limit_ms = 5.0 + 0.08 * TIMING_SEGMENTS;
+        "timing_figures": begin
+          segments = TIMING_SEGMENTS;
+          void'($value$plusargs("segments=%d", segments));
+          limit_ms = 5.0 + 0.08 * segments;
+        end
         default: ;
       endcase
     end
@@ -2984,6 +3028,296 @@
     expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
   endtask
 
+  // Symbol phase of the phase-0 samples
+
+  function automatic real absolute(real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  // Offset of an instant from the nearest symbol centre, in symbols
+  function automatic real centre_offset(real symbols);
+    return symbols - $floor(symbols + 0.5);
+  endfunction
+
+  // Note where each accepted sample lies against the symbols
+  // Segments counted from the start of the stream, which may begin at any
+  // symbol of a segment
+  function int stream_segment();
+    return int'((source_symbol() - stream_origin) / SEGMENT_SYMBOLS);
+  endfunction
+
+  function void note_sample_time();
+    sample_fraction[timing_samples % SAMPLE_HISTORY] = source.symbol_time;
+    sample_segment[timing_samples % SAMPLE_HISTORY] = stream_segment();
+    timing_samples++;
+  endfunction
+
+  function void timing_fault(string message);
+    timing_faults++;
+    if (timing_faults <= 5)
+      $display("TIMING FAIL: %s", message);
+    fail(message);
+  endfunction
+
+  // Place each output instant of the timing NCO against the source symbols.
+  // The output fired at the k-th accepted sample lies mu/4096 samples after
+  // sample k - 2, the window's base tap, and the first one, before sample 0,
+  // is skipped.
+  always @(negedge clk) begin
+    longint base;
+    real instant;
+
+    if (timing_watch && dut.accept === 1'b1) begin
+      if (dut.u_timing_nco.fire === 1'b1) begin
+        base = design_accepts - 2;
+        if (base < 0) begin
+          instant_offsets.push_back(0.0);
+          instant_segments.push_back(-1);
+        end else if (base >= timing_samples || base < timing_samples - SAMPLE_HISTORY) begin
+          timing_fault($sformatf("output at accepted sample %0d has no noted symbol time", design_accepts));
+        end else begin
+          instant = sample_fraction[base % SAMPLE_HISTORY]
+                  + real'(dut.u_timing_nco.distance_left[27:16]) / 4096.0 / source.samples_per_symbol;
+          instant_offsets.push_back(centre_offset(instant));
+          instant_segments.push_back(sample_segment[base % SAMPLE_HISTORY]);
+        end
+      end
+      design_accepts++;
+    end
+
+    // Count the losses of segment lock after the first lock
+    if (timing_watch && timing_lock_held && sts_seg_lock !== 1'b1)
+      lock_losses++;
+    if (timing_watch)
+      timing_lock_held = sts_seg_lock === 1'b1;
+
+    if (timing_watch && dut.interp_valid === 1'b1) begin
+      if (instant_offsets.size() == 0) begin
+        timing_fault("interpolator output without an NCO instant");
+      end else begin
+        real offset;
+        int segment;
+        offset = instant_offsets.pop_front();
+        segment = instant_segments.pop_front();
+        if (dut.phase === 1'b0 && segment >= 0)
+          note_phase0(offset, segment);
+      end
+    end
+  end
+
+  // Follow the phase-0 offset unwrapped, so that a slip to the next symbol
+  // shows as an offset beyond half a symbol
+  function void note_phase0(real offset, int segment);
+    real mean;
+
+    // The first placed output must lie where the stream was started
+    if (!first_checked) begin
+      first_checked = 1'b1;
+      $display("[%0d] first phase-0 sample at %0.4f symbol", cycle, offset);
+      if (absolute(centre_offset(offset - start_offset)) > 0.002)
+        timing_fault($sformatf("first phase-0 sample at %0.4f symbol, the stream was started at %0.4f",
+                               offset, start_offset));
+    end
+
+    if (!track_started) begin
+      track_started = 1'b1;
+      phase_track = offset;
+    end else begin
+      phase_track += centre_offset(offset - phase_track);
+    end
+    if (absolute(phase_track) > phase_peak)
+      phase_peak = absolute(phase_track);
+
+    if (segment >= segment_count.size())
+      return;
+    while (open_segment < segment) begin
+      if (open_segment % 10 == 0 && segment_count[open_segment] > 0) begin
+        mean = segment_sum[open_segment] / segment_count[open_segment];
+        $display("[%0d] timing: segment %0d mean offset %0.3f symbol, worst sample %0.3f, seg_lock %b",
+                 cycle, open_segment, mean, segment_worst[open_segment], sts_seg_lock);
+      end
+      open_segment++;
+    end
+    segment_sum[segment] += phase_track;
+    segment_count[segment]++;
+    if (absolute(offset) > segment_worst[segment])
+      segment_worst[segment] = absolute(offset);
+  endfunction
+
+  // Clean signal from a start offset in symbols and at a symbol rate off the
+  // nominal step by rate_ppm. The judged runs check the phase-0 samples from
+  // segment TIMING_SETTLE on; test=timing_figures takes its settings from
+  // plusargs and reports figures only.
+  task automatic test_timing(bit judged, real offset_start, real rate_ppm);
+    bit [15:0] gain;
+    int segments;
+    int pull_in;
+    int misses;
+    real nominal_spacing;
+    real mean;
+    real end_mean;
+    real worst_mean;
+    real late_worst;
+    real settle_worst;
+    int settle_worst_segment;
+    int start_symbol;
+    int settle_empty;
+    bit seg_lock_seen;
+
+    segments = TIMING_SEGMENTS;
+    start_symbol = 0;
+    if (!judged) begin
+      void'($value$plusargs("segments=%d", segments));
+      void'($value$plusargs("start_symbol=%d", start_symbol));
+      void'($value$plusargs("start_offset=%f", offset_start));
+      void'($value$plusargs("rate_ppm=%f", rate_ppm));
+      if ($value$plusargs("timing_gain=%h", gain))
+        write_register(TIMING_GAIN, gain);
+    end
+    read_register(TIMING_GAIN, gain);
+    if (!model_compare)
+      $display("[%0d] comparison with the model off", cycle);
+
+    // Clean signal without field syncs
+    source.noise_rms = 0.0;
+    source.carrier_turns = 0.0;
+    source.field_spacing = 0;
+    nominal_spacing = 2.0 * real'(32'h2765_A284) / 268435456.0;
+    source.samples_per_symbol = nominal_spacing / (1.0 + rate_ppm * 1.0e-6);
+
+    // Start the phase-0 instants offset_start symbols from the symbol centres,
+    // a whole symbol later when the source could not start that early
+    start_offset = offset_start;
+    timing_offset = -offset_start * source.samples_per_symbol;
+    if (timing_offset > 1.0)
+      timing_offset -= source.samples_per_symbol;
+    $display("[%0d] timing: TIMING_GAIN %04h, start %0.3f symbol, symbol rate %0.1f ppm, %0d segments",
+             cycle, gain, offset_start, rate_ppm, segments);
+
+    // Begin the stream at symbol start_symbol of a segment and count the
+    // segments from there
+    if (start_symbol < 0 || start_symbol >= SEGMENT_SYMBOLS) begin
+      fail($sformatf("start_symbol %0d is not a symbol of a segment", start_symbol));
+      return;
+    end
+    source.skip_symbols(start_symbol);
+    stream_origin = source_symbol();
+    $display("[%0d] timing: stream begins at symbol %0d of a segment", cycle, start_symbol);
+
+    segment_sum = new[segments];
+    segment_worst = new[segments];
+    segment_count = new[segments];
+    foreach (segment_count[segment]) begin
+      segment_sum[segment] = 0.0;
+      segment_worst[segment] = 0.0;
+      segment_count[segment] = 0;
+    end
+    timing_samples = 0;
+    design_accepts = 0;
+    lock_losses = 0;
+    timing_watch = 1'b1;
+    start_stream(2);
+
+    // Run the segments
+    seg_lock_seen = 1'b0;
+    while (source_symbol() - stream_origin < longint'(segments + 1) * SEGMENT_SYMBOLS) begin
+      wait_cycles(500);
+      if (!seg_lock_seen && sts_seg_lock === 1'b1) begin
+        seg_lock_seen = 1'b1;
+        $display("[%0d] segment lock in segment %0d", cycle, stream_segment());
+      end
+    end
+    timing_watch = 1'b0;
+
+    // Pull-in: the first segment from which every segment mean stays within
+    // the bound
+    pull_in = segments;
+    for (int segment = segments - 1; segment >= 0; segment--) begin
+      if (segment_count[segment] == 0)
+        break;
+      if (absolute(centre_offset(segment_sum[segment] / segment_count[segment])) > TIMING_MEAN_BOUND)
+        break;
+      pull_in = segment;
+    end
+    // Mean of the last 20 segments and worst segment mean of the last 100
+    end_mean = 0.0;
+    late_worst = 0.0;
+    for (int segment = segments - 100; segment < segments; segment++) begin
+      if (segment < 0 || segment_count[segment] == 0)
+        continue;
+      mean = segment_sum[segment] / segment_count[segment];
+      if (segment >= segments - 20)
+        end_mean += mean / 20.0;
+      if (absolute(centre_offset(mean)) > late_worst)
+        late_worst = absolute(centre_offset(mean));
+    end
+    // Worst segment mean from segment TIMING_SETTLE on
+    settle_worst = 0.0;
+    settle_worst_segment = -1;
+    settle_empty = 0;
+    for (int segment = TIMING_SETTLE; segment < segments; segment++) begin
+      if (segment_count[segment] == 0) begin
+        settle_empty++;
+        continue;
+      end
+      mean = absolute(centre_offset(segment_sum[segment] / segment_count[segment]));
+      if (mean > settle_worst || settle_worst_segment < 0) begin
+        settle_worst = mean;
+        settle_worst_segment = segment;
+      end
+    end
+    $display("FIGURE timing_gain %04h", gain);
+    $display("FIGURE timing_start_offset %0.3f", offset_start);
+    $display("FIGURE timing_rate_ppm %0.1f", rate_ppm);
+    $display("FIGURE timing_start_symbol %0d", start_symbol);
+    if (pull_in < segments)
+      $display("FIGURE timing_pull_in %0d", pull_in);
+    else
+      $display("FIGURE timing_pull_in none");
+    $display("FIGURE timing_end_mean %0.4f", end_mean);
+    $display("FIGURE timing_late_worst %0.3f", late_worst);
+    $display("FIGURE timing_peak %0.3f", phase_peak);
+    $display("FIGURE timing_lock_losses %0d", lock_losses);
+    $display("FIGURE timing_slip %s", phase_peak >= 0.5 ? "yes" : "no");
+    if (settle_worst_segment >= 0)
+      $display("FIGURE timing_settle_worst %0.3f %0d", settle_worst, settle_worst_segment);
+    else
+      $display("FIGURE timing_settle_worst none");
+    $display("FIGURE timing_settle_empty %0d", settle_empty);
+
+    if (!judged) begin
+      $display("[%0d] timing: figures only, not judged", cycle);
+      return;
+    end
+
+    // Every segment from TIMING_SETTLE on, in its mean and in every sample
+    misses = 0;
+    worst_mean = 0.0;
+    for (int segment = TIMING_SETTLE; segment < segments; segment++) begin
+      if (segment_count[segment] == 0) begin
+        timing_fault($sformatf("no phase-0 sample placed in segment %0d", segment));
+        continue;
+      end
+      mean = centre_offset(segment_sum[segment] / segment_count[segment]);
+      if (absolute(mean) > worst_mean)
+        worst_mean = absolute(mean);
+      if (absolute(mean) > TIMING_MEAN_BOUND || segment_worst[segment] > TIMING_SAMPLE_BOUND) begin
+        misses++;
+        if (misses <= 5)
+          $display("TIMING FAIL: segment %0d mean offset %0.3f symbol, worst sample %0.3f", segment, mean,
+                   segment_worst[segment]);
+      end
+    end
+    if (phase_peak >= 0.5)
+      timing_fault($sformatf("phase-0 samples slipped to the next symbol, %0.3f symbol from the first", phase_peak));
+    if (misses > 0)
+      timing_fault($sformatf("%0d of %0d segments from segment %0d beyond %0.2f symbol in the mean or %0.2f in a sample",
+                             misses, segments - TIMING_SETTLE, TIMING_SETTLE, TIMING_MEAN_BOUND, TIMING_SAMPLE_BOUND));
+    else if (timing_faults == 0)
+      $display("TIMING PASS: segments %0d to %0d within %0.2f symbol in the mean, worst %0.3f, and %0.2f in every sample",
+               TIMING_SETTLE, segments - 1, TIMING_MEAN_BOUND, worst_mean, TIMING_SAMPLE_BOUND);
+  endtask
+
   // Run
   initial begin
     int wraps;
@@ -3030,6 +3364,9 @@
         test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
+      "timing_quarter":   test_timing(1'b1, -0.25, 0.0);
+      "timing_rate":      test_timing(1'b1, 0.0, 7.0);
+      "timing_figures":   test_timing(1'b0, -0.25, 0.0);
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
