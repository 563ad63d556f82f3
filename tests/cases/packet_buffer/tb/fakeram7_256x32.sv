// ------------------------------------------------------------------
// fakeram7_256x32.sv  SRAM macro model with plain writes
// ------------------------------------------------------------------
// The kit's own model ORs write data into the stored word, so this one
// stands in for it. Read data is scrambled in every cycle that follows a
// clock edge without a read, to catch a late capture.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  logic [31:0] storage [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= $urandom;
    end
  end
endmodule
