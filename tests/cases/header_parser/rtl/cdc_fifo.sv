// ------------------------------------------------------------------
// cdc_fifo.sv  dual-clock FIFO with Gray pointers and gated entries
// ------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 32
) (
  input  logic             scan_enable,

  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [INDEX_WIDTH:0] write_binary;
  logic [INDEX_WIDTH:0] write_binary_next;
  logic [INDEX_WIDTH:0] write_gray;
  logic [INDEX_WIDTH:0] write_gray_seen;
  logic [INDEX_WIDTH:0] read_binary;
  logic [INDEX_WIDTH:0] read_binary_next;
  logic [INDEX_WIDTH:0] read_gray;
  logic [INDEX_WIDTH:0] read_gray_seen;
  logic                 push;
  logic                 pop;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  assign push = write_enable && !full;
  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_seen[INDEX_WIDTH -: 2], read_gray_seen[INDEX_WIDTH-2:0]};

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    sg13g2_slgcp_1 u_entry_cg (
      .GATE (push && write_binary[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry)),
      .SCE  (scan_enable),
      .CLK  (write_clock),
      .GCLK (entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // Neither pointer synchronizer has a reset. A reset pin must be held
  // low long enough that the read side is still in reset once the
  // cleared write pointer has passed its synchronizer.
  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  assign pop = read_enable && !empty;
  assign read_binary_next = read_binary + 1'b1;
  assign empty     = read_gray == write_gray_seen;
  assign read_data = storage[read_binary[INDEX_WIDTH-1:0]];

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

endmodule
