// ------------------------------------------------------------------
// asap7_cells.sv  simulation models of the kit cells in the RTL
// ------------------------------------------------------------------
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = A1 && A2 || B1 && B2;
endmodule

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;
endmodule
