// ------------------------------------------------------------------
// meta_fifo.sv  metadata output FIFO with gated entries
// ------------------------------------------------------------------
module meta_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_enable,

  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WIDTH-1:0]     out_data,
  output logic [INDEX_WIDTH:0] count
);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   pop;

  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(DEPTH - 1);

  assign out_valid = count != '0;
  assign pop       = out_valid && out_ready;
  assign out_data  = storage[read_index];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) write_index <= write_index == LAST ? '0 : write_index + 1'b1;
      if (pop)  read_index  <= read_index == LAST ? '0 : read_index + 1'b1;
      count <= count + (INDEX_WIDTH+1)'(push) - (INDEX_WIDTH+1)'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    sg13g2_slgcp_1 u_entry_cg (
      .GATE (push && write_index == INDEX_WIDTH'(entry)),
      .SCE  (scan_enable),
      .CLK  (clock),
      .GCLK (entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign storage[entry] = value;
  end

endmodule
