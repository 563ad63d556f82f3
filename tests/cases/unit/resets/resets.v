// ------------------------------------------------------------------
// resets.v  IHP flops whose resets are held, tied or free in shift
// ------------------------------------------------------------------

module resets (clk, rst_n, test_mode, scan_en, scan_in, scan_out, d, q);
  input  clk, rst_n, test_mode, scan_en, scan_in, d;
  output scan_out, q;

  wire tie_hi, tie_lo, scan_tie_lo, test_mode_n;
  wire reset_mux, reset_or, reset_and, reset_set, reset_enable;
  wire q_mux, q_or, q_and, q_free, q_tied, q_tied_active, q_open;

  // Constants
  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
  sg13g2_tielo u_scan_tie (.L_LO(scan_tie_lo));
  sg13g2_tielo u_scan_out_tie (.L_LO(scan_out));

  // Reset logic
  sg13g2_inv_1  u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  sg13g2_mux2_1 u_reset_mux (.A0(rst_n), .A1(tie_hi), .S(test_mode), .X(reset_mux));
  sg13g2_or2_1  u_reset_or (.A(rst_n), .B(test_mode), .X(reset_or));
  sg13g2_and2_1 u_reset_and (.A(rst_n), .B(test_mode_n), .X(reset_and));
  sg13g2_or2_1  u_reset_set (.A(rst_n), .B(test_mode), .X(reset_set));
  sg13g2_or2_1  u_reset_enable (.A(rst_n), .B(scan_en), .X(reset_enable));

  // Flops
  sg13g2_sdfrbp_1  r_mux (.CLK(clk), .D(d), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(reset_mux),
                          .Q(q_mux), .Q_N());
  sg13g2_sdfrbp_1  r_or (.CLK(clk), .D(q_mux), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(reset_or),
                         .Q(q_or), .Q_N());
  sg13g2_sdfrbp_1  r_and (.CLK(clk), .D(q_or), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(reset_and),
                          .Q(q_and), .Q_N());
  sg13g2_sdfrbp_1  r_free (.CLK(clk), .D(q_and), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(rst_n),
                           .Q(q_free), .Q_N());
  sg13g2_sdfbbp_1  r_tied (.CLK(clk), .D(q_free), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(reset_set),
                           .SET_B(tie_hi), .Q(q_tied), .Q_N());
  sg13g2_sdfrbpq_1 r_tied_active (.CLK(clk), .D(q_tied), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(tie_lo),
                                  .Q(q_tied_active));
  sg13g2_sdfrbp_1  r_open (.CLK(clk), .D(q_tied_active), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(),
                           .Q(q_open), .Q_N());
  sg13g2_sdfrbp_1  r_enable (.CLK(clk), .D(q_open), .SCD(scan_tie_lo), .SCE(scan_en), .RESET_B(reset_enable),
                             .Q(q), .Q_N());
endmodule
