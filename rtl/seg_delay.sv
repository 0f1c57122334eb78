// One-segment output delay

module seg_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        c_valid,
  input  logic [11:0] c_i,
  input  logic [11:0] c_q,
  input  logic        c_phase,
  input  logic [9:0]  c_position,
  input  logic        seg_lock,
  input  logic [9:0]  seg_start,
  input  logic        field_found,
  input  logic        field_found_odd,
  output logic        first_pass,
  output logic        ram_read,
  output logic        ram_write,
  output logic [9:0]  ram_addr,
  output logic [31:0] ram_wdata_i,
  output logic [31:0] ram_wdata_q,
  input  logic [31:0] ram_rdata_i,
  input  logic [31:0] ram_rdata_q,
  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,
  output logic        eq_mid,
  output logic        eq_seg_mark,
  output logic        eq_field_mark,
  output logic        eq_field_odd
);

  localparam logic [9:0] LAST_POSITION = 10'd831;

  logic symbol_sample;
  logic mid_sample;

  assign symbol_sample = c_valid & ~c_phase;
  assign mid_sample    = c_valid & c_phase;

  // Clear the first pass after one segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b1;
    end else if (mid_sample && (c_position == LAST_POSITION)) begin
      first_pass <= 1'b0;
    end
  end

  // Hold the symbol sample
  logic        symbol_clk;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_sample),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= '0;
      symbol_q <= '0;
    end else begin
      symbol_i <= c_i;
      symbol_q <= c_q;
    end
  end

  // Register the mark and first pass with the read
  logic request_clk;
  logic word_mark;
  logic word_start;
  logic word_first_pass;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (mid_sample),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_mark       <= 1'b0;
      word_start      <= 1'b0;
      word_first_pass <= 1'b0;
    end else begin
      word_mark       <= seg_lock & (c_position == seg_start);
      word_start      <= c_position == seg_start;
      word_first_pass <= first_pass;
    end
  end

  // Advance the enable chain
  // The mid-symbol sample leaves four cycles after the symbol sample, so no
  // two output samples are closer than four cycles. The old word and its
  // flags stand until the next read, at least eight cycles on.
  logic       read_valid;
  logic       write_valid;
  logic [3:0] mid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
      mid_delay   <= 4'b0000;
    end else begin
      read_valid  <= mid_sample;
      write_valid <= read_valid;
      mid_delay   <= {mid_delay[2:0], write_valid};
    end
  end

  // Register the old word at the macro pins
  logic        read_clk;
  logic [24:0] old_word_i;
  logic [23:0] old_word_q;
  logic [6:0]  unused_rdata_i;
  logic [7:0]  unused_rdata_q;

  assign unused_rdata_i = ram_rdata_i[31:25];
  assign unused_rdata_q = ram_rdata_q[31:24];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_word_i <= '0;
      old_word_q <= '0;
    end else begin
      old_word_i <= ram_rdata_i[24:0];
      old_word_q <= ram_rdata_q[23:0];
    end
  end

  // Drive the macros
  assign ram_read    = mid_sample;
  assign ram_write   = write_valid;

  // The comb output holds until its next sample, at least four cycles on,
  // so the address and the mid-symbol sample still stand at the write.
  assign ram_addr    = c_position;
  assign ram_wdata_i = {7'b0, word_mark, c_i, symbol_i};
  assign ram_wdata_q = {7'b0, word_mark, c_q, symbol_q};

  // Emit the old word as two samples
  logic emit_symbol;
  logic emit_mid;
  logic field_mark;
  logic field_pending;
  logic pending_odd;
  logic output_clk;

  assign emit_symbol = write_valid & ~word_first_pass;
  assign emit_mid    = mid_delay[3] & ~word_first_pass;
  assign field_mark  = emit_symbol & old_word_i[24] & field_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid      <= 1'b0;
      eq_mid        <= 1'b0;
      eq_seg_mark   <= 1'b0;
      eq_field_mark <= 1'b0;
    end else begin
      eq_valid      <= emit_symbol | emit_mid;
      eq_mid        <= emit_mid;
      eq_seg_mark   <= emit_symbol & old_word_i[24];
      eq_field_mark <= field_mark;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (emit_symbol | emit_mid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_i <= '0;
      eq_q <= '0;
    end else begin
      eq_i <= emit_mid ? old_word_i[23:12] : old_word_i[11:0];
      eq_q <= emit_mid ? old_word_q[23:12] : old_word_q[11:0];
    end
  end

  // Hold the found field until its mark leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_pending <= 1'b0;
      pending_odd   <= 1'b0;
      eq_field_odd  <= 1'b0;
    end else begin
      // Drop a found field at every segment-start readout, so a detection
      // that finds no marked start cannot mark a later segment.
      if (field_found) begin
        field_pending <= 1'b1;
        pending_odd   <= field_found_odd;
      end else if (write_valid && word_start) begin
        field_pending <= 1'b0;
      end

      if (field_mark) begin
        eq_field_odd <= pending_odd;
      end
    end
  end

endmodule
