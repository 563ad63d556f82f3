// ------------------------------------------------------------------
// sync_logic.sv  synchronizers fed through logic of two flops
// ------------------------------------------------------------------
// The select is folded into the first flop's synchronous reset, which
// still takes a glitch of the launching domain.
module sync_logic (
  input  logic launch_clock,
  input  logic capture_clock,
  input  logic first,
  input  logic second,
  output logic seen,
  output logic selected
);

  logic first_held;
  logic second_held;

  always_ff @(posedge launch_clock) begin
    first_held  <= first;
    second_held <= second;
  end

  cdc_sync u_either_sync (
    .clock    (capture_clock),
    .reset_n  (1'b1),
    .data_in  (first_held || second_held),
    .data_out (seen)
  );

  cdc_sync u_select_sync (
    .clock    (capture_clock),
    .reset_n  (1'b1),
    .data_in  (first_held ? second_held : 1'b0),
    .data_out (selected)
  );

endmodule
