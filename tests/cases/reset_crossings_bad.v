// Cleared flag into foreign registers

module reset_crossings_bad (clk, rst_n, cfg_rst_n, test_mode, scan_en, d, q_held, q_plain, q_gated);
  input clk;
  input rst_n;
  input cfg_rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q_held;
  output q_plain;
  output q_gated;
  wire flag;
  wire flag_n;
  wire flag_and_d;
  wire one;
  wire gated_clk;

  sg13g2_tiehi tie_one (.L_HI(one));

  // Flag cleared by rst_n
  sg13g2_dfrbp_1 flag_reg (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(flag));

  // Same reset, so no crossing
  sg13g2_inv_1 flag_inv (.A(flag), .Y(flag_n));
  sg13g2_dfrbp_1 held_reg (.CLK(clk), .RESET_B(rst_n), .D(flag_n), .Q(q_held));

  // No reset at all
  sg13g2_and2_1 flag_and (.A(flag), .B(d), .X(flag_and_d));
  sg13g2_dfrbp_1 plain_reg (.CLK(clk), .RESET_B(one), .D(flag_and_d), .Q(q_plain));

  // Clock gate of a register in the other reset
  sg13g2_slgcp_1 flag_gate (.CLK(clk), .GATE(flag), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbp_1 other_reg (.CLK(gated_clk), .RESET_B(cfg_rst_n), .D(d), .Q(q_gated));
endmodule
