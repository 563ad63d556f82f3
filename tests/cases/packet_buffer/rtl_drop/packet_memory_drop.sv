// ------------------------------------------------------------------
// packet_memory_drop.sv  data banks and descriptor tables in SRAM macros
// ------------------------------------------------------------------
module packet_memory_drop #(
  parameter int DATA_WIDTH    = 32,
  parameter int DATA_RAMS     = 10,
  parameter int ROWS_PER_PAGE = 1,
  parameter int PAGES         = 256,
  localparam int PAGE_BITS    = $clog2(PAGES),
  localparam int BANK_BITS    = DATA_RAMS > 1 ? $clog2(DATA_RAMS) : 1,
  localparam int SUB_BITS     = ROWS_PER_PAGE > 1 ? $clog2(ROWS_PER_PAGE) : 1,
  localparam int DESC_RAMS    = (2 * PAGES + 255) / 256,
  localparam int DESC_BITS    = DESC_RAMS > 1 ? $clog2(DESC_RAMS) : 1
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  data_enable,
  input  logic                  data_write,
  input  logic [PAGE_BITS-1:0]  data_page,
  input  logic [BANK_BITS-1:0]  data_bank,
  input  logic [SUB_BITS-1:0]   data_sub,
  input  logic [DATA_WIDTH-1:0] data_value,
  output logic [DATA_WIDTH-1:0] data_read,

  input  logic                  desc_enable,
  input  logic                  desc_write,
  input  logic                  desc_table,
  input  logic [PAGE_BITS-1:0]  desc_page,
  input  logic [31:0]           desc_value,
  output logic [31:0]           desc_read
);

  // ------------------------------------------------------------------
  // Data banks
  // ------------------------------------------------------------------
  // Word w of a page sits in bank w mod DATA_RAMS, at row
  // page * ROWS_PER_PAGE + w / DATA_RAMS.
  logic [7:0]           data_row;
  logic [BANK_BITS-1:0] data_bank_read;
  logic [31:0]          data_out [DATA_RAMS];

  assign data_row = 8'(data_page * ROWS_PER_PAGE + data_sub);

  for (genvar bank = 0; bank < DATA_RAMS; bank++) begin : g_data_bank
    fakeram7_256x32 u_ram (
      .clk     (clock),
      .ce_in   (data_enable && data_bank == BANK_BITS'(bank)),
      .we_in   (data_write),
      .addr_in (data_row),
      .wd_in   (32'(data_value)),
      .rd_out  (data_out[bank])
    );
  end

  always_ff @(posedge clock) begin
    if (reset)            data_bank_read <= '0;
    else if (data_enable) data_bank_read <= data_bank;
  end

  assign data_read = DATA_WIDTH'(data_out[data_bank_read]);

  // ------------------------------------------------------------------
  // Descriptor tables
  // ------------------------------------------------------------------
  // The link table takes descriptor rows 0 to PAGES-1 and the packet
  // table rows PAGES to 2*PAGES-1, spread over as many macros as needed.
  logic [PAGE_BITS:0]   desc_address;
  logic [DESC_BITS-1:0] desc_ram;
  logic [DESC_BITS-1:0] desc_ram_read;
  logic [31:0]          desc_out [DESC_RAMS];

  assign desc_address = {desc_table, desc_page};
  assign desc_ram     = DESC_BITS'(32'(desc_address) >> 8);

  for (genvar ram = 0; ram < DESC_RAMS; ram++) begin : g_desc
    fakeram7_256x32 u_ram (
      .clk     (clock),
      .ce_in   (desc_enable && desc_ram == DESC_BITS'(ram)),
      .we_in   (desc_write),
      .addr_in (8'(desc_address)),
      .wd_in   (desc_value),
      .rd_out  (desc_out[ram])
    );
  end

  always_ff @(posedge clock) begin
    if (reset)            desc_ram_read <= '0;
    else if (desc_enable) desc_ram_read <= desc_ram;
  end

  assign desc_read = desc_out[desc_ram_read];

endmodule
