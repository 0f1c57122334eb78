// Register port

module cfg_port (
  input  logic        cfg_clk,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        core_req,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [15:0] held_wdata,
  input  logic        core_ack,
  input  logic [15:0] core_rdata,
  input  logic        core_in_reset,
  input  logic        overrun
);

  localparam logic [15:0] BLOCK_ID = 16'h5053;

  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic        ack_synced;
  logic        core_reset_synced;
  logic        overrun_synced;
  logic        idle;
  logic        local_addr;
  logic        start;
  logic        start_local;
  logic        start_core;
  logic        finish;
  logic [15:0] local_rdata;
  logic        held_clk;

  // Register the port inputs
  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      port_req   <= 1'b0;
      port_write <= 1'b0;
      port_addr  <= 8'h00;
      port_wdata <= 16'h0000;
    end else begin
      port_req   <= reg_req;
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Synchronize the core acknowledge
  // The synchronizers have no reset and follow their inputs.
  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // Synchronize the status bits
  sync_2ff u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_synced)
  );

  sync_2ff u_overrun_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (overrun),
    .q     (overrun_synced)
  );

  // Decode the handshake state
  // Idle is core_req and reg_ack both low, waiting is core_req high and done
  // is reg_ack high, so no separate state register is kept.
  assign idle        = !core_req && !reg_ack;
  assign local_addr  = port_addr[7:4] == 4'h0;
  assign start       = idle && port_req && !ack_synced && clear_n;
  assign start_local = start && local_addr;
  assign start_core  = start && !local_addr;
  assign finish      = core_req && ack_synced;

  // Select the local read data
  always_comb begin
    case (port_addr)
      8'h00:   local_rdata = BLOCK_ID;
      8'h01:   local_rdata = {14'b0, overrun_synced, core_reset_synced};
      default: local_rdata = 16'h0000;
    endcase
  end

  // Run the handshake
  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      core_req <= 1'b0;
    end else if (start_core) begin
      core_req <= 1'b1;
    end else if (finish) begin
      core_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      reg_ack <= 1'b0;
    end else if (start_local || finish) begin
      reg_ack <= 1'b1;
    end else if (!port_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Load the read data
  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      reg_rdata <= 16'h0000;
    end else if (start_local && !port_write) begin
      reg_rdata <= local_rdata;
    end else if (finish && !held_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // Gate the held transfer
  clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (start_core),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Hold the core transfer
  // These have no reset, so a configuration reset never changes what the core
  // may be sampling.
  always_ff @(posedge held_clk) begin
    held_write <= port_write;
    held_addr  <= port_addr;
    held_wdata <= port_wdata;
  end

endmodule
