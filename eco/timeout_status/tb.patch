--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -148,6 +148,15 @@
   longint predicted_wrap;
   longint predicted_sync;
 
+  // Field-lock timeout flag of STATUS bit 6, followed from the pins
+  bit timed_out_expected = 1'b0;
+  bit timed_out_history[STATUS_HISTORY];
+  bit field_lock_before = 1'b0;
+  bit seg_lock_before = 1'b0;
+  int clear_set_hits = 0;
+  int status_reads = 0;
+  int status_reads_timed_out = 0;
+
   // Stream state
   bit stream_on = 1'b0;
   int stream_gap = 2;
@@ -321,6 +330,32 @@
       sync_edge = cycle;
   end
 
+  // Follow the timeout flag. Field lock falling while segment lock was held
+  // sets it, a CONTROL write with bit 4 that the core performs at the same
+  // edge clears it unless it is set there too, and rst_n clears it. The
+  // write's edge comes from the model's register port.
+  always @(negedge clk) begin
+    bit set;
+    bit clear;
+
+    set = field_lock_before && seg_lock_before && sts_field_lock === 1'b0;
+    clear = model.access_edge == cycle && model.held_write && model.held_address == CONTROL &&
+            model.held_wdata[4];
+    if (rst_n !== 1'b1)
+      timed_out_expected = 1'b0;
+    else if (set)
+      timed_out_expected = 1'b1;
+    else if (clear)
+      timed_out_expected = 1'b0;
+    if (rst_n === 1'b1 && set && clear) begin
+      clear_set_hits++;
+      $display("[%0d] lock_timed_out cleared and set at the same clk edge", cycle);
+    end
+    timed_out_history[cycle % STATUS_HISTORY] = timed_out_expected;
+    field_lock_before = sts_field_lock === 1'b1;
+    seg_lock_before = sts_seg_lock === 1'b1;
+  end
+
   // Compare the core outputs in every clk cycle
   always @(negedge clk) begin
     if (checking) begin
@@ -519,8 +554,24 @@
     u_reg.access(write, addr, wdata, rdata, status, start_now);
     if (status == 2)
       fail($sformatf("no acknowledge for address %02h", addr));
+    if (status == 0 && !write && addr == STATUS)
+      check_status_read(rdata);
   endtask
 
+  // Hold bit 6 of a completed STATUS read against the followed flag in the
+  // cycle of the edge at which the model performed the read
+  function void check_status_read(bit [15:0] data);
+    bit expected;
+
+    expected = timed_out_history[(model.access_edge - 1) % STATUS_HISTORY];
+    status_reads++;
+    if (data[6])
+      status_reads_timed_out++;
+    if (data[6] != expected)
+      fail($sformatf("STATUS read at clk edge %0d gives lock_timed_out %b, expected %b",
+                     model.access_edge, data[6], expected));
+  endfunction
+
   task automatic write_register(bit [7:0] addr, bit [15:0] data);
     bit [15:0] unused;
     int status;
@@ -2031,6 +2082,7 @@
     int wraps;
     int reads_locked;
     int reads_unlocked;
+    int reads_timed_out;
     longint expected_symbol;
     longint access_edge;
 
@@ -2084,6 +2136,7 @@
     reads_done = 1'b0;
     reads_locked = 0;
     reads_unlocked = 0;
+    reads_timed_out = 0;
     fork
       begin
         while (!reads_done) begin
@@ -2099,6 +2152,8 @@
             reads_locked++;
           else
             reads_unlocked++;
+          if (data[6])
+            reads_timed_out++;
         end
       end
 
@@ -2152,6 +2207,9 @@
              cycle, reads_locked, reads_unlocked);
     if (reads_locked == 0 || reads_unlocked == 0)
       fail("STATUS reads did not see field lock on both sides of the timeout");
+    $display("[%0d] %0d STATUS reads with lock_timed_out set", cycle, reads_timed_out);
+    if (reads_timed_out == 0)
+      fail("no STATUS read saw lock_timed_out set after the timeout");
 
     // Field lock returns with the field syncs
     source.field_spacing = 3;
@@ -2321,12 +2379,12 @@
     return -1;
   endfunction
 
-  // Write FIELD_TIMEOUT so that the core performs the write at the aimed
+  // Write a register so that the core performs the write at the aimed
   // distance from the coming wrap or field sync. The stream is held back by
   // up to four cycles, so that the edge of the event moves onto one that a
   // cfg_clk edge reaches, and the request is raised in the cfg_clk period
   // before the edge that registers it.
-  task automatic write_at_event(input int value, input bit sync, input int aim,
+  task automatic write_at_event(input bit [7:0] addr, input int value, input bit sync, input int aim,
                                 output longint event_edge, output longint access_edge);
     longint edge_ps;
     longint predicted;
@@ -2361,10 +2419,10 @@
       repeat (ahead - 1) @(posedge cfg_clk);
       wait_cycles(1);
     end
-    reg_access(1'b1, FIELD_TIMEOUT, 16'(value), unused, status, 1'b1);
+    reg_access(1'b1, addr, 16'(value), unused, status, 1'b1);
     access_edge = access_edge_predicted;
     if (model.access_edge != access_edge)
-      fail($sformatf("FIELD_TIMEOUT write performed at clk edge %0d, predicted %0d", model.access_edge, access_edge));
+      fail($sformatf("write of %02h performed at clk edge %0d, predicted %0d", addr, model.access_edge, access_edge));
   endtask
 
   // Writes that meet a position wrap. FIELD_TIMEOUT holds the count that the
@@ -2386,7 +2444,7 @@
     restart_wrap_count();
     for (int trial = 0; trial < 8; trial++) begin
       wait_for_symbol(wrap_after_sync(wraps) - 4);
-      write_at_event(0, 1'b0, aims[trial % 4], predicted_wrap, access_edge);
+      write_at_event(FIELD_TIMEOUT, 0, 1'b0, aims[trial % 4], predicted_wrap, access_edge);
       while (cycle < predicted_wrap + 4 || wrap_edge < predicted_wrap - 8)
         wait_cycles(1);
 
@@ -2452,7 +2510,7 @@
           return;
         end
       end
-      write_at_event(2, 1'b1, aims[trial], predicted_sync, access_edge);
+      write_at_event(FIELD_TIMEOUT, 2, 1'b1, aims[trial], predicted_sync, access_edge);
       while (cycle < predicted_sync + 4 || sync_edge < predicted_sync - 8)
         wait_cycles(1);
 
@@ -2677,6 +2735,217 @@
       fail("field lock fell before segment lock with FIELD_TIMEOUT 0");
   endtask
 
+  task automatic expect_timed_out(bit expected, string what);
+    bit [15:0] data;
+
+    read_register(STATUS, data);
+    if (data[6] != expected)
+      fail($sformatf("lock_timed_out %b %s, expected %b", data[6], what, expected));
+    else
+      $display("[%0d] lock_timed_out %b %s", cycle, data[6], what);
+  endtask
+
+  // Read STATUS in the first cycle after a configuration reset that falls
+  // at a random point of the stream. The flag keeps its value.
+  task automatic status_read_after_cfg_reset(int round, bit held);
+    bit [15:0] data;
+    int status;
+
+    wait_cycles(source.random32() % 600);
+    set_resets(rst_n, 1'b0);
+    wait_cfg_cycles(4 + round % 3);
+    fork
+      set_resets(rst_n, 1'b1);
+      begin
+        @(negedge clk);
+        #0.003;
+        reg_access(1'b0, STATUS, 16'h0000, data, status, 1'b1);
+      end
+    join
+
+    if (status != 0)
+      fail($sformatf("STATUS read in the first cycle after a configuration reset ended with status %0d", status));
+    if (data[6] != held)
+      fail($sformatf("STATUS read in the first cycle after a configuration reset gives lock_timed_out %b, held %b before",
+                     data[6], held));
+    $display("[%0d] STATUS %h read in the first cycle after a configuration reset", cycle, data);
+  endtask
+
+  // Read STATUS in the first cycle after a core reset that falls at a random
+  // point of the stream. The read is performed at the edge that the port
+  // predicts and returns the reset value.
+  task automatic status_read_after_core_reset();
+    bit [15:0] data;
+    int status;
+    longint release_cycle;
+    longint access_edge;
+
+    wait_cycles(source.random32() % 600);
+    set_resets(1'b0, cfg_rst_n);
+    wait_cycles(6);
+    fork
+      begin
+        set_resets(1'b1, cfg_rst_n);
+        release_cycle = cycle;
+      end
+      begin
+        @(negedge clk);
+        #0.003;
+        reg_access(1'b0, STATUS, 16'h0000, data, status, 1'b1);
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
+      fail($sformatf("STATUS read in the first cycle after a core reset ended with status %0d", status));
+    if (access_edge <= release_cycle + 2)
+      fail($sformatf("STATUS read predicted at clk edge %0d, before the core leaves reset", access_edge));
+    if (model.access_edge != access_edge)
+      fail($sformatf("model performed the STATUS read at clk edge %0d, predicted %0d", model.access_edge, access_edge));
+    expect_equal("STATUS read in the first cycle after a core reset", data, 16'h0030);
+    $display("[%0d] STATUS %h read in the first cycle after a core reset, performed at clk edge %0d",
+             cycle, data, access_edge);
+  endtask
+
+  // Lock again after a core reset, and note how far the source runs ahead
+  // of a field sync found
+  task automatic relock_after_core_reset();
+    source.field_spacing = 3;
+    wait_for_lock(1'b1, 14);
+    if (!source.field_segment())
+      fail($sformatf("field lock rose in segment %0d, which has no field sync", source.segment));
+    found_lag = source_symbol() - (longint'(source.segment) * SEGMENT_SYMBOLS + middle_end);
+  endtask
+
+  // Field lock lost with segment lock one wrap before the count reaches
+  // FIELD_TIMEOUT. Segment lock changes only at the peak evaluation just
+  // after a wrap, and this is as near to the timeout wrap as it can fall.
+  // The confidence after a fresh lock is below 15, and LOCK_CFG 15 drops
+  // segment lock at the next evaluation. The count then passes
+  // FIELD_TIMEOUT with field lock clear, first without and then with
+  // segment lock.
+  task automatic timed_out_not_set_by_segment_loss();
+    bit [15:0] confidence;
+
+    $display("[%0d] segment lock lost one wrap before the timeout", cycle);
+    write_register(FIELD_TIMEOUT, 16'd4);
+    restart_wrap_count();
+    read_register(SEG_CONF, confidence);
+    if (confidence == 16'd15)
+      fail("segment confidence at 15, so LOCK_CFG 15 keeps segment lock");
+    wait_for_symbol(wrap_after_sync(2) + SEGMENT_SYMBOLS / 2);
+    write_register(LOCK_CFG, 16'h000F);
+
+    // Field lock falls just after wrap 3, with segment lock
+    wait_for_symbol(wrap_after_sync(4) + SEGMENT_SYMBOLS / 2);
+    field_watch = 1'b0;
+    if (!seg_lock_lost)
+      fail("segment lock held with LOCK_CFG 15");
+    if (drop_cycle < 0 || drop_symbol < wrap_after_sync(3) - 1 || drop_symbol > wrap_after_sync(3) + 4)
+      fail($sformatf("field lock fell at source symbol %0d, expected just after wrap 3 at symbol %0d",
+                     drop_symbol, wrap_after_sync(3)));
+    expect_timed_out(1'b0, "after field lock fell with segment lock");
+
+    // Segment lock returns, and the count passes FIELD_TIMEOUT again
+    write_register(LOCK_CFG, 16'h0004);
+    wait_for_symbol(wrap_after_sync(6) + SEGMENT_SYMBOLS / 2);
+    if (sts_seg_lock !== 1'b1 || sts_field_lock !== 1'b0)
+      fail("segment lock not back, or field lock back without a field sync");
+    expect_timed_out(1'b0, "after wraps past FIELD_TIMEOUT with field lock clear");
+  endtask
+
+  // CONTROL writes with bit 4 performed one cycle before, at and after the
+  // edge of the wrap at which the timeout ends field lock. The flag is
+  // cleared after each trial that leaves it set. Set wins at the wrap, so
+  // the flag is left set unless the write comes after the wrap.
+  task automatic timed_out_clears_at_wrap();
+    int aims[4] = '{0, -1, 1, 0};
+    int hits[3] = '{0, 0, 0};
+    int hits_before;
+    int offset;
+    longint access_edge;
+
+    $display("[%0d] lock_timed_out cleared against the timeout wrap", cycle);
+    hits_before = clear_set_hits;
+    write_register(FIELD_TIMEOUT, 16'd2);
+    for (int trial = 0; trial < 4; trial++) begin
+      restart_wrap_count();
+      wait_for_symbol(wrap_after_sync(2) - 4);
+      write_at_event(CONTROL, 16'h0013, 1'b0, aims[trial], predicted_wrap, access_edge);
+      while (cycle < predicted_wrap + 4 || wrap_edge < predicted_wrap - 8)
+        wait_cycles(1);
+      field_watch = 1'b0;
+
+      // Check the outcome against the edge of the wrap
+      offset = int'(access_edge - wrap_edge);
+      $display("[%0d] clear performed at clk edge %0d, %0d from the wrap at %0d (predicted %0d)",
+               cycle, access_edge, offset, wrap_edge, predicted_wrap);
+      if (drop_cycle != wrap_edge)
+        fail($sformatf("field lock fell at clk edge %0d, not at the timeout wrap at %0d", drop_cycle, wrap_edge));
+      if (offset >= -1 && offset <= 1)
+        hits[offset + 1]++;
+      expect_timed_out(offset <= 0, $sformatf("after a clear %0d cycles from the timeout wrap", offset));
+      expect_register(CONTROL, 16'h0003);
+
+      // Clear a flag left set
+      if (offset <= 0) begin
+        write_register(CONTROL, 16'h0013);
+        expect_timed_out(1'b0, "after a clear");
+      end
+    end
+    $display("[%0d] clears one cycle before, at and after the timeout wrap: %0d, %0d, %0d; %0d at the edge that sets the flag",
+             cycle, hits[0], hits[1], hits[2], clear_set_hits - hits_before);
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0)
+      fail("clears missing in the cycle before, of or after the timeout wrap");
+    if (clear_set_hits == hits_before)
+      fail("no clear met the setting of lock_timed_out at one clk edge");
+  endtask
+
+  // Field-lock timeout flag in STATUS bit 6. This follows the FIELD_TIMEOUT
+  // tests, whose timeouts have left the flag set, with both locks lost and
+  // LOCK_CFG at 15.
+  task automatic test_timeout_status();
+    bit [15:0] data;
+    int status;
+
+    $display("[%0d] lock_timed_out through other accesses", cycle);
+    expect_timed_out(1'b1, "after the FIELD_TIMEOUT tests");
+    write_register(CONTROL, 16'h000B);
+    write_register(LOCK_CFG, 16'h001F);
+    write_register(FIELD_TIMEOUT, 16'h0010);
+    write_register(STATUS, 16'hFFFF);
+    expect_register(CONTROL, 16'h0003);
+    expect_register(LOCK_CFG, 16'h000F);
+
+    // A read loads the held write data too, which must not clear the flag
+    reg_access(1'b0, CONTROL, 16'hFFFF, data, status);
+    expect_equal("CONTROL read with write data FFFF", data, 16'h0003);
+    expect_timed_out(1'b1, "after accesses without a CONTROL write of bit 4");
+
+    // Each reset alone with samples flowing
+    $display("[%0d] configuration resets with lock_timed_out set", cycle);
+    for (int round = 0; round < 4; round++)
+      status_read_after_cfg_reset(round, 1'b1);
+    $display("[%0d] core reset with lock_timed_out set", cycle);
+    status_read_after_core_reset();
+
+    // Clear while clear
+    write_register(CONTROL, 16'h0013);
+    expect_register(CONTROL, 16'h0003);
+    expect_timed_out(1'b0, "after a clear while clear");
+    status_read_after_cfg_reset(4, 1'b0);
+
+    // Loss of segment lock, then clears against the timeout
+    relock_after_core_reset();
+    timed_out_not_set_by_segment_loss();
+    timed_out_clears_at_wrap();
+  endtask
+
   // Timeout off for longer than the reset value and the saturation of the
   // count, then a value that the saturated count has reached
   task automatic test_timeout_off();
@@ -2758,6 +3027,7 @@
       "timeout": begin
         test_timeout_register();
         test_timeout_lock();
+        test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
       default:        fail($sformatf("unknown test %s", test_name));
@@ -2766,6 +3036,8 @@
 
     $display("[%0d] output spacing: %0d gaps between eq_valid pulses and %0d symbol pairs checked",
              cycle, valid_gaps, mid_pairs);
+    $display("[%0d] %0d STATUS reads held against the followed lock_timed_out, %0d of them with it set",
+             cycle, status_reads, status_reads_timed_out);
     $display("[%0d] %s done: %0d samples, %0d output symbols, %0d register accesses, %0d errors",
              cycle, test_name, samples_accepted, symbols_out, u_reg.accesses, errors);
     if (errors == 0)
