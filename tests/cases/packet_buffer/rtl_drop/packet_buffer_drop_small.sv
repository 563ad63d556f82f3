// ------------------------------------------------------------------
// packet_buffer_drop_small.sv  reduced packet buffer, netlist drop
// ------------------------------------------------------------------
module packet_buffer_drop_small #(
  parameter int DATA_WIDTH       = 16,
  parameter int QUEUES_PER_PORT  = 2,
  parameter int FIFO_DEPTH       = 4,
  parameter int DATA_RAMS        = 1,
  parameter int ROWS_PER_PAGE    = 4,
  parameter int PAGES            = 64,
  parameter int MAX_PACKET_WORDS = 16,
  parameter int SCAN_CHAINS      = 4,
  localparam int QUEUE_WIDTH     = $clog2(QUEUES_PER_PORT),
  localparam int DEST_WIDTH      = QUEUE_WIDTH + 1,
  localparam int CFG_ADDR_WIDTH  = $clog2(2 * QUEUES_PER_PORT + 2),
  localparam int CFG_DATA_WIDTH  = 8
) `include "packet_buffer_drop_body.svh"
endmodule
