// ------------------------------------------------------------------
// mini_latch_root.v  lockup latch clocked from the capture tree
// ------------------------------------------------------------------

module mini (clk_a,
    clk_b,
    din,
    dout,
    scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_a;
 input clk_b;
 input din;
 output dout;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n_a;
 wire test_mode_n_b;
 wire clk_a_root;
 wire clk_b_root;
 wire clk_a_buf;
 wire clk_a_n;
 wire clk_b_gated;
 wire en_b;
 wire a0_qn;
 wire a1_qn;
 wire \scanstitch_lockup_c0_0_q ;
 wire b0_d;
 wire b0_qn;
 wire b1_qn;
 wire si1_n;
 wire f0_qn;
 wire f1_qn;
 wire b2_qn;
 wire b3_d;
 wire b3_qn;
 wire [31:0] ram_rd;

 // clock muxes and tree
 INVx2_ASAP7_75t_R \u_a_clk_mux.u_inv  (.A(test_mode),
    .Y(test_mode_n_a));
 AO22x2_ASAP7_75t_R \u_a_clk_mux.u_ao  (.A1(clk_a),
    .A2(test_mode_n_a),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_a_root));
 INVx2_ASAP7_75t_R \u_b_clk_mux.u_inv  (.A(test_mode),
    .Y(test_mode_n_b));
 AO22x2_ASAP7_75t_R \u_b_clk_mux.u_ao  (.A1(clk_b),
    .A2(test_mode_n_b),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_b_root));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_a (.A(clk_a_root),
    .Y(clk_a_buf));
 INVx2_ASAP7_75t_R u_a_clk_inv (.A(clk_a_buf),
    .Y(clk_a_n));
 ICGx1_ASAP7_75t_R u_b_icg (.CLK(clk_b_root),
    .ENA(en_b),
    .SE(scan_en),
    .GCLK(clk_b_gated));

 // chain c0
 SDFHx1_ASAP7_75t_R \u_a.q_reg[0]$_DFF_P_  (.CLK(clk_a_buf),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 SDFHx1_ASAP7_75t_R \u_a.q_reg[1]$_DFF_P_  (.CLK(clk_a_buf),
    .D(a0_qn),
    .SE(scan_en),
    .SI(a0_qn),
    .QN(a1_qn));
 DLLx1_ASAP7_75t_R scanstitch_lockup_c0_0 (.CLK(clk_b_root),
    .D(a1_qn),
    .Q(\scanstitch_lockup_c0_0_q ));
 NAND2xp5_ASAP7_75t_R u_b0_gate (.A(a1_qn),
    .B(din),
    .Y(b0_d));
 SDFHx1_ASAP7_75t_R \u_b.q_reg[0]  (.CLK(clk_b_root),
    .D(b0_d),
    .SE(scan_en),
    .SI(\scanstitch_lockup_c0_0_q ),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_R \u_b.q_reg[1]  (.CLK(clk_b_gated),
    .D(b0_qn),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(b1_qn));
 BUFx2_ASAP7_75t_R u_so0_buf (.A(b1_qn),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R u_dout_inv (.A(b1_qn),
    .Y(dout));

 // chain c1
 INVx1_ASAP7_75t_R u_si1_inv (.A(scan_in[1]),
    .Y(si1_n));
 SDFLx1_ASAP7_75t_R \u_c.f_reg$_DFF_N_  (.CLK(clk_a_buf),
    .D(a0_qn),
    .SE(scan_en),
    .SI(si1_n),
    .QN(f0_qn));
 SDFHx1_ASAP7_75t_R \u_c.g_reg$_DFF_P_  (.CLK(clk_a_n),
    .D(f0_qn),
    .SE(scan_en),
    .SI(f0_qn),
    .QN(f1_qn));
 SDFHx1_ASAP7_75t_R \u_b.r_reg[2]  (.CLK(clk_b_gated),
    .D(f1_qn),
    .SE(scan_en),
    .SI(f1_qn),
    .QN(b2_qn));
 NAND2xp33_ASAP7_75t_R u_b3_gate (.A(ram_rd[0]),
    .B(b2_qn),
    .Y(b3_d));
 SDFHx1_ASAP7_75t_R \u_b.r_reg[3]  (.CLK(clk_b_root),
    .D(b3_d),
    .SE(scan_en),
    .SI(b2_qn),
    .QN(b3_qn));
 HB1xp67_ASAP7_75t_R scanstitch_plan_delay_0 (.A(b3_qn),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R u_en_gate (.A(b3_qn),
    .B(a1_qn),
    .Y(en_b));

 // memory
 fakeram7_256x32 u_ram (.clk(clk_b_root),
    .ce_in(din),
    .we_in(b0_qn),
    .addr_in({a0_qn, a1_qn, 1'b0, 1'b0, b2_qn, 1'b1, 1'b0, din}),
    .wd_in({b1_qn, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
      1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
      1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
      1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, f1_qn}),
    .rd_out(ram_rd));
endmodule
