// ------------------------------------------------------------------
// reset_superset.sv  sinks whose resets cover their sources' resets
// ------------------------------------------------------------------
// The late stage takes its reset through a synchronizer of first_rst_n,
// whose output asserts with that pin, so it covers the launch flop too.
module reset_superset (
  input  logic clock,
  input  logic first_rst_n,
  input  logic second_rst_n,
  input  logic data_in,
  output logic both_out,
  output logic late_out
);

  logic launch;
  logic both;
  logic both_rst_n;
  logic first_rst_n_seen;
  logic late;

  assign both_rst_n = first_rst_n && second_rst_n;

  always_ff @(posedge clock or negedge first_rst_n) begin
    if (!first_rst_n) launch <= 1'b0;
    else              launch <= data_in;
  end

  always_ff @(posedge clock or negedge both_rst_n) begin
    if (!both_rst_n) both <= 1'b0;
    else             both <= launch;
  end

  cdc_sync u_reset_sync (
    .clock    (clock),
    .reset_n  (first_rst_n),
    .data_in  (1'b1),
    .data_out (first_rst_n_seen)
  );

  always_ff @(posedge clock or negedge first_rst_n_seen) begin
    if (!first_rst_n_seen) late <= 1'b0;
    else                   late <= launch && first_rst_n_seen;
  end

  assign both_out = both;
  assign late_out = late;

endmodule
