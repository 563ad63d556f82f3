// ------------------------------------------------------------------
// test_clock_mux.sv  clock root selecting scan_clk in test mode
// ------------------------------------------------------------------
module test_clock_mux (
  input  logic clock,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_root
);

  sg13g2_mux2_1 u_select (
    .A0 (clock),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clock_root)
  );

endmodule
