// ------------------------------------------------------------------
// reset_macro.sv  flop on an asynchronous reset into a macro pin
// ------------------------------------------------------------------
module reset_macro (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       start,
  input  logic [1:0] address_in,
  input  logic [1:0] data_in,
  output logic [1:0] data_out
);

  logic       launch;
  logic [1:0] address;
  logic [1:0] read_data;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) launch <= 1'b0;
    else        launch <= start;
  end

  always_ff @(posedge clock) begin
    address  <= address_in;
    data_out <= read_data;
  end

  test_macro u_ram (
    .clk        (clock),
    .enable     (launch),
    .address    (address),
    .write_data (data_in),
    .read_data  (read_data)
  );

endmodule
