// ------------------------------------------------------------------
// table_port.sv  one lookup table SRAM and its request stage
// ------------------------------------------------------------------
module table_port #(
  parameter int WIDTH = 64
) (
  input  logic             clock,
  input  logic             clock_inverted,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic             lookup_read,
  input  logic [7:0]       lookup_index,

  input  logic             config_request,
  input  logic             config_write,
  input  logic [7:0]       config_index,
  input  logic [WIDTH-1:0] config_data,
  output logic             config_granted,

  output logic [WIDTH-1:0] read_data,
  output logic             config_read_done
);

  // ------------------------------------------------------------------
  // Request stage on the inverted clock
  // ------------------------------------------------------------------
  // A lookup wins the port, and a configuration access waits for a cycle
  // without one. The request registers load on the falling core edge, so
  // the SRAM sees them half a cycle later, which covers its hold time of
  // up to 1.4 ns at the slow corner without hold buffers.
  logic             memory_enable;
  logic             write_enable;
  logic             read_enable;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] memory_out;
  logic             config_read;

  assign config_granted = config_request && !lookup_read;
  assign config_read    = config_granted && !config_write;

  always_ff @(posedge clock_inverted) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= lookup_read || config_granted;
      write_enable  <= config_granted && config_write;
      read_enable   <= lookup_read || config_read;
    end
  end

  always_ff @(posedge clock_inverted) begin
    address    <= lookup_read ? lookup_index : config_index;
    write_data <= config_data;
  end

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------
  if (WIDTH == 64) begin : g_wide
    RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
      .A_CLK       (clock),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (memory_out),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_narrow
    RM_IHPSG13_1P_256x48_c2_bm_bist u_ram (
      .A_CLK       (clock),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (memory_out),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end

  // ------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------
  // The macro's output is 5.4 ns late at the slow corner, so it is
  // registered before any compare.
  logic read_issued;
  logic config_issued;
  logic read_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_issued      <= 1'b0;
      config_issued    <= 1'b0;
      config_read_done <= 1'b0;
    end else begin
      read_issued      <= lookup_read || config_read;
      config_issued    <= config_read;
      config_read_done <= config_issued;
    end
  end

  sg13g2_slgcp_1 u_read_cg (
    .GATE (read_issued),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_out;
  end

endmodule
