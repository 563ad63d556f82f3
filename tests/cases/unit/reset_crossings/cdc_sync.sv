// ------------------------------------------------------------------
// cdc_sync.sv  two-flop synchronizer of the reset check cases
// ------------------------------------------------------------------
module cdc_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic capture;
  logic settled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= data_in;
      settled <= capture;
    end
  end

  assign data_out = settled;

endmodule
