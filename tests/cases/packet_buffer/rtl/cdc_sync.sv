// ------------------------------------------------------------------
// cdc_sync.sv  two-flop synchronizer
// ------------------------------------------------------------------
// Instances of this module must be named *_sync. The flow keeps their
// flops untouched and the scan stitcher leaves them off the chains.
module cdc_sync #(
  parameter int WIDTH      = 1,
  parameter bit RESET_HIGH = 1'b0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clock) begin
    if (reset) begin
      capture <= {WIDTH{RESET_HIGH}};
      settled <= {WIDTH{RESET_HIGH}};
    end else begin
      capture <= data_in;
      settled <= capture;
    end
  end

  assign data_out = settled;

endmodule
