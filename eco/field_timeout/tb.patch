--- a/design.json
+++ b/design.json
@@ -63,14 +63,14 @@
       "+test=core_reset",
       "+test=cfg_reset_write",
       "+test=reset_access",
-      "+test=overrun",
-      "+test=comb_switch",
+      "+test=overrun_comb",
       "+test=relock",
       "+test=collisions",
       "+test=registers",
       "+test=workload +seed=2",
       "+test=relock +seed=7",
-      "+test=limits"
+      "+test=limits",
+      "+test=timeout"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -12,7 +12,7 @@
 
   localparam int SEGMENT_CYCLES = 8194;
 
-  // Position wraps without a field sync after which field lock falls
+  // Reset value of FIELD_TIMEOUT, in position wraps without a field sync
   localparam int TIMEOUT_WRAPS = 314;
   localparam longint CFG_PERIOD_PS = 40000;
 
@@ -24,6 +24,7 @@
   localparam bit [7:0] TIMING_GAIN     = 8'h12;
   localparam bit [7:0] LOCK_CFG        = 8'h13;
   localparam bit [7:0] FIELD_THR       = 8'h14;
+  localparam bit [7:0] FIELD_TIMEOUT   = 8'h15;
   localparam bit [7:0] CARRIER_NOMINAL = 8'h18;
   localparam bit [7:0] TIMING_NOMINAL  = 8'h1A;
   localparam bit [7:0] STATUS          = 8'h20;
@@ -129,6 +130,23 @@
   bit seg_lock_lost = 1'b0;
   longint drop_cycle = -1;
   longint drop_symbol = -1;
+  longint rise_cycle = -1;
+  bit field_lock_seen = 1'b0;
+
+  // Wraps since the last field sync, counted on the source symbols. The
+  // lag is how many symbols the source runs ahead of a field sync found.
+  int middle_end = 4 + 511 + 2 * 63 - 1;
+  int sync_segment = 0;
+  int wrap_symbol = 0;
+  longint found_lag = 0;
+
+  // Wrap and field-sync edges of the model
+  longint wrap_edge = -1;
+  longint sync_edge = -1;
+  int model_position = 0;
+  longint output_edges[$];
+  longint predicted_wrap;
+  longint predicted_sync;
 
   // Stream state
   bit stream_on = 1'b0;
@@ -287,6 +305,22 @@
       seg_lock_lost = 1'b1;
   end
 
+  // Note the cycle at which field lock rises
+  always @(negedge clk) begin
+    if (sts_field_lock === 1'b1 && !field_lock_seen)
+      rise_cycle = cycle;
+    field_lock_seen = sts_field_lock === 1'b1;
+  end
+
+  // Note the model's position wraps and field syncs
+  always @(negedge clk) begin
+    if (model.q.position == 0 && model_position == 831)
+      wrap_edge = cycle;
+    model_position = model.q.position;
+    if (model.q.field_found)
+      sync_edge = cycle;
+  end
+
   // Compare the core outputs in every clk cycle
   always @(negedge clk) begin
     if (checking) begin
@@ -392,10 +426,21 @@
   initial begin
     real limit_ms;
     string name;
+    int wraps;
     limit_ms = 4.0;
-    // The field-lock timeout alone runs for over 25 ms
-    if ($value$plusargs("test=%s", name) && name == "field_timeout")
-      limit_ms = 40.0;
+    // The field-lock timeouts run for many segments of about 0.08 ms each
+    if ($value$plusargs("test=%s", name)) begin
+      case (name)
+        "field_timeout": begin
+          wraps = TIMEOUT_WRAPS;
+          void'($value$plusargs("timeout=%d", wraps));
+          limit_ms = 15.0 + 0.08 * wraps;
+        end
+        "timeout", "timeout_lock": limit_ms = 30.0;
+        "timeout_off": limit_ms = 70.0;
+        default: ;
+      endcase
+    end
     void'($value$plusargs("watchdog_ms=%f", limit_ms));
     #(limit_ms * 1.0e6);
     $display("BENCH FAIL %s: watchdog", test_name);
@@ -600,6 +645,25 @@
     $display("[%0d] reset released, clk period %0.3f ns", cycle, period_ns);
   endtask
 
+  // Reset both domains and restart the source, so that a second test in one
+  // run starts as it does alone. The SRAM words stay, behind the first-pass
+  // flags that the core reset sets, and cfg_clk meets the test at another
+  // phase.
+  task automatic restart_run(string next_test);
+    stop_stream();
+    set_resets(1'b0, 1'b0);
+    wait_cfg_cycles(6);
+
+    // Restart the source and the sample count
+    source = new(seed);
+    timing_offset = 0.05 + 0.3 * source.uniform();
+    samples_accepted = 0;
+    samples_dropped = 0;
+
+    set_resets(1'b1, 1'b1);
+    $display("[%0d] reset released for %s", cycle, next_test);
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -1720,7 +1784,7 @@
   task automatic test_registers();
     bit [15:0] data;
     bit [31:0] value;
-    bit [7:0] unlisted[8] = '{8'h02, 8'h0F, 8'h15, 8'h17, 8'h1C, 8'h23, 8'h2A, 8'hFF};
+    bit [7:0] unlisted[8] = '{8'h02, 8'h0F, 8'h16, 8'h17, 8'h1C, 8'h23, 8'h2A, 8'hFF};
 
     // Reset values
     $display("[%0d] reset values", cycle);
@@ -1731,6 +1795,7 @@
     expect_register(TIMING_GAIN, 16'h0063);
     expect_register(LOCK_CFG, 16'h0004);
     expect_register(FIELD_THR, 16'h01C0);
+    expect_register(FIELD_TIMEOUT, 16'h013A);
     read32(CARRIER_NOMINAL, value);
     expect_equal("CARRIER_NOMINAL", value, 0);
     read32(TIMING_NOMINAL, value);
@@ -1769,6 +1834,10 @@
     expect_register(FIELD_THR, 16'h01FF);
     write_register(FIELD_THR, 16'h0055);
     expect_register(FIELD_THR, 16'h0055);
+    write_register(FIELD_TIMEOUT, 16'hFFFF);
+    expect_register(FIELD_TIMEOUT, 16'h01FF);
+    write_register(FIELD_TIMEOUT, 16'h00C5);
+    expect_register(FIELD_TIMEOUT, 16'h00C5);
 
     // Read-only registers ignore writes
     write_register(ID, 16'h1234);
@@ -1836,6 +1905,7 @@
     expect_register(CARRIER_GAIN, 16'h006E);
     expect_register(TIMING_GAIN, 16'h0063);
     expect_register(FIELD_THR, 16'h01C0);
+    expect_register(FIELD_TIMEOUT, 16'h013A);
     read32(SAMPLES, value);
     if (value > 1000)
       fail("SAMPLES not cleared by core reset");
@@ -1943,16 +2013,16 @@
     wait_cycles(SEGMENT_CYCLES + 400);
   endtask
 
-  // Field lock without field syncs. Field lock falls at the 314th position
-  // wrap after the last field sync found, with segment sync still present.
-  task automatic test_field_timeout();
+  // Field lock without field syncs. Field lock falls at the position wrap
+  // at which the count of wraps since the last field sync found reaches
+  // FIELD_TIMEOUT, with segment sync still present. A value other than the
+  // reset value is written before lock, so it applies from the first lock.
+  task automatic test_field_timeout(int timeout);
     bit [15:0] data;
     bit [15:0] peak;
     bit [15:0] peak_after;
     bit [2:0] expected;
     bit reads_done;
-    int middle_end;
-    int wrap_symbol;
     int lock_segment;
     int last_field_segment;
     int reported_segment;
@@ -1961,10 +2031,14 @@
     int wraps;
     int reads_locked;
     int reads_unlocked;
-    longint found_lag;
     longint expected_symbol;
     longint access_edge;
 
+    if (timeout != TIMEOUT_WRAPS) begin
+      $display("[%0d] FIELD_TIMEOUT %0d", cycle, timeout);
+      write_register(FIELD_TIMEOUT, 16'(timeout));
+    end
+
     // Lock, and note how far the source runs ahead of a field sync found.
     // The last symbol of the middle PN63 is the 126th after the last PN511
     // symbol, and the field sync is found just after it.
@@ -1995,7 +2069,7 @@
     // last field sync is the first to count.
     read_register(SEG_PEAK, peak);
     wrap_symbol = (834 - int'(peak)) % SEGMENT_SYMBOLS;
-    drop_segment = last_field_segment + ((wrap_symbol >= middle_end) ? 0 : 1) + TIMEOUT_WRAPS - 1;
+    drop_segment = last_field_segment + ((wrap_symbol >= middle_end) ? 0 : 1) + timeout - 1;
     expected_symbol = longint'(drop_segment) * SEGMENT_SYMBOLS + wrap_symbol + found_lag;
     $display("[%0d] field syncs stop after segment %0d, peak %0d, wraps after symbol %0d, field lock to fall in segment %0d",
              cycle, last_field_segment, peak, wrap_symbol, drop_segment);
@@ -2067,7 +2141,7 @@
                cycle, drop_cycle, drop_symbol / SEGMENT_SYMBOLS, drop_symbol % SEGMENT_SYMBOLS, wraps);
       if (drop_symbol < expected_symbol - 1 || drop_symbol > expected_symbol + 2)
         fail($sformatf("field lock fell at source segment %0d symbol %0d, expected at the wrap %0d, segment %0d symbol %0d",
-                       drop_symbol / SEGMENT_SYMBOLS, drop_symbol % SEGMENT_SYMBOLS, TIMEOUT_WRAPS,
+                       drop_symbol / SEGMENT_SYMBOLS, drop_symbol % SEGMENT_SYMBOLS, timeout,
                        expected_symbol / SEGMENT_SYMBOLS, expected_symbol % SEGMENT_SYMBOLS));
     end
     if (seg_lock_lost)
@@ -2084,8 +2158,567 @@
     wait_for_lock(1'b1, 8);
   endtask
 
+  // Source symbol at which the design takes up the given position wrap
+  // after the last field sync found
+  function automatic longint wrap_after_sync(int wraps);
+    longint first;
+    first = longint'(sync_segment) * SEGMENT_SYMBOLS + wrap_symbol + found_lag;
+    if (wrap_symbol < middle_end)
+      first += SEGMENT_SYMBOLS;
+    return first + longint'(wraps - 1) * SEGMENT_SYMBOLS;
+  endfunction
+
+  task automatic wait_for_symbol(longint symbol);
+    while (source_symbol() < symbol)
+      wait_cycles((symbol - source_symbol() > 8) ? 40 : 1);
+  endtask
+
+  // Send field syncs until one is found with segment lock held, then stop
+  // them, so that the wraps count from that field sync. Field lock is
+  // watched from then on. The peak is read again each time, because the
+  // timing loop can move it by a symbol or two over a long run.
+  task automatic restart_wrap_count();
+    int entry_segment;
+    bit [15:0] peak;
+
+    entry_segment = source.segment;
+    source.field_spacing = 3;
+    if (sts_field_lock === 1'b1) begin
+      while (!(source.segment > entry_segment && source.field_segment() &&
+               source.position > middle_end + found_lag + 2))
+        wait_cycles(20);
+    end else begin
+      wait_for_lock(1'b1, 8);
+      if (!source.field_segment())
+        fail($sformatf("field lock rose in segment %0d, which has no field sync", source.segment));
+      found_lag = source_symbol() - (longint'(source.segment) * SEGMENT_SYMBOLS + middle_end);
+    end
+    sync_segment = source.segment;
+    source.field_spacing = 0;
+    read_register(SEG_PEAK, peak);
+    wrap_symbol = (834 - int'(peak)) % SEGMENT_SYMBOLS;
+    drop_cycle = -1;
+    seg_lock_lost = 1'b0;
+    field_watch = 1'b1;
+  endtask
+
+  task automatic write_after_wrap(int wraps, int value);
+    wait_for_symbol(wrap_after_sync(wraps) + SEGMENT_SYMBOLS / 2);
+    $display("[%0d] FIELD_TIMEOUT %0d written after wrap %0d", cycle, value, wraps);
+    write_register(FIELD_TIMEOUT, 16'(value));
+  endtask
+
+  // Field lock must fall at the given wrap after the last field sync, and
+  // not before, allowing the fall two symbols of lag more than the rise had
+  task automatic expect_fall(int wraps, string what);
+    longint expected;
+    longint fell_at;
+
+    expected = wrap_after_sync(wraps);
+    while (drop_cycle < 0 && source_symbol() < expected + SEGMENT_SYMBOLS / 2)
+      wait_cycles(100);
+    field_watch = 1'b0;
+    if (drop_cycle < 0) begin
+      fail($sformatf("%s: field lock still held half a segment after wrap %0d", what, wraps));
+    end else begin
+      fell_at = (drop_symbol - wrap_after_sync(1) + SEGMENT_SYMBOLS / 2) / SEGMENT_SYMBOLS + 1;
+      if (drop_symbol < expected - 1 || drop_symbol > expected + 2)
+        fail($sformatf("%s: field lock fell at source symbol %0d, near wrap %0d, expected at wrap %0d at symbol %0d",
+                       what, drop_symbol, fell_at, wraps, expected));
+      else
+        $display("[%0d] %s: field lock fell at wrap %0d", cycle, what, wraps);
+    end
+    if (seg_lock_lost)
+      fail($sformatf("%s: segment lock lost", what));
+  endtask
+
+  // Field lock must still stand half a segment after the given wrap
+  task automatic expect_held(int wraps, string what);
+    wait_for_symbol(wrap_after_sync(wraps) + SEGMENT_SYMBOLS / 2);
+    if (drop_cycle >= 0)
+      fail($sformatf("%s: field lock fell at source symbol %0d, before wrap %0d had passed",
+                     what, drop_symbol, wraps));
+    else
+      $display("[%0d] %s: field lock held after wrap %0d", cycle, what, wraps);
+  endtask
+
+  // Predict the edges at which segment and field sync take up the coming
+  // interpolator outputs, from the timing NCO of the model as it stands,
+  // with the samples after the next one held back by the given number of
+  // cycles. The step is taken as constant and a sample as accepted every
+  // second cycle, which holds for a steady stream between timing-loop
+  // updates.
+  function automatic void predict_outputs(int count, int delay);
+    bit [31:0] distance;
+    bit [31:0] reduced;
+    longint accept_edge;
+    bit first;
+
+    output_edges.delete();
+    if (model.q.strobe5)
+      output_edges.push_back(cycle + 1);
+    if (model.q.strobe4)
+      output_edges.push_back(cycle + 2);
+    if (model.q.strobe3)
+      output_edges.push_back(cycle + 3);
+    if (model.q.strobe2)
+      output_edges.push_back(cycle + 4);
+    if (model.q.valid1 && model.q.strobe1)
+      output_edges.push_back(cycle + 5);
+    accept_edge = (model.q.valid0 && !model.q.accepted_last) ? cycle + 1 : cycle + 2;
+    distance = model.q.distance;
+    first = 1'b1;
+    while (output_edges.size() < count) begin
+      reduced = distance - 32'h1000_0000;
+      if (reduced < 32'h1000_0000) begin
+        output_edges.push_back(accept_edge + 5);
+        distance = reduced + model.q.step;
+      end else begin
+        distance = reduced;
+      end
+      accept_edge += first ? 2 + delay : 2;
+      first = 1'b0;
+    end
+  endfunction
+
+  // Edge of the next position wrap among the predicted outputs
+  function automatic longint predict_wrap();
+    bit phase;
+    int position;
+
+    phase = model.q.phase;
+    position = model.q.position;
+    foreach (output_edges[n]) begin
+      if (phase && position == 831)
+        return output_edges[n];
+      if (phase)
+        position = (position + 1) % SEGMENT_SYMBOLS;
+      phase = !phase;
+    end
+    return -1;
+  endfunction
+
+  // Edge of the coming field sync: the cycle after the 126th sample of the
+  // detecting phase
+  function automatic longint predict_sync();
+    bit phase;
+    int samples;
+
+    if (model.q.field_check)
+      return cycle + 1;
+    if (!model.q.field_busy)
+      return -1;
+    phase = model.q.phase;
+    samples = model.q.field_samples;
+    foreach (output_edges[n]) begin
+      if (phase == model.q.field_phase) begin
+        if (samples == 125)
+          return output_edges[n] + 1;
+        samples++;
+      end
+      phase = !phase;
+    end
+    return -1;
+  endfunction
+
+  // Write FIELD_TIMEOUT so that the core performs the write at the aimed
+  // distance from the coming wrap or field sync. The stream is held back by
+  // up to four cycles, so that the edge of the event moves onto one that a
+  // cfg_clk edge reaches, and the request is raised in the cfg_clk period
+  // before the edge that registers it.
+  task automatic write_at_event(input int value, input bit sync, input int aim,
+                                output longint event_edge, output longint access_edge);
+    longint edge_ps;
+    longint predicted;
+    int delay;
+    int ahead;
+    bit [15:0] unused;
+    int status;
+
+    delay = -1;
+    ahead = 0;
+    for (int hold = 0; hold <= 4 && delay < 0; hold++) begin
+      predict_outputs(40, hold);
+      predicted = sync ? predict_sync() : predict_wrap();
+      for (int edges = 1; edges <= 32 && delay < 0; edges++) begin
+        edge_ps = cfg_edge_ps + edges * CFG_PERIOD_PS;
+        if ((edge_ps + CFG_PERIOD_PS) / clk_period_ps + 3 == predicted + aim) begin
+          delay = hold;
+          ahead = edges;
+          event_edge = predicted;
+        end
+      end
+    end
+    if (delay < 0) begin
+      fail($sformatf("no cfg_clk edge reaches %0d cycles from the %s", aim, sync ? string'("field sync") : string'("wrap")));
+      event_edge = -1;
+      access_edge = -1;
+      return;
+    end
+
+    pause_left = delay;
+    if (ahead > 1) begin
+      repeat (ahead - 1) @(posedge cfg_clk);
+      wait_cycles(1);
+    end
+    reg_access(1'b1, FIELD_TIMEOUT, 16'(value), unused, status, 1'b1);
+    access_edge = access_edge_predicted;
+    if (model.access_edge != access_edge)
+      fail($sformatf("FIELD_TIMEOUT write performed at clk edge %0d, predicted %0d", model.access_edge, access_edge));
+  endtask
+
+  // Writes that meet a position wrap. FIELD_TIMEOUT holds the count that the
+  // coming wrap reaches, and 0 is written near the edge of that wrap. The
+  // wrap is judged with the old value when the write is performed at its
+  // edge, so field lock falls at the wrap when the write is performed at
+  // that edge or later, and holds when it is performed earlier.
+  task automatic timeout_writes_at_wrap();
+    int aims[4] = '{0, -1, 0, 1};
+    int hits[3] = '{0, 0, 0};
+    int wraps;
+    int offset;
+    bit fell;
+    longint access_edge;
+
+    $display("[%0d] writes of FIELD_TIMEOUT against position wraps", cycle);
+    wraps = 2;
+    write_register(FIELD_TIMEOUT, 16'(wraps));
+    restart_wrap_count();
+    for (int trial = 0; trial < 8; trial++) begin
+      wait_for_symbol(wrap_after_sync(wraps) - 4);
+      write_at_event(0, 1'b0, aims[trial % 4], predicted_wrap, access_edge);
+      while (cycle < predicted_wrap + 4 || wrap_edge < predicted_wrap - 8)
+        wait_cycles(1);
+
+      // Check the outcome against the edge of the wrap
+      offset = int'(access_edge - wrap_edge);
+      fell = drop_cycle >= 0;
+      $display("[%0d] write performed at clk edge %0d, %0d from the wrap at %0d (predicted %0d), field lock %s",
+               cycle, access_edge, offset, wrap_edge, predicted_wrap, fell ? string'("fell") : string'("held"));
+      if (fell && drop_cycle != wrap_edge)
+        fail($sformatf("field lock fell at clk edge %0d, not at the wrap at %0d", drop_cycle, wrap_edge));
+      if (fell != (offset >= 0))
+        fail($sformatf("field lock %s with FIELD_TIMEOUT written %0d cycles from the wrap that reaches it",
+                       fell ? string'("fell") : string'("held"), offset));
+      if (offset >= -1 && offset <= 1)
+        hits[offset + 1]++;
+      if (seg_lock_lost)
+        fail("segment lock lost during the writes against wraps");
+
+      // Relock after a fall, else set up the next wrap
+      if (fell) begin
+        field_watch = 1'b0;
+        wraps = 2;
+        write_register(FIELD_TIMEOUT, 16'(wraps));
+        restart_wrap_count();
+      end else begin
+        wraps++;
+        write_after_wrap(wraps - 1, wraps);
+      end
+    end
+    field_watch = 1'b0;
+    $display("[%0d] writes one cycle before, at and after a wrap: %0d, %0d, %0d", cycle, hits[0], hits[1], hits[2]);
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0)
+      fail("writes missing in the cycle before, of or after a wrap");
+
+    // The value written last ends field lock within two wraps
+    wait_for_symbol(wrap_after_sync(wraps) + SEGMENT_SYMBOLS / 2);
+    if (sts_field_lock !== 1'b0)
+      fail($sformatf("field lock still held after wrap %0d with FIELD_TIMEOUT %0d", wraps, wraps));
+  endtask
+
+  // Writes that meet a field sync. The field sync restarts the count and
+  // sets field lock whatever the write, and the value written governs from
+  // the next cycle, so field lock falls at the second wrap in every case
+  // rather than at the sixth.
+  task automatic timeout_writes_at_sync();
+    int aims[4] = '{0, -1, 1, 0};
+    int hits[3] = '{0, 0, 0};
+    int offset;
+    longint access_edge;
+    longint limit;
+
+    $display("[%0d] writes of FIELD_TIMEOUT against field syncs", cycle);
+    for (int trial = 0; trial < 4; trial++) begin
+      write_register(FIELD_TIMEOUT, 16'd6);
+      source.field_spacing = 3;
+
+      // Aim at the field sync when its check is a few samples away
+      limit = cycle + 4 * SEGMENT_CYCLES;
+      while (!(model.q.field_busy && model.q.field_samples >= 118)) begin
+        wait_cycles(1);
+        if (cycle > limit) begin
+          fail("no field sync detected within four segments");
+          return;
+        end
+      end
+      write_at_event(2, 1'b1, aims[trial], predicted_sync, access_edge);
+      while (cycle < predicted_sync + 4 || sync_edge < predicted_sync - 8)
+        wait_cycles(1);
+
+      // The wraps count from this field sync
+      sync_segment = source.segment;
+      source.field_spacing = 0;
+      offset = int'(access_edge - sync_edge);
+      $display("[%0d] write performed at clk edge %0d, %0d from the field sync at %0d (predicted %0d)",
+               cycle, access_edge, offset, sync_edge, predicted_sync);
+      if (offset >= -1 && offset <= 1)
+        hits[offset + 1]++;
+      if (rise_cycle != sync_edge || sts_field_lock !== 1'b1)
+        fail($sformatf("field lock rose at clk edge %0d, not at the field sync at %0d", rise_cycle, sync_edge));
+      drop_cycle = -1;
+      seg_lock_lost = 1'b0;
+      field_watch = 1'b1;
+      expect_fall(2, $sformatf("FIELD_TIMEOUT 2 written %0d cycles from a field sync", offset));
+    end
+    $display("[%0d] writes one cycle before, at and after a field sync: %0d, %0d, %0d", cycle, hits[0], hits[1], hits[2]);
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0)
+      fail("writes missing in the cycle before, of or after a field sync");
+  endtask
+
+  // Reset value, unused bits and resets of FIELD_TIMEOUT
+  task automatic test_timeout_register();
+    bit [15:0] values[4] = '{16'h00C5, 16'h0000, 16'h01FF, 16'h013B};
+
+    // Reset value and unused bits
+    $display("[%0d] FIELD_TIMEOUT reset value and unused bits", cycle);
+    expect_register(FIELD_TIMEOUT, 16'h013A);
+    write_register(FIELD_TIMEOUT, 16'hFFFF);
+    expect_register(FIELD_TIMEOUT, 16'h01FF);
+    expect_register(FIELD_THR, 16'h01C0);
+    write_register(FIELD_TIMEOUT, 16'hFE00);
+    expect_register(FIELD_TIMEOUT, 16'h0000);
+    write_register(FIELD_TIMEOUT, 16'h00C5);
+    expect_register(FIELD_TIMEOUT, 16'h00C5);
+    write_register(FIELD_THR, 16'h0055);
+    expect_register(FIELD_TIMEOUT, 16'h00C5);
+    write_register(FIELD_THR, 16'h01C0);
+
+    start_stream(2);
+    wait_cycles(300);
+
+    // Each reset alone with samples flowing
+    foreach (values[n]) begin
+      write_register(FIELD_TIMEOUT, values[n]);
+      wait_cycles(source.random32() % 600);
+      $display("[%0d] configuration reset with FIELD_TIMEOUT %h", cycle, values[n]);
+      pulse_cfg_reset(4 + n);
+      expect_register(FIELD_TIMEOUT, values[n]);
+      wait_cycles(source.random32() % 600);
+      $display("[%0d] core reset with FIELD_TIMEOUT %h", cycle, values[n]);
+      pulse_core_reset(4 + n);
+      expect_register(FIELD_TIMEOUT, 16'h013A);
+    end
+
+    // First cycle after each reset
+    for (int round = 0; round < 8; round++)
+      timeout_access_after_core_reset(round);
+    for (int round = 0; round < 8; round++)
+      timeout_access_after_cfg_reset(round);
+    wait_cycles(200);
+  endtask
+
+  // Access FIELD_TIMEOUT in the first cycle after a core reset, which
+  // returns it to the reset value. The access is performed once, at the edge
+  // that the port predicts.
+  task automatic timeout_access_after_core_reset(int round);
+    bit write;
+    bit [15:0] wdata;
+    bit [15:0] data;
+    int status;
+    longint release_cycle;
+    longint access_edge;
+
+    write = round[0];
+    wdata = 16'(9'h0C0 + round);
+    write_register(FIELD_TIMEOUT, 16'h00C5);
+
+    // Move the release against cfg_clk from round to round
+    wait_cycles(round);
+    set_resets(1'b0, cfg_rst_n);
+    wait_cycles(4 + round % 3);
+    fork
+      begin
+        set_resets(1'b1, cfg_rst_n);
+        release_cycle = cycle;
+      end
+      begin
+        @(negedge clk);
+        #0.003;
+        reg_access(write, FIELD_TIMEOUT, wdata, data, status, 1'b1);
+      end
+      begin
+        @(negedge clk);
+        #0.004;
+        @(posedge cfg_clk);
+        access_edge = (cfg_edge_ps + CFG_PERIOD_PS) / clk_period_ps + 3;
+      end
+    join
+
+    if (status != 0)
+      fail($sformatf("FIELD_TIMEOUT access in the first cycle after a core reset ended with status %0d", status));
+    if (access_edge <= release_cycle + 2)
+      fail($sformatf("FIELD_TIMEOUT access predicted at clk edge %0d, before the core leaves reset", access_edge));
+    if (model.access_edge != access_edge)
+      fail($sformatf("model performed the FIELD_TIMEOUT access at clk edge %0d, predicted %0d",
+                     model.access_edge, access_edge));
+    if (write) begin
+      read_register(FIELD_TIMEOUT, data);
+      expect_equal("FIELD_TIMEOUT written in the first cycle after a core reset", data, wdata);
+    end else begin
+      expect_equal("FIELD_TIMEOUT read in the first cycle after a core reset", data, 16'h013A);
+    end
+    $display("[%0d] %s of FIELD_TIMEOUT in the first cycle after a core reset, performed at clk edge %0d",
+             cycle, write ? string'("write") : string'("read"), access_edge);
+  endtask
+
+  // Access FIELD_TIMEOUT in the first cycle after a configuration reset,
+  // which leaves it unchanged
+  task automatic timeout_access_after_cfg_reset(int round);
+    bit write;
+    bit [15:0] kept;
+    bit [15:0] wdata;
+    bit [15:0] data;
+    int status;
+
+    write = round[0];
+    kept = 16'(9'h130 + round);
+    wdata = 16'(9'h0C0 + round);
+    write_register(FIELD_TIMEOUT, kept);
+    wait_cycles(round);
+    set_resets(rst_n, 1'b0);
+    wait_cfg_cycles(4 + round % 3);
+    fork
+      set_resets(rst_n, 1'b1);
+      begin
+        @(negedge clk);
+        #0.003;
+        reg_access(write, FIELD_TIMEOUT, wdata, data, status, 1'b1);
+      end
+    join
+
+    if (status != 0)
+      fail($sformatf("FIELD_TIMEOUT access in the first cycle after a configuration reset ended with status %0d",
+                     status));
+    if (write) begin
+      read_register(FIELD_TIMEOUT, data);
+      expect_equal("FIELD_TIMEOUT written in the first cycle after a configuration reset", data, wdata);
+    end else begin
+      expect_equal("FIELD_TIMEOUT read in the first cycle after a configuration reset", data, kept);
+    end
+    $display("[%0d] %s of FIELD_TIMEOUT in the first cycle after a configuration reset",
+             cycle, write ? string'("write") : string'("read"));
+  endtask
+
+  // Writes of FIELD_TIMEOUT while field lock stands
+  task automatic test_timeout_lock();
+    // A small value, with STATUS read back to back
+    test_field_timeout(20);
+
+    // Raise the value while locked
+    $display("[%0d] FIELD_TIMEOUT raised while locked", cycle);
+    write_register(FIELD_TIMEOUT, 16'd4);
+    restart_wrap_count();
+    write_after_wrap(2, 12);
+    expect_fall(12, "FIELD_TIMEOUT raised from 4 to 12 after wrap 2");
+
+    // Lower it while locked, above the count. The value written while
+    // field lock is clear is below the count then, and applies from the
+    // next lock.
+    $display("[%0d] FIELD_TIMEOUT lowered while locked", cycle);
+    write_register(FIELD_TIMEOUT, 16'd9);
+    restart_wrap_count();
+    write_after_wrap(3, 7);
+    expect_fall(7, "FIELD_TIMEOUT lowered from 9 to 7 after wrap 3");
+
+    // Lower it to the count and below: field lock falls at the next wrap
+    write_register(FIELD_TIMEOUT, 16'd20);
+    restart_wrap_count();
+    write_after_wrap(5, 5);
+    expect_fall(6, "FIELD_TIMEOUT lowered from 20 to the count, 5");
+    write_register(FIELD_TIMEOUT, 16'd20);
+    restart_wrap_count();
+    write_after_wrap(6, 2);
+    expect_fall(7, "FIELD_TIMEOUT lowered from 20 to 2 after wrap 6");
+
+    // Turn the timeout off while locked, then on again below the count
+    write_register(FIELD_TIMEOUT, 16'd4);
+    restart_wrap_count();
+    write_after_wrap(1, 0);
+    expect_held(10, "FIELD_TIMEOUT 0 after wrap 1");
+    write_after_wrap(10, 3);
+    expect_fall(11, "FIELD_TIMEOUT 3 after wrap 10");
+
+    // A configuration reset keeps the value in force
+    write_register(FIELD_TIMEOUT, 16'd5);
+    restart_wrap_count();
+    wait_for_symbol(wrap_after_sync(2) + SEGMENT_SYMBOLS / 2);
+    $display("[%0d] configuration reset with FIELD_TIMEOUT 5, after wrap 2", cycle);
+    pulse_cfg_reset(5);
+    expect_fall(5, "FIELD_TIMEOUT 5 through a configuration reset");
+
+    // Writes in the cycle of a wrap or a field sync
+    timeout_writes_at_wrap();
+    timeout_writes_at_sync();
+
+    // Timeout off: field lock falls with segment lock only. The segment
+    // sync moves by half a segment, and the highest lock threshold drops
+    // segment lock at the first segment whose peak moves, about ten
+    // segments on.
+    $display("[%0d] FIELD_TIMEOUT 0 and segment sync moved", cycle);
+    write_register(FIELD_TIMEOUT, 16'd0);
+    restart_wrap_count();
+    expect_held(6, "FIELD_TIMEOUT 0");
+    write_register(LOCK_CFG, 16'h000F);
+    source.skip_symbols(SEGMENT_SYMBOLS / 2);
+    wait_for_unlock(16);
+    field_watch = 1'b0;
+    if (drop_cycle >= 0 && !seg_lock_lost)
+      fail("field lock fell before segment lock with FIELD_TIMEOUT 0");
+  endtask
+
+  // Timeout off for longer than the reset value and the saturation of the
+  // count, then a value that the saturated count has reached
+  task automatic test_timeout_off();
+    bit [15:0] peak;
+
+    $display("[%0d] FIELD_TIMEOUT 0", cycle);
+    write_register(FIELD_TIMEOUT, 16'd0);
+    middle_end = source.field_offset + 511 + 2 * 63 - 1;
+    source.skip_symbols(100 + source.random32() % 400);
+    start_stream(2);
+    wait_for_lock(1'b1, 14);
+    if (!source.field_segment())
+      fail($sformatf("field lock rose in segment %0d, which has no field sync", source.segment));
+    found_lag = source_symbol() - (longint'(source.segment) * SEGMENT_SYMBOLS + middle_end);
+    restart_wrap_count();
+    if (wrap_symbol >= middle_end - 2 && wrap_symbol <= middle_end + 2)
+      fail("position wrap too close to the end of the middle PN63 to count the wraps");
+    $display("[%0d] field syncs stop after segment %0d, wraps after symbol %0d",
+             cycle, sync_segment, wrap_symbol);
+
+    // Held with progress every 50 wraps
+    for (int wraps = 50; wraps <= 500; wraps += 50)
+      expect_held(wraps, "FIELD_TIMEOUT 0");
+    expect_held(520, "FIELD_TIMEOUT 0");
+
+    // The timing loop can move the peak by a few symbols over so many
+    // segments, and the wraps with it
+    read_register(SEG_PEAK, peak);
+    if ((834 - int'(peak)) % SEGMENT_SYMBOLS != wrap_symbol) begin
+      wrap_symbol = (834 - int'(peak)) % SEGMENT_SYMBOLS;
+      $display("[%0d] peak moved to %0d, wraps after symbol %0d", cycle, peak, wrap_symbol);
+    end
+
+    // The count stands at 511 and ends field lock at the next wrap
+    write_register(FIELD_TIMEOUT, 16'd511);
+    expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
+  endtask
+
   // Run
   initial begin
+    int wraps;
+
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
@@ -2105,12 +2738,28 @@
         test_cfg_reset_write();
       end
       "overrun":      test_overrun();
+      "overrun_comb": begin
+        test_overrun();
+        restart_run("comb_switch");
+        test_comb_switch();
+      end
       "comb_switch":  test_comb_switch();
       "relock":       test_relock();
       "collisions":   test_collisions();
       "registers":    test_registers();
       "limits":       test_limits();
-      "field_timeout": test_field_timeout();
+      "field_timeout": begin
+        wraps = TIMEOUT_WRAPS;
+        void'($value$plusargs("timeout=%d", wraps));
+        test_field_timeout(wraps);
+      end
+      "timeout_register": test_timeout_register();
+      "timeout_lock":     test_timeout_lock();
+      "timeout": begin
+        test_timeout_register();
+        test_timeout_lock();
+      end
+      "timeout_off":      test_timeout_off();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
