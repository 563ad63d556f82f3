// ------------------------------------------------------------------
// sync_reset_clean.sv  two domains with synchronous resets only
// ------------------------------------------------------------------
module sync_reset_clean (
  input  logic       launch_clock,
  input  logic       launch_reset,
  input  logic       capture_clock,
  input  logic       capture_reset,
  input  logic       start,
  input  logic [1:0] data_in,
  output logic [1:0] data_out
);

  logic       launch;
  logic [1:0] word;
  logic       launch_seen;

  always_ff @(posedge launch_clock) begin
    if (launch_reset) launch <= 1'b0;
    else              launch <= start;
  end

  always_ff @(posedge launch_clock) begin
    if (launch_reset) word <= '0;
    else if (start)   word <= data_in;
  end

  cdc_sync u_launch_sync (
    .clock    (capture_clock),
    .reset_n  (1'b1),
    .data_in  (launch),
    .data_out (launch_seen)
  );

  always_ff @(posedge capture_clock) begin
    if (capture_reset)    data_out <= '0;
    else if (launch_seen) data_out <= word;
  end

endmodule
