// ------------------------------------------------------------------
// reset_enable.sv  flop on another reset into an enable and a clear
// ------------------------------------------------------------------
module reset_enable (
  input  logic clock,
  input  logic first_rst_n,
  input  logic second_rst_n,
  input  logic start,
  input  logic data_in,
  output logic held_out,
  output logic cleared_out
);

  logic launch;
  logic held;
  logic cleared;

  always_ff @(posedge clock or negedge first_rst_n) begin
    if (!first_rst_n) launch <= 1'b0;
    else              launch <= start;
  end

  always_ff @(posedge clock or negedge second_rst_n) begin
    if (!second_rst_n) held <= 1'b0;
    else if (launch)   held <= data_in;
  end

  always_ff @(posedge clock) begin
    if (launch) cleared <= 1'b0;
    else        cleared <= data_in;
  end

  assign held_out    = held;
  assign cleared_out = cleared;

endmodule
