// ------------------------------------------------------------------
// mini_ihp.v  three IHP scan flops on two clocks, unstitched
// ------------------------------------------------------------------

module mini_ihp (clk_a,
    clk_b,
    rst_n,
    din,
    scan_en,
    test_mode,
    si,
    so);
 input clk_a;
 input clk_b;
 input rst_n;
 input din;
 input scan_en;
 input test_mode;
 input si;
 output so;

 wire a0_q;
 wire a1_q;
 wire scan_tie_lo;

 sg13g2_tielo u_scan_tie (.L_LO(scan_tie_lo));
 sg13g2_tielo u_so_tie (.L_LO(so));

 sg13g2_sdfrbp_1 u_a0 (.CLK(clk_a),
    .D(din),
    .RESET_B(rst_n),
    .SCD(scan_tie_lo),
    .SCE(scan_en),
    .Q(a0_q));
 sg13g2_sdfrbp_1 u_a1 (.CLK(clk_a),
    .D(a0_q),
    .RESET_B(rst_n),
    .SCD(scan_tie_lo),
    .SCE(scan_en),
    .Q(a1_q));
 sg13g2_sdfrbp_1 u_b0 (.CLK(clk_b),
    .D(a1_q),
    .RESET_B(rst_n),
    .SCD(scan_tie_lo),
    .SCE(scan_en),
    .Q());
endmodule
