// ------------------------------------------------------------------
// packet_buffer_drop.sv  two-port packet buffer, netlist drop with egress pause
// ------------------------------------------------------------------
module packet_buffer_drop #(
  parameter int DATA_WIDTH       = 32,
  parameter int QUEUES_PER_PORT  = 16,
  parameter int FIFO_DEPTH       = 32,
  parameter int DATA_RAMS        = 10,
  parameter int ROWS_PER_PAGE    = 1,
  parameter int PAGES            = 256,
  parameter int MAX_PACKET_WORDS = 64,
  parameter int SCAN_CHAINS      = 16,
  localparam int QUEUE_WIDTH     = $clog2(QUEUES_PER_PORT),
  localparam int DEST_WIDTH      = QUEUE_WIDTH + 1,
  localparam int CFG_ADDR_WIDTH  = $clog2(2 * QUEUES_PER_PORT + 2),
  localparam int CFG_DATA_WIDTH  = 8
) `include "packet_buffer_drop_body.svh"
endmodule
