// ------------------------------------------------------------------
// sg13g2_cells.sv  simulation models of the kit cells in the RTL
// ------------------------------------------------------------------
module sg13g2_inv_1 (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;
endmodule
