// ------------------------------------------------------------------
// mini_ihp_tied.v  lockup latch with its reset tied inactive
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
 wire b0_d;
 wire latch_reset;

 // chain c0
 sg13g2_sdfrbp_1 u_a0 (.CLK(clk_a),
    .D(din),
    .RESET_B(rst_n),
    .SCD(si),
    .SCE(scan_en),
    .Q(a0_q));
 sg13g2_sdfrbp_1 u_a1 (.CLK(clk_a),
    .D(a0_q),
    .RESET_B(rst_n),
    .SCD(a0_q),
    .SCE(scan_en),
    .Q(a1_q));
 sg13g2_dllrq_1 scanstitch_lockup_c0_0 (.D(a1_q),
    .GATE_N(clk_a),
    .RESET_B(latch_reset),
    .Q(b0_d));
 sg13g2_sdfrbp_1 u_b0 (.CLK(clk_b),
    .D(din),
    .RESET_B(rst_n),
    .SCD(b0_d),
    .SCE(scan_en),
    .Q(so));

 // latch reset
 sg13g2_tiehi scanstitch_tie_0 (.L_HI(latch_reset));
endmodule
