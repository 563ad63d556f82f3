// ------------------------------------------------------------------
// test_clock_mux.sv  clock root selecting scan_clk in test mode
// ------------------------------------------------------------------
module test_clock_mux (
  input  logic clock,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_root
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clock_root)
  );

endmodule
