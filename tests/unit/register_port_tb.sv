// Register port unit testbench

module register_port_tb;

  localparam int TIMEOUT_CYCLES = 64;

  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_CFG_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_CONTROL           = 8'h10;
  localparam logic [7:0] ADDR_CARRIER_GAIN      = 8'h11;
  localparam logic [7:0] ADDR_TIMING_GAIN       = 8'h12;
  localparam logic [7:0] ADDR_LOCK_CFG          = 8'h13;
  localparam logic [7:0] ADDR_FIELD_THR         = 8'h14;
  localparam logic [7:0] ADDR_CARRIER_LOW       = 8'h18;
  localparam logic [7:0] ADDR_CARRIER_HIGH      = 8'h19;
  localparam logic [7:0] ADDR_TIMING_LOW        = 8'h1A;
  localparam logic [7:0] ADDR_TIMING_HIGH       = 8'h1B;
  localparam logic [7:0] ADDR_STATUS            = 8'h20;
  localparam logic [7:0] ADDR_SEG_PEAK          = 8'h21;
  localparam logic [7:0] ADDR_SEG_CONF          = 8'h22;
  localparam logic [7:0] ADDR_SAMPLES_LOW       = 8'h24;
  localparam logic [7:0] ADDR_SAMPLES_HIGH      = 8'h25;
  localparam logic [7:0] ADDR_CARRIER_CORR_LOW  = 8'h26;
  localparam logic [7:0] ADDR_CARRIER_CORR_HIGH = 8'h27;
  localparam logic [7:0] ADDR_TIMING_CORR_LOW   = 8'h28;
  localparam logic [7:0] ADDR_TIMING_CORR_HIGH  = 8'h29;

  localparam logic [7:0] UNLISTED [8] = '{8'h02, 8'h0F, 8'h15, 8'h17, 8'h1C, 8'h23, 8'h2A, 8'hFF};

  // Clocks and resets
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  // Register port
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = 8'h00;
  logic [15:0] reg_wdata = 16'h0000;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  // Internal handshake and resets
  logic        core_rst_n;
  logic        cfg_rst_n_cfg;
  logic        cfg_rst_n_core;
  logic        core_req;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        core_ack;
  logic [15:0] core_rdata;

  // Configuration outputs
  logic        carrier_loop_on;
  logic        timing_loop_on;
  logic        comb_on;
  logic        overrun_clear;
  logic [3:0]  carrier_kp;
  logic [3:0]  carrier_ki;
  logic [3:0]  timing_kp;
  logic [3:0]  timing_ki;
  logic [3:0]  lock_threshold;
  logic [8:0]  field_threshold;
  logic [31:0] carrier_nominal;
  logic [31:0] timing_nominal;

  // Status sources, reset with the core as the data path would be
  logic        seg_lock;
  logic        field_lock;
  logic        overrun;
  logic        field_odd;
  logic        seg_first_pass;
  logic        delay_first_pass;
  logic [9:0]  seg_peak;
  logic [3:0]  seg_conf;
  logic [31:0] sample_count;
  logic [31:0] carrier_corr;
  logic [31:0] timing_corr;

  // Values the test drives into the status sources
  logic        drive_seg_lock         = 1'b0;
  logic        drive_field_lock       = 1'b0;
  logic        drive_field_odd        = 1'b0;
  logic        drive_seg_first_pass   = 1'b1;
  logic        drive_delay_first_pass = 1'b1;
  logic [9:0]  drive_seg_peak         = 10'h000;
  logic [3:0]  drive_seg_conf         = 4'h0;
  logic [31:0] drive_carrier_corr     = 32'h0000_0000;
  logic [31:0] drive_timing_corr      = 32'h0000_0000;
  logic        drive_count            = 1'b0;
  logic        drive_preset           = 1'b0;
  logic [31:0] drive_preset_count     = 32'h0000_0000;
  logic        drive_overrun          = 1'b0;

  // Scoreboard
  int passed = 0;
  int failed = 0;
  int reg_ack_rises = 0;
  int core_ack_rises = 0;
  int clear_pulses = 0;
  int port_in_clear = 0;
  int core_in_clear = 0;
  int sync_faults = 0;
  int long_clear = 0;
  logic clear_last = 1'b0;

  // Run the clocks at their nominal rates with an offset phase
  // Setting slow_core runs clk below cfg_clk, so the port must wait for the
  // acknowledge to fall before its next transfer.
  logic slow_core = 1'b0;

  always begin
    if (slow_core) begin
      #(53.3ns);
    end else begin
      #(4.717ns);
    end
    clk = ~clk;
  end

  initial begin
    #(3.1ns);
    forever #(20ns) cfg_clk = ~cfg_clk;
  end

  // Synchronize the resets as the top does
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sync_2ff u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_rst_n_cfg)
  );

  sync_2ff u_handshake_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_rst_n_core)
  );

  // Port and bank under test
  cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .clear_n       (cfg_rst_n_cfg),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (~core_rst_n),
    .overrun       (overrun)
  );

  core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .handshake_clear_n (cfg_rst_n_core),
    .scan_en           (scan_en),
    .core_req          (core_req),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .carrier_loop_on   (carrier_loop_on),
    .timing_loop_on    (timing_loop_on),
    .comb_on           (comb_on),
    .overrun_clear     (overrun_clear),
    .carrier_kp        (carrier_kp),
    .carrier_ki        (carrier_ki),
    .timing_kp         (timing_kp),
    .timing_ki         (timing_ki),
    .lock_threshold    (lock_threshold),
    .field_threshold   (field_threshold),
    .carrier_nominal   (carrier_nominal),
    .timing_nominal    (timing_nominal),
    .seg_lock          (seg_lock),
    .field_lock        (field_lock),
    .overrun           (overrun),
    .field_odd         (field_odd),
    .seg_first_pass    (seg_first_pass),
    .delay_first_pass  (delay_first_pass),
    .seg_peak          (seg_peak),
    .seg_conf          (seg_conf),
    .sample_count      (sample_count),
    .carrier_corr      (carrier_corr),
    .timing_corr       (timing_corr)
  );

  // Model the status sources
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seg_lock         <= 1'b0;
      field_lock       <= 1'b0;
      field_odd        <= 1'b0;
      seg_first_pass   <= 1'b1;
      delay_first_pass <= 1'b1;
      seg_peak         <= 10'h000;
      seg_conf         <= 4'h0;
      carrier_corr     <= 32'h0000_0000;
      timing_corr      <= 32'h0000_0000;
      sample_count     <= 32'h0000_0000;
      overrun          <= 1'b0;
    end else begin
      seg_lock         <= drive_seg_lock;
      field_lock       <= drive_field_lock;
      field_odd        <= drive_field_odd;
      seg_first_pass   <= drive_seg_first_pass;
      delay_first_pass <= drive_delay_first_pass;
      seg_peak         <= drive_seg_peak;
      seg_conf         <= drive_seg_conf;
      carrier_corr     <= drive_carrier_corr;
      timing_corr      <= drive_timing_corr;
      if (drive_preset) begin
        sample_count <= drive_preset_count;
      end else if (drive_count) begin
        sample_count <= sample_count + 32'd1;
      end
      if (drive_overrun) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
    end
  end

  // Count acknowledges and clear pulses
  always @(posedge reg_ack) begin
    reg_ack_rises++;
  end

  always @(posedge core_ack) begin
    core_ack_rises++;
  end

  always @(negedge clk) begin
    if (overrun_clear) begin
      clear_pulses++;
    end
    if (overrun_clear && clear_last) begin
      long_clear++;
    end
    clear_last = overrun_clear;
  end

  // Follow cfg_rst_n through two edges of each clock. The clear acts at
  // every edge at which the delayed pin is low, from the third edge after
  // the pin falls to the second after it rises.
  logic [1:0] cfg_pin_delay  = 2'b00;
  logic [1:0] core_pin_delay = 2'b00;
  bit         watch_clears   = 1'b0;

  always @(posedge cfg_clk) begin
    bit cleared;
    cleared = !cfg_pin_delay[1];
    cfg_pin_delay = {cfg_pin_delay[0], cfg_rst_n};
    #(1ns);
    if (watch_clears) begin
      if (cfg_rst_n_cfg !== cfg_pin_delay[1]) begin
        sync_faults++;
      end
      if (cleared && (reg_ack !== 1'b0 || core_req !== 1'b0 || reg_rdata !== 16'h0000)) begin
        port_in_clear++;
      end
    end
  end

  always @(posedge clk) begin
    bit cleared;
    cleared = !core_pin_delay[1];
    core_pin_delay = {core_pin_delay[0], cfg_rst_n};
    #(1ns);
    if (watch_clears) begin
      if (cfg_rst_n_core !== core_pin_delay[1]) begin
        sync_faults++;
      end
      if (cleared && (core_ack !== 1'b0 || core_rdata !== 16'h0000)) begin
        core_in_clear++;
      end
    end
  end

  // Record one result
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string name);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s: read 0x%0h, expected 0x%0h", $time, name, seen, expected);
    end
  endtask

  // Wait for a number of configuration clock cycles
  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // Start a request just after a configuration clock edge
  task automatic start_request(input logic write, input logic [7:0] addr, input logic [15:0] wdata);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
  endtask

  // Wait for reg_ack, then drop reg_req and wait for reg_ack to fall
  task automatic finish_request(output logic [15:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    waited = 0;
    while (!acked && waited < TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      acked = reg_ack;
      waited++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack) begin
      acked = 1'b0;
    end
  endtask

  // Run one four-phase transfer
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata, output bit acked);
    @(negedge cfg_clk);
    start_request(write, addr, wdata);
    finish_request(rdata, acked);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] rdata;
    logic [15:0] previous;
    bit          acked;
    previous = reg_rdata;
    transfer(1'b1, addr, wdata, rdata, acked);
    check(acked, $sformatf("write 0x%02h acknowledged", addr));
    check(rdata == previous, $sformatf("write 0x%02h leaves reg_rdata", addr));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [15:0] rdata);
    bit acked;
    transfer(1'b0, addr, 16'h0000, rdata, acked);
    check(acked, $sformatf("read 0x%02h acknowledged", addr));
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] expected, input string name);
    logic [15:0] rdata;
    read_reg(addr, rdata);
    check_value({16'h0, rdata}, {16'h0, expected}, name);
  endtask

  // Hold a reset for some cycles of its own clock
  task automatic pulse_core_reset(input int core_cycles);
    rst_n = 1'b0;
    repeat (core_cycles) @(posedge clk);
    #(1.3ns);
    rst_n = 1'b1;
  endtask

  // Check every register against its reset value
  task automatic check_reset_values(input string when);
    expect_read(ADDR_ID,                16'h5053, {when, ": ID"});
    expect_read(ADDR_CFG_STATUS,        16'h0000, {when, ": CFG_STATUS"});
    expect_read(ADDR_CONTROL,           16'h0003, {when, ": CONTROL"});
    expect_read(ADDR_CARRIER_GAIN,      16'h006E, {when, ": CARRIER_GAIN"});
    expect_read(ADDR_TIMING_GAIN,       16'h0063, {when, ": TIMING_GAIN"});
    expect_read(ADDR_LOCK_CFG,          16'h0004, {when, ": LOCK_CFG"});
    expect_read(ADDR_FIELD_THR,         16'h01C0, {when, ": FIELD_THR"});
    expect_read(ADDR_CARRIER_LOW,       16'h0000, {when, ": CARRIER_NOMINAL low"});
    expect_read(ADDR_CARRIER_HIGH,      16'h0000, {when, ": CARRIER_NOMINAL high"});
    expect_read(ADDR_TIMING_LOW,        16'hA284, {when, ": TIMING_NOMINAL low"});
    expect_read(ADDR_TIMING_HIGH,       16'h2765, {when, ": TIMING_NOMINAL high"});
    expect_read(ADDR_STATUS,            16'h0030, {when, ": STATUS"});
    expect_read(ADDR_SEG_PEAK,          16'h0000, {when, ": SEG_PEAK"});
    expect_read(ADDR_SEG_CONF,          16'h0000, {when, ": SEG_CONF"});
    expect_read(ADDR_SAMPLES_LOW,       16'h0000, {when, ": SAMPLES low"});
    expect_read(ADDR_SAMPLES_HIGH,      16'h0000, {when, ": SAMPLES high"});
    expect_read(ADDR_CARRIER_CORR_LOW,  16'h0000, {when, ": CARRIER_CORR low"});
    expect_read(ADDR_CARRIER_CORR_HIGH, 16'h0000, {when, ": CARRIER_CORR high"});
    expect_read(ADDR_TIMING_CORR_LOW,   16'h0000, {when, ": TIMING_CORR low"});
    expect_read(ADDR_TIMING_CORR_HIGH,  16'h0000, {when, ": TIMING_CORR high"});
    check(carrier_loop_on && timing_loop_on && !comb_on, {when, ": CONTROL outputs"});
    check(carrier_kp == 4'hE && carrier_ki == 4'h6, {when, ": carrier gains"});
    check(timing_kp == 4'h3 && timing_ki == 4'h6, {when, ": timing gains"});
    check(lock_threshold == 4'h4 && field_threshold == 9'd448, {when, ": thresholds"});
    check(carrier_nominal == 32'h0000_0000 && timing_nominal == 32'h2765_A284, {when, ": nominal steps"});
  endtask

  // Write one configuration register and check it on the read and the outputs
  task automatic write_and_check(input logic [7:0] addr, input logic [15:0] wdata, input logic [15:0] mask, input string name);
    logic [15:0] rdata;
    logic [15:0] seen;
    write_reg(addr, wdata);
    read_reg(addr, rdata);
    check_value({16'h0, rdata}, {16'h0, wdata & mask}, {name, " read back"});
    case (addr)
      ADDR_CONTROL:      seen = {13'b0, comb_on, timing_loop_on, carrier_loop_on};
      ADDR_CARRIER_GAIN: seen = {8'b0, carrier_ki, carrier_kp};
      ADDR_TIMING_GAIN:  seen = {8'b0, timing_ki, timing_kp};
      ADDR_LOCK_CFG:     seen = {12'b0, lock_threshold};
      ADDR_FIELD_THR:    seen = {7'b0, field_threshold};
      default:           seen = 16'h0000;
    endcase
    check_value({16'h0, seen}, {16'h0, wdata & mask}, {name, " output"});
  endtask

  // Snapshot of the whole configuration
  function automatic logic [95:0] configuration();
    return {carrier_loop_on, timing_loop_on, comb_on, carrier_kp, carrier_ki, timing_kp, timing_ki,
            lock_threshold, field_threshold, carrier_nominal, timing_nominal};
  endfunction

  // The same without LOCK_CFG, which the reset tests write
  function automatic logic [91:0] other_configuration();
    return {carrier_loop_on, timing_loop_on, comb_on, carrier_kp, carrier_ki, timing_kp, timing_ki,
            field_threshold, carrier_nominal, timing_nominal};
  endfunction

  // Return the status sources to their reset values
  task automatic restore_status();
    drive_seg_lock         = 1'b0;
    drive_field_lock       = 1'b0;
    drive_field_odd        = 1'b0;
    drive_seg_first_pass   = 1'b1;
    drive_delay_first_pass = 1'b1;
    drive_seg_peak         = 10'h000;
    drive_seg_conf         = 4'h0;
    drive_carrier_corr     = 32'h0000_0000;
    drive_timing_corr      = 32'h0000_0000;
  endtask

  // Stop a hung run
  initial begin
    #(5ms);
    $display("FAIL: testbench timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "register port testbench timed out");
  end

  initial begin
    logic [15:0]  rdata;
    logic [15:0]  low;
    logic [15:0]  high;
    logic [95:0]  snapshot;
    bit           acked;
    int           rises;
    int           core_rises;
    int           clears;
    logic [3:0]   threshold;

    $timeformat(-9, 1, " ns", 0);
    $display("Register port testbench");

    // Let the reset synchronizers rise before asserting the resets. A
    // two-state simulator starts every flop at 0, and a flop on a gated clock
    // takes its reset value only from a falling reset edge.
    #(150ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(200ns);
    @(posedge cfg_clk);
    #(1ns);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    cfg_cycles(4);
    watch_clears = 1'b1;

    $display("Reset values");
    check_reset_values("after reset");

    $display("Read and write");
    write_and_check(ADDR_CONTROL,      16'hFFF7, 16'h0007, "CONTROL all ones");
    write_and_check(ADDR_CONTROL,      16'h0000, 16'h0007, "CONTROL zero");
    write_and_check(ADDR_CONTROL,      16'h0005, 16'h0007, "CONTROL 5");
    write_and_check(ADDR_CARRIER_GAIN, 16'hFFFF, 16'h00FF, "CARRIER_GAIN all ones");
    write_and_check(ADDR_CARRIER_GAIN, 16'h5A3C, 16'h00FF, "CARRIER_GAIN pattern");
    write_and_check(ADDR_TIMING_GAIN,  16'hFFFF, 16'h00FF, "TIMING_GAIN all ones");
    write_and_check(ADDR_TIMING_GAIN,  16'hA5C3, 16'h00FF, "TIMING_GAIN pattern");
    write_and_check(ADDR_LOCK_CFG,     16'hFFFF, 16'h000F, "LOCK_CFG all ones");
    write_and_check(ADDR_LOCK_CFG,     16'h0009, 16'h000F, "LOCK_CFG 9");
    write_and_check(ADDR_FIELD_THR,    16'hFFFF, 16'h01FF, "FIELD_THR all ones");
    write_and_check(ADDR_FIELD_THR,    16'hFE55, 16'h01FF, "FIELD_THR pattern");

    $display("Overrun clear");
    @(posedge clk);
    #(1ns);
    drive_overrun = 1'b1;
    @(posedge clk);
    #(1ns);
    drive_overrun = 1'b0;
    cfg_cycles(4);
    expect_read(ADDR_CFG_STATUS, 16'h0002, "CFG_STATUS overrun");
    expect_read(ADDR_STATUS, 16'h0034, "STATUS overrun");
    clears = clear_pulses;
    write_reg(ADDR_CONTROL, 16'h0003);
    check(clear_pulses == clears, "CONTROL write without bit 3 leaves overrun");
    check(overrun, "overrun still set");
    write_reg(ADDR_CONTROL, 16'h000E);
    check(clear_pulses == clears + 1, "CONTROL bit 3 gives one clear pulse");
    check(!overrun, "overrun cleared");
    expect_read(ADDR_CONTROL, 16'h0006, "CONTROL bit 3 reads 0");
    cfg_cycles(4);
    expect_read(ADDR_CFG_STATUS, 16'h0000, "CFG_STATUS overrun cleared");

    $display("Read-only and unlisted addresses");
    write_reg(ADDR_ID, 16'h1234);
    expect_read(ADDR_ID, 16'h5053, "ID after write");
    write_reg(ADDR_CFG_STATUS, 16'hFFFF);
    expect_read(ADDR_CFG_STATUS, 16'h0000, "CFG_STATUS after write");
    snapshot = configuration();
    write_reg(ADDR_STATUS, 16'hFFFF);
    write_reg(ADDR_SEG_PEAK, 16'hFFFF);
    write_reg(ADDR_SAMPLES_LOW, 16'hFFFF);
    write_reg(ADDR_SAMPLES_HIGH, 16'hFFFF);
    write_reg(ADDR_TIMING_CORR_HIGH, 16'hFFFF);
    expect_read(ADDR_STATUS, 16'h0030, "STATUS after write");
    expect_read(ADDR_SEG_PEAK, 16'h0000, "SEG_PEAK after write");
    foreach (UNLISTED[index]) begin
      write_reg(UNLISTED[index], 16'hFFFF);
      expect_read(UNLISTED[index], 16'h0000, $sformatf("unlisted 0x%02h", UNLISTED[index]));
    end
    check(configuration() == snapshot, "read-only and unlisted writes leave the configuration");

    $display("Status registers");
    drive_seg_lock         = 1'b1;
    drive_field_lock       = 1'b0;
    drive_field_odd        = 1'b1;
    drive_seg_first_pass   = 1'b0;
    drive_delay_first_pass = 1'b1;
    drive_seg_peak         = 10'h2A5;
    drive_seg_conf         = 4'hB;
    cfg_cycles(1);
    expect_read(ADDR_STATUS, 16'h0029, "STATUS pattern 1");
    expect_read(ADDR_SEG_PEAK, 16'h02A5, "SEG_PEAK pattern");
    expect_read(ADDR_SEG_CONF, 16'h000B, "SEG_CONF pattern");
    drive_seg_lock         = 1'b0;
    drive_field_lock       = 1'b1;
    drive_field_odd        = 1'b0;
    drive_seg_first_pass   = 1'b1;
    drive_delay_first_pass = 1'b0;
    drive_seg_peak         = 10'h35A;
    drive_seg_conf         = 4'h4;
    cfg_cycles(1);
    expect_read(ADDR_STATUS, 16'h0012, "STATUS pattern 2");
    expect_read(ADDR_SEG_PEAK, 16'h035A, "SEG_PEAK pattern 2");
    expect_read(ADDR_SEG_CONF, 16'h0004, "SEG_CONF pattern 2");

    $display("32-bit staging");
    write_reg(ADDR_CARRIER_LOW, 16'h89AB);
    check(carrier_nominal == 32'h0000_0000, "low half alone leaves CARRIER_NOMINAL");
    expect_read(ADDR_CARRIER_LOW, 16'h0000, "low read returns the live value, not the staging");
    write_reg(ADDR_CARRIER_LOW, 16'h89AB);
    write_reg(ADDR_CARRIER_HIGH, 16'h0123);
    check(carrier_nominal == 32'h0123_89AB, "high half loads CARRIER_NOMINAL");
    check(timing_nominal == 32'h2765_A284, "TIMING_NOMINAL untouched");
    expect_read(ADDR_CARRIER_LOW, 16'h89AB, "CARRIER_NOMINAL low");
    expect_read(ADDR_CARRIER_HIGH, 16'h0123, "CARRIER_NOMINAL high");
    write_reg(ADDR_TIMING_LOW, 16'h4321);
    write_reg(ADDR_TIMING_HIGH, 16'h2000);
    check(timing_nominal == 32'h2000_4321, "high half loads TIMING_NOMINAL");
    expect_read(ADDR_TIMING_LOW, 16'h4321, "TIMING_NOMINAL low");
    expect_read(ADDR_TIMING_HIGH, 16'h2000, "TIMING_NOMINAL high");
    write_reg(ADDR_CARRIER_LOW, 16'hCAFE);
    write_reg(ADDR_TIMING_HIGH, 16'h3000);
    check(timing_nominal == 32'h3000_CAFE, "staging register is shared by both pairs");
    check(carrier_nominal == 32'h0123_89AB, "CARRIER_NOMINAL keeps its value");
    write_reg(ADDR_CARRIER_HIGH, 16'hFFFF);
    check(carrier_nominal == 32'hFFFF_CAFE, "staging holds after a high write");

    $display("32-bit capture");
    drive_carrier_corr = 32'h1111_2222;
    drive_timing_corr  = 32'h3333_4444;
    cfg_cycles(1);
    expect_read(ADDR_CARRIER_CORR_LOW, 16'h2222, "CARRIER_CORR low");
    drive_carrier_corr = 32'h5555_6666;
    cfg_cycles(1);
    expect_read(ADDR_CARRIER_CORR_HIGH, 16'h1111, "CARRIER_CORR high from capture");
    expect_read(ADDR_CARRIER_CORR_HIGH, 16'h1111, "high read repeats the capture");
    expect_read(ADDR_TIMING_CORR_LOW, 16'h4444, "TIMING_CORR low");
    expect_read(ADDR_CARRIER_CORR_LOW, 16'h6666, "second low read");
    expect_read(ADDR_TIMING_CORR_HIGH, 16'h5555, "high read returns the later capture");
    expect_read(ADDR_TIMING_CORR_LOW, 16'h4444, "TIMING_CORR low again");
    expect_read(ADDR_TIMING_CORR_HIGH, 16'h3333, "TIMING_CORR high");
    expect_read(ADDR_TIMING_LOW, 16'hCAFE, "TIMING_NOMINAL low captures");
    expect_read(ADDR_CARRIER_HIGH, 16'h3000, "any high half returns the capture");
    write_reg(ADDR_CONTROL, 16'h0007);
    expect_read(ADDR_SAMPLES_HIGH, 16'h3000, "a write leaves the capture");

    $display("SAMPLES read while counting across a half boundary");
    @(posedge clk);
    #(1ns);
    drive_preset_count = 32'h0001_FF80;
    drive_preset = 1'b1;
    @(posedge clk);
    #(1ns);
    drive_preset = 1'b0;
    drive_count = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      count_before = sample_count;
      read_reg(ADDR_SAMPLES_LOW, low);
      read_reg(ADDR_SAMPLES_HIGH, high);
      count_after = sample_count;
      check({high, low} >= count_before && {high, low} <= count_after,
            $sformatf("SAMPLES 0x%04h%04h lies in [0x%0h, 0x%0h]", high, low, count_before, count_after));
    end
    check(sample_count > 32'h0002_0000, "count crossed the half boundary");
    drive_count = 1'b0;
    restore_status();

    $display("Core reset returns the configuration");
    pulse_core_reset(6);
    cfg_cycles(4);
    check_reset_values("after core reset");

    $display("Local access during core reset");
    rst_n = 1'b0;
    cfg_cycles(4);
    expect_read(ADDR_CFG_STATUS, 16'h0001, "CFG_STATUS core in reset");
    expect_read(ADDR_ID, 16'h5053, "ID during core reset");

    $display("Core access waits during core reset");
    rises      = reg_ack_rises;
    core_rises = core_ack_rises;
    clears     = clear_pulses;
    @(negedge cfg_clk);
    start_request(1'b1, ADDR_CONTROL, 16'h000F);
    cfg_cycles(20);
    check(!reg_ack, "no acknowledge while the core is in reset");
    check(core_ack_rises == core_rises, "core performs nothing in reset");
    check(!comb_on, "write not performed in reset");
    @(posedge clk);
    #(1.3ns);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge clk);
    #(1ns);
    check(core_ack, "access performed in the first cycle after the core leaves reset");
    finish_request(rdata, acked);
    check(acked, "waiting write acknowledged");
    check(comb_on && carrier_loop_on && timing_loop_on, "waiting write took effect");
    check(clear_pulses == clears + 1, "waiting write performed exactly once");
    check(core_ack_rises == core_rises + 1, "one core access for the waiting write");
    check(reg_ack_rises == rises + 1, "one acknowledge for the waiting write");
    cfg_cycles(10);
    check(clear_pulses == clears + 1 && core_ack_rises == core_rises + 1, "no repeat after the waiting write");

    $display("Core read waits during core reset");
    drive_seg_conf = 4'h7;
    rst_n = 1'b0;
    cfg_cycles(3);
    @(negedge cfg_clk);
    start_request(1'b0, ADDR_SEG_CONF, 16'h0000);
    cfg_cycles(10);
    check(!reg_ack, "no read acknowledge while the core is in reset");
    rst_n = 1'b1;
    finish_request(rdata, acked);
    check(acked, "waiting read acknowledged");
    // The read lands in the first cycle after reset, before the source shows 7
    check_value({16'h0, rdata}, 32'h0, "waiting read sees the source at its reset value");
    restore_status();

    $display("Core reset after the write, before reg_ack");
    for (int delay = 0; delay < 3; delay++) begin
      rises      = reg_ack_rises;
      core_rises = core_ack_rises;
      clears     = clear_pulses;
      @(negedge cfg_clk);
      start_request(1'b1, ADDR_CONTROL, 16'h000C);
      @(posedge core_ack);
      repeat (delay) @(posedge clk);
      #(1.5ns);
      check(!reg_ack, "reg_ack still low when the core reset is asserted");
      check(comb_on, "write performed before the core reset");
      rst_n = 1'b0;
      #(1ns);
      check(!comb_on, "core reset clears the write's effect");
      finish_request(rdata, acked);
      check(acked, "write performed before the core reset is acknowledged");
      check(reg_ack_rises == rises + 1, "acknowledged once");
      cfg_cycles(4);
      rst_n = 1'b1;
      cfg_cycles(6);
      check(core_ack_rises == core_rises + 1, "not performed again after the core reset");
      // The clear pulse leaves a cycle after the write, so the reset can cut it
      check(clear_pulses - clears <= 1, "at most one clear pulse");
      check(!comb_on && carrier_loop_on && timing_loop_on, "CONTROL at its reset value");
      expect_read(ADDR_CONTROL, 16'h0003, "CONTROL reads its reset value");
    end

    $display("Configuration reset mid-access");
    write_reg(ADDR_FIELD_THR, 16'h0055);
    write_reg(ADDR_CARRIER_GAIN, 16'h0021);
    for (int point = 0; point < 4; point++) begin
      logic [91:0]  others;
      logic [7:0]   kept_addr;
      logic [15:0]  kept_wdata;
      logic         kept_write;
      write_reg(ADDR_LOCK_CFG, 16'h0002);
      rises      = reg_ack_rises;
      core_rises = core_ack_rises;
      @(negedge cfg_clk);
      start_request(1'b1, ADDR_LOCK_CFG, 16'h000B);
      case (point)
        0: @(posedge core_req);
        1: @(posedge core_ack);
        2: @(posedge reg_ack);
        default: cfg_cycles(1);
      endcase
      #(2ns);
      others = other_configuration();
      cfg_rst_n = 1'b0;

      // The held transfer stands once the port clear has acted
      repeat (3) @(posedge cfg_clk);
      #(2ns);
      kept_addr  = held_addr;
      kept_wdata = held_wdata;
      kept_write = held_write;
      cfg_cycles(4);
      check(!reg_ack, $sformatf("reg_ack low during configuration reset (point %0d)", point));
      check(reg_ack_rises - rises <= 1, $sformatf("at most one acknowledge (point %0d)", point));
      check(core_ack_rises - core_rises <= 1, $sformatf("write performed at most once (point %0d)", point));
      check(other_configuration() == others, $sformatf("core keeps its configuration (point %0d)", point));
      check(held_addr == kept_addr && held_wdata == kept_wdata && held_write == kept_write,
            $sformatf("held transfer kept in configuration reset (point %0d)", point));
      if (core_ack_rises == core_rises) begin
        check(lock_threshold == 4'h2, $sformatf("write not performed leaves LOCK_CFG (point %0d)", point));
      end else begin
        check(lock_threshold == 4'hB, $sformatf("write performed in full (point %0d)", point));
      end
      if (point == 1 || point == 2) begin
        check(lock_threshold == 4'hB, "write performed before the configuration reset stays");
      end
      if (point == 3) begin
        check(lock_threshold == 4'h2, "write cut before the core saw the request");
      end
      reg_req = 1'b0;
      @(posedge cfg_clk);
      #(1ns);
      cfg_rst_n = 1'b1;
      cfg_cycles(4);
      check(!reg_ack, "no stray acknowledge after configuration reset");
      expect_read(ADDR_FIELD_THR, 16'h0055, "FIELD_THR kept through configuration reset");
      expect_read(ADDR_CARRIER_GAIN, 16'h0021, "CARRIER_GAIN kept through configuration reset");
    end
    check(port_in_clear == 0, "port side cleared at every edge of a configuration reset");
    check(core_in_clear == 0, "core side cleared at every edge of a configuration reset");

    $display("Request held through configuration reset");
    threshold = lock_threshold;
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    start_request(1'b1, ADDR_LOCK_CFG, 16'h000D);
    rises = reg_ack_rises;
    cfg_cycles(6);
    check(!reg_ack && reg_ack_rises == rises, "request ignored during configuration reset");
    check(lock_threshold == threshold, "ignored request not performed");
    core_rises = core_ack_rises;
    @(posedge cfg_clk);
    #(1ns);
    cfg_rst_n = 1'b1;
    finish_request(rdata, acked);
    check(acked, "held request served after configuration reset");
    check(lock_threshold == 4'hD && core_ack_rises == core_rises + 1, "held request performed once");

    $display("Access in the first cycle after configuration reset");
    for (int offset = 0; offset < 4; offset++) begin
      cfg_rst_n = 1'b0;
      cfg_cycles(5);
      rises      = reg_ack_rises;
      core_rises = core_ack_rises;
      clears     = clear_pulses;
      @(posedge cfg_clk);
      #(1ns);
      repeat (offset) #(2.3ns);
      cfg_rst_n = 1'b1;
      start_request(1'b1, ADDR_CONTROL, 16'h0008 | 16'(offset & 7));
      finish_request(rdata, acked);
      check(acked, "write after configuration reset acknowledged");
      cfg_cycles(6);
      check(clear_pulses == clears + 1 && core_ack_rises == core_rises + 1, "write after configuration reset performed once");
      check(reg_ack_rises == rises + 1, "write after configuration reset acknowledged once");
      expect_read(ADDR_CONTROL, 16'(offset & 7), "CONTROL after configuration reset");
    end
    cfg_rst_n = 1'b0;
    cfg_cycles(5);
    @(posedge cfg_clk);
    #(1ns);
    cfg_rst_n = 1'b1;
    start_request(1'b0, ADDR_ID, 16'h0000);
    finish_request(rdata, acked);
    check(acked && rdata == 16'h5053, "ID read in the first cycle after configuration reset");
    cfg_rst_n = 1'b0;
    cfg_cycles(5);
    @(posedge cfg_clk);
    #(1ns);
    cfg_rst_n = 1'b1;
    start_request(1'b0, ADDR_FIELD_THR, 16'h0000);
    finish_request(rdata, acked);
    check(acked && rdata == 16'h0055, "core read in the first cycle after configuration reset");

    $display("Access in the first cycle after core reset");
    for (int offset = 0; offset < 4; offset++) begin
      rst_n = 1'b0;
      cfg_cycles(5);
      rises      = reg_ack_rises;
      core_rises = core_ack_rises;
      clears     = clear_pulses;
      @(posedge cfg_clk);
      #(1ns);
      repeat (offset) #(2.3ns);
      rst_n = 1'b1;
      start_request(1'b1, ADDR_CONTROL, 16'h000F);
      finish_request(rdata, acked);
      check(acked, "write after core reset acknowledged");
      cfg_cycles(6);
      check(clear_pulses == clears + 1 && core_ack_rises == core_rises + 1, "write after core reset performed once");
      check(reg_ack_rises == rises + 1, "write after core reset acknowledged once");
      check(comb_on && carrier_loop_on && timing_loop_on, "write after core reset took effect");
    end
    rst_n = 1'b0;
    cfg_cycles(5);
    @(posedge cfg_clk);
    #(1ns);
    rst_n = 1'b1;
    start_request(1'b0, ADDR_TIMING_LOW, 16'h0000);
    finish_request(rdata, acked);
    check(acked && rdata == 16'hA284, "core read in the first cycle after core reset");
    expect_read(ADDR_TIMING_HIGH, 16'h2765, "capture after core reset");

    $display("Back-to-back accesses with a slow core clock");
    slow_core = 1'b1;
    cfg_cycles(4);
    core_rises = core_ack_rises;
    for (int index = 0; index < 6; index++) begin
      write_reg(ADDR_LOCK_CFG, 16'(index + 5));
      expect_read(ADDR_LOCK_CFG, 16'(index + 5), "LOCK_CFG with a slow core clock");
      expect_read(ADDR_ID, 16'h5053, "ID between slow core accesses");
    end
    check(core_ack_rises == core_rises + 12, "one core access per transfer with a slow core clock");
    slow_core = 1'b0;
    cfg_cycles(4);

    check(long_clear == 0, "overrun_clear is always a one-cycle pulse");
    check(port_in_clear == 0, "port side cleared at every edge of every configuration reset");
    check(core_in_clear == 0, "core side cleared at every edge of every configuration reset");
    check(sync_faults == 0, "configuration reset reaches each clock at its second edge");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register port testbench failed");
    end
    $finish;
  end

endmodule
