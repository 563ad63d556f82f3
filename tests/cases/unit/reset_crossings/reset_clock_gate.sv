// ------------------------------------------------------------------
// reset_clock_gate.sv  flop on an asynchronous reset into a gate enable
// ------------------------------------------------------------------
module reset_clock_gate (
  input  logic clock,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic start,
  input  logic data_in,
  output logic data_out
);

  logic launch;
  logic gated_clock;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) launch <= 1'b0;
    else        launch <= start;
  end

  test_clock_gate u_cg (
    .CLK  (clock),
    .GATE (launch),
    .SCE  (scan_enable),
    .GCLK (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    data_out <= data_in;
  end

endmodule
