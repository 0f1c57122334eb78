// Piave-SYNC testbench

`timescale 1ns/1ps

module piave_sync_tb;

  import piave_sync_model_pkg::*;
  import piave_sync_source_pkg::*;

  // Must match the default of FIELD_PHASES in piave_sync
  localparam int FIELD_PHASES = 2;

  localparam int SEGMENT_CYCLES = 8194;

  // Position wraps without a field sync after which field lock falls
  localparam int TIMEOUT_WRAPS = 314;
  localparam longint CFG_PERIOD_PS = 40000;

  // Register map
  localparam bit [7:0] ID              = 8'h00;
  localparam bit [7:0] CFG_STATUS      = 8'h01;
  localparam bit [7:0] CONTROL         = 8'h10;
  localparam bit [7:0] CARRIER_GAIN    = 8'h11;
  localparam bit [7:0] TIMING_GAIN     = 8'h12;
  localparam bit [7:0] LOCK_CFG        = 8'h13;
  localparam bit [7:0] FIELD_THR       = 8'h14;
  localparam bit [7:0] CARRIER_NOMINAL = 8'h18;
  localparam bit [7:0] TIMING_NOMINAL  = 8'h1A;
  localparam bit [7:0] STATUS          = 8'h20;
  localparam bit [7:0] SEG_PEAK        = 8'h21;
  localparam bit [7:0] SEG_CONF        = 8'h22;
  localparam bit [7:0] SAMPLES         = 8'h24;
  localparam bit [7:0] CARRIER_CORR    = 8'h26;
  localparam bit [7:0] TIMING_CORR     = 8'h28;

  // Clocks and resets
  real period_ns = 9.434;
  longint clk_period_ps;
  longint clk_high_ps;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  longint cfg_edge_ps = 0;

  // Design pins
  logic        in_valid = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic        eq_valid;
  logic [11:0] eq_i;
  logic [11:0] eq_q;
  logic        eq_mid;
  logic        eq_seg_mark;
  logic        eq_field_mark;
  logic        eq_field_odd;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        sts_seg_lock;
  logic        sts_field_lock;
  logic        sts_overrun;
  logic [8:0]  scan_out;

  piave_sync dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .eq_valid       (eq_valid),
    .eq_i           (eq_i),
    .eq_q           (eq_q),
    .eq_mid         (eq_mid),
    .eq_seg_mark    (eq_seg_mark),
    .eq_field_mark  (eq_field_mark),
    .eq_field_odd   (eq_field_odd),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sts_seg_lock   (sts_seg_lock),
    .sts_field_lock (sts_field_lock),
    .sts_overrun    (sts_overrun)
  );

  piave_sync_reg_driver u_reg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  piave_sync_model model = new(FIELD_PHASES);
  piave_sync_source source;

  // Run state
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint request_cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int mismatch_limit = 20;
  bit checking = 1'b0;
  bit request_registered = 1'b0;
  longint access_edge_predicted = 0;

  // Status and field-lock watch
  localparam int STATUS_HISTORY = 256;
  bit [2:0] status_history[STATUS_HISTORY];
  bit field_watch = 1'b0;
  bit seg_lock_lost = 1'b0;
  longint drop_cycle = -1;
  longint drop_symbol = -1;

  // Stream state
  bit stream_on = 1'b0;
  int stream_gap = 2;
  int burst_left = 0;
  int pause_left = 0;
  int gap_count = 0;
  bit accepted_last = 1'b0;
  longint samples_accepted = 0;
  longint samples_dropped = 0;
  real timing_offset = 0.2;

  // Output statistics
  longint symbols_out = 0;
  int seg_marks = 0;
  int field_marks_odd = 0;
  int field_marks_even = 0;
  bit last_field_odd = 1'b0;
  int field_parity_repeats = 0;
  int mark_spacing_good = 0;
  int mark_spacing_other = 0;
  longint symbols_at_mark = -1;
  bit power_on = 1'b0;
  real power_q = 0.0;
  longint power_count = 0;

  // Output spacing
  longint last_valid_cycle = -1;
  longint symbol_cycle = -1;
  int valid_gaps = 0;
  int mid_pairs = 0;

  // Clock generation. clk rises at whole periods, so the first rise waits
  // a full period. Delays are whole picoseconds; the quarter picosecond
  // keeps a simulator that truncates a delay from losing one.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.434;
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    #((clk_period_ps + 0.25) * 1ps);
    forever begin
      clk = 1'b1;
      #((clk_high_ps + 0.25) * 1ps);
      clk = 1'b0;
      #((clk_period_ps - clk_high_ps + 0.25) * 1ps);
    end
  end

  // Keep every cfg_clk rising edge off the clk rising edges. The odd offset
  // does this for an even clk period in picoseconds, such as 9,434 ps, and
  // any other period has a colliding edge moved by one picosecond.
  initial begin
    longint now_ps;
    longint rise_ps;
    longint edge_ps;
    now_ps = 0;
    rise_ps = 12345;
    // Let the clk process read the period first
    #0;
    forever begin
      edge_ps = rise_ps;
      if (edge_ps % clk_period_ps == 0)
        edge_ps++;
      #((edge_ps - now_ps + 0.25) * 1ps);
      cfg_edge_ps = edge_ps;
      cfg_clk = 1'b1;
      #((CFG_PERIOD_PS / 2 + 0.25) * 1ps);
      cfg_clk = 1'b0;
      now_ps = edge_ps + CFG_PERIOD_PS / 2;
      rise_ps += CFG_PERIOD_PS;
    end
  end

  // Advance the model at every edge with the pins the design samples there
  always @(posedge clk) begin
    cycle++;
    model.clk_edge(in_valid, in_i, in_q);
    drive_stream();
  end

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    model.cfg_edge(reg_req, reg_write, reg_addr, reg_wdata);
  end

  // Drive the sample stream. A sample that follows an accepted one is
  // dropped by the design, so it gets filler values and the source does not
  // advance.
  function void drive_stream();
    bit send;
    bit accept;
    bit [9:0] sample_i;
    bit [9:0] sample_q;

    send = 1'b0;
    accept = 1'b0;
    if (stream_on && pause_left > 0) begin
      pause_left--;
    end else if (stream_on) begin
      gap_count++;
      if (burst_left > 0) begin
        send = 1'b1;
        burst_left--;
      end else if (gap_count >= stream_gap) begin
        send = 1'b1;
      end
    end

    if (send) begin
      gap_count = 0;
      accept = !accepted_last;
      if (accept) begin
        source.next_sample(sample_i, sample_q);
        samples_accepted++;
      end else begin
        sample_i = 10'(source.random32());
        sample_q = 10'(source.random32());
        samples_dropped++;
      end
      in_valid <= 1'b1;
      in_i <= sample_i;
      in_q <= sample_q;
    end else begin
      in_valid <= 1'b0;
    end
    accepted_last = accept;
  endfunction

  // Note the clk cycle at which each register request rises
  always @(posedge reg_req)
    request_cycle = cycle;

  // Predict the clk edge of each core access. The port registers the request
  // at one rising edge of cfg_clk and raises core_req at the next, and the
  // core performs the access at the third clk edge after that.
  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && !request_registered)
      access_edge_predicted = (cfg_edge_ps + CFG_PERIOD_PS) / clk_period_ps + 3;
    request_registered = reg_req === 1'b1;
  end

  // Keep the status outputs of the last cycles, indexed by the cycle count
  // at the falling edge, so that a STATUS read can be held against the
  // outputs in the cycle of its access edge
  always @(negedge clk)
    status_history[cycle % STATUS_HISTORY] = {sts_overrun, sts_field_lock, sts_seg_lock};

  // Note the first cycle without field lock while it is watched
  always @(negedge clk) begin
    if (field_watch && drop_cycle < 0 && sts_field_lock !== 1'b1) begin
      drop_cycle = cycle;
      drop_symbol = source_symbol();
    end
    if (field_watch && sts_seg_lock !== 1'b1)
      seg_lock_lost = 1'b1;
  end

  // Compare the core outputs in every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      compare("eq_valid", 16'(eq_valid), 16'(model.eq_valid));
      compare("eq_i", 16'(eq_i), 16'(model.eq_i));
      compare("eq_q", 16'(eq_q), 16'(model.eq_q));
      compare("eq_mid", 16'(eq_mid), 16'(model.eq_mid));
      compare("eq_seg_mark", 16'(eq_seg_mark), 16'(model.eq_seg_mark));
      compare("eq_field_mark", 16'(eq_field_mark), 16'(model.eq_field_mark));
      compare("eq_field_odd", 16'(eq_field_odd), 16'(model.eq_field_odd));
      compare("sts_seg_lock", 16'(sts_seg_lock), 16'(model.sts_seg_lock));
      compare("sts_field_lock", 16'(sts_field_lock), 16'(model.sts_field_lock));
      compare("sts_overrun", 16'(sts_overrun), 16'(model.sts_overrun));
    end
  end

  // Compare the register port in every cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (checking) begin
      compare("reg_ack", 16'(reg_ack), 16'(model.reg_ack));
      compare("reg_rdata", 16'(reg_rdata), model.reg_rdata);
    end
  end

  function void compare(string name, logic [15:0] actual, bit [15:0] expected);
    if (actual !== expected) begin
      mismatches++;
      errors++;
      $display("MISMATCH cycle %0d cfg_cycle %0d time %0.3f ns: %s design %h model %h",
             cycle, cfg_cycle, $realtime, name, actual, expected);
      if (mismatches >= mismatch_limit) begin
        $display("BENCH FAIL %s: %0d mismatches, stopping", test_name, mismatches);
        $finish;
      end
    end
  endfunction

  // Check the output spacing in every run. A core reset clears the delay
  // line, so it cancels the mid-symbol sample of a symbol already sent.
  always @(negedge clk) begin
    if (checking && eq_valid === 1'b1) begin
      if (last_valid_cycle >= 0) begin
        valid_gaps++;
        if (cycle - last_valid_cycle < 4)
          fail($sformatf("eq_valid pulses %0d cycles apart", cycle - last_valid_cycle));
      end
      last_valid_cycle = cycle;

      if (eq_mid === 1'b1) begin
        if (symbol_cycle < 0)
          fail("mid-symbol sample without a symbol sample");
        else if (cycle - symbol_cycle != 4)
          fail($sformatf("mid-symbol sample %0d cycles after its symbol sample", cycle - symbol_cycle));
        else
          mid_pairs++;
        symbol_cycle = -1;
      end else begin
        if (symbol_cycle >= 0)
          fail("symbol sample without a mid-symbol sample");
        symbol_cycle = cycle;
      end
    end else if (checking && symbol_cycle >= 0 && cycle - symbol_cycle > 4) begin
      fail("mid-symbol sample missing four cycles after its symbol sample");
      symbol_cycle = -1;
    end
  end

  always @(negedge rst_n)
    symbol_cycle = -1;

  // Collect output statistics
  always @(negedge clk) begin
    if (checking && eq_valid === 1'b1 && eq_mid === 1'b0) begin
      if (eq_seg_mark === 1'b1) begin
        seg_marks++;
        if (symbols_at_mark >= 0) begin
          if (symbols_out - symbols_at_mark == 832)
            mark_spacing_good++;
          else
            mark_spacing_other++;
        end
        symbols_at_mark = symbols_out;
      end
      if (eq_field_mark === 1'b1) begin
        if (field_marks_odd + field_marks_even > 0 && eq_field_odd === last_field_odd)
          field_parity_repeats++;
        last_field_odd = eq_field_odd;
        if (eq_field_odd === 1'b1)
          field_marks_odd++;
        else
          field_marks_even++;
        $display("[%0d] field mark, %s field", cycle, parity_name(eq_field_odd));
      end
      symbols_out++;
    end
    if (power_on && eq_valid === 1'b1) begin
      power_q += $itor($signed(eq_q)) * $itor($signed(eq_q));
      power_count++;
    end
  end

  // Stop a run that hangs
  initial begin
    real limit_ms;
    string name;
    limit_ms = 4.0;
    // The field-lock timeout alone runs for over 25 ms
    if ($value$plusargs("test=%s", name) && name == "field_timeout")
      limit_ms = 40.0;
    void'($value$plusargs("watchdog_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // Common tasks

  function string parity_name(logic odd);
    return (odd === 1'b1) ? "odd" : "even";
  endfunction

  function string lock_name(bit field);
    return field ? "segment and field" : "segment";
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR %s: %s", test_name, message);
  endfunction

  // Read the time through a variable, because one simulator truncates
  // $realtime to whole nanoseconds inside an expression
  function automatic longint time_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Symbols the source has produced since the stream started
  function longint source_symbol();
    return longint'(source.segment) * SEGMENT_SYMBOLS + source.position;
  endfunction

  function void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0h, expected %0h", what, actual, expected));
  endfunction

  // The test sequence runs 3 ps after the clk falling edges, an even
  // picosecond that no edge of either clock shares, so that what it changes
  // never races with the processes on the edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    #0.003;
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Change a reset pin one picosecond after a clk falling edge, which is
  // never an edge of either clock with the 9.434 ns period
  task automatic set_resets(bit core_level, bit cfg_level);
    @(negedge clk);
    #0.001;
    rst_n = core_level;
    cfg_rst_n = cfg_level;
    model.set_resets(core_level, cfg_level);
  endtask

  task automatic pulse_core_reset(int cycles);
    set_resets(1'b0, cfg_rst_n);
    wait_cycles(cycles);
    set_resets(1'b1, cfg_rst_n);
  endtask

  task automatic pulse_cfg_reset(int cfg_cycles);
    set_resets(rst_n, 1'b0);
    wait_cfg_cycles(cfg_cycles);
    set_resets(rst_n, 1'b1);
  endtask

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [15:0] wdata,
                            output bit [15:0] rdata, output int status, input bit start_now = 1'b0);
    u_reg.access(write, addr, wdata, rdata, status, start_now);
    if (status == 2)
      fail($sformatf("no acknowledge for address %02h", addr));
  endtask

  task automatic write_register(bit [7:0] addr, bit [15:0] data);
    bit [15:0] unused;
    int status;
    reg_access(1'b1, addr, data, unused, status);
    if (status == 1)
      fail($sformatf("write of %02h cut by a configuration reset", addr));
  endtask

  task automatic read_register(input bit [7:0] addr, output bit [15:0] data);
    int status;
    reg_access(1'b0, addr, 16'h0000, data, status);
    if (status == 1)
      fail($sformatf("read of %02h cut by a configuration reset", addr));
  endtask

  task automatic expect_register(bit [7:0] addr, bit [15:0] expected);
    bit [15:0] data;
    read_register(addr, data);
    expect_equal($sformatf("register %02h", addr), data, expected);
  endtask

  task automatic write32(bit [7:0] addr, bit [31:0] value);
    write_register(addr, value[15:0]);
    write_register(addr + 8'd1, value[31:16]);
  endtask

  task automatic read32(input bit [7:0] addr, output bit [31:0] value);
    bit [15:0] low;
    bit [15:0] high;
    read_register(addr, low);
    read_register(addr + 8'd1, high);
    value = {high, low};
  endtask

  // Read SAMPLES and note the cycle at which the low-half read was requested
  task automatic read_count(output bit [31:0] value, output longint requested);
    bit [15:0] low;
    bit [15:0] high;
    read_register(SAMPLES, low);
    requested = request_cycle;
    read_register(SAMPLES + 8'd1, high);
    value = {high, low};
  endtask

  // Restart the source so that sample 0 of the new stream is the first one
  // the design accepts; its first phase-0 output instant is then one sample
  // before that sample.
  task automatic start_stream(int gap);
    stream_on = 1'b0;
    wait_cycles(4);
    accepted_last = 1'b0;
    source.align(1.0 - timing_offset);
    stream_gap = gap;
    gap_count = gap;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    wait_cycles(2);
  endtask

  task automatic wait_for_lock(bit field, int segments);
    longint limit;
    limit = cycle + longint'(segments) * SEGMENT_CYCLES;
    while (!(sts_seg_lock === 1'b1 && (!field || sts_field_lock === 1'b1))) begin
      wait_cycles(1);
      if (cycle > limit) begin
        fail($sformatf("no %s lock within %0d segments", lock_name(field), segments));
        return;
      end
    end
    $display("[%0d] %s lock", cycle, lock_name(field));
  endtask

  task automatic wait_for_unlock(int segments);
    longint limit;
    limit = cycle + longint'(segments) * SEGMENT_CYCLES;
    while (sts_seg_lock !== 1'b0 || sts_field_lock !== 1'b0) begin
      wait_cycles(1);
      if (cycle > limit) begin
        fail($sformatf("locks still held after %0d segments", segments));
        return;
      end
    end
    $display("[%0d] segment and field lock lost", cycle);
  endtask

  task automatic wait_for_output(int segments);
    longint limit;
    limit = cycle + longint'(segments) * SEGMENT_CYCLES;
    while (eq_valid !== 1'b1) begin
      wait_cycles(1);
      if (cycle > limit) begin
        fail($sformatf("no output within %0d segments", segments));
        return;
      end
    end
    $display("[%0d] output stream started", cycle);
  endtask

  // Run both clocks with the resets high for a few cycles before the first
  // reset. A simulator that starts every flip-flop at zero would otherwise
  // never see the synchronized resets fall, and flip-flops on gated clocks
  // would miss the reset. Comparison starts when the reset ends, so that no
  // output is judged before reset has acted.
  task automatic first_reset();
    // Pulse rst_n before the first clk edge, so that a four-state simulator
    // does not run the core from an unknown state until the reset below
    #0.001;
    rst_n = 1'b0;
    model.set_resets(1'b0, 1'b1);
    #0.001;
    rst_n = 1'b1;
    model.set_resets(1'b1, 1'b1);

    wait_cfg_cycles(3);
    set_resets(1'b0, 1'b0);
    wait_cfg_cycles(6);
    set_resets(1'b1, 1'b1);
    checking = 1'b1;
    $display("[%0d] reset released, clk period %0.3f ns", cycle, period_ns);
  endtask

  // Tests

  task automatic test_workload();
    bit [31:0] count_start;
    bit [31:0] count_end;
    longint cycle_start;
    longint cycle_end;
    real cycles_per_sample;
    int marks_at_lock;
    int repeats_at_lock;

    source.carrier_turns = 2.0e-5;
    start_stream(2);
    wait_cycles(200);

    read_count(count_start, cycle_start);
    $display("[%0d] window opens at SAMPLES %0d", cycle, count_start);

    wait_for_lock(1'b1, 14);
    marks_at_lock = field_marks_odd + field_marks_even;
    repeats_at_lock = field_parity_repeats;
    while (field_marks_odd + field_marks_even < marks_at_lock + 2) begin
      wait_cycles(1000);
      if (cycle > 20 * SEGMENT_CYCLES) begin
        fail("no two field marks after field lock");
        break;
      end
    end

    read_count(count_end, cycle_end);
    $display("[%0d] window closes at SAMPLES %0d", cycle, count_end);

    cycles_per_sample = real'(cycle_end - cycle_start) / real'(count_end - count_start);
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    if (cycles_per_sample > 2.0005)
      fail($sformatf("%0.4f cycles per sample", cycles_per_sample));
    if (field_parity_repeats != repeats_at_lock)
      fail("field parity did not alternate after field lock");
    if (mark_spacing_good < 2)
      fail($sformatf("%0d segment marks 832 symbols apart", mark_spacing_good));
    $display("[%0d] %0d segment marks, %0d at 832 symbols and %0d not, %0d odd and %0d even field marks",
             cycle, seg_marks, mark_spacing_good, mark_spacing_other, field_marks_odd, field_marks_even);
  endtask

  task automatic test_core_reset();
    bit [15:0] data;
    bit [31:0] value;

    write_register(LOCK_CFG, 16'h0002);
    start_stream(2);
    wait_for_lock(1'b1, 12);
    while (seg_marks == 0)
      wait_cycles(100);

    // Reset in mid-traffic
    wait_cycles(source.random32() % 2000);
    $display("[%0d] core reset in mid-traffic", cycle);
    pulse_core_reset(6);
    wait_cycles(4);
    if (sts_seg_lock !== 1'b0 || sts_field_lock !== 1'b0 || eq_valid !== 1'b0)
      fail("locks or output still up after core reset");
    expect_register(CONTROL, 16'h0003);
    expect_register(LOCK_CFG, 16'h0004);
    expect_register(STATUS, 16'h0030);
    expect_register(SEG_CONF, 16'h0000);

    // Reset at every phase of a register read
    $display("[%0d] core reset across a register read", cycle);
    for (int delay = 0; delay < 36; delay++) begin
      write_register(LOCK_CFG, 16'h0009);
      fork
        begin
          read_register(LOCK_CFG, data);
          if (data != 16'h0009 && data != 16'h0004)
            fail($sformatf("LOCK_CFG read %h across a core reset", data));
        end
        begin
          wait_cycles(delay);
          pulse_core_reset(5);
        end
      join
    end

    // Reset at every phase of a split 32-bit write
    $display("[%0d] core reset across a 32-bit write", cycle);
    for (int delay = 0; delay < 64; delay++) begin
      fork
        write32(CARRIER_NOMINAL, 32'h1357_9BDF);
        begin
          wait_cycles(delay);
          pulse_core_reset(5);
        end
      join
      read32(CARRIER_NOMINAL, value);
      if (value != 32'h1357_9BDF && value != 32'h0000_0000 && value != 32'h1357_0000)
        fail($sformatf("CARRIER_NOMINAL %h after a core reset", value));
      write32(CARRIER_NOMINAL, 32'h0000_0000);
    end

    // The data path restarts, and a whole segment of it is compared
    start_stream(2);
    wait_for_output(3);
    wait_cycles(SEGMENT_CYCLES);
  endtask

  task automatic test_cfg_reset();
    bit [15:0] data;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int status;

    write_register(CONTROL, 16'h0007);
    write_register(LOCK_CFG, 16'h0005);
    start_stream(2);
    wait_cycles(2000);
    read32(SAMPLES, count_before);

    // Reset at every phase of a core register read
    $display("[%0d] configuration reset across a core read", cycle);
    for (int delay = 0; delay < 32; delay++) begin
      fork
        reg_access(1'b0, CONTROL, 16'h0000, data, status);
        begin
          wait_cycles(delay);
          pulse_cfg_reset(5);
        end
      join
      if (status == 0 && data != 16'h0007)
        fail($sformatf("CONTROL read %h across a configuration reset", data));
    end

    // Reset at every phase of a core register write
    $display("[%0d] configuration reset across a core write", cycle);
    for (int delay = 0; delay < 32; delay++) begin
      fork
        reg_access(1'b1, FIELD_THR, 16'(9'h100 + delay), data, status);
        begin
          wait_cycles(delay);
          pulse_cfg_reset(5);
        end
      join
      read_register(FIELD_THR, data);
      if (data != 16'(9'h100 + delay) && (delay == 0 || data != 16'(9'h100 + delay - 1)) &&
          data != 16'h01C0)
        fail($sformatf("FIELD_THR %h after a configuration reset", data));
    end

    // Reset at every phase of a port register read
    $display("[%0d] configuration reset across a port read", cycle);
    for (int delay = 0; delay < 16; delay++) begin
      fork
        reg_access(1'b0, ID, 16'h0000, data, status);
        begin
          wait_cycles(delay);
          pulse_cfg_reset(4);
        end
      join
      if (status == 0 && data != 16'h5053)
        fail($sformatf("ID read %h across a configuration reset", data));
    end

    // The core kept running with its configuration
    expect_register(CONTROL, 16'h0007);
    expect_register(LOCK_CFG, 16'h0005);
    read32(SAMPLES, count_after);
    if (count_after <= count_before)
      fail("sample count stopped during configuration resets");
    $display("[%0d] %0d samples counted across the resets", cycle, count_after - count_before);
  endtask

  task automatic test_reset_access();
    bit [15:0] data;
    int status;

    start_stream(2);
    wait_cycles(100);

    // Core accesses that reach the core before, as and after it leaves
    // reset: the request rises from 12 cycles before the release to the
    // release itself, while samples keep arriving
    for (int advance = 12; advance >= 0; advance--) begin
      $display("[%0d] core access raised %0d cycles before the end of a core reset", cycle, advance);
      set_resets(1'b0, 1'b1);
      wait_cycles(6);
      fork
        begin
          wait_cycles(advance);
          set_resets(1'b1, 1'b1);
        end
        begin
          @(negedge clk);
          #0.003;
          reg_access(1'b1, LOCK_CFG, 16'(advance), data, status, 1'b1);
        end
      join
      expect_register(LOCK_CFG, 16'(advance));
      wait_cycles(advance % 3);
    end

    // Accesses raised as a configuration reset ends, and at the first edge
    // after it
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] access at the end of a configuration reset, round %0d", cycle, round);
      set_resets(1'b1, 1'b0);
      wait_cfg_cycles(4 + round);
      fork
        set_resets(1'b1, 1'b1);
        begin
          @(negedge clk);
          #0.003;
          if (round[1])
            reg_access(1'b0, ID, 16'h0000, data, status, 1'b1);
          else
            reg_access(1'b1, LOCK_CFG, 16'(round), data, status, 1'b1);
        end
      join
      if (status != 0)
        fail("access after a configuration reset did not complete");
      if (round[1] && data != 16'h5053)
        fail($sformatf("ID read %h after a configuration reset", data));

      $display("[%0d] access at the first edge after a configuration reset", cycle);
      pulse_cfg_reset(4);
      read_register(round[0] ? CFG_STATUS : CONTROL, data);
    end

    // Both resets together
    $display("[%0d] access at the end of both resets", cycle);
    set_resets(1'b0, 1'b0);
    wait_cfg_cycles(5);
    fork
      set_resets(1'b1, 1'b1);
      begin
        @(negedge clk);
        #0.003;
        reg_access(1'b1, FIELD_THR, 16'h0123, data, status, 1'b1);
      end
    join
    expect_register(FIELD_THR, 16'h0123);
    expect_register(LOCK_CFG, 16'h0004);

    // Core accesses met by rst_n, with samples flowing
    $display("[%0d] rst_n across core accesses", cycle);
    sweep_core_reset_accesses();

    // Core accesses in the first cycle after a core reset
    $display("[%0d] core accesses in the first cycle after a core reset", cycle);
    for (int round = 0; round < 8; round++)
      access_after_core_reset(round);
    wait_cycles(200);
  endtask

  // Core accesses swept across a core reset: writes and reads of a
  // configuration register, of both halves of TIMING_NOMINAL and of the
  // status registers
  localparam int SWEPT_KINDS = 9;

  function string swept_kind_name(int kind);
    case (kind)
      0: return "FIELD_THR write";
      1: return "TIMING_NOMINAL low-half write";
      2: return "TIMING_NOMINAL high-half write";
      3: return "STATUS write";
      4: return "FIELD_THR read";
      5: return "STATUS read";
      6: return "TIMING_NOMINAL low-half read";
      7: return "SAMPLES low-half read";
      default: return "SAMPLES high-half read";
    endcase
  endfunction

  // Load what the access changes or reads with values away from the reset
  // values, in every bit where the loops allow it
  task automatic prepare_swept_access(input int kind, output bit write, output bit [7:0] addr,
                                      output bit [15:0] wdata);
    bit [15:0] unused;

    write = kind < 4;
    wdata = 16'h0000;
    case (kind)
      0: begin
        write_register(FIELD_THR, 16'h0055);
        addr = FIELD_THR;
        wdata = 16'h003F;
      end
      1: begin
        addr = TIMING_NOMINAL;
        wdata = 16'h5D7B;
      end
      2: begin
        write_register(TIMING_NOMINAL, 16'h5D7B);
        addr = TIMING_NOMINAL + 8'd1;
        wdata = 16'h2766;
      end
      3: begin
        addr = STATUS;
        wdata = 16'hFFFF;
      end
      4: begin
        write_register(FIELD_THR, 16'h003F);
        addr = FIELD_THR;
      end
      5: begin
        // Send two samples in consecutive cycles to set the overrun bit
        burst_left = 2;
        wait_cycles(8);
        addr = STATUS;
      end
      6: begin
        write32(TIMING_NOMINAL, 32'h2766_5D7B);
        addr = TIMING_NOMINAL;
      end
      7: begin
        addr = SAMPLES;
      end
      default: begin
        write32(CARRIER_NOMINAL, 32'hB5D9_4A26);
        read_register(CARRIER_NOMINAL, unused);
        addr = SAMPLES + 8'd1;
      end
    endcase
  endtask

  // Check what the reset left of the swept access. With start_now set the
  // first check starts in the first cycle after the release.
  task automatic check_swept_effect(input int kind, input bit performed, input bit start_now);
    bit [15:0] data;
    bit [15:0] high;
    int status;
    string what;

    what = performed ? string'("after an access performed before the reset") : string'("after an access that waited");
    case (kind)
      0: begin
        reg_access(1'b0, FIELD_THR, 16'h0000, data, status, start_now);
        expect_equal($sformatf("FIELD_THR %s", what), data, performed ? 16'h01C0 : 16'h003F);
      end
      1: begin
        reg_access(1'b1, TIMING_NOMINAL + 8'd1, 16'h2765, data, status, start_now);
        read_register(TIMING_NOMINAL, data);
        expect_equal($sformatf("staged low half %s", what), data, performed ? 16'h0000 : 16'h5D7B);
      end
      2: begin
        reg_access(1'b0, TIMING_NOMINAL, 16'h0000, data, status, start_now);
        read_register(TIMING_NOMINAL + 8'd1, high);
        expect_equal($sformatf("TIMING_NOMINAL %s", what), {high, data},
                     performed ? 32'h2765_A284 : 32'h2766_0000);
      end
      3, 5: begin
        reg_access(1'b0, STATUS, 16'h0000, data, status, start_now);
        expect_equal($sformatf("STATUS %s", what), data, 16'h0030);
      end
      4: begin
        reg_access(1'b0, FIELD_THR, 16'h0000, data, status, start_now);
        expect_equal($sformatf("FIELD_THR %s", what), data, 16'h01C0);
      end
      6: begin
        reg_access(1'b0, TIMING_NOMINAL + 8'd1, 16'h0000, data, status, start_now);
        expect_equal($sformatf("captured high half %s", what), data, performed ? 16'h0000 : 16'h2765);
      end
      7: begin
        reg_access(1'b0, SAMPLES + 8'd1, 16'h0000, data, status, start_now);
        expect_equal($sformatf("SAMPLES high half %s", what), data, 16'h0000);
      end
      default: begin
        reg_access(1'b0, CARRIER_NOMINAL, 16'h0000, data, status, start_now);
        read_register(CARRIER_NOMINAL + 8'd1, high);
        expect_equal($sformatf("CARRIER_NOMINAL %s", what), {high, data}, 0);
      end
    endcase
    if (status != 0)
      fail($sformatf("first access after the reset of a %s ended with status %0d",
                     swept_kind_name(kind), status));
  endtask

  // Drop rst_n fall_before_ps before the clk edge at which the core would
  // perform one access, or after it for a negative value. The reset is held
  // until the access is acknowledged, or long enough that an access performed
  // at that edge would have been, and the outcome is held against the rule
  // for a core access met by rst_n.
  task automatic access_across_core_reset(input int kind, input longint fall_before_ps,
                                          output bit performed);
    bit write;
    bit [7:0] addr;
    bit [15:0] wdata;
    bit [15:0] data;
    bit [15:0] before_value;
    bit [15:0] reset_value;
    bit [15:0] after_value;
    bit access_done;
    bit released;
    bit model_performed;
    int status;
    longint access_edge;
    longint model_edge;
    longint release_cycle;
    string what;

    prepare_swept_access(kind, write, addr, wdata);
    what = $sformatf("%s with rst_n falling %0d ps %s its access edge", swept_kind_name(kind),
                     (fall_before_ps < 0) ? -fall_before_ps : fall_before_ps,
                     (fall_before_ps < 0) ? string'("after") : string'("before"));
    access_done = 1'b0;
    released = 1'b0;
    performed = 1'b0;

    @(posedge cfg_clk);
    fork
      begin
        reg_access(write, addr, wdata, data, status);
        access_done = 1'b1;
      end

      begin
        longint fall_ps;
        longint look_ps;
        longint deadline_ps;

        // Find the access edge from the cfg_clk edge that registers the
        // request, which the driver raises at the falling edge before it
        @(negedge cfg_clk);
        @(posedge cfg_clk);
        access_edge = (cfg_edge_ps + CFG_PERIOD_PS) / clk_period_ps + 3;
        fall_ps = access_edge * clk_period_ps - fall_before_ps;

        // Note what a read at the access edge returns, then drop the pin
        look_ps = (fall_before_ps > 4) ? fall_ps : access_edge * clk_period_ps - 4;
        #((look_ps - time_ps() + 0.25) * 1ps);
        before_value = model.read_register(addr);
        #((fall_ps - look_ps + 0.25) * 1ps);
        rst_n = 1'b0;
        model.set_resets(1'b0, cfg_rst_n);
        reset_value = model.read_register(addr);

        // An access performed at its edge is acknowledged within three
        // cfg_clk edges
        deadline_ps = access_edge * clk_period_ps + 4 * CFG_PERIOD_PS;
        while (reg_ack !== 1'b1 && time_ps() < deadline_ps)
          wait_cycles(1);
        performed = reg_ack === 1'b1;

        // The port answers its own registers while the core is in reset
        if (performed) begin
          wait (access_done);
          expect_register(ID, 16'h5053);
          expect_register(CFG_STATUS, 16'h0001);
        end

        set_resets(1'b1, cfg_rst_n);
        release_cycle = cycle;
        released = 1'b1;
        if (performed) begin
          #0.002;
          check_swept_effect(kind, 1'b1, 1'b1);
        end
      end

      // Note what a read returns in the first cycle after the core leaves
      // reset, and the edge at which the model performed the access. The
      // next access cannot reach the core this early.
      begin
        wait (released);
        wait_cycles(2);
        after_value = model.read_register(addr);
        wait_cycles(1);
        model_edge = model.access_edge;
      end
    join
    if (!performed)
      check_swept_effect(kind, 1'b0, 1'b0);

    // Check the outcome against the rule
    if (status != 0)
      fail($sformatf("%s ended with status %0d", what, status));
    if (performed && fall_before_ps >= clk_period_ps)
      fail($sformatf("%s was performed in reset", what));
    if (!performed && fall_before_ps < 0)
      fail($sformatf("%s was not acknowledged before the core left reset", what));

    // Read data of an access performed in the last period before the reset
    // may hold the reset value in any bit
    if (!write) begin
      if (performed && fall_before_ps < 0)
        expect_equal($sformatf("data of a %s", what), data, before_value);
      else if (performed && ((data ^ before_value) & (data ^ reset_value)) != 16'h0000)
        fail($sformatf("data of a %s is %h, neither %h nor the reset value %h in every bit",
                       what, data, before_value, reset_value));
      else if (!performed)
        expect_equal($sformatf("data of a %s", what), data, after_value);
    end

    // Hold the model to the same rule
    model_performed = model_edge == access_edge;
    if (model_performed && fall_before_ps >= clk_period_ps)
      fail($sformatf("model performed a %s in reset", what));
    if (!model_performed && fall_before_ps < 0)
      fail($sformatf("model did not perform a %s at clk edge %0d", what, access_edge));
    if (!model_performed && model_edge != release_cycle + 3)
      fail($sformatf("model performed a %s at clk edge %0d, not in the first cycle after reset at %0d",
                     what, model_edge, release_cycle + 3));
  endtask

  // Sweep rst_n across every kind of core access, from four clk cycles
  // before the access edge to three after it
  task automatic sweep_core_reset_accesses();
    longint half;
    longint fall_before_ps[15];
    bit performed;
    int performed_count;
    int waited_count;

    half = clk_period_ps / 2 & ~64'd1;
    fall_before_ps = '{4 * clk_period_ps + half, 3 * clk_period_ps + half, 2 * clk_period_ps + half,
                       clk_period_ps + half, clk_period_ps + 2,
                       clk_period_ps - 2, 3 * clk_period_ps / 4 & ~64'd1, half,
                       clk_period_ps / 4 & ~64'd1, 2,
                       -2, -(clk_period_ps / 4 & ~64'd1), -(clk_period_ps - half),
                       -(2 * clk_period_ps - half), -(3 * clk_period_ps - half)};
    for (int kind = 0; kind < SWEPT_KINDS; kind++) begin
      performed_count = 0;
      waited_count = 0;
      foreach (fall_before_ps[point]) begin
        access_across_core_reset(kind, fall_before_ps[point], performed);
        if (performed)
          performed_count++;
        else
          waited_count++;
      end
      $display("[%0d] %s across rst_n at %0d points: %0d performed before the reset, %0d waited",
               cycle, swept_kind_name(kind), $size(fall_before_ps), performed_count, waited_count);
    end
  endtask

  // Raise a core access in the first cycle after a core reset ends, and
  // check that it is performed once, at the edge that the port predicts
  task automatic access_after_core_reset(input int round);
    bit [7:0] addr;
    bit [15:0] wdata;
    bit [15:0] data;
    bit [15:0] high;
    bit [15:0] expected;
    bit write;
    int status;
    longint release_cycle;
    longint access_edge;

    write = round % 4 >= 2;
    wdata = 16'h0000;
    case (round % 4)
      0: addr = SAMPLES;
      1: addr = TIMING_NOMINAL;
      2: begin
        addr = FIELD_THR;
        wdata = 16'(9'h100 + round);
      end
      default: begin
        addr = TIMING_NOMINAL + 8'd1;
        wdata = 16'h2766;
      end
    endcase

    // Move the release against cfg_clk from round to round
    wait_cycles(round);
    set_resets(1'b0, cfg_rst_n);
    wait_cycles(4 + round % 3);
    fork
      begin
        set_resets(1'b1, cfg_rst_n);
        release_cycle = cycle;
      end
      begin
        @(negedge clk);
        #0.003;
        reg_access(write, addr, wdata, data, status, 1'b1);
      end
      begin
        @(negedge clk);
        #0.004;
        @(posedge cfg_clk);
        access_edge = (cfg_edge_ps + CFG_PERIOD_PS) / clk_period_ps + 3;
        #((access_edge * clk_period_ps - 4 - time_ps() + 0.25) * 1ps);
        expected = model.read_register(addr);
      end
    join

    // One acknowledge, at the predicted edge, after the core left reset
    if (status != 0)
      fail($sformatf("access to %02h in the first cycle after a core reset ended with status %0d", addr, status));
    if (access_edge <= release_cycle + 2)
      fail($sformatf("access to %02h predicted at clk edge %0d, before the core leaves reset", addr, access_edge));
    if (model.access_edge != access_edge)
      fail($sformatf("model performed the access to %02h at clk edge %0d, predicted %0d",
                     addr, model.access_edge, access_edge));

    // The data and the effect are those of one access at that edge
    if (!write)
      expect_equal($sformatf("data of a read of %02h in the first cycle after a core reset", addr), data, expected);
    case (round % 4)
      0: begin
        read_register(SAMPLES + 8'd1, high);
        expect_equal("SAMPLES high half captured after a core reset", high, 16'h0000);
      end
      1: begin
        read_register(TIMING_NOMINAL + 8'd1, high);
        expect_equal("TIMING_NOMINAL high half captured after a core reset", high, 16'h2765);
      end
      2: begin
        read_register(FIELD_THR, data);
        expect_equal("FIELD_THR written in the first cycle after a core reset", data, wdata);
      end
      default: begin
        read_register(TIMING_NOMINAL, data);
        read_register(TIMING_NOMINAL + 8'd1, high);
        expect_equal("TIMING_NOMINAL written in the first cycle after a core reset", {high, data}, 32'h2766_0000);
      end
    endcase
    $display("[%0d] %s of %02h in the first cycle after a core reset, performed at clk edge %0d",
             cycle, write ? string'("write") : string'("read"), addr, access_edge);
  endtask

  // Read a configuration register, 32-bit pairs low half first. The first
  // read can start at once, in the first cycle after a reset ends.
  task automatic read_back(input bit [7:0] addr, input bit wide, input bit start_now,
                           output bit [31:0] value, output int status);
    bit [15:0] low;
    bit [15:0] high;
    int high_status;

    reg_access(1'b0, addr, 16'h0000, low, status, start_now);
    high = 16'h0000;
    high_status = 0;
    if (wide)
      reg_access(1'b0, addr + 8'd1, 16'h0000, high, high_status);
    if (high_status != 0)
      status = high_status;
    value = {high, low};
  endtask

  // Write one configuration register with cfg_rst_n falling at a chosen
  // time, hold the reset, release it and read the register back at once.
  // With cfg_edge_offset at 0 or above, the pin falls at the first clk
  // falling edge after that many cfg_clk rising edges, counted from the edge
  // three before the one that registers the request. Otherwise it falls
  // fall_before_ps before the clk edge at which the core would perform the
  // write. For a 32-bit pair the low half is written first, so only the
  // write that loads the register meets the reset.
  task automatic write_across_cfg_reset(input bit [7:0] addr, input bit wide,
                                        input bit [31:0] old_value, input bit [31:0] new_value,
                                        input int cfg_edge_offset, input longint fall_before_ps,
                                        input int hold_cycles, output bit [31:0] value_after);
    bit [7:0] write_addr;
    bit [15:0] unused;
    bit write_done;
    bit performed;
    longint access_before;
    longint write_access;
    longint write_edge;
    int write_status;
    int read_status;

    write_addr = addr;
    if (wide) begin
      write_register(addr, new_value[15:0]);
      write_addr = addr + 8'd1;
    end
    access_before = model.access_edge;
    write_access = access_before;
    write_edge = 0;
    write_done = 1'b0;

    @(posedge cfg_clk);
    fork
      // Raise the request after the next two rising edges
      begin
        wait_cfg_cycles(2);
        @(negedge cfg_clk);
        reg_access(1'b1, write_addr, wide ? new_value[31:16] : new_value[15:0], unused, write_status, 1'b1);
        write_done = 1'b1;
      end

      begin
        longint start_ps;
        longint write_edge_ps;
        longint fall_ps;

        // Drop cfg_rst_n at its chosen time
        if (cfg_edge_offset >= 0) begin
          wait_cfg_cycles(cfg_edge_offset);
          set_resets(rst_n, 1'b0);
        end else begin
          // core_req rises at the next cfg_clk edge, and the core performs
          // the write at the third clk edge after it
          wait_cfg_cycles(3);
          start_ps = cfg_edge_ps;
          write_edge = (start_ps + CFG_PERIOD_PS) / clk_period_ps + 3;
          write_edge_ps = write_edge * clk_period_ps;
          fall_ps = write_edge_ps - fall_before_ps;
          #((fall_ps - start_ps + 0.25) * 1ps);
          cfg_rst_n = 1'b0;
          model.set_resets(rst_n, 1'b0);
        end

        // Hold it, then release it with a read in the first cycle after
        wait_cfg_cycles(hold_cycles);
        wait (write_done);
        write_access = model.access_edge;
        fork
          set_resets(rst_n, 1'b1);
          begin
            @(negedge clk);
            #0.003;
            read_back(addr, wide, 1'b1, value_after, read_status);
          end
        join
      end
    join

    if (read_status != 0)
      fail($sformatf("read of %02h after a configuration reset did not complete", addr));
    if (value_after != old_value && value_after != new_value)
      fail($sformatf("register %02h holds %h after a write of %h over %h met a configuration reset",
                     addr, value_after, new_value, old_value));

    // Check the outcome and the predicted write edge against the model
    performed = write_access != access_before;
    if (performed != (value_after == new_value))
      fail($sformatf("register %02h holds %h, but the model %s the write", addr, value_after,
                     performed ? "performed" : "did not perform"));
    if (cfg_edge_offset < 0 && performed && write_access != write_edge)
      fail($sformatf("write performed at clk edge %0d, predicted at %0d", write_access, write_edge));
  endtask

  // Each register alternates between two values so that a write performed in
  // part shows on the read. The values differ in every implemented bit where
  // the loops stay locked with both, and the nominal steps differ by little,
  // so TIMING_NOMINAL flips only bits 17 to 0.
  task automatic test_cfg_reset_write();
    bit [7:0] address[7] = '{CONTROL, CARRIER_GAIN, TIMING_GAIN, LOCK_CFG, FIELD_THR,
                             CARRIER_NOMINAL, TIMING_NOMINAL};
    bit wide[7] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    bit [31:0] first[7] = '{32'h0000_0003, 32'h0000_006E, 32'h0000_0063, 32'h0000_0005,
                            32'h0000_017F, 32'h0000_5555, 32'h2765_FFFF};
    bit [31:0] second[7] = '{32'h0000_0007, 32'h0000_005D, 32'h0000_0054, 32'h0000_000A,
                             32'h0000_0180, 32'hFFFF_AAAA, 32'h2766_0000};
    bit [31:0] held[7];
    bit [31:0] value;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [15:0] confidence;
    longint fall_before_ps[5];
    int status;
    int rounds;
    int taken[12];
    int lost[12];

    // Load the first values and lock at full confidence
    foreach (address[n]) begin
      if (wide[n])
        write32(address[n], first[n]);
      else
        write_register(address[n], first[n][15:0]);
      held[n] = first[n];
    end
    start_stream(2);
    wait_for_lock(1'b1, 14);
    confidence = 0;
    while (confidence != 16'd15) begin
      wait_cycles(2000);
      read_register(SEG_CONF, confidence);
      if (cycle > 40 * SEGMENT_CYCLES) begin
        fail("segment confidence never reached 15");
        break;
      end
    end
    read32(SAMPLES, count_before);
    $display("[%0d] confidence 15, writes across configuration resets start", cycle);

    // Reset falling after each cfg_clk edge from before the request to after
    // the acknowledge has fallen
    rounds = 0;
    for (int offset = 0; offset < 12; offset++) begin
      taken[offset] = 0;
      lost[offset] = 0;
      foreach (address[n]) begin
        write_across_cfg_reset(address[n], wide[n], held[n], (held[n] == first[n]) ? second[n] : first[n],
                               offset, 0, 4 + rounds % 3, value);
        if (value != held[n])
          taken[offset]++;
        else
          lost[offset]++;
        held[n] = value;
        rounds++;
      end
      $display("[%0d] reset after cfg_clk edge %0d: %0d writes kept, %0d lost",
               cycle, offset, taken[offset], lost[offset]);
    end

    // Reset falling inside each of the four clk periods before the edge at
    // which the core performs the write, at five points in each
    fall_before_ps = '{2, clk_period_ps / 4 & ~64'd1, clk_period_ps / 2 & ~64'd1,
                       3 * clk_period_ps / 4 & ~64'd1, clk_period_ps - 2};
    for (int periods = 0; periods < 4; periods++) begin
      taken[periods] = 0;
      lost[periods] = 0;
      foreach (fall_before_ps[point])
        foreach (address[n]) begin
          write_across_cfg_reset(address[n], wide[n], held[n], (held[n] == first[n]) ? second[n] : first[n],
                                 -1, periods * clk_period_ps + fall_before_ps[point], 4 + rounds % 3,
                                 value);
          if (value != held[n])
            taken[periods]++;
          else
            lost[periods]++;
          held[n] = value;
          rounds++;
        end
      $display("[%0d] reset %0d to %0d clk periods before the write edge: %0d writes kept, %0d lost",
               cycle, periods, periods + 1, taken[periods], lost[periods]);
    end

    // The core side clears from the third clk edge after the pin falls
    if (taken[0] != 5 * 7 || taken[1] != 5 * 7)
      fail("a write lost with the reset less than two clk periods before it");
    if (lost[2] != 5 * 7 || lost[3] != 5 * 7)
      fail("a write performed with the reset two or more clk periods before it");

    // The core kept running with its configuration
    foreach (address[n]) begin
      read_back(address[n], wide[n], 1'b0, value, status);
      expect_equal($sformatf("register %02h at the end", address[n]), value, held[n]);
    end
    read32(SAMPLES, count_after);
    if (count_after <= count_before)
      fail("sample count stopped during configuration resets");
    if (sts_seg_lock !== 1'b1 || sts_field_lock !== 1'b1)
      fail("locks lost during configuration resets");
    $display("[%0d] %0d writes across configuration resets, %0d samples counted", cycle,
             7 * (12 + 4 * 5), count_after - count_before);
  endtask

  task automatic test_overrun();
    bit [15:0] data;
    bit [31:0] count;
    int falls;
    int holds;

    start_stream(2);
    wait_cycles(300);
    if (sts_overrun !== 1'b0)
      fail("overrun set by a regular stream");

    // Two samples in consecutive cycles
    $display("[%0d] samples in consecutive cycles", cycle);
    wait_cycles(1);
    burst_left = 2;
    wait_cycles(6);
    if (sts_overrun !== 1'b1)
      fail("overrun not set by a dropped sample");
    wait_cycles(300);
    if (sts_overrun !== 1'b1)
      fail("overrun not sticky");
    expect_register(STATUS, 16'h0034);
    read_register(CFG_STATUS, data);
    expect_equal("CFG_STATUS overrun", data[1], 1);

    // The count holds accepted samples only
    stop_stream();
    read32(SAMPLES, count);
    expect_equal("SAMPLES", count, samples_accepted);
    $display("[%0d] %0d samples accepted, %0d dropped", cycle, samples_accepted, samples_dropped);
    stream_on = 1'b1;

    // Clear
    write_register(CONTROL, 16'h000B);
    wait_cycles(4);
    if (sts_overrun !== 1'b0)
      fail("overrun not cleared");
    expect_register(CONTROL, 16'h0003);
    expect_register(STATUS, 16'h0030);

    // Clear meeting new overruns: samples in every cycle make every second
    // cycle an overrun, and a random pause moves that pattern by a cycle
    // against cfg_clk
    $display("[%0d] clear against a stream of overruns", cycle);
    falls = 0;
    holds = 0;
    stream_gap = 1;
    for (int round = 0; round < 16; round++) begin
      bit seen_low;
      pause_left = source.random32() % 2;
      wait_cycles(source.random32() % 7);
      seen_low = 1'b0;
      fork
        write_register(CONTROL, 16'h000B);
        begin
          repeat (200) begin
            @(negedge clk);
            if (sts_overrun === 1'b0)
              seen_low = 1'b1;
          end
        end
      join
      if (seen_low)
        falls++;
      else
        holds++;
    end
    $display("[%0d] clear won %0d times, overrun won %0d times", cycle, falls, holds);
    if (holds == 0)
      fail("no clear met a new overrun");
    stream_gap = 2;
    wait_cycles(100);
    write_register(CONTROL, 16'h000B);
    wait_cycles(50);
    if (sts_overrun !== 1'b0)
      fail("overrun set again by a regular stream");
  endtask

  task automatic test_comb_switch();
    real power_off;
    real power_comb;

    // Sample half a symbol off, so that the mid-symbol samples carry the
    // field syncs and the second searched phase detects them
    source.ntsc_amplitude = 1.0;
    source.ntsc_turns = 1.0 / (12.0 * source.samples_per_symbol);
    timing_offset -= source.samples_per_symbol / 2.0;
    start_stream(2);
    wait_for_output(3);

    // One segment with the comb off, one with it on
    power_on = 1'b1;
    power_q = 0.0;
    power_count = 0;
    wait_cycles(SEGMENT_CYCLES);
    power_off = power_q / power_count;
    write_register(CONTROL, 16'h0007);
    $display("[%0d] comb on", cycle);
    wait_cycles(SEGMENT_CYCLES + 400);
    power_q = 0.0;
    power_count = 0;
    wait_cycles(SEGMENT_CYCLES - 400);
    power_comb = power_q / power_count;
    power_on = 1'b0;
    $display("[%0d] mean square of eq_q: %0.0f with the comb off, %0.0f with it on",
             cycle, power_off, power_comb);
    if (power_comb > 0.5 * power_off)
      fail("comb does not reject the co-channel tone");

    // Switch at random points mid-stream
    for (int round = 0; round < 8; round++) begin
      wait_cycles(200 + source.random32() % 900);
      write_register(CONTROL, round[0] ? 16'h0007 : 16'h0003);
      $display("[%0d] comb %s", cycle, round[0] ? string'("on") : string'("off"));
    end
    wait_cycles(SEGMENT_CYCLES + 200);
  endtask

  task automatic test_relock();
    bit [15:0] peak_before;
    bit [15:0] peak_after;
    int skip;
    int expected_peak;
    longint limit;

    // Acquire a weak signal with field syncs two segments apart, so that
    // field lock follows segment lock closely and the confidence is still
    // low when the signal goes. Noise alone then overtakes the weak peak
    // within a segment or two.
    write_register(LOCK_CFG, 16'h0002);
    source.lsb_per_level = 16.0;
    source.field_spacing = 2;
    start_stream(2);
    wait_for_lock(1'b1, 12);
    read_register(SEG_PEAK, peak_before);

    // Loss of signal
    $display("[%0d] signal off", cycle);
    source.signal_on = 1'b0;
    source.noise_rms = 18.0;
    wait_for_unlock(12);

    // Re-acquisition at another symbol offset, at full strength
    skip = 100 + source.random32() % 600;
    $display("[%0d] signal back, %0d symbols on", cycle, skip);
    source.signal_on = 1'b1;
    source.noise_rms = 0.15;
    source.lsb_per_level = 48.0;
    source.skip_symbols(skip);
    expected_peak = (peak_before + 832 - skip) % 832;
    limit = cycle + 16 * SEGMENT_CYCLES;
    peak_after = peak_before;
    while (!(sts_seg_lock === 1'b1 && sts_field_lock === 1'b1 && peak_after == expected_peak)) begin
      wait_cycles(2000);
      if (sts_seg_lock === 1'b1)
        read_register(SEG_PEAK, peak_after);
      if (cycle > limit) begin
        fail($sformatf("no lock at peak %0d, SEG_PEAK %0d", expected_peak, peak_after));
        break;
      end
    end
    $display("[%0d] peak moved from %0d to %0d", cycle, peak_before, peak_after);
  endtask

  task automatic test_collisions();
    bit [15:0] data;
    bit [31:0] value;
    bit [31:0] last;
    int marks_before;
    int target_segment;

    // Core access that reaches the core in reset
    $display("[%0d] core access during core reset", cycle);
    set_resets(1'b0, 1'b1);
    fork
      write_register(LOCK_CFG, 16'h0002);
      begin
        wait_cfg_cycles(6);
        set_resets(1'b1, 1'b1);
      end
    join
    expect_register(LOCK_CFG, 16'h0002);
    start_stream(2);

    // Counter reads against accepted samples
    $display("[%0d] SAMPLES reads against accepted samples", cycle);
    last = 0;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(source.random32() % 5);
      read32(SAMPLES, value);
      if (value <= last)
        fail("SAMPLES did not advance");
      last = value;
    end

    // Loop output reads against loop updates
    $display("[%0d] CARRIER_CORR reads against loop updates", cycle);
    for (int round = 0; round < 12; round++) begin
      wait_cycles(source.random32() % 5);
      read32(CARRIER_CORR, value);
    end

    // Staging register shared by both pairs
    $display("[%0d] staging register", cycle);
    write_register(CARRIER_NOMINAL, 16'h1111);
    write_register(TIMING_NOMINAL, 16'h2222);
    write_register(CARRIER_NOMINAL + 8'd1, 16'h0000);
    read32(CARRIER_NOMINAL, value);
    expect_equal("CARRIER_NOMINAL", value, 32'h0000_2222);
    read32(TIMING_NOMINAL, value);
    expect_equal("TIMING_NOMINAL", value, 32'h2765_A284);
    write32(CARRIER_NOMINAL, 32'h0000_0000);

    // Capture register shared by all pairs
    $display("[%0d] capture register", cycle);
    read_register(SAMPLES, data);
    read_register(TIMING_NOMINAL, data);
    read_register(SAMPLES + 8'd1, data);
    expect_equal("high half after two low reads", data, 16'h2765);

    // Configuration writes against data-path use
    $display("[%0d] configuration writes against their use", cycle);
    for (int round = 0; round < 8; round++) begin
      wait_cycles(source.random32() % 5);
      write_register(CARRIER_GAIN, round[0] ? 16'h006D : 16'h006E);
    end
    for (int round = 0; round < 6; round++) begin
      wait_cycles(source.random32() % 9);
      write_register(CONTROL, round[0] ? 16'h0003 : 16'h0007);
    end
    for (int round = 0; round < 6; round++) begin
      wait_cycles(source.random32() % 5);
      write32(CARRIER_NOMINAL, round[0] ? 32'h0000_0000 : 32'h0000_0100);
    end

    // Overrun clear against a new overrun
    $display("[%0d] overrun clear against new overruns", cycle);
    stream_gap = 1;
    wait_cycles(10);
    for (int round = 0; round < 12; round++) begin
      pause_left = source.random32() % 2;
      wait_cycles(source.random32() % 7);
      write_register(CONTROL, 16'h000B);
    end
    stream_gap = 2;
    wait_cycles(10);
    write_register(CONTROL, 16'h000B);

    // Field sync found next to the field mark: the middle PN63 ends a few
    // symbols either side of the segment end, and the third PN63 is left out
    // so that the next segment sync survives
    wait_for_lock(1'b1, 12);
    $display("[%0d] field syncs ending at the segment boundary", cycle);
    marks_before = field_marks_odd + field_marks_even;
    source.field_length = 511 + 2 * 63;
    for (int shift = -1; shift <= 2; shift++) begin
      int target;
      target = source.segment + 1;
      while (source.segment < target)
        wait_cycles(500);
      source.field_spacing = 1;
      source.field_offset = 832 - 637 + shift;
      read32(TIMING_CORR, value);
    end
    target_segment = source.segment + 1;
    while (source.segment < target_segment)
      wait_cycles(500);
    source.field_spacing = 3;
    source.field_offset = 4;
    source.field_length = FIELD_SYNC_SYMBOLS;
    wait_cycles(SEGMENT_CYCLES + 2000);
    $display("[%0d] %0d field marks during the shifted field syncs", cycle,
             field_marks_odd + field_marks_even - marks_before);
    if (field_marks_odd + field_marks_even - marks_before < 3)
      fail("field marks missing around the segment boundary");
  endtask

  task automatic test_registers();
    bit [15:0] data;
    bit [31:0] value;
    bit [7:0] unlisted[8] = '{8'h02, 8'h0F, 8'h15, 8'h17, 8'h1C, 8'h23, 8'h2A, 8'hFF};

    // Reset values
    $display("[%0d] reset values", cycle);
    expect_register(ID, 16'h5053);
    expect_register(CFG_STATUS, 16'h0000);
    expect_register(CONTROL, 16'h0003);
    expect_register(CARRIER_GAIN, 16'h006E);
    expect_register(TIMING_GAIN, 16'h0063);
    expect_register(LOCK_CFG, 16'h0004);
    expect_register(FIELD_THR, 16'h01C0);
    read32(CARRIER_NOMINAL, value);
    expect_equal("CARRIER_NOMINAL", value, 0);
    read32(TIMING_NOMINAL, value);
    expect_equal("TIMING_NOMINAL", value, 32'h2765_A284);
    expect_register(STATUS, 16'h0030);
    expect_register(SEG_PEAK, 16'h0000);
    expect_register(SEG_CONF, 16'h0000);
    read32(SAMPLES, value);
    expect_equal("SAMPLES", value, 0);
    read32(CARRIER_CORR, value);
    expect_equal("CARRIER_CORR", value, 0);
    read32(TIMING_CORR, value);
    expect_equal("TIMING_CORR", value, 0);
    foreach (unlisted[n])
      expect_register(unlisted[n], 16'h0000);

    // Read and write with the unused bits set
    $display("[%0d] read and write", cycle);
    foreach (unlisted[n])
      write_register(unlisted[n], 16'hFFFF);
    foreach (unlisted[n])
      expect_register(unlisted[n], 16'h0000);
    write_register(CONTROL, 16'hFFF4);
    expect_register(CONTROL, 16'h0004);
    write_register(CONTROL, 16'h0003);
    expect_register(CONTROL, 16'h0003);
    write_register(CARRIER_GAIN, 16'hFF5A);
    expect_register(CARRIER_GAIN, 16'h005A);
    write_register(CARRIER_GAIN, 16'h00A5);
    expect_register(CARRIER_GAIN, 16'h00A5);
    write_register(TIMING_GAIN, 16'hFFC3);
    expect_register(TIMING_GAIN, 16'h00C3);
    write_register(LOCK_CFG, 16'hFFFA);
    expect_register(LOCK_CFG, 16'h000A);
    write_register(FIELD_THR, 16'hFFFF);
    expect_register(FIELD_THR, 16'h01FF);
    write_register(FIELD_THR, 16'h0055);
    expect_register(FIELD_THR, 16'h0055);

    // Read-only registers ignore writes
    write_register(ID, 16'h1234);
    expect_register(ID, 16'h5053);
    write_register(STATUS, 16'hFFFF);
    write_register(SEG_PEAK, 16'hFFFF);
    write_register(SEG_CONF, 16'hFFFF);
    write_register(SAMPLES, 16'hFFFF);
    write_register(SAMPLES + 8'd1, 16'hFFFF);
    write_register(CARRIER_CORR + 8'd1, 16'hFFFF);
    write_register(TIMING_CORR + 8'd1, 16'hFFFF);
    expect_register(STATUS, 16'h0030);
    expect_register(SEG_PEAK, 16'h0000);
    expect_register(SEG_CONF, 16'h0000);
    read32(SAMPLES, value);
    expect_equal("SAMPLES", value, 0);

    // 32-bit values: the low half waits for the high half
    $display("[%0d] 32-bit staging and capture", cycle);
    write_register(CARRIER_NOMINAL, 16'hBEEF);
    read32(CARRIER_NOMINAL, value);
    expect_equal("CARRIER_NOMINAL before the high half", value, 0);
    write_register(CARRIER_NOMINAL + 8'd1, 16'hDEAD);
    read32(CARRIER_NOMINAL, value);
    expect_equal("CARRIER_NOMINAL", value, 32'hDEAD_BEEF);
    write32(TIMING_NOMINAL, 32'h2800_0001);
    read32(TIMING_NOMINAL, value);
    expect_equal("TIMING_NOMINAL", value, 32'h2800_0001);
    read_register(CARRIER_NOMINAL + 8'd1, data);
    expect_equal("capture after a TIMING_NOMINAL read", data, 16'h2800);
    read_register(CARRIER_NOMINAL, data);
    write_register(CARRIER_NOMINAL + 8'd1, 16'h0000);
    read_register(TIMING_NOMINAL + 8'd1, data);
    expect_equal("capture after a CARRIER_NOMINAL read", data, 16'hDEAD);
    write32(CARRIER_NOMINAL, 32'h0000_0000);
    write32(TIMING_NOMINAL, 32'h2765_A284);

    // Live values are captured when their low half is read
    start_stream(2);
    wait_cycles(3000);
    read32(SAMPLES, value);
    if (value == 0)
      fail("SAMPLES still 0 with a stream running");
    read32(CARRIER_CORR, value);
    read32(TIMING_CORR, value);
    expect_register(STATUS, 16'h0030);

    // A nominal step outside the timing NCO range is clamped
    $display("[%0d] timing step clamped at both ends", cycle);
    write32(TIMING_NOMINAL, 32'h1000_0000);
    wait_cycles(500);
    write32(TIMING_NOMINAL, 32'hF000_0000);
    wait_cycles(500);
    write32(TIMING_NOMINAL, 32'h2765_A284);
    read_register(CFG_STATUS, data);
    expect_equal("CFG_STATUS", data, 0);

    // Core reset state seen from the port, and the configuration back at
    // its reset values afterwards
    $display("[%0d] core reset", cycle);
    set_resets(1'b0, 1'b1);
    wait_cfg_cycles(3);
    expect_register(CFG_STATUS, 16'h0001);
    set_resets(1'b1, 1'b1);
    expect_register(CARRIER_GAIN, 16'h006E);
    expect_register(TIMING_GAIN, 16'h0063);
    expect_register(FIELD_THR, 16'h01C0);
    read32(SAMPLES, value);
    if (value > 1000)
      fail("SAMPLES not cleared by core reset");
  endtask

  task automatic test_limits();
    bit [31:0] value;
    longint start_cycle;
    int marks_before;
    int marks;
    int step;

    // Lock with the symbols on phase 0
    start_stream(2);
    wait_for_lock(1'b1, 14);

    // Move the output instants half a symbol later with the timing loop
    // off, so that phase 1 takes the symbols. A step longer by 1/256 sample
    // for 3,104 cycles adds up to one output interval. The segment peak
    // stays at its position, so segment lock holds.
    write_register(CONTROL, 16'h0001);
    write_register(TIMING_NOMINAL, 16'hA284);
    start_cycle = cycle;
    write_register(TIMING_NOMINAL + 8'd1, 16'h2775);
    while (cycle < start_cycle + 3104)
      wait_cycles(1);
    write_register(TIMING_NOMINAL + 8'd1, 16'h2765);
    $display("[%0d] output instants moved by half a symbol", cycle);

    // Field-sync count at the threshold. The first ten PN511 symbols are
    // sent inverted, so the phase-1 count at the sync is exactly 501.
    source.pn_errors = 10;
    write_register(FIELD_THR, 16'd501);
    wait_cycles(SEGMENT_CYCLES);
    marks_before = field_marks_odd + field_marks_even;
    wait_cycles(3 * SEGMENT_CYCLES);
    marks = field_marks_odd + field_marks_even - marks_before;
    $display("[%0d] %0d field marks with the count equal to FIELD_THR", cycle, marks);
    if (marks == 0)
      fail("field sync missed with the count equal to FIELD_THR");

    // One above the count finds nothing. A field found before the write can
    // still mark the next segment.
    write_register(FIELD_THR, 16'd502);
    wait_cycles(SEGMENT_CYCLES + 1000);
    marks_before = field_marks_odd + field_marks_even;
    wait_cycles(3 * SEGMENT_CYCLES);
    marks = field_marks_odd + field_marks_even - marks_before;
    $display("[%0d] %0d field marks with the count one below FIELD_THR", cycle, marks);
    if (marks != 0)
      fail("field sync found with the count below FIELD_THR");
    if (sts_seg_lock !== 1'b1)
      fail("segment lock lost with the output instants moved");
    write_register(FIELD_THR, 16'h01C0);
    source.pn_errors = 0;

    // Timing step beyond both ends of its range, with the loop still off
    $display("[%0d] timing step clamped at 2 and 8 samples", cycle);
    write32(TIMING_NOMINAL, 32'h1000_0000);
    wait_cycles(SEGMENT_CYCLES);
    write32(TIMING_NOMINAL, 32'hF000_0000);
    wait_cycles(SEGMENT_CYCLES);
    write32(TIMING_NOMINAL, 32'h2765_A284);
    write_register(CONTROL, 16'h0003);

    // Carrier correction up to its upper limit. The nominal step falls by
    // 1/256 turn at a time, which the loop follows, until the correction
    // would pass half a turn. Only the high half is written, because the
    // staged low half stays zero.
    $display("[%0d] carrier correction driven to its upper limit", cycle);
    // A strong pilot keeps the loop from slipping a cycle between steps
    source.pilot = 5.0;
    write_register(CARRIER_GAIN, 16'h00CF);
    write_register(CARRIER_NOMINAL, 16'h0000);
    value = 0;
    for (step = 1; step <= 160 && value != 32'h7FFF_FFFF; step++) begin
      write_register(CARRIER_NOMINAL + 8'd1, 16'(-(step * 256)));
      wait_cycles(40);
      if (step >= 120)
        read32(CARRIER_CORR, value);
    end
    $display("[%0d] CARRIER_CORR %h at step %0d", cycle, value, step - 1);
    if (value != 32'h7FFF_FFFF)
      fail("carrier correction never at its upper limit");

    // Same down to the lower limit, from a cleared loop
    $display("[%0d] carrier correction driven to its lower limit", cycle);
    write_register(CONTROL, 16'h0002);
    write_register(CARRIER_NOMINAL + 8'd1, 16'h0000);
    write_register(CONTROL, 16'h0003);
    for (step = 1; step <= 160 && value != 32'h8000_0000; step++) begin
      write_register(CARRIER_NOMINAL + 8'd1, 16'(step * 256));
      wait_cycles(40);
      if (step >= 120)
        read32(CARRIER_CORR, value);
    end
    $display("[%0d] CARRIER_CORR %h at step %0d", cycle, value, step - 1);
    if (value != 32'h8000_0000)
      fail("carrier correction never at its lower limit");

    // Let the limited stretch reach the equalizer port
    write_register(CARRIER_NOMINAL + 8'd1, 16'h0000);
    write_register(CARRIER_GAIN, 16'h006E);
    source.pilot = 1.25;
    wait_cycles(SEGMENT_CYCLES + 400);
  endtask

  // Field lock without field syncs. Field lock falls at the 314th position
  // wrap after the last field sync found, with segment sync still present.
  task automatic test_field_timeout();
    bit [15:0] data;
    bit [15:0] peak;
    bit [15:0] peak_after;
    bit [2:0] expected;
    bit reads_done;
    int middle_end;
    int wrap_symbol;
    int lock_segment;
    int last_field_segment;
    int reported_segment;
    int drop_segment;
    int marks_before;
    int wraps;
    int reads_locked;
    int reads_unlocked;
    longint found_lag;
    longint expected_symbol;
    longint access_edge;

    // Lock, and note how far the source runs ahead of a field sync found.
    // The last symbol of the middle PN63 is the 126th after the last PN511
    // symbol, and the field sync is found just after it.
    middle_end = source.field_offset + 511 + 2 * 63 - 1;

    // Start the source some symbols into a segment, so that the position
    // wrap falls well before the middle PN63
    source.skip_symbols(100 + source.random32() % 400);
    start_stream(2);
    wait_for_lock(1'b1, 14);
    if (!source.field_segment())
      fail($sformatf("field lock rose in segment %0d, which has no field sync", source.segment));
    found_lag = source_symbol() - (longint'(source.segment) * SEGMENT_SYMBOLS + middle_end);
    $display("[%0d] field lock in segment %0d, %0d symbols after the middle PN63", cycle,
             source.segment, found_lag);

    // Stop the field syncs once the next one has been sent in full
    lock_segment = source.segment;
    while (!(source.field_segment() && source.segment > lock_segment &&
             source.position > middle_end + 63 + 10))
      wait_cycles(100);
    source.field_spacing = 0;
    last_field_segment = source.segment;
    marks_before = field_marks_odd + field_marks_even;

    // The segment starts at p - 3, so a position wrap falls after the
    // symbol 834 - p of each segment. A wrap after the middle PN63 of the
    // last field sync is the first to count.
    read_register(SEG_PEAK, peak);
    wrap_symbol = (834 - int'(peak)) % SEGMENT_SYMBOLS;
    drop_segment = last_field_segment + ((wrap_symbol >= middle_end) ? 0 : 1) + TIMEOUT_WRAPS - 1;
    expected_symbol = longint'(drop_segment) * SEGMENT_SYMBOLS + wrap_symbol + found_lag;
    $display("[%0d] field syncs stop after segment %0d, peak %0d, wraps after symbol %0d, field lock to fall in segment %0d",
             cycle, last_field_segment, peak, wrap_symbol, drop_segment);
    if (wrap_symbol >= middle_end - 2 && wrap_symbol <= middle_end + 2)
      fail("position wrap too close to the end of the middle PN63 to count the wraps");

    // Read STATUS back to back and hold each read against the status
    // outputs in the cycle of its access edge
    drop_cycle = -1;
    seg_lock_lost = 1'b0;
    field_watch = 1'b1;
    reads_done = 1'b0;
    reads_locked = 0;
    reads_unlocked = 0;
    fork
      begin
        while (!reads_done) begin
          read_register(STATUS, data);
          access_edge = access_edge_predicted;
          expected = status_history[(access_edge - 1) % STATUS_HISTORY];
          if (model.access_edge != access_edge)
            fail($sformatf("STATUS read performed at clk edge %0d, predicted %0d", model.access_edge, access_edge));
          if (data[2:0] != expected)
            fail($sformatf("STATUS read at clk edge %0d gives lock bits %b, the outputs were %b",
                           access_edge, data[2:0], expected));
          if (data[1])
            reads_locked++;
          else
            reads_unlocked++;
        end
      end

      begin
        // Check the last field sync was found: its segment is marked
        while (source.segment < last_field_segment + 4)
          wait_cycles(1000);
        if (field_marks_odd + field_marks_even != marks_before + 1)
          fail($sformatf("%0d field marks after the field syncs stopped, expected 1",
                         field_marks_odd + field_marks_even - marks_before));

        // Wait for field lock to fall, with progress every 50 segments
        reported_segment = last_field_segment;
        while (drop_cycle < 0 && source.segment <= drop_segment + 2) begin
          wait_cycles(1000);
          if (source.segment >= reported_segment + 50) begin
            reported_segment += 50;
            $display("[%0d] segment %0d, %0d after the last field sync, field lock %b",
                     cycle, source.segment, source.segment - last_field_segment, sts_field_lock);
          end
        end
        wait_cycles(SEGMENT_CYCLES);
        reads_done = 1'b1;
      end
    join
    field_watch = 1'b0;

    // Field lock fell at the predicted wrap, a whole number of segments on
    if (drop_cycle < 0) begin
      fail($sformatf("field lock still held in segment %0d", source.segment));
    end else begin
      // Count the wraps from the last middle PN63 to the fall, allowing the
      // fall two symbols of lag more than the rise had
      wraps = 0;
      for (longint at = longint'(last_field_segment) * SEGMENT_SYMBOLS + wrap_symbol;
           at <= drop_symbol - found_lag + 2; at += SEGMENT_SYMBOLS)
        if (at >= longint'(last_field_segment) * SEGMENT_SYMBOLS + middle_end)
          wraps++;
      $display("[%0d] field lock fell at cycle %0d, source segment %0d symbol %0d, %0d wraps after the last field sync",
               cycle, drop_cycle, drop_symbol / SEGMENT_SYMBOLS, drop_symbol % SEGMENT_SYMBOLS, wraps);
      if (drop_symbol < expected_symbol - 1 || drop_symbol > expected_symbol + 2)
        fail($sformatf("field lock fell at source segment %0d symbol %0d, expected at the wrap %0d, segment %0d symbol %0d",
                       drop_symbol / SEGMENT_SYMBOLS, drop_symbol % SEGMENT_SYMBOLS, TIMEOUT_WRAPS,
                       expected_symbol / SEGMENT_SYMBOLS, expected_symbol % SEGMENT_SYMBOLS));
    end
    if (seg_lock_lost)
      fail("segment lock lost while field lock was watched");
    read_register(SEG_PEAK, peak_after);
    expect_equal("SEG_PEAK after the timeout", peak_after, peak);
    $display("[%0d] %0d STATUS reads with field lock and %0d without, each equal to the outputs at its edge",
             cycle, reads_locked, reads_unlocked);
    if (reads_locked == 0 || reads_unlocked == 0)
      fail("STATUS reads did not see field lock on both sides of the timeout");

    // Field lock returns with the field syncs
    source.field_spacing = 3;
    wait_for_lock(1'b1, 8);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    source = new(seed);
    timing_offset = 0.05 + 0.3 * source.uniform();
    $display("[0] test %s, seed %0d", test_name, seed);

    first_reset();
    case (test_name)
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "reset_access": test_reset_access();
      "cfg_reset_write": begin
        test_cfg_reset();
        test_cfg_reset_write();
      end
      "overrun":      test_overrun();
      "comb_switch":  test_comb_switch();
      "relock":       test_relock();
      "collisions":   test_collisions();
      "registers":    test_registers();
      "limits":       test_limits();
      "field_timeout": test_field_timeout();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);

    $display("[%0d] output spacing: %0d gaps between eq_valid pulses and %0d symbol pairs checked",
             cycle, valid_gaps, mid_pairs);
    $display("[%0d] %s done: %0d samples, %0d output symbols, %0d register accesses, %0d errors",
             cycle, test_name, samples_accepted, symbols_out, u_reg.accesses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
