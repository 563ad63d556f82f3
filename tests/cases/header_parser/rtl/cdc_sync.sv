// ------------------------------------------------------------------
// cdc_sync.sv  two-flop synchronizer with asynchronous reset
// ------------------------------------------------------------------
// Instances of this module must be named *_sync. The flow keeps their
// flops untouched and the scan stitcher leaves them off the chains.
// A reset synchronizer takes its reset pin on reset_n and 1 on data_in,
// so it asserts at once and releases on the second clock edge.
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
      settled <= '0;
    end else begin
      capture <= data_in;
      settled <= capture;
    end
  end

  assign data_out = settled;

endmodule
