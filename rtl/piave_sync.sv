// Piave-SYNC top level

module piave_sync #(
  parameter int FIELD_PHASES = 2
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,
  output logic        eq_mid,
  output logic        eq_seg_mark,
  output logic        eq_field_mark,
  output logic        eq_field_odd,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        sts_seg_lock,
  output logic        sts_field_lock,
  output logic        sts_overrun
);

  // Resets
  logic core_rst_n;
  logic cfg_rst_n_cfg;
  logic cfg_rst_n_core;

  // Input and carrier path
  logic        accept;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        overrun;
  logic        overrun_clear;
  logic [31:0] sample_count;
  logic [31:0] carrier_phase;
  logic [11:0] table_cos;
  logic [11:0] table_sin;
  logic        valid1;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic [31:0] carrier_corr;

  // Timing and interpolation
  logic        strobe1;
  logic [11:0] mu1;
  logic [31:0] timing_step;
  logic [31:0] timing_corr;
  logic        interp_valid;
  logic        interp_valid_q;
  logic [11:0] interp_i;
  logic [11:0] interp_q;

  // Sync
  logic [9:0]  position;
  logic        phase;
  logic        seg_wrap;
  logic        seg_lock;
  logic [9:0]  seg_start;
  logic [9:0]  seg_peak;
  logic [3:0]  seg_conf;
  logic        seg_first_pass;
  logic        te_valid;
  logic [24:0] te;
  logic        field_found;
  logic        field_found_odd;
  logic        field_lock;

  // Comb and delay
  logic        comb_valid;
  logic [11:0] comb_i;
  logic [11:0] comb_q;
  logic        comb_phase;
  logic [9:0]  comb_position;
  logic        delay_first_pass;

  // SRAM ports
  logic        seg_ram0_read;
  logic        seg_ram0_write;
  logic [9:0]  seg_ram0_addr;
  logic [31:0] seg_ram0_wdata;
  logic [31:0] seg_ram0_rdata;
  logic        seg_ram1_read;
  logic        seg_ram1_write;
  logic [9:0]  seg_ram1_addr;
  logic [31:0] seg_ram1_wdata;
  logic [31:0] seg_ram1_rdata;
  logic        delay_ram_read;
  logic        delay_ram_write;
  logic [9:0]  delay_ram_addr;
  logic [31:0] delay_ram_wdata_i;
  logic [31:0] delay_ram_wdata_q;
  logic [31:0] delay_ram_rdata_i;
  logic [31:0] delay_ram_rdata_q;

  // Configuration
  logic        carrier_loop_on;
  logic        timing_loop_on;
  logic        comb_on;
  logic [3:0]  carrier_kp;
  logic [3:0]  carrier_ki;
  logic [3:0]  timing_kp;
  logic [3:0]  timing_ki;
  logic [3:0]  lock_threshold;
  logic [8:0]  field_threshold;
  logic [31:0] carrier_nominal;
  logic [31:0] timing_nominal;

  // Register handshake
  logic        core_req;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        core_ack;
  logic [15:0] core_rdata;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Synchronize the configuration reset into both clocks
  // It acts only as a synchronous clear, so no request or acknowledge of the
  // register handshake changes between clock edges when it is asserted.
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

  // Input stage
  input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .overrun_clear (overrun_clear),
    .accept        (accept),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .overrun       (overrun),
    .sample_count  (sample_count)
  );

  // Carrier recovery
  carrier_nco u_carrier_nco (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (accept),
    .nominal    (carrier_nominal),
    .correction (carrier_corr),
    .phase      (carrier_phase)
  );

  sine_table u_sine_table (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (in_valid),
    .phase   (carrier_phase[31:22]),
    .cos_out (table_cos),
    .sin_out (table_sin)
  );

  derotator u_derotator (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .load     (accept),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .cos_in   (table_cos),
    .sin_in   (table_sin),
    .valid    (valid1),
    .derot_i  (derot_i),
    .derot_q  (derot_q)
  );

  pilot_loop u_pilot_loop (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .update     (valid1),
    .enable     (carrier_loop_on),
    .kp         (carrier_kp),
    .ki         (carrier_ki),
    .error      (derot_q),
    .correction (carrier_corr)
  );

  // Timing recovery and interpolation
  timing_nco u_timing_nco (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .advance (accept),
    .step    (timing_step),
    .strobe  (strobe1),
    .mu      (mu1)
  );

  farrow_interp u_farrow_i (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .shift        (accept),
    .sample_valid (valid1),
    .newest       (derot_i),
    .strobe       (strobe1),
    .mu           (mu1),
    .y_valid      (interp_valid),
    .y            (interp_i)
  );

  farrow_interp u_farrow_q (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .shift        (accept),
    .sample_valid (valid1),
    .newest       (derot_q),
    .strobe       (strobe1),
    .mu           (mu1),
    .y_valid      (interp_valid_q),
    .y            (interp_q)
  );

  timing_loop u_timing_loop (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .te_valid   (te_valid),
    .te         (te),
    .enable     (timing_loop_on),
    .kp         (timing_kp),
    .ki         (timing_ki),
    .nominal    (timing_nominal),
    .step       (timing_step),
    .correction (timing_corr)
  );

  // Segment and field sync
  seg_sync u_seg_sync (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .y_valid        (interp_valid),
    .y_i            (interp_i),
    .lock_threshold (lock_threshold),
    .position       (position),
    .phase          (phase),
    .seg_wrap       (seg_wrap),
    .seg_lock       (seg_lock),
    .seg_start      (seg_start),
    .peak           (seg_peak),
    .conf           (seg_conf),
    .first_pass     (seg_first_pass),
    .te_valid       (te_valid),
    .te             (te),
    .ram0_read      (seg_ram0_read),
    .ram0_write     (seg_ram0_write),
    .ram0_addr      (seg_ram0_addr),
    .ram0_wdata     (seg_ram0_wdata),
    .ram0_rdata     (seg_ram0_rdata),
    .ram1_read      (seg_ram1_read),
    .ram1_write     (seg_ram1_write),
    .ram1_addr      (seg_ram1_addr),
    .ram1_wdata     (seg_ram1_wdata),
    .ram1_rdata     (seg_ram1_rdata)
  );

  field_sync #(
    .FIELD_PHASES (FIELD_PHASES)
  ) u_field_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .y_valid         (interp_valid),
    .y_i             (interp_i),
    .phase           (phase),
    .seg_wrap        (seg_wrap),
    .seg_lock        (seg_lock),
    .threshold       (field_threshold),
    .field_found     (field_found),
    .field_found_odd (field_found_odd),
    .field_lock      (field_lock)
  );

  // Comb and segment delay
  ntsc_comb u_ntsc_comb (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (comb_on),
    .y_valid    (interp_valid),
    .y_i        (interp_i),
    .y_q        (interp_q),
    .phase      (phase),
    .position   (position),
    .c_valid    (comb_valid),
    .c_i        (comb_i),
    .c_q        (comb_q),
    .c_phase    (comb_phase),
    .c_position (comb_position)
  );

  seg_delay u_seg_delay (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .c_valid         (comb_valid),
    .c_i             (comb_i),
    .c_q             (comb_q),
    .c_phase         (comb_phase),
    .c_position      (comb_position),
    .seg_lock        (seg_lock),
    .seg_start       (seg_start),
    .field_found     (field_found),
    .field_found_odd (field_found_odd),
    .first_pass      (delay_first_pass),
    .ram_read        (delay_ram_read),
    .ram_write       (delay_ram_write),
    .ram_addr        (delay_ram_addr),
    .ram_wdata_i     (delay_ram_wdata_i),
    .ram_wdata_q     (delay_ram_wdata_q),
    .ram_rdata_i     (delay_ram_rdata_i),
    .ram_rdata_q     (delay_ram_rdata_q),
    .eq_valid        (eq_valid),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_mid          (eq_mid),
    .eq_seg_mark     (eq_seg_mark),
    .eq_field_mark   (eq_field_mark),
    .eq_field_odd    (eq_field_odd)
  );

  // Memories
  sram_1024x32 u_seg_ram0 (
    .clk          (clk),
    .read_enable  (seg_ram0_read),
    .write_enable (seg_ram0_write),
    .addr         (seg_ram0_addr),
    .wdata        (seg_ram0_wdata),
    .rdata        (seg_ram0_rdata)
  );

  sram_1024x32 u_seg_ram1 (
    .clk          (clk),
    .read_enable  (seg_ram1_read),
    .write_enable (seg_ram1_write),
    .addr         (seg_ram1_addr),
    .wdata        (seg_ram1_wdata),
    .rdata        (seg_ram1_rdata)
  );

  sram_1024x32 u_delay_ram_i (
    .clk          (clk),
    .read_enable  (delay_ram_read),
    .write_enable (delay_ram_write),
    .addr         (delay_ram_addr),
    .wdata        (delay_ram_wdata_i),
    .rdata        (delay_ram_rdata_i)
  );

  sram_1024x32 u_delay_ram_q (
    .clk          (clk),
    .read_enable  (delay_ram_read),
    .write_enable (delay_ram_write),
    .addr         (delay_ram_addr),
    .wdata        (delay_ram_wdata_q),
    .rdata        (delay_ram_rdata_q)
  );

  // Register port and bank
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
    .field_odd         (eq_field_odd),
    .seg_first_pass    (seg_first_pass),
    .delay_first_pass  (delay_first_pass),
    .seg_peak          (seg_peak),
    .seg_conf          (seg_conf),
    .sample_count      (sample_count),
    .carrier_corr      (carrier_corr),
    .timing_corr       (timing_corr)
  );

  // Status outputs come straight from their registers
  assign sts_seg_lock   = seg_lock;
  assign sts_field_lock = field_lock;
  assign sts_overrun    = overrun;

  // Scan chains are stitched after placement
  assign scan_out = 9'b0;

endmodule
