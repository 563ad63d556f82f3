// ------------------------------------------------------------------
// divided_clock.v  divider, its test mux and a core-to-divided path
// ------------------------------------------------------------------
module divided_clock (core_clk, scan_clk, test_mode, d, q);
  input core_clk, scan_clk, test_mode, d;
  output q;
  wire test_mode_n, core_root, b1, b2, b3, core_leaf, div_qn, div_n, div_b, div_root, div_leaf;
  wire launch_qn, launch_b, capture_qn, back_qn;
  INVx1_ASAP7_75t_R u_test_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R u_core_clk_mux (.A1(core_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(core_root));
  BUFx4_ASAP7_75t_R u_cbuf1 (.A(core_root), .Y(b1));
  BUFx4_ASAP7_75t_R u_cbuf2 (.A(b1), .Y(b2));
  BUFx4_ASAP7_75t_R u_cbuf3 (.A(b2), .Y(b3));
  BUFx4_ASAP7_75t_R u_cbuf4 (.A(b3), .Y(core_leaf));
  DFFHQNx1_ASAP7_75t_R divider (.CLK(core_leaf), .D(div_qn), .QN(div_qn));
  INVx1_ASAP7_75t_R u_div_inv (.A(div_qn), .Y(div_n));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_n), .Y(div_b));
  AO22x2_ASAP7_75t_R u_div_clk_mux (.A1(div_b), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(div_root));
  BUFx4_ASAP7_75t_R u_dbuf1 (.A(div_root), .Y(div_leaf));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_leaf), .D(d), .QN(launch_qn));
  BUFx2_ASAP7_75t_R u_hold (.A(launch_qn), .Y(launch_b));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(div_leaf), .D(launch_b), .QN(capture_qn));
  DFFHQNx1_ASAP7_75t_R back (.CLK(core_leaf), .D(capture_qn), .QN(back_qn));
  BUFx2_ASAP7_75t_R u_out (.A(back_qn), .Y(q));
endmodule
