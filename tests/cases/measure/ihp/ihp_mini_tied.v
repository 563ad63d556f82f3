// ------------------------------------------------------------------
// ihp_mini_tied.v  IHP chain whose lockup latch reset is tied
// ------------------------------------------------------------------

module ihp_mini (clk_a, clk_b, scan_clk, scan_en, test_mode, rst_n, din, dout, scan_in, scan_out);
  input clk_a, clk_b, scan_clk, scan_en, test_mode, rst_n, din;
  output dout;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_a_root, clk_b_root, clk_a_leaf, clk_b_leaf, reset_or, scanstitch_tie_0_z, a0_q, a1_q, b0_q, b1_q;
  wire scanstitch_lockup_c0_0_q;

  // Clock roots
  sg13g2_mux2_1 u_clk_a_mux (.A0(clk_a), .A1(scan_clk), .S(test_mode), .X(clk_a_root));
  sg13g2_mux2_1 u_clk_b_mux (.A0(clk_b), .A1(scan_clk), .S(test_mode), .X(clk_b_root));
  sg13g2_buf_1 u_clk_a_buf (.A(clk_a_root), .X(clk_a_leaf));
  sg13g2_buf_1 u_clk_b_buf (.A(clk_b_root), .X(clk_b_leaf));
  sg13g2_or2_1 u_reset_or (.A(rst_n), .B(test_mode), .X(reset_or));

  // Chain c0
  sg13g2_sdfrbp_1 a0 (.CLK(clk_a_leaf), .D(din), .RESET_B(reset_or), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0_q));
  sg13g2_sdfrbp_1 a1 (.CLK(clk_a_leaf), .D(a0_q), .RESET_B(reset_or), .SCD(a0_q), .SCE(scan_en), .Q(a1_q));
  sg13g2_tiehi scanstitch_tie_0 (.L_HI(scanstitch_tie_0_z));
  sg13g2_dllrq_1 scanstitch_lockup_c0_0 (.D(a1_q), .GATE_N(clk_a_leaf), .RESET_B(scanstitch_tie_0_z),
    .Q(scanstitch_lockup_c0_0_q));
  sg13g2_sdfrbp_1 b1 (.CLK(clk_b_leaf), .D(a1_q), .RESET_B(reset_or), .SCD(scanstitch_lockup_c0_0_q), .SCE(scan_en),
    .Q(b1_q));
  sg13g2_sdfrbp_1 b0 (.CLK(clk_b_leaf), .D(b1_q), .RESET_B(reset_or), .SCD(b1_q), .SCE(scan_en), .Q(b0_q));
  sg13g2_buf_1 u_scan_out_buf (.A(b0_q), .X(scan_out[0]));
  sg13g2_buf_1 u_dout (.A(b0_q), .X(dout));
endmodule
