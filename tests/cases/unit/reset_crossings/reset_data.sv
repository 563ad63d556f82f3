// ------------------------------------------------------------------
// reset_data.sv  flop on another reset into a flop's D
// ------------------------------------------------------------------
module reset_data (
  input  logic clock,
  input  logic first_rst_n,
  input  logic second_rst_n,
  input  logic data_in,
  output logic data_out
);

  logic launch;
  logic capture;

  always_ff @(posedge clock or negedge first_rst_n) begin
    if (!first_rst_n) launch <= 1'b0;
    else              launch <= data_in;
  end

  always_ff @(posedge clock or negedge second_rst_n) begin
    if (!second_rst_n) capture <= 1'b0;
    else               capture <= launch;
  end

  assign data_out = capture;

endmodule
