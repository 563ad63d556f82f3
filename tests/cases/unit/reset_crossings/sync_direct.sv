// ------------------------------------------------------------------
// sync_direct.sv  synchronizers fed by a flop, an inverter and pins
// ------------------------------------------------------------------
// The launching flop has a reset of its own domain, which is allowed
// because a synchronizer's first flop takes an asynchronous change. The
// clear of u_cleared_sync comes from a flop of the capturing domain.
module sync_direct (
  input  logic       launch_clock,
  input  logic       launch_rst_n,
  input  logic       capture_clock,
  input  logic       capture_rst_n,
  input  logic       level,
  input  logic       data_in,
  input  logic       clear,
  output logic [4:0] seen
);

  logic launch;
  logic clear_held;

  always_ff @(posedge launch_clock or negedge launch_rst_n) begin
    if (!launch_rst_n) launch <= 1'b0;
    else               launch <= data_in;
  end

  cdc_sync u_direct_sync (
    .clock    (capture_clock),
    .reset_n  (capture_rst_n),
    .data_in  (launch),
    .data_out (seen[0])
  );

  cdc_sync u_inverted_sync (
    .clock    (capture_clock),
    .reset_n  (capture_rst_n),
    .data_in  (!launch),
    .data_out (seen[1])
  );

  cdc_sync u_level_sync (
    .clock    (capture_clock),
    .reset_n  (capture_rst_n),
    .data_in  (level),
    .data_out (seen[2])
  );

  cdc_sync u_reset_sync (
    .clock    (capture_clock),
    .reset_n  (capture_rst_n),
    .data_in  (1'b1),
    .data_out (seen[3])
  );

  always_ff @(posedge capture_clock) begin
    clear_held <= clear;
  end

  cdc_sync u_cleared_sync (
    .clock    (capture_clock),
    .reset_n  (1'b1),
    .data_in  (clear_held ? 1'b0 : launch),
    .data_out (seen[4])
  );

endmodule
