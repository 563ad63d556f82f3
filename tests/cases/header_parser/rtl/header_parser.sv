// ------------------------------------------------------------------
// header_parser.sv  packet header parser with two lookup tables
// ------------------------------------------------------------------
module header_parser #(
  parameter int FIFO_DEPTH     = 32,
  parameter int META_DEPTH     = 4,
  parameter bit CLASS_TABLE    = 1'b1,
  parameter int CLASS_COUNTERS = 16,
  parameter int COUNTER_WIDTH  = 32,
  parameter int SCAN_CHAINS    = 8
)
`include "header_parser_body.svh"
endmodule
