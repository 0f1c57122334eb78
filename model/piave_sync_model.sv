// Piave-SYNC reference model

package piave_sync_model_pkg;

  function automatic longint rshift(longint x, int k);
    if (k == 0)
      return x;
    return (x + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -high - 1;
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint clamp(longint x, longint low, longint high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  // Segment-sync read-modify-write in flight
  typedef struct {
    bit valid;
    bit phase;
    int address;
    int corr;
    bit first_pass;
  } seg_access_t;

  // Segment-delay read-modify-write in flight
  typedef struct {
    bit        valid;
    int        address;
    bit        segment_start;
    bit        first_pass;
    bit [31:0] word[2];
  } delay_access_t;

  // Every clk register cleared by the core reset
  typedef struct {
    // Input stage
    bit        valid0;
    int        sample_i;
    int        sample_q;
    bit        accepted_last;
    bit        overrun;
    bit        overrun_clear;
    bit [31:0] sample_count;

    // Carrier NCO and sine table
    bit [31:0] carrier_phase;
    int        table_cos;
    int        table_sin;

    // Derotator, index 0 is I and 1 is Q
    bit valid1;
    int derot[2];

    // Pilot loop
    int carrier_integ;
    int carrier_corr;

    // Timing NCO
    bit [31:0] distance;
    bit        strobe1;
    int        mu1;

    // Interpolator
    int window1[2];
    int window2[2];
    int window3[2];
    bit strobe2;
    bit strobe3;
    bit strobe4;
    bit strobe5;
    int mu2;
    int mu3;
    int mu4;
    int c0[2];
    int c1[2];
    int c2[2];
    int c3[2];
    int v3[2];
    int v4[2];
    int y[2];

    // Timing loop
    int        timing_integ;
    int        timing_corr;
    bit [31:0] step;

    // Stream position and segment sync
    bit          phase;
    int          position;
    int          seg_history[2][3];
    bit          seg_first_pass;
    seg_access_t seg_read;
    seg_access_t seg_pin;
    bit [31:0]   seg_pin_word;
    int          tracker_value;
    int          tracker_position;
    int          peak;
    int          conf;
    bit          seg_lock;
    int          te_before;
    bit          te_before_first;
    int          te_at;
    bit          te_at_first;
    bit          te_valid;
    int          te;

    // Field sync
    bit [510:0] field_sr[2];
    bit         field_shifted[2];
    bit         count_valid[2][3];
    int         count[2][3];
    bit         field_detect[2];
    bit         field_busy;
    bit         field_phase;
    int         field_samples;
    bit         field_check;
    bit         field_found;
    bit         field_found_odd;
    bit         field_lock;
    int         field_segments;

    // NTSC comb
    int comb_history[2][2][12];
    bit c_valid;
    int c[2];
    bit c_phase;
    int c_position;

    // Segment delay
    int            held0[2];
    bit            delay_first_pass;
    delay_access_t delay_read;
    delay_access_t delay_pin;
    bit [31:0]     delay_pin_word[2];
    bit [3:0]      delay_second;
    bit            field_pending;
    bit            field_parity;
    bit            eq_valid;
    bit [11:0]     eq_i;
    bit [11:0]     eq_q;
    bit            eq_mid;
    bit            eq_seg_mark;
    bit            eq_field_mark;
    bit            eq_field_odd;

    // Register bank
    bit [2:0]  control;
    bit [7:0]  carrier_gain;
    bit [7:0]  timing_gain;
    bit [3:0]  lock_threshold;
    bit [8:0]  field_threshold;
    bit [31:0] carrier_nominal;
    bit [31:0] timing_nominal;
    bit [15:0] staging;
    bit [15:0] capture;
  } core_state_t;

  typedef enum bit [1:0] {PORT_IDLE, PORT_WAITING, PORT_DONE} port_state_t;

  class piave_sync_model;
    bit        eq_valid;
    bit [11:0] eq_i, eq_q;
    bit        eq_mid, eq_seg_mark, eq_field_mark, eq_field_odd;
    bit        sts_seg_lock, sts_field_lock, sts_overrun;
    bit        reg_ack;
    bit [15:0] reg_rdata;

    // Core registers before and after the current clk edge
    core_state_t q;
    core_state_t d;
    local core_state_t cleared;

    // Memories, never cleared
    bit [31:0] seg_ram[2][1024];
    bit [31:0] delay_ram[2][1024];
    bit [31:0] seg_ram_out[2];
    bit [31:0] delay_ram_out[2];

    // Reset pins and synchronizers
    bit       rst_pin;
    bit       cfg_rst_pin;
    bit [1:0] core_reset_sync;
    bit [1:0] cfg_reset_core_sync;
    bit [1:0] cfg_reset_port_sync;

    // Core side of the register handshake
    bit [1:0]  request_sync;
    bit        core_ack;
    bit [15:0] core_rdata;

    // Port side in cfg_clk
    port_state_t port_state;
    bit          port_request;
    bit          port_write;
    bit [7:0]    port_address;
    bit [15:0]   port_wdata;
    bit          held_write;
    bit [7:0]    held_address;
    bit [15:0]   held_wdata;
    bit          core_req;
    bit [1:0]    ack_sync;
    bit [1:0]    reset_state_sync;
    bit [1:0]    overrun_sync;

    // Signals of the current clk edge
    bit accept;

    // clk edge count, and the edge of the last access that the core performed
    longint clk_edges;
    longint access_edge;

    int         searched_phases;
    int         sine_rom[256];
    bit [510:0] pn511_pattern;
    bit [62:0]  pn63_pattern;

    function new(int field_phases = 2);
      searched_phases = (field_phases == 1) ? 1 : 2;
      build_tables();
      rst_pin = 0;
      cfg_rst_pin = 0;
      reset_core();
      cfg_reset_port_sync = 2'b00;
      cfg_reset_core_sync = 2'b00;
      ack_sync = 0;
      reset_state_sync = 0;
      overrun_sync = 0;
      request_sync = 0;
      clear_port();
      clear_handshake();
      drive_outputs();
    endfunction

    function void build_tables();
      bit       pn511[511];
      bit       pn63[63];
      bit       pn511_start[9] = '{0, 1, 0, 0, 0, 0, 0, 0, 0};
      bit       pn63_start[6] = '{1, 0, 0, 1, 1, 1};

      // Fill quarter-wave table
      for (int n = 0; n < 256; n++)
        sine_rom[n] = $rtoi($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (n + 0.5) / 1024.0) + 0.5));

      // Generate PN511 and PN63
      for (int n = 0; n < 9; n++)
        pn511[n] = pn511_start[n];
      for (int n = 0; n + 9 < 511; n++)
        pn511[n + 9] = pn511[n + 7] ^ pn511[n + 6] ^ pn511[n + 4] ^ pn511[n + 3] ^ pn511[n + 1] ^ pn511[n];
      for (int n = 0; n < 6; n++)
        pn63[n] = pn63_start[n];
      for (int n = 0; n + 6 < 63; n++)
        pn63[n + 6] = pn63[n + 1] ^ pn63[n];

      // Align with the shift registers, oldest symbol in the top bit
      for (int i = 0; i < 511; i++)
        pn511_pattern[i] = pn511[510 - i];
      for (int i = 0; i < 63; i++)
        pn63_pattern[i] = pn63[62 - i];
    endfunction

    function void reset_core();
      core_reset_sync = 2'b00;
      q = cleared;
      q.distance = 32'h2000_0000;
      q.seg_first_pass = 1;
      q.delay_first_pass = 1;
      q.control = 3'b011;
      q.carrier_gain = 8'h6E;
      q.timing_gain = 8'h63;
      q.lock_threshold = 4'h4;
      q.field_threshold = 9'h1C0;
      q.timing_nominal = 32'h2765_A284;
      d = q;
    endfunction

    // Held address, data and write flag keep their values
    function void clear_port();
      port_state = PORT_IDLE;
      port_request = 0;
      port_write = 0;
      port_address = 0;
      port_wdata = 0;
      core_req = 0;
      reg_ack = 0;
      reg_rdata = 0;
    endfunction

    function void clear_handshake();
      core_ack = 0;
      core_rdata = 0;
    endfunction

    // Only the core reset acts between edges. The configuration reset is
    // sampled at the edges of each clock.
    function void set_resets(bit rst_n, bit cfg_rst_n);
      rst_pin = rst_n;
      cfg_rst_pin = cfg_rst_n;
      if (!rst_n)
        reset_core();
      drive_outputs();
    endfunction

    function void clk_edge(bit in_valid, bit [9:0] in_i, bit [9:0] in_q);
      bit core_running;
      bit handshake_running;
      core_running = core_reset_sync[1];
      handshake_running = cfg_reset_core_sync[1];
      clk_edges++;
      d = q;
      accept = 0;
      d.overrun_clear = 0;

      // Decode the register access; its overrun clear is a pulse that acts
      // one cycle later.
      register_access(core_running, handshake_running);

      if (core_running) begin
        input_stage(in_valid, in_i, in_q);
        carrier_nco(in_valid);
        derotator();
        pilot_loop();
        timing_nco();
        interpolator();
        timing_loop();
        segment_sync();
        field_sync();
        ntsc_comb();
        segment_delay();
        q = d;
      end

      // Step the synchronizers of rst_n and cfg_rst_n
      core_reset_sync = {core_reset_sync[0], rst_pin};
      cfg_reset_core_sync = {cfg_reset_core_sync[0], cfg_rst_pin};
      drive_outputs();
    endfunction

    function void cfg_edge(bit reg_req, bit reg_write, bit [7:0] reg_addr, bit [15:0] reg_wdata);
      if (cfg_reset_port_sync[1]) begin
        port_access();

        // Register port pins
        port_request = reg_req;
        port_write = reg_write;
        port_address = reg_addr;
        port_wdata = reg_wdata;
      end else begin
        clear_port();
      end

      // Synchronize core state and cfg_rst_n into cfg_clk
      ack_sync = {ack_sync[0], core_ack};
      reset_state_sync = {reset_state_sync[0], !core_reset_sync[1]};
      overrun_sync = {overrun_sync[0], q.overrun};
      cfg_reset_port_sync = {cfg_reset_port_sync[0], cfg_rst_pin};
      drive_outputs();
    endfunction

    function void drive_outputs();
      eq_valid = q.eq_valid;
      eq_i = q.eq_i;
      eq_q = q.eq_q;
      eq_mid = q.eq_mid;
      eq_seg_mark = q.eq_seg_mark;
      eq_field_mark = q.eq_field_mark;
      eq_field_odd = q.eq_field_odd;
      sts_seg_lock = q.seg_lock;
      sts_field_lock = q.field_lock;
      sts_overrun = q.overrun;
    endfunction

    function void input_stage(bit in_valid, bit [9:0] in_i, bit [9:0] in_q);
      accept = q.valid0 && !q.accepted_last;
      d.valid0 = in_valid;
      d.accepted_last = accept;

      // Load the sample
      if (in_valid) begin
        d.sample_i = int'($signed(in_i));
        d.sample_q = int'($signed(in_q));
      end

      // Flag dropped samples, overrun wins over a clear
      if (q.valid0 && !accept)
        d.overrun = 1;
      else if (q.overrun_clear)
        d.overrun = 0;

      if (accept)
        d.sample_count = q.sample_count + 32'd1;
    endfunction

    function void carrier_nco(bit in_valid);
      bit [9:0] angle;
      int       index;

      if (accept)
        d.carrier_phase = q.carrier_phase + q.carrier_nominal + 32'(q.carrier_corr);

      // Look up cos and sin by quadrant
      if (in_valid) begin
        angle = q.carrier_phase[31:22];
        index = int'(angle[7:0]);
        case (angle[9:8])
          2'd0: begin
            d.table_sin = sine_rom[index];
            d.table_cos = sine_rom[255 - index];
          end
          2'd1: begin
            d.table_sin = sine_rom[255 - index];
            d.table_cos = -sine_rom[index];
          end
          2'd2: begin
            d.table_sin = -sine_rom[index];
            d.table_cos = -sine_rom[255 - index];
          end
          default: begin
            d.table_sin = -sine_rom[255 - index];
            d.table_cos = sine_rom[index];
          end
        endcase
      end
    endfunction

    function void derotator();
      longint real_part;
      longint imag_part;

      d.valid1 = accept;
      if (accept) begin
        real_part = longint'(q.sample_i) * q.table_cos + longint'(q.sample_q) * q.table_sin;
        imag_part = longint'(q.sample_q) * q.table_cos - longint'(q.sample_i) * q.table_sin;
        d.derot[0] = int'(sat(rshift(real_part, 9), 12));
        d.derot[1] = int'(sat(rshift(imag_part, 9), 12));
      end
    endfunction

    function void pilot_loop();
      longint error;
      longint integ;

      if (!q.control[0]) begin
        d.carrier_integ = 0;
        d.carrier_corr = 0;
      end else if (q.valid1) begin
        error = longint'(q.derot[1]);
        integ = sat(longint'(q.carrier_integ) + (error <<< q.carrier_gain[7:4]), 32);
        d.carrier_integ = int'(integ);
        d.carrier_corr = int'(sat(integ + (error <<< q.carrier_gain[3:0]), 32));
      end
    endfunction

    function void timing_nco();
      bit [31:0] reduced;

      if (accept) begin
        reduced = q.distance - 32'h1000_0000;
        if (reduced < 32'h1000_0000) begin
          d.strobe1 = 1;
          d.mu1 = int'(reduced[27:16]);
          d.distance = reduced + q.step;
        end else begin
          d.strobe1 = 0;
          d.distance = reduced;
        end
      end
    endfunction

    function void interpolator();
      int w0;
      int w1;
      int w2;
      int w3;
      int s1;
      int s2;
      int s3;

      // Shift the window behind the derotator
      if (accept) begin
        d.window1 = q.derot;
        d.window2 = q.window1;
        d.window3 = q.window2;
      end

      d.strobe2 = q.valid1 && q.strobe1;
      d.strobe3 = q.strobe2;
      d.strobe4 = q.strobe3;
      d.strobe5 = q.strobe4;

      for (int ch = 0; ch < 2; ch++) begin
        // Farrow coefficients
        if (q.valid1 && q.strobe1) begin
          w0 = q.derot[ch];
          w1 = q.window1[ch];
          w2 = q.window2[ch];
          w3 = q.window3[ch];
          s1 = -2 * w3 - 3 * w2 + 6 * w1 - w0;
          s2 = w3 - 2 * w2 + w1;
          s3 = -w3 + 3 * w2 - 3 * w1 + w0;
          d.c0[ch] = w2 * 16;
          d.c1[ch] = int'(rshift(longint'(s1) * 2731, 10));
          d.c2[ch] = s2 * 8;
          d.c3[ch] = int'(rshift(longint'(s3) * 2731, 10));
        end

        // Horner stages
        if (q.strobe2)
          d.v3[ch] = int'((longint'(q.c3[ch]) * q.mu2 + (longint'(q.c2[ch]) <<< 12) + 2048) >>> 12);
        if (q.strobe3)
          d.v4[ch] = int'((longint'(q.v3[ch]) * q.mu3 + (longint'(q.c1[ch]) <<< 12) + 2048) >>> 12);
        if (q.strobe4)
          d.y[ch] = int'(sat((longint'(q.v4[ch]) * q.mu4 + (longint'(q.c0[ch]) <<< 12) + 32768) >>> 16, 12));
      end

      if (q.valid1 && q.strobe1)
        d.mu2 = q.mu1;
      if (q.strobe2)
        d.mu3 = q.mu2;
      if (q.strobe3)
        d.mu4 = q.mu3;
    endfunction

    function void timing_loop();
      longint integ;

      if (!q.control[1]) begin
        d.timing_integ = 0;
        d.timing_corr = 0;
      end else if (q.te_valid) begin
        integ = sat(longint'(q.timing_integ) + rshift(longint'(q.te), int'(q.timing_gain[7:4])), 32);
        d.timing_integ = int'(integ);
        d.timing_corr = int'(sat(integ + rshift(longint'(q.te), int'(q.timing_gain[3:0])), 32));
      end

      d.step = 32'(clamp(longint'(q.timing_nominal) - longint'(q.timing_corr), 64'h2000_0000, 64'h7FFF_FFFF));
    endfunction

    function int seg_start();
      return (q.peak + 829) % 832;
    endfunction

    function void segment_sync();
      bit y_valid;
      bit h;
      int j;
      int r;
      int a;
      int confidence;
      int before_position;
      bit hit_before;
      bit hit_at;
      bit last_write;

      y_valid = q.strobe5;
      h = q.phase;
      j = q.position;

      // Advance stream position
      if (y_valid) begin
        d.phase = !q.phase;
        if (q.phase)
          d.position = (q.position == 831) ? 0 : q.position + 1;
      end

      // Register read data at the macro pins
      d.seg_pin = q.seg_read;
      if (q.seg_read.valid)
        d.seg_pin_word = seg_ram_out[q.seg_read.phase];

      // Start the read and correlate
      d.seg_read.valid = y_valid;
      if (y_valid) begin
        d.seg_read.phase = h;
        d.seg_read.address = j;
        d.seg_read.corr = q.seg_history[h][2] - q.seg_history[h][1] - q.seg_history[h][0] + q.y[0];
        d.seg_read.first_pass = q.seg_first_pass;
        d.seg_history[h][0] = q.y[0];
        d.seg_history[h][1] = q.seg_history[h][0];
        d.seg_history[h][2] = q.seg_history[h][1];
        seg_ram_out[h] = seg_ram[h][j];
        if (h && j == 831)
          d.seg_first_pass = 0;
      end

      // Integrate and write back
      d.te_valid = 0;
      if (q.seg_pin.valid) begin
        r = q.seg_pin.first_pass ? 0 : int'($signed(q.seg_pin_word[23:0]));
        a = int'(sat(longint'(r) + longint'(q.seg_pin.corr) - rshift(longint'(r), 4), 24));
        seg_ram[q.seg_pin.phase][q.seg_pin.address] = {8'b0, a[23:0]};

        if (!q.seg_pin.phase) begin
          // Evaluate the tracker at the segment start
          if (q.seg_pin.address == 0) begin
            if (!q.seg_pin.first_pass) begin
              if (q.tracker_position == q.peak) begin
                confidence = (q.conf == 15) ? 15 : q.conf + 1;
              end else begin
                confidence = (q.conf < 2) ? 0 : q.conf - 2;
                d.peak = q.tracker_position;
              end
              d.conf = confidence;
              d.seg_lock = confidence >= int'(q.lock_threshold);
            end
            d.tracker_value = a;
            d.tracker_position = 0;
          end else if (a > q.tracker_value) begin
            d.tracker_value = a;
            d.tracker_position = q.seg_pin.address;
          end
        end else begin
          // Capture A1 either side of the peak for the timing error
          before_position = (q.peak == 0) ? 831 : q.peak - 1;
          hit_before = q.seg_pin.address == before_position;
          hit_at = q.seg_pin.address == q.peak;
          if (hit_before) begin
            d.te_before = a;
            d.te_before_first = q.seg_pin.first_pass;
          end
          if (hit_at) begin
            d.te_at = a;
            d.te_at_first = q.seg_pin.first_pass;
          end
          last_write = (q.peak == 0) ? hit_before : hit_at;
          if (last_write) begin
            d.te = d.te_before - d.te_at;
            d.te_valid = q.seg_lock && !d.te_before_first && !d.te_at_first;
          end
        end
      end
    endfunction

    function int pn511_matches(bit [510:0] bits);
      return 511 - $countones(bits ^ pn511_pattern);
    endfunction

    function int pn63_matches(bit [62:0] bits);
      return 63 - $countones(bits ^ pn63_pattern);
    endfunction

    function void field_sync();
      bit y_valid;
      bit decision;
      int middle_matches;

      y_valid = q.strobe5;
      decision = q.y[0] >= 0;

      // Shift, count and detect per searched phase
      for (int h = 0; h < searched_phases; h++) begin
        d.field_shifted[h] = y_valid && q.phase == h[0];
        if (d.field_shifted[h])
          d.field_sr[h] = {q.field_sr[h][509:0], decision};

        d.count_valid[h][0] = q.field_shifted[h];
        if (q.field_shifted[h])
          d.count[h][0] = pn511_matches(q.field_sr[h]);
        for (int stage = 1; stage < 3; stage++) begin
          d.count_valid[h][stage] = q.count_valid[h][stage - 1];
          d.count[h][stage] = q.count[h][stage - 1];
        end

        d.field_detect[h] = q.count_valid[h][2] && q.count[h][2] >= int'(q.field_threshold);
      end

      // Lose field lock with segment lock or after 314 segments
      if (!q.seg_lock)
        d.field_lock = 0;
      if (y_valid && q.phase && q.position == 831) begin
        d.field_segments = (q.field_segments >= 313) ? 314 : q.field_segments + 1;
        if (q.field_segments >= 313)
          d.field_lock = 0;
      end

      // Start on a detection while idle
      if (!q.field_busy) begin
        if (q.field_detect[0] || q.field_detect[1]) begin
          d.field_busy = 1;
          d.field_phase = !q.field_detect[0];
          d.field_samples = 0;
        end
      end else if (y_valid && q.phase == q.field_phase && !q.field_check) begin
        d.field_samples = q.field_samples + 1;
        if (q.field_samples == 125)
          d.field_check = 1;
      end

      // Check the middle PN63 in the cycle after the 126th sample
      d.field_found = 0;
      if (q.field_check) begin
        middle_matches = pn63_matches(q.field_sr[q.field_phase][62:0]);
        d.field_found = 1;
        d.field_found_odd = middle_matches >= 32;
        if (q.seg_lock)
          d.field_lock = 1;
        d.field_segments = 0;
        d.field_busy = 0;
        d.field_check = 0;
      end
    endfunction

    function void ntsc_comb();
      int x;
      int x12;
      bit h;

      // Load the comb output in the sample's own cycle
      d.c_valid = q.strobe5;
      if (q.strobe5) begin
        h = q.phase;
        for (int ch = 0; ch < 2; ch++) begin
          x = q.y[ch];
          x12 = q.comb_history[ch][h][11];
          d.c[ch] = q.control[2] ? int'(sat(longint'(x) - longint'(x12), 12)) : x;
          d.comb_history[ch][h][0] = x;
          for (int age = 1; age < 12; age++)
            d.comb_history[ch][h][age] = q.comb_history[ch][h][age - 1];
        end
        d.c_phase = h;
        d.c_position = q.position;
      end
    endfunction

    function void segment_delay();
      bit mark;
      bit field_mark;
      int j;

      j = q.c_position;

      // Hold the phase-0 sample
      if (q.c_valid && !q.c_phase)
        d.held0 = q.c;

      // Register read data at the macro pins
      d.delay_pin = q.delay_read;
      if (q.delay_read.valid)
        d.delay_pin_word = delay_ram_out;

      // Start the read for a phase-1 sample
      d.delay_read.valid = q.c_valid && q.c_phase;
      if (d.delay_read.valid) begin
        mark = q.seg_lock && j == seg_start();
        d.delay_read.address = j;
        d.delay_read.segment_start = j == seg_start();
        d.delay_read.first_pass = q.delay_first_pass;
        for (int ch = 0; ch < 2; ch++) begin
          d.delay_read.word[ch] = {7'b0, mark, q.c[ch][11:0], q.held0[ch][11:0]};
          delay_ram_out[ch] = delay_ram[ch][j];
        end
        if (j == 831)
          d.delay_first_pass = 0;
      end

      // Write the new word and send the old one
      d.eq_valid = 0;
      d.eq_mid = 0;
      d.eq_seg_mark = 0;
      d.eq_field_mark = 0;
      d.delay_second = {q.delay_second[2:0], q.delay_pin.valid && !q.delay_pin.first_pass};
      if (q.delay_pin.valid) begin
        for (int ch = 0; ch < 2; ch++)
          delay_ram[ch][q.delay_pin.address] = q.delay_pin.word[ch];
        if (!q.delay_pin.first_pass) begin
          field_mark = q.delay_pin_word[0][24] && q.field_pending;
          d.eq_valid = 1;
          d.eq_i = q.delay_pin_word[0][11:0];
          d.eq_q = q.delay_pin_word[1][11:0];
          d.eq_seg_mark = q.delay_pin_word[0][24];
          d.eq_field_mark = field_mark;
          if (field_mark)
            d.eq_field_odd = q.field_parity;
        end

        // Drop the found field at every segment-start readout
        if (q.delay_pin.segment_start)
          d.field_pending = 0;
      end
      // Send the mid-symbol sample four cycles after the symbol sample
      if (q.delay_second[3]) begin
        d.eq_valid = 1;
        d.eq_mid = 1;
        d.eq_i = q.delay_pin_word[0][23:12];
        d.eq_q = q.delay_pin_word[1][23:12];
      end

      // A new field sync keeps the flag set
      if (q.field_found) begin
        d.field_pending = 1;
        d.field_parity = q.field_found_odd;
      end
    endfunction

    function bit [15:0] read_register(bit [7:0] address);
      case (address)
        8'h10: return {13'b0, q.control};
        8'h11: return {8'b0, q.carrier_gain};
        8'h12: return {8'b0, q.timing_gain};
        8'h13: return {12'b0, q.lock_threshold};
        8'h14: return {7'b0, q.field_threshold};
        8'h18: begin
          d.capture = q.carrier_nominal[31:16];
          return q.carrier_nominal[15:0];
        end
        8'h1A: begin
          d.capture = q.timing_nominal[31:16];
          return q.timing_nominal[15:0];
        end
        8'h20: return {10'b0, q.delay_first_pass, q.seg_first_pass, q.eq_field_odd, q.overrun, q.field_lock, q.seg_lock};
        8'h21: return 16'(q.peak);
        8'h22: return 16'(q.conf);
        8'h24: begin
          d.capture = q.sample_count[31:16];
          return q.sample_count[15:0];
        end
        8'h26: begin
          d.capture = q.carrier_corr[31:16];
          return q.carrier_corr[15:0];
        end
        8'h28: begin
          d.capture = q.timing_corr[31:16];
          return q.timing_corr[15:0];
        end
        8'h19, 8'h1B, 8'h25, 8'h27, 8'h29: return q.capture;
        default: return 16'h0000;
      endcase
    endfunction

    function void write_register(bit [7:0] address, bit [15:0] data);
      case (address)
        8'h10: begin
          d.control = data[2:0];
          d.overrun_clear = data[3];
        end
        8'h11: d.carrier_gain = data[7:0];
        8'h12: d.timing_gain = data[7:0];
        8'h13: d.lock_threshold = data[3:0];
        8'h14: d.field_threshold = data[8:0];
        8'h18, 8'h1A: d.staging = data;
        8'h19: d.carrier_nominal = {data, q.staging};
        8'h1B: d.timing_nominal = {data, q.staging};
        default: ;
      endcase
    endfunction

    // Core side of the handshake
    function void register_access(bit core_running, bit handshake_running);
      if (!handshake_running) begin
        clear_handshake();
      end else if (request_sync[1] && !core_ack && core_running) begin
        if (held_write)
          write_register(held_address, held_wdata);
        else
          core_rdata = read_register(held_address);
        core_ack = 1;
        access_edge = clk_edges;
      end else if (!request_sync[1]) begin
        core_ack = 0;
      end

      request_sync = {request_sync[0], core_req};
    endfunction

    // Port side of the handshake
    function void port_access();
      case (port_state)
        PORT_IDLE: begin
          if (port_request && !ack_sync[1]) begin
            if (port_address < 8'h10) begin
              if (!port_write)
                reg_rdata = local_register(port_address);
              reg_ack = 1;
              port_state = PORT_DONE;
            end else begin
              held_write = port_write;
              held_address = port_address;
              held_wdata = port_wdata;
              core_req = 1;
              port_state = PORT_WAITING;
            end
          end
        end
        PORT_WAITING: begin
          if (ack_sync[1]) begin
            if (!held_write)
              reg_rdata = core_rdata;
            reg_ack = 1;
            core_req = 0;
            port_state = PORT_DONE;
          end
        end
        default: begin
          if (!port_request) begin
            reg_ack = 0;
            port_state = PORT_IDLE;
          end
        end
      endcase
    endfunction

    function bit [15:0] local_register(bit [7:0] address);
      case (address)
        8'h00: return 16'h5053;
        8'h01: return {14'b0, overrun_sync[1], reset_state_sync[1]};
        default: return 16'h0000;
      endcase
    endfunction
  endclass

endpackage
