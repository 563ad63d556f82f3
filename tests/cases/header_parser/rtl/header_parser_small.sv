// ------------------------------------------------------------------
// header_parser_small.sv  reduced header parser with one SRAM
// ------------------------------------------------------------------
module header_parser_small #(
  parameter int FIFO_DEPTH     = 4,
  parameter int META_DEPTH     = 2,
  parameter bit CLASS_TABLE    = 1'b0,
  parameter int CLASS_COUNTERS = 0,
  parameter int COUNTER_WIDTH  = 8,
  parameter int SCAN_CHAINS    = 2
)
`include "header_parser_body.svh"
endmodule
