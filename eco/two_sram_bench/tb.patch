Bench run of the core reset inside a segment-sync pair

The segment-sync word is read at the phase-0 sample of its position and
written two cycles after the phase-1 sample, so a core reset between the two
leaves it unwritten, where 1.3 wrote its phase-0 half. The run
test=pair_reset asserts rst_n in every cycle of a pair, from the read to the
write and the delay line's write after it, in pairs whose phase-1 sample
comes four and six cycles after the read, in the first pass, after it
without segment lock and with segment lock. After each reset the design
re-acquires with its outputs and sync registers compared with the model.

The copy also watches both macros in every run against the model's pairs:
each read and write must fall on the model's cycle and address, each word
written must be the model's two halves in the layout of the specification,
and each word read outside the first pass must be the one the model wrote.
The macros' tie-offs are checked at the start of the run. These see extra
accesses and wrong unused bits, which no port shows.

--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -473,6 +473,7 @@
         end
         "timeout", "timeout_lock": limit_ms = 30.0;
         "timeout_off": limit_ms = 70.0;
+        "pair_reset": limit_ms = 40.0;
         default: ;
       endcase
     end
@@ -2984,6 +2985,334 @@
     expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
   endtask
 
+  // Core reset inside a memory pair
+
+  // Lock states and cycle kinds of a pair, as the run names them
+  localparam int PAIR_STATES = 3;
+  localparam int PAIR_FIRST_PASS = 0;
+  localparam int PAIR_UNLOCKED = 1;
+  localparam int PAIR_LOCKED = 2;
+  localparam int PAIR_KINDS = 7;
+  localparam int KIND_READ = 0;
+  localparam int KIND_GAP = 1;
+  localparam int KIND_SAMPLE = 2;
+  localparam int KIND_AFTER_SAMPLE = 3;
+  localparam int KIND_WRITE = 4;
+  localparam int KIND_DELAY_WRITE = 5;
+  localparam int KIND_CLOSED = 6;
+
+  int pair_hits[PAIR_STATES][PAIR_KINDS];
+  int pair_resets = 0;
+
+  function string pair_state_name(int state);
+    case (state)
+      PAIR_FIRST_PASS: return "first pass";
+      PAIR_UNLOCKED:   return "no segment lock";
+      default:         return "segment lock";
+    endcase
+  endfunction
+
+  function string pair_kind_name(int kind);
+    case (kind)
+      KIND_READ:         return "read";
+      KIND_GAP:          return "between the samples";
+      KIND_SAMPLE:       return "phase-1 sample";
+      KIND_AFTER_SAMPLE: return "after the phase-1 sample";
+      KIND_WRITE:        return "write";
+      KIND_DELAY_WRITE:  return "delay-line write";
+      default:           return "closed";
+    endcase
+  endfunction
+
+  // The model's registers show the cycle that the design is in
+  function int pair_state();
+    if (model.q.seg_first_pass)
+      return PAIR_FIRST_PASS;
+    return model.q.seg_lock ? PAIR_LOCKED : PAIR_UNLOCKED;
+  endfunction
+
+  function bit phase0_sample_now();
+    return model.q.strobe5 && !model.q.phase;
+  endfunction
+
+  function bit phase1_sample_now(int position);
+    return model.q.strobe5 && model.q.phase && model.q.position == position;
+  endfunction
+
+  function bit pair_write_now(int position);
+    return model.q.seg_pin.valid && model.q.seg_pin.phase && model.q.seg_pin.address == position;
+  endfunction
+
+  function bit delay_write_now(int position);
+    return model.q.delay_pin.valid && model.q.delay_pin.address == position;
+  endfunction
+
+  // Watch both macros against the model
+  // The model keeps the 1.3 words, one 32-bit array per phase and per
+  // channel, so each 64-bit word is built from its two halves. Every access
+  // must fall on the cycle and address that the model's pair has, and every
+  // read outside the first pass must return what the model wrote.
+  int macro_errors = 0;
+  longint macro_reads = 0;
+  longint macro_writes = 0;
+  bit seg_write_pending = 1'b0;
+  int seg_write_address;
+  logic [63:0] seg_write_word;
+
+  function void macro_fail(string message);
+    macro_errors++;
+    if (macro_errors <= 10)
+      fail(message);
+  endfunction
+
+  function bit [63:0] seg_word(int address);
+    return {model.seg_ram[1][address], model.seg_ram[0][address]};
+  endfunction
+
+  function bit [63:0] delay_word(bit [31:0] word_i, bit [31:0] word_q);
+    return {8'b0, word_q[23:0], word_i};
+  endfunction
+
+  always @(negedge rst_n)
+    seg_write_pending = 1'b0;
+
+  always @(negedge clk) begin
+    bit seg_read;
+    bit seg_write;
+    bit delay_read;
+    bit delay_write;
+
+    if (checking) begin
+      // The word written at the last edge
+      if (seg_write_pending) begin
+        if (seg_write_word !== seg_word(seg_write_address))
+          macro_fail($sformatf("u_seg_ram word %0d written as %h, model %h", seg_write_address,
+                               seg_write_word, seg_word(seg_write_address)));
+        macro_writes++;
+      end
+      seg_write_pending = 1'b0;
+
+      // Accesses of the segment-sync pair
+      seg_read = phase0_sample_now();
+      seg_write = model.q.seg_pin.valid && model.q.seg_pin.phase;
+      if (dut.u_seg_ram.read_enable !== seg_read || (seg_read && dut.u_seg_ram.addr !== 10'(model.q.position)))
+        macro_fail($sformatf("u_seg_ram read enable %b address %0d, model %b at %0d", dut.u_seg_ram.read_enable,
+                             dut.u_seg_ram.addr, seg_read, model.q.position));
+      if (dut.u_seg_ram.write_enable !== seg_write ||
+          (seg_write && dut.u_seg_ram.addr !== 10'(model.q.seg_pin.address)))
+        macro_fail($sformatf("u_seg_ram write enable %b address %0d, model %b at %0d", dut.u_seg_ram.write_enable,
+                             dut.u_seg_ram.addr, seg_write, model.q.seg_pin.address));
+      if (seg_write) begin
+        seg_write_pending = 1'b1;
+        seg_write_address = model.q.seg_pin.address;
+        seg_write_word = dut.u_seg_ram.wdata;
+      end
+
+      // The word read at the last edge, once the first pass has rewritten it
+      if (model.q.seg_read.valid && !model.q.seg_read.phase && !model.q.seg_read.first_pass) begin
+        if (dut.u_seg_ram.rdata !== seg_word(model.q.seg_read.address))
+          macro_fail($sformatf("u_seg_ram word %0d read as %h, model %h", model.q.seg_read.address,
+                               dut.u_seg_ram.rdata, seg_word(model.q.seg_read.address)));
+        macro_reads++;
+      end
+
+      // Accesses of the output delay, with the word it writes
+      delay_read = model.q.c_valid && model.q.c_phase;
+      delay_write = model.q.delay_pin.valid;
+      if (dut.u_delay_ram.read_enable !== delay_read ||
+          (delay_read && dut.u_delay_ram.addr !== 10'(model.q.c_position)))
+        macro_fail($sformatf("u_delay_ram read enable %b address %0d, model %b at %0d", dut.u_delay_ram.read_enable,
+                             dut.u_delay_ram.addr, delay_read, model.q.c_position));
+      if (dut.u_delay_ram.write_enable !== delay_write ||
+          (delay_write && dut.u_delay_ram.addr !== 10'(model.q.delay_pin.address)))
+        macro_fail($sformatf("u_delay_ram write enable %b address %0d, model %b at %0d", dut.u_delay_ram.write_enable,
+                             dut.u_delay_ram.addr, delay_write, model.q.delay_pin.address));
+      if (delay_write) begin
+        if (dut.u_delay_ram.wdata !== delay_word(model.q.delay_pin.word[0], model.q.delay_pin.word[1]))
+          macro_fail($sformatf("u_delay_ram word %0d written as %h, model %h", model.q.delay_pin.address,
+                               dut.u_delay_ram.wdata, delay_word(model.q.delay_pin.word[0], model.q.delay_pin.word[1])));
+        macro_writes++;
+      end
+      if (model.q.delay_read.valid && !model.q.delay_read.first_pass) begin
+        if (dut.u_delay_ram.rdata !== delay_word(model.delay_ram[0][model.q.delay_read.address],
+                                                 model.delay_ram[1][model.q.delay_read.address]))
+          macro_fail($sformatf("u_delay_ram word %0d read as %h, model %h", model.q.delay_read.address,
+                               dut.u_delay_ram.rdata, delay_word(model.delay_ram[0][model.q.delay_read.address],
+                                                                 model.delay_ram[1][model.q.delay_read.address])));
+        macro_reads++;
+      end
+    end
+  end
+
+  // Check the macros' tie-offs
+  task automatic check_macro_pins();
+    if (dut.u_seg_ram.u_macro.A_DLY !== 1'b1 || dut.u_delay_ram.u_macro.A_DLY !== 1'b1)
+      fail("A_DLY of a macro is not tied high");
+    if (dut.u_seg_ram.u_macro.A_BM !== {64{1'b1}} || dut.u_delay_ram.u_macro.A_BM !== {64{1'b1}})
+      fail("the bit mask of a macro is not all ones");
+    if (dut.u_seg_ram.u_macro.A_BIST_EN !== 1'b0 || dut.u_delay_ram.u_macro.A_BIST_EN !== 1'b0)
+      fail("the BIST port of a macro is enabled");
+  endtask
+
+  // Assert rst_n inside a pair of the given lock state, offset cycles after
+  // its read, in a pair whose phase-1 sample comes gap cycles after the read.
+  // Offsets below 4 fall between the samples of every pair, so any pair
+  // serves them. A pair that does not fit is passed over for the next one.
+  task automatic reset_in_pair(int state, int gap, int offset, int target, int hold);
+    longint limit;
+    int position;
+    int sample_offset;
+    int write_offset;
+    int kind;
+
+    limit = cycle + 40 * SEGMENT_CYCLES;
+    forever begin
+      if (cycle > limit) begin
+        fail($sformatf("no pair for a reset in %s, gap %0d, offset %0d, position %0d",
+                       pair_state_name(state), gap, offset, target));
+        return;
+      end
+
+      // Reach the lock state
+      if (state == PAIR_FIRST_PASS && pair_state() != PAIR_FIRST_PASS) begin
+        pulse_core_reset(4);
+        wait_cycles(4);
+      end else if (state == PAIR_UNLOCKED && pair_state() == PAIR_LOCKED) begin
+        pulse_core_reset(4);
+        wait_cycles(4);
+      end else if (state == PAIR_LOCKED && pair_state() != PAIR_LOCKED) begin
+        wait_for_lock(1'b0, 30);
+      end
+
+      // Find the read
+      while (!(phase0_sample_now() && (target < 0 || model.q.position == target)) && cycle <= limit)
+        wait_cycles(1);
+      if (!phase0_sample_now() || pair_state() != state)
+        continue;
+
+      // Step to the offset and follow the pair
+      position = model.q.position;
+      sample_offset = -1;
+      write_offset = -1;
+      kind = KIND_READ;
+      for (int step = 0; step <= offset; step++) begin
+        if (step > 0)
+          wait_cycles(1);
+        if (step == 0)
+          kind = KIND_READ;
+        else if (phase1_sample_now(position)) begin
+          sample_offset = step;
+          kind = KIND_SAMPLE;
+        end else if (pair_write_now(position)) begin
+          write_offset = step;
+          kind = KIND_WRITE;
+        end else if (sample_offset < 0)
+          kind = KIND_GAP;
+        else if (write_offset < 0)
+          kind = KIND_AFTER_SAMPLE;
+        else if (delay_write_now(position) && step == write_offset + 1)
+          kind = KIND_DELAY_WRITE;
+        else
+          kind = KIND_CLOSED;
+      end
+
+      // Take the pair only if its phase-1 sample fits the gap. The first
+      // pass starts from the same timing state after every reset, so a
+      // position in it keeps its gap, and another position is taken.
+      if (kind != KIND_CLOSED && (offset < 4 || sample_offset == gap || (sample_offset < 0 && offset < gap)))
+        break;
+      if (state == PAIR_FIRST_PASS)
+        target = -1;
+    end
+
+    // Reset mid-cycle, as rst_n may fall at any time
+    rst_n = 1'b0;
+    model.set_resets(1'b0, cfg_rst_n);
+    pair_hits[state][kind]++;
+    pair_resets++;
+    $display("[%0d] core reset in a pair, %s: position %0d, gap %0d, offset %0d (%s), held %0d cycles",
+             cycle, pair_state_name(state), position, gap, offset, pair_kind_name(kind), hold);
+    wait_cycles(hold - 1);
+    set_resets(1'b1, cfg_rst_n);
+    wait_cycles(4);
+    if (sts_seg_lock !== 1'b0 || eq_valid !== 1'b0)
+      fail("segment lock or output still up after a core reset");
+  endtask
+
+  // Read back what the model checks at the port
+  task automatic read_sync_registers();
+    bit [15:0] data;
+
+    read_register(STATUS, data);
+    read_register(SEG_PEAK, data);
+    read_register(SEG_CONF, data);
+    read_register(TIMING_CORR, data);
+    read_register(TIMING_CORR + 8'd1, data);
+  endtask
+
+  // Resets at every cycle of a pair, from its read to its write and the
+  // delay line's write after it, in pairs whose phase-1 sample comes four
+  // and six cycles after the read, each in the first pass, after it without
+  // segment lock, and with segment lock at the peak, either side of it, at
+  // the wrap and elsewhere. The outputs are compared with the model
+  // throughout, and a whole segment after re-acquisition at the end.
+  task automatic test_pair_reset();
+    int gaps[2] = '{4, 6};
+    int aim;
+    int target;
+    int hold;
+
+    check_macro_pins();
+    start_stream(2);
+    aim = 0;
+    foreach (gaps[g]) begin
+      for (int offset = (g == 0) ? 0 : 4; offset <= gaps[g] + 3; offset++) begin
+        wait_for_lock(aim % 2 == 1, 30);
+        read_sync_registers();
+
+        // Locked, at the peak, either side of it, at the wrap or elsewhere
+        case (aim % 5)
+          0: target = model.q.peak;
+          1: target = (model.q.peak + 831) % SEGMENT_SYMBOLS;
+          2: target = 831;
+          3: target = 0;
+          default: target = source.random32() % SEGMENT_SYMBOLS;
+        endcase
+        hold = 1 + aim % 6;
+        reset_in_pair(PAIR_LOCKED, gaps[g], offset, target, hold);
+
+        // In the first pass, at its last position, whose phase-1 sample ends it
+        reset_in_pair(PAIR_FIRST_PASS, gaps[g], offset, 831, hold);
+
+        // After the first pass, before segment lock
+        while (pair_state() == PAIR_FIRST_PASS)
+          wait_cycles(1);
+        read_sync_registers();
+        reset_in_pair(PAIR_UNLOCKED, gaps[g], offset, -1, 7 - hold);
+        aim++;
+      end
+    end
+
+    // Every cycle of a pair in every lock state
+    for (int state = 0; state < PAIR_STATES; state++) begin
+      $display("[%0d] resets in %s: %0d at the read, %0d between the samples, %0d at the phase-1 sample, %0d after it, %0d at the write, %0d at the delay-line write",
+               cycle, pair_state_name(state), pair_hits[state][KIND_READ], pair_hits[state][KIND_GAP],
+               pair_hits[state][KIND_SAMPLE], pair_hits[state][KIND_AFTER_SAMPLE],
+               pair_hits[state][KIND_WRITE], pair_hits[state][KIND_DELAY_WRITE]);
+      for (int kind = KIND_READ; kind <= KIND_DELAY_WRITE; kind++)
+        if (pair_hits[state][kind] == 0)
+          fail($sformatf("no reset at the %s of a pair in %s", pair_kind_name(kind), pair_state_name(state)));
+    end
+
+    // Re-acquire and compare a whole segment of output
+    wait_for_lock(1'b1, 30);
+    wait_for_output(2);
+    wait_cycles(SEGMENT_CYCLES);
+    read_sync_registers();
+    $display("[%0d] %0d core resets inside pairs, %0d macro words read and %0d written as the model has them, %0d not",
+             cycle, pair_resets, macro_reads, macro_writes, macro_errors);
+  endtask
+
   // Run
   initial begin
     int wraps;
@@ -3030,6 +3359,7 @@
         test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
+      "pair_reset":       test_pair_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
