// ------------------------------------------------------------------
// resets.v  IHP scan flops with reset bypasses of every kind
// ------------------------------------------------------------------

module resets (clk_a, clk_b, scan_clk, test_mode, scan_en, rst_n, din, scan_in, scan_out, dout_a, dout_b);
  input clk_a, clk_b, scan_clk, test_mode, scan_en, rst_n, din;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output dout_a, dout_b;

  wire clk_a_root, clk_b_root, clk_a_leaf, clk_b_leaf, scan_tie_lo, reset_tie_hi;
  wire mux_one, reset_mux, reset_or, test_mode_n, reset_active, n_plain_q;
  wire n_plain_qn, a_tied_0_q, a_tied_0_qn, a_tied_1_q, a_tied_1_qn;
  wire a_tied_2_q, a_tied_2_qn, a_mux_0_q, a_mux_0_qn, a_mux_1_q, a_mux_1_qn;
  wire a_or_0_q, a_or_0_qn, a_or_1_q, a_or_1_qn, a_active_q, a_active_qn;
  wire a_free_q, a_free_qn, b_tied_0_q, b_tied_0_qn, b_tied_1_q, b_tied_1_qn;
  wire b_tied_2_q, b_tied_2_qn, a_tied_active_q, a_tied_active_qn, reset_tie_lo;
  wire a_open_q, a_open_qn;

  // Clock roots
  sg13g2_mux2_1 u_clk_a_mux (.A0(clk_a), .A1(scan_clk), .S(test_mode), .X(clk_a_root));
  sg13g2_mux2_1 u_clk_b_mux (.A0(clk_b), .A1(scan_clk), .S(test_mode), .X(clk_b_root));
  sg13g2_buf_1 u_clk_a_buf (.A(clk_a_root), .X(clk_a_leaf));
  sg13g2_buf_1 u_clk_b_buf (.A(clk_b_root), .X(clk_b_leaf));

  // Ties
  sg13g2_tielo u_scan_tie_lo (.L_LO(scan_tie_lo));
  sg13g2_tielo u_scan_out_tie (.L_LO(scan_out[0]));
  sg13g2_tiehi u_reset_tie_hi (.L_HI(reset_tie_hi));
  sg13g2_tiehi u_mux_one (.L_HI(mux_one));
  sg13g2_tielo u_reset_tie_lo (.L_LO(reset_tie_lo));

  // Reset bypasses
  // Test mode selects the inactive level through a mux, through an OR gate,
  // and, for a_active, forces the active level through an AND gate.
  sg13g2_mux2_1 u_reset_mux (.A0(rst_n), .A1(mux_one), .S(test_mode), .X(reset_mux));
  sg13g2_or2_1 u_reset_or (.A(rst_n), .B(test_mode), .X(reset_or));
  sg13g2_inv_1 u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  sg13g2_and2_1 u_reset_active (.A(rst_n), .B(test_mode_n), .X(reset_active));

  // Domain a
  sg13g2_sdfrbp_1 a_tied_0 (.CLK(clk_a_leaf), .D(din), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_tied_0_q), .Q_N(a_tied_0_qn));
  sg13g2_sdfrbp_1 a_tied_1 (.CLK(clk_a_leaf), .D(a_tied_0_q), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_tied_1_q), .Q_N(a_tied_1_qn));
  sg13g2_sdfrbp_1 a_tied_2 (.CLK(clk_a_leaf), .D(a_tied_1_q), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_tied_2_q), .Q_N(a_tied_2_qn));
  sg13g2_sdfrbp_1 a_mux_0 (.CLK(clk_a_leaf), .D(a_tied_2_q), .RESET_B(reset_mux), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_mux_0_q), .Q_N(a_mux_0_qn));
  sg13g2_sdfrbp_1 a_mux_1 (.CLK(clk_a_leaf), .D(a_mux_0_q), .RESET_B(reset_mux), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_mux_1_q), .Q_N(a_mux_1_qn));
  sg13g2_sdfrbp_1 a_or_0 (.CLK(clk_a_leaf), .D(a_mux_1_q), .RESET_B(reset_or), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_or_0_q), .Q_N(a_or_0_qn));
  sg13g2_sdfrbp_1 a_or_1 (.CLK(clk_a_leaf), .D(a_or_0_q), .RESET_B(reset_or), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_or_1_q), .Q_N(a_or_1_qn));
  sg13g2_sdfrbp_1 a_active (.CLK(clk_a_leaf), .D(a_or_1_q), .RESET_B(reset_active), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_active_q), .Q_N(a_active_qn));
  sg13g2_sdfrbp_1 a_free (.CLK(clk_a_leaf), .D(a_active_q), .RESET_B(rst_n), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_free_q), .Q_N(a_free_qn));
  sg13g2_sdfrbp_1 a_tied_active (.CLK(clk_a_leaf), .D(a_free_q), .RESET_B(reset_tie_lo), .SCD(scan_tie_lo),
    .SCE(scan_en), .Q(a_tied_active_q), .Q_N(a_tied_active_qn));
  sg13g2_sdfrbp_1 a_open (.CLK(clk_a_leaf), .D(a_tied_active_q), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(a_open_q), .Q_N(a_open_qn));
  sg13g2_buf_1 u_dout_a (.A(a_open_q), .X(dout_a));

  // Domain b
  sg13g2_sdfrbp_1 b_tied_0 (.CLK(clk_b_leaf), .D(a_tied_2_q), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(b_tied_0_q), .Q_N(b_tied_0_qn));
  sg13g2_sdfrbp_1 b_tied_1 (.CLK(clk_b_leaf), .D(b_tied_0_q), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(b_tied_1_q), .Q_N(b_tied_1_qn));
  sg13g2_sdfrbp_1 b_tied_2 (.CLK(clk_b_leaf), .D(b_tied_1_q), .RESET_B(reset_tie_hi), .SCD(scan_tie_lo), .SCE(scan_en),
    .Q(b_tied_2_q), .Q_N(b_tied_2_qn));

  // A flop with no scan equivalent
  sg13g2_dfrbp_1 n_plain (.CLK(clk_b_leaf), .D(b_tied_2_q), .RESET_B(reset_tie_hi), .Q(n_plain_q), .Q_N(n_plain_qn));
  sg13g2_buf_1 u_dout_b (.A(n_plain_q), .X(dout_b));
endmodule
