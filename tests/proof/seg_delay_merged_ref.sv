// Merged-word reference of the 4.0 output delay

module seg_delay_merged_ref (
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
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,
  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,
  output logic        eq_mid,
  output logic        eq_seg_mark,
  output logic        eq_field_mark,
  output logic        eq_field_odd
);

  logic [31:0] wdata_i;
  logic [31:0] wdata_q;
  logic [31:0] rdata_i;
  logic [31:0] rdata_q;

  seg_delay_4_0 u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .c_i             (c_i),
    .c_q             (c_q),
    .c_phase         (c_phase),
    .c_position      (c_position),
    .seg_lock        (seg_lock),
    .seg_start       (seg_start),
    .field_found     (field_found),
    .field_found_odd (field_found_odd),
    .first_pass      (first_pass),
    .ram_read        (ram_read),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_wdata_i     (wdata_i),
    .ram_wdata_q     (wdata_q),
    .ram_rdata_i     (rdata_i),
    .ram_rdata_q     (rdata_q),
    .eq_valid        (eq_valid),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_mid          (eq_mid),
    .eq_seg_mark     (eq_seg_mark),
    .eq_field_mark   (eq_field_mark),
    .eq_field_odd    (eq_field_odd)
  );

  // Place the Q word above the I word
  // The 4.0 unit also wrote the segment mark at bit 24 of the Q word, which it
  // never read back. The merged word drops that copy, so it is left out here.
  assign ram_wdata = {8'b0, wdata_q[23:0], wdata_i};

  // Split the read word into the two 4.0 words
  assign rdata_i = ram_rdata[31:0];
  assign rdata_q = ram_rdata[63:32];

endmodule
