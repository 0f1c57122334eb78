Bench run of read data under a configuration reset

When cfg_rst_n falls while the acknowledge of a core read is in the port's
synchronizer, the port finishes the read on the first or second cfg_clk edge
of the reset, before it is cleared from the third, and reg_rdata must then
hold the value read. The run test=cfg_reset_read reads FIELD_TIMEOUT and the
low half of CARRIER_CORR with the stream running. It watches the port's
acknowledge synchronizer and drops cfg_rst_n after the edge that loads its
first stage, so that the read finishes on the second edge of the reset, or
its second stage, so that it finishes on the first, at ten points across the
cfg_clk period. Four more reads finish on the first edge with a clk edge
less than 20 ps before or after the finishing edge, and the pin falls so that
this clk edge is the third after the fall, where the core side clears. The
finishing edge cannot meet that clk edge when it is the second of the reset,
because the core side clears at most three clk periods after the fall. Every
read under a reset is followed by a read in the first cycle after the
release.

At every cfg_clk cycle with reg_ack high the run compares reg_rdata with the
value read. That value is taken from the model's registers before its access
edge and never from the handshake. FIELD_TIMEOUT holds what the run last
wrote (0x00C5 and 0x013A in turn), and the low half of CARRIER_CORR is the
model's carrier correction, which the output comparison keeps in step with
the design. Each read is printed with the cfg_clk edge of the reset that
finished it, the distance from the third clk edge after the fall and PASS or
FAIL. The run also fails when a read is not acknowledged, finishes on
another edge, is performed by the core at another clk edge than in the
model, or when a case has not occurred. On the 5.0 RTL, whose core cleared
its read data with the handshake, every read that finishes after the third
clk edge returns 0x0000.

--- a/tb/piave_sync_tb.sv
+++ b/tb/piave_sync_tb.sv
@@ -2984,6 +2984,314 @@
     expect_fall(521, "FIELD_TIMEOUT 511 after wrap 520");
   endtask
 
+  // Configuration reset across a read acknowledge
+
+  localparam int READ_POINTS = 10;
+  localparam longint MEET_PS = 20;
+  localparam int MEET_SEARCH_CYCLES = 3000;
+  localparam int MEET_NONE = 0;
+  localparam int MEET_CLEAR_FIRST = 1;
+  localparam int MEET_FINISH_FIRST = 2;
+
+  // Watched read
+  bit read_watch = 1'b0;
+  bit [7:0] read_address;
+  bit read_performed;
+  bit [15:0] read_value;
+  longint read_edge;
+  longint core_read_edge;
+  bit read_acked;
+  int read_finish_edge;
+  longint read_finish_ps;
+  int read_errors;
+  bit [15:0] carrier_low_before;
+  bit [15:0] timeout_value = 16'h013A;
+  int acks_checked = 0;
+  int acks_wrong = 0;
+
+  // Edges of both clocks since cfg_rst_n fell
+  int fall_cfg_edges = 0;
+  int fall_clk_edges = 0;
+  longint third_clk_ps = -1;
+
+  always @(negedge cfg_rst_n) begin
+    fall_cfg_edges = 0;
+    fall_clk_edges = 0;
+    third_clk_ps = -1;
+  end
+
+  always @(posedge cfg_clk)
+    if (cfg_rst_n === 1'b0)
+      fall_cfg_edges++;
+
+  always @(posedge clk)
+    if (cfg_rst_n === 1'b0) begin
+      fall_clk_edges++;
+      if (fall_clk_edges == 3)
+        third_clk_ps = time_ps();
+    end
+
+  function string read_name(bit [7:0] address);
+    return (address == CARRIER_CORR) ? "CARRIER_CORR low half" : "FIELD_TIMEOUT";
+  endfunction
+
+  // Note the value of each watched read
+  // It is taken from the model's registers before the access edge rather
+  // than from the handshake, because the handshake is what the run tests.
+  always @(negedge clk) begin
+    if (read_watch && model.access_edge == cycle && !model.held_write) begin
+      read_performed = 1'b1;
+      read_edge = cycle;
+      read_value = (model.held_address == CARRIER_CORR) ? carrier_low_before : timeout_value;
+      if (model.held_address != read_address)
+        fail($sformatf("the model read address %02h during a read of %02h", model.held_address, read_address));
+    end
+    if (read_watch && dut.u_core_regs.read_strobe === 1'b1)
+      core_read_edge = cycle + 1;
+    carrier_low_before = 16'(model.q.carrier_corr);
+  end
+
+  // Check reg_rdata at every cfg_clk cycle with reg_ack high
+  always @(negedge cfg_clk) begin
+    if (read_watch && reg_ack === 1'b1) begin
+      acks_checked++;
+      if (!read_acked) begin
+        read_acked = 1'b1;
+        read_finish_edge = (cfg_rst_n === 1'b0) ? fall_cfg_edges : 0;
+        read_finish_ps = cfg_edge_ps;
+      end
+      if (!read_performed) begin
+        read_errors++;
+        fail($sformatf("reg_ack for a read of %s that the core has not performed", read_name(read_address)));
+      end else if (reg_rdata !== read_value) begin
+        read_errors++;
+        acks_wrong++;
+        fail($sformatf("reg_rdata %h with reg_ack, the core read %h from %s", reg_rdata, read_value,
+                       read_name(read_address)));
+      end
+    end
+  end
+
+  task automatic start_read_watch(bit [7:0] address);
+    read_address = address;
+    read_performed = 1'b0;
+    read_acked = 1'b0;
+    read_finish_edge = -1;
+    read_errors = 0;
+    core_read_edge = -1;
+    read_edge = -2;
+    read_watch = 1'b1;
+  endtask
+
+  // Cases seen
+  int finished[2][3];
+  int clear_first[2];
+  int finish_first[2];
+  int meets_clear_first[2];
+  int meets_finish_first[2];
+  int nonzero_values[2][3];
+  longint closest_clear_first = -1;
+  longint closest_finish_first = -1;
+
+  // Read a core register with cfg_rst_n falling offset_ps after the edge that
+  // loads the acknowledge into the first synchronizer stage (finish on the
+  // second cfg_clk edge of the reset) or the second (finish on the first).
+  // A meet read finishes on the first edge and starts only where a clk edge
+  // lies within MEET_PS before or after the finishing edge. The pin then
+  // falls two clk periods and 2 ps before that clk edge, which makes it the
+  // third after the fall.
+  task automatic read_across_cfg_reset(input bit [7:0] address, input int finish_edge, input longint offset_ps,
+                                       input int meet, input int hold);
+    bit [15:0] data;
+    int status;
+    int edges;
+    int index;
+    longint start_ps;
+    longint base_ps;
+    longint fall_ps;
+    longint gap_ps;
+    longint clear_ps;
+    bit acked;
+    int finished_on;
+    int errors_before;
+    bit [15:0] value;
+    longint model_edge;
+    longint design_edge;
+
+    index = (address == CARRIER_CORR) ? 1 : 0;
+    if (address == FIELD_TIMEOUT) begin
+      timeout_value = (timeout_value == 16'h013A) ? 16'h00C5 : 16'h013A;
+      write_register(FIELD_TIMEOUT, timeout_value);
+    end
+
+    // Find the start of a meet read
+    @(negedge cfg_clk);
+    if (meet != MEET_NONE) begin
+      for (int n = 0; n < MEET_SEARCH_CYCLES; n++) begin
+        gap_ps = (cfg_edge_ps + 5 * CFG_PERIOD_PS) % clk_period_ps;
+        if (meet == MEET_FINISH_FIRST)
+          gap_ps = clk_period_ps - gap_ps;
+        if (gap_ps >= 1 && gap_ps <= MEET_PS)
+          break;
+        @(negedge cfg_clk);
+      end
+      if (gap_ps < 1 || gap_ps > MEET_PS) begin
+        fail($sformatf("no finishing edge within %0d ps of a clk edge in %0d cfg_clk cycles", MEET_PS,
+                       MEET_SEARCH_CYCLES));
+        return;
+      end
+    end
+    start_ps = cfg_edge_ps;
+
+    start_read_watch(address);
+    fork
+      reg_access(1'b0, address, 16'h0000, data, status, 1'b1);
+
+      begin
+        // Find the stage edge
+        edges = 0;
+        forever begin
+          @(posedge cfg_clk);
+          #0.001;
+          edges++;
+          if (finish_edge == 2 && dut.u_cfg_port.u_ack_sync.stage1_q === 1'b1)
+            break;
+          if (finish_edge == 1 && dut.u_cfg_port.u_ack_sync.stage2_q === 1'b1)
+            break;
+          if (edges > 8)
+            break;
+        end
+        base_ps = cfg_edge_ps;
+        if (edges != 5 - finish_edge || dut.u_cfg_port.core_req !== 1'b1 || reg_ack !== 1'b0)
+          fail($sformatf("acknowledge in stage %0d of the port's synchronizer at cfg_clk edge %0d of the read, expected %0d",
+                         3 - finish_edge, edges, 5 - finish_edge));
+
+        // Drop cfg_rst_n between clock edges
+        if (meet == MEET_NONE) begin
+          fall_ps = base_ps + offset_ps;
+          if (fall_ps % clk_period_ps == 0)
+            fall_ps += 2;
+        end else begin
+          clear_ps = base_ps + CFG_PERIOD_PS - (base_ps + CFG_PERIOD_PS) % clk_period_ps;
+          if (meet == MEET_FINISH_FIRST)
+            clear_ps += clk_period_ps;
+          fall_ps = clear_ps - 2 * clk_period_ps - 2;
+        end
+        #((fall_ps - time_ps() + 0.25) * 1ps);
+        cfg_rst_n = 1'b0;
+        model.set_resets(rst_n, 1'b0);
+
+        // Hold it for at least four cfg_clk cycles
+        wait_cfg_cycles(hold);
+        set_resets(rst_n, 1'b1);
+      end
+    join
+
+    acked = read_acked;
+    finished_on = read_finish_edge;
+    gap_ps = read_finish_ps - third_clk_ps;
+    errors_before = read_errors;
+    value = read_value;
+    model_edge = read_edge;
+    design_edge = core_read_edge;
+
+    // Read again in the first cycle after the release
+    start_read_watch(address);
+    reg_access(1'b0, address, 16'h0000, data, status, 1'b1);
+    if (status != 0)
+      fail($sformatf("read of %s in the first cycle after the release did not complete", read_name(address)));
+    else if (!read_acked)
+      fail($sformatf("read of %s in the first cycle after the release passed unchecked", read_name(address)));
+    read_watch = 1'b0;
+
+    // Judge the read under the reset
+    if (!acked) begin
+      fail($sformatf("read of %s not acknowledged with cfg_rst_n falling %0.3f ns after cfg_clk edge %0d",
+                     read_name(address), (fall_ps - base_ps) / 1000.0, edges));
+      return;
+    end
+    if (finished_on != finish_edge)
+      fail($sformatf("read of %s finished on cfg_clk edge %0d of the reset, expected %0d", read_name(address),
+                     finished_on, finish_edge));
+    if (design_edge != model_edge)
+      fail($sformatf("the core read %s at clk edge %0d, the model at %0d", read_name(address), design_edge,
+                     model_edge));
+    if (finished_on < 1 || finished_on > 2)
+      return;
+
+    // Count the case
+    finished[index][finished_on]++;
+    if (value != 16'h0000)
+      nonzero_values[index][finished_on]++;
+    if (finished_on == 1 && gap_ps > 0)
+      clear_first[index]++;
+    if (finished_on == 1 && gap_ps < 0)
+      finish_first[index]++;
+    if (meet == MEET_CLEAR_FIRST && gap_ps > 0 && gap_ps <= MEET_PS) begin
+      meets_clear_first[index]++;
+      if (closest_clear_first < 0 || gap_ps < closest_clear_first)
+        closest_clear_first = gap_ps;
+    end
+    if (meet == MEET_FINISH_FIRST && gap_ps < 0 && -gap_ps <= MEET_PS) begin
+      meets_finish_first[index]++;
+      if (closest_finish_first < 0 || -gap_ps < closest_finish_first)
+        closest_finish_first = -gap_ps;
+    end
+
+    $display("[%0d] %s read %h at clk edge %0d, cfg_rst_n fell %0.3f ns after cfg_clk edge %0d, finished on cfg_clk edge %0d of the reset %0d ps %s the third clk edge: %s",
+             cycle, read_name(address), value, model_edge, (fall_ps - base_ps) / 1000.0, edges, finished_on,
+             (gap_ps < 0) ? -gap_ps : gap_ps, (gap_ps < 0) ? "before" : "after",
+             (errors_before == 0) ? "PASS" : "FAIL");
+  endtask
+
+  // Reads finishing on the first two cfg_clk edges of a configuration reset
+  task automatic test_cfg_reset_read();
+    bit [7:0] address[2] = '{FIELD_TIMEOUT, CARRIER_CORR};
+    longint offset_ps;
+    int rounds;
+
+    start_stream(2);
+    wait_cycles(3000);
+    $display("[%0d] reads across configuration resets start", cycle);
+
+    // Falls across the cfg_clk period
+    rounds = 0;
+    foreach (address[a])
+      for (int finish_edge = 1; finish_edge <= 2; finish_edge++)
+        for (int point = 0; point < READ_POINTS; point++) begin
+          offset_ps = (1000 + point * 38000 / (READ_POINTS - 1)) | 1;
+          read_across_cfg_reset(address[a], finish_edge, offset_ps, MEET_NONE, 5 + rounds % 3);
+          rounds++;
+        end
+
+    // Finishing edges next to the clear edge
+    foreach (address[a]) begin
+      read_across_cfg_reset(address[a], 1, 0, MEET_CLEAR_FIRST, 5 + rounds % 3);
+      read_across_cfg_reset(address[a], 1, 0, MEET_FINISH_FIRST, 6 + rounds % 3);
+      rounds += 2;
+    end
+
+    // Every case must have occurred
+    foreach (address[a]) begin
+      $display("[%0d] %s: %0d reads finished on cfg_clk edge 1 of the reset (%0d after the third clk edge, %0d before it) and %0d on edge 2",
+               cycle, read_name(address[a]), finished[a][1], clear_first[a], finish_first[a], finished[a][2]);
+      for (int finish_edge = 1; finish_edge <= 2; finish_edge++)
+        if (nonzero_values[a][finish_edge] == 0)
+          fail($sformatf("no read of %s with a nonzero value finished on cfg_clk edge %0d of the reset",
+                         read_name(address[a]), finish_edge));
+      if (clear_first[a] == 0 || finish_first[a] == 0)
+        fail($sformatf("no read of %s finished on edge 1 both before and after the third clk edge",
+                       read_name(address[a])));
+      if (meets_clear_first[a] == 0 || meets_finish_first[a] == 0)
+        fail($sformatf("no read of %s finished within %0d ps of the third clk edge on both sides",
+                       read_name(address[a]), MEET_PS));
+    end
+    $display("[%0d] closest meets: finishing edge %0d ps after the third clk edge and %0d ps before it",
+             cycle, closest_clear_first, closest_finish_first);
+    $display("[%0d] %0d reads across configuration resets, %0d acknowledges checked, %0d with reg_rdata not the value read",
+             cycle, rounds, acks_checked, acks_wrong);
+  endtask
+
   // Run
   initial begin
     int wraps;
@@ -3030,6 +3338,7 @@
         test_timeout_status();
       end
       "timeout_off":      test_timeout_off();
+      "cfg_reset_read":   test_cfg_reset_read();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
