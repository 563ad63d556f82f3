// ------------------------------------------------------------------
// cdc_sync.sv  two-flop synchronizer
// ------------------------------------------------------------------
// Instances of this module must be named *_sync. The flow keeps their
// flops untouched and the scan stitcher leaves them off the chains.
// Neither stage has a reset. A reset synchronizer takes its pin on
// data_in, so it asserts and releases on the second clock edge.
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clock) begin
    capture <= data_in;
    settled <= capture;
  end

  assign data_out = settled;

endmodule
