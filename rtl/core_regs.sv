// Core register bank

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_clear_n,
  input  logic        scan_en,
  input  logic        core_req,
  input  logic        held_write,
  input  logic [7:0]  held_addr,
  input  logic [15:0] held_wdata,
  output logic        core_ack,
  output logic [15:0] core_rdata,
  output logic        carrier_loop_on,
  output logic        timing_loop_on,
  output logic        comb_on,
  output logic        overrun_clear,
  output logic [3:0]  carrier_kp,
  output logic [3:0]  carrier_ki,
  output logic [3:0]  timing_kp,
  output logic [3:0]  timing_ki,
  output logic [3:0]  lock_threshold,
  output logic [8:0]  field_threshold,
  output logic [31:0] carrier_nominal,
  output logic [31:0] timing_nominal,
  input  logic        seg_lock,
  input  logic        field_lock,
  input  logic        overrun,
  input  logic        field_odd,
  input  logic        seg_first_pass,
  input  logic        delay_first_pass,
  input  logic [9:0]  seg_peak,
  input  logic [3:0]  seg_conf,
  input  logic [31:0] sample_count,
  input  logic [31:0] carrier_corr,
  input  logic [31:0] timing_corr
);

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

  logic        request_synced;
  logic        access;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] staging;
  logic [15:0] capture;
  logic [15:0] read_value;
  logic        capture_load;
  logic [15:0] capture_value;
  logic        bank_clk;

  // Synchronize the port request
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_req),
    .q     (request_synced)
  );

  // Perform one access per request
  // An access waits while the core is in reset, so it is neither lost nor
  // cleared by the reset before it is performed.
  assign access       = request_synced && !core_ack && rst_n && handshake_clear_n;
  assign write_strobe = access && held_write;
  assign read_strobe  = access && !held_write;

  // Acknowledge the access
  always_ff @(posedge clk) begin
    if (!handshake_clear_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request_synced) begin
      core_ack <= 1'b0;
    end
  end

  // Gate the bank on the write strobe
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Write the configuration
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_loop_on <= 1'b1;
      timing_loop_on  <= 1'b1;
      comb_on         <= 1'b0;
      carrier_kp      <= 4'hE;
      carrier_ki      <= 4'h6;
      timing_kp       <= 4'h3;
      timing_ki       <= 4'h6;
      lock_threshold  <= 4'h4;
      field_threshold <= 9'h1C0;
      carrier_nominal <= 32'h0000_0000;
      timing_nominal  <= 32'h2765_A284;
    end else begin
      case (held_addr)
        ADDR_CONTROL: begin
          carrier_loop_on <= held_wdata[0];
          timing_loop_on  <= held_wdata[1];
          comb_on         <= held_wdata[2];
        end
        ADDR_CARRIER_GAIN: begin
          carrier_kp <= held_wdata[3:0];
          carrier_ki <= held_wdata[7:4];
        end
        ADDR_TIMING_GAIN: begin
          timing_kp <= held_wdata[3:0];
          timing_ki <= held_wdata[7:4];
        end
        ADDR_LOCK_CFG: begin
          lock_threshold <= held_wdata[3:0];
        end
        ADDR_FIELD_THR: begin
          field_threshold <= held_wdata[8:0];
        end
        ADDR_CARRIER_HIGH: begin
          carrier_nominal <= {held_wdata, staging};
        end
        ADDR_TIMING_HIGH: begin
          timing_nominal <= {held_wdata, staging};
        end
        default: begin
        end
      endcase
    end
  end

  // Stage the low half
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 16'h0000;
    end else if (held_addr == ADDR_CARRIER_LOW || held_addr == ADDR_TIMING_LOW) begin
      staging <= held_wdata;
    end
  end

  // Pulse the overrun clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_clear <= 1'b0;
    end else begin
      overrun_clear <= write_strobe && held_addr == ADDR_CONTROL && held_wdata[3];
    end
  end

  // Select the read data
  always_comb begin
    case (held_addr)
      ADDR_CONTROL:           read_value = {13'b0, comb_on, timing_loop_on, carrier_loop_on};
      ADDR_CARRIER_GAIN:      read_value = {8'b0, carrier_ki, carrier_kp};
      ADDR_TIMING_GAIN:       read_value = {8'b0, timing_ki, timing_kp};
      ADDR_LOCK_CFG:          read_value = {12'b0, lock_threshold};
      ADDR_FIELD_THR:         read_value = {7'b0, field_threshold};
      ADDR_CARRIER_LOW:       read_value = carrier_nominal[15:0];
      ADDR_CARRIER_HIGH:      read_value = capture;
      ADDR_TIMING_LOW:        read_value = timing_nominal[15:0];
      ADDR_TIMING_HIGH:       read_value = capture;
      ADDR_STATUS:            read_value = {10'b0, delay_first_pass, seg_first_pass, field_odd, overrun, field_lock, seg_lock};
      ADDR_SEG_PEAK:          read_value = {6'b0, seg_peak};
      ADDR_SEG_CONF:          read_value = {12'b0, seg_conf};
      ADDR_SAMPLES_LOW:       read_value = sample_count[15:0];
      ADDR_SAMPLES_HIGH:      read_value = capture;
      ADDR_CARRIER_CORR_LOW:  read_value = carrier_corr[15:0];
      ADDR_CARRIER_CORR_HIGH: read_value = capture;
      ADDR_TIMING_CORR_LOW:   read_value = timing_corr[15:0];
      ADDR_TIMING_CORR_HIGH:  read_value = capture;
      default:                read_value = 16'h0000;
    endcase
  end

  // Select the high half to capture
  always_comb begin
    capture_load  = 1'b1;
    capture_value = 16'h0000;
    case (held_addr)
      ADDR_CARRIER_LOW:      capture_value = carrier_nominal[31:16];
      ADDR_TIMING_LOW:       capture_value = timing_nominal[31:16];
      ADDR_SAMPLES_LOW:      capture_value = sample_count[31:16];
      ADDR_CARRIER_CORR_LOW: capture_value = carrier_corr[31:16];
      ADDR_TIMING_CORR_LOW:  capture_value = timing_corr[31:16];
      default:               capture_load  = 1'b0;
    endcase
  end

  // Capture the high half on a low-half read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 16'h0000;
    end else if (read_strobe && capture_load) begin
      capture <= capture_value;
    end
  end

  // Hold the read data for the port
  always_ff @(posedge clk) begin
    if (!handshake_clear_n) begin
      core_rdata <= 16'h0000;
    end else if (read_strobe) begin
      core_rdata <= read_value;
    end
  end

endmodule
