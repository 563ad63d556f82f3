// ------------------------------------------------------------------
// header_parser_body.svh  ports and body of both top levels
// ------------------------------------------------------------------
// Both top levels include this text after their own parameters, so the
// reduced configuration keeps every instance name of the full one.
(
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [31:0]            rx_data,
  input  logic                   rx_sop,
  input  logic                   rx_eop,
  input  logic [1:0]             rx_empty,

  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   meta_valid,
  input  logic                   meta_ready,
  output logic [63:0]            meta_data,

  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic                   cfg_write,
  input  logic [10:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The scan stitch connects the chains in the netlist.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------
  logic rx_root;
  logic core_root;
  logic core_root_inverted;

  test_clock_mux u_rx_clk_mux (
    .clock      (rx_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (rx_root)
  );

  test_clock_mux u_core_clk_mux (
    .clock      (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (core_root)
  );

  // The table request stage runs on the falling core edge.
  sg13g2_inv_1 u_core_clk_inv (
    .A (core_root),
    .Y (core_root_inverted)
  );

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Each domain samples both reset pins through synchronizers of its own,
  // so its resets assert and release on its own clock edges. Either pin
  // clears both sides of the FIFO. The line side enters reset first, and
  // rx_ready falls with it. The core side enters reset only once it also
  // sees the line side's own synchronizer of the pin low, through a second
  // synchronizer, so rx_ready is low on every line edge at which any part
  // of the core side is in reset. Each side leaves reset on its own
  // synchronizers of the pins. Test mode holds every reset inactive.
  logic rx_rst_n_seen;
  logic rx_core_rst_n_seen;
  logic core_rst_n_seen;
  logic core_rx_rst_n_seen;
  logic line_core_rst_n_seen;
  logic line_rx_rst_n_seen;
  logic rx_reset_n;
  logic core_reset_n;
  logic front_reset_n;

  cdc_sync u_rx_reset_sync (
    .clock    (rx_root),
    .data_in  (rx_rst_n),
    .data_out (rx_rst_n_seen)
  );

  cdc_sync u_rx_core_reset_sync (
    .clock    (rx_root),
    .data_in  (core_rst_n),
    .data_out (rx_core_rst_n_seen)
  );

  cdc_sync u_core_reset_sync (
    .clock    (core_root),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_seen)
  );

  cdc_sync u_core_rx_reset_sync (
    .clock    (core_root),
    .data_in  (rx_rst_n),
    .data_out (core_rx_rst_n_seen)
  );

  // The line side's view of each pin, taken into the core domain.
  cdc_sync u_core_line_reset_sync (
    .clock    (core_root),
    .data_in  (rx_core_rst_n_seen),
    .data_out (line_core_rst_n_seen)
  );

  cdc_sync u_front_line_reset_sync (
    .clock    (core_root),
    .data_in  (rx_rst_n_seen),
    .data_out (line_rx_rst_n_seen)
  );

  // A side is in reset while both of its views of a pin are low, so it
  // enters reset on the later of them and leaves it on the earlier.
  assign rx_reset_n    = rx_rst_n_seen && rx_core_rst_n_seen || test_mode;
  assign core_reset_n  = core_rst_n_seen || line_core_rst_n_seen || test_mode;
  assign front_reset_n = core_reset_n && (core_rx_rst_n_seen || line_rx_rst_n_seen)
                         || test_mode;

  // The line side takes words only once the read side reports itself out
  // of reset, so no word is written that the core side cannot see.
  logic core_active;
  logic core_active_seen;

  always_ff @(posedge core_root) begin
    if (!front_reset_n) core_active <= 1'b0;
    else                core_active <= 1'b1;
  end

  cdc_sync u_core_active_sync (
    .clock    (rx_root),
    .data_in  (core_active),
    .data_out (core_active_seen)
  );

  // core_stop_seen records that the line side has seen the read side in
  // reset since its own reset began, so that rx_ready does not rise on a
  // report of core_active from before the reset.
  logic core_stop_seen;

  always_ff @(posedge rx_root) begin
    if      (!core_active_seen) core_stop_seen <= 1'b1;
    else if (!rx_reset_n)       core_stop_seen <= 1'b0;
  end

  // ------------------------------------------------------------------
  // Line FIFO
  // ------------------------------------------------------------------
  logic        fifo_full;
  logic        fifo_empty;
  logic        word_pop;
  logic [35:0] word;

  // rx_ready falls with the line side's own reset, ahead of the core side.
  assign rx_ready = rx_reset_n && core_active_seen && core_stop_seen && !fifo_full;

  cdc_fifo #(.WIDTH(36), .DEPTH(FIFO_DEPTH)) u_rx_fifo (
    .scan_enable   (scan_en),
    .write_clock   (rx_root),
    .write_reset_n (rx_reset_n),
    .write_enable  (rx_valid && rx_ready),
    .write_data    ({rx_sop, rx_eop, rx_empty, rx_data}),
    .full          (fifo_full),
    .read_clock    (core_root),
    .read_reset_n  (front_reset_n),
    .read_enable   (word_pop),
    .read_data     (word),
    .empty         (fifo_empty)
  );

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------
  parser_core #(
    .META_DEPTH     (META_DEPTH),
    .CLASS_TABLE    (CLASS_TABLE),
    .CLASS_COUNTERS (CLASS_COUNTERS),
    .COUNTER_WIDTH  (COUNTER_WIDTH)
  ) u_core (
    .clock          (core_root),
    .clock_inverted (core_root_inverted),
    .reset_n        (core_reset_n),
    .front_reset_n  (front_reset_n),
    .scan_enable    (scan_en),
    .word_valid     (!fifo_empty),
    .word           (word),
    .word_pop       (word_pop),
    .meta_valid     (meta_valid),
    .meta_ready     (meta_ready),
    .meta_data      (meta_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );
