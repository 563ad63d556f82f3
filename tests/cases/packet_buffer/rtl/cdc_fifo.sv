// ------------------------------------------------------------------
// cdc_fifo.sv  dual-clock FIFO with Gray-coded pointers
// ------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_reset,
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

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_seen[INDEX_WIDTH -: 2], read_gray_seen[INDEX_WIDTH-2:0]};

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable && !full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_enable && !full) storage[write_binary[INDEX_WIDTH-1:0]] <= write_data;
  end

  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  assign read_binary_next = read_binary + 1'b1;
  assign empty     = read_gray == write_gray_seen;
  assign read_data = storage[read_binary[INDEX_WIDTH-1:0]];

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable && !empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

endmodule
