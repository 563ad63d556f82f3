// ------------------------------------------------------------------
// packet_buffer_drop_body.svh  ports and body of both drop top levels
// ------------------------------------------------------------------
// Both top levels include this text after their own parameters, so the
// reduced configuration keeps every instance name of the full one.
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      p0_clk,
  input  logic                      p0_rst_n,
  input  logic                      p0_in_valid,
  output logic                      p0_in_ready,
  input  logic [DATA_WIDTH-1:0]     p0_in_data,
  input  logic                      p0_in_last,
  input  logic [DEST_WIDTH-1:0]     p0_in_dest,
  output logic                      p0_out_valid,
  input  logic                      p0_out_ready,
  output logic [DATA_WIDTH-1:0]     p0_out_data,
  output logic                      p0_out_last,
  output logic [QUEUE_WIDTH-1:0]    p0_out_queue,
  input  logic                      p0_out_pause,

  input  logic                      p1_clk,
  input  logic                      p1_rst_n,
  input  logic                      p1_in_valid,
  output logic                      p1_in_ready,
  input  logic [DATA_WIDTH-1:0]     p1_in_data,
  input  logic                      p1_in_last,
  input  logic [DEST_WIDTH-1:0]     p1_in_dest,
  output logic                      p1_out_valid,
  input  logic                      p1_out_ready,
  output logic [DATA_WIDTH-1:0]     p1_out_data,
  output logic                      p1_out_last,
  output logic [QUEUE_WIDTH-1:0]    p1_out_queue,
  input  logic                      p1_out_pause,

  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_address,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_data,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      scan_clk,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int INGRESS_WIDTH = DATA_WIDTH + 1 + DEST_WIDTH;
  localparam int EGRESS_WIDTH  = DATA_WIDTH + 1 + QUEUE_WIDTH;

  // The scan stitch connects the chains in the netlist.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------
  logic core_root;
  logic p0_root;
  logic p1_root;
  logic p1_root_inverted;
  logic divider;
  logic divided_root;
  logic core_reset;

  test_clock_mux u_core_clk_mux (
    .clock      (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (core_root)
  );

  test_clock_mux u_p0_clk_mux (
    .clock      (p0_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (p0_root)
  );

  test_clock_mux u_p1_clk_mux (
    .clock      (p1_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (p1_root)
  );

  INVx2_ASAP7_75t_R u_p1_clk_inv (
    .A (p1_root),
    .Y (p1_root_inverted)
  );

  // The divider is held low while the core is in reset, which stops the
  // divided clock, so the pacers are reset just after the core leaves reset.
  // The core reads the divider to know which of its edges the divided clock
  // shares.
  always_ff @(posedge core_root) begin
    if (core_reset) divider <= 1'b0;
    else            divider <= !divider;
  end

  test_clock_mux u_div_clk_mux (
    .clock      (divider),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .clock_root (divided_root)
  );

  // ------------------------------------------------------------------
  // Core and divided resets
  // ------------------------------------------------------------------
  // The core enters and leaves reset CORE_RESET_DELAY core cycles after its
  // synchronizer. Both ports take core_rst_n through synchronizers of their
  // own, so they have stopped taking words before any core logic is in
  // reset. The delay holds for port periods up to 5/3 of the core period.
  localparam int CORE_RESET_DELAY  = 4;
  localparam int PACER_RESET_DELAY = 6;
  localparam int RESET_STAGES      = CORE_RESET_DELAY + PACER_RESET_DELAY;

  logic                    core_rst_n_seen;
  logic [RESET_STAGES-1:0] core_reset_delay;
  logic                    pacing_hold;
  logic                    divided_rst_n_seen;
  logic                    divided_reset;

  cdc_sync u_core_reset_sync (
    .clock    (core_root),
    .reset    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_seen)
  );

  always_ff @(posedge core_root) begin
    core_reset_delay <= {core_reset_delay[RESET_STAGES-2:0], !core_rst_n_seen};
  end

  assign core_reset = core_reset_delay[CORE_RESET_DELAY-1];

  // The divided clock restarts on the first core edge out of reset. The
  // pacers see a reset stretched by two core cycles on its first edges and
  // are reset on the fifth core edge, and the schedulers ignore their
  // credit until a core cycle after that.
  assign pacing_hold = core_reset_delay[RESET_STAGES-1];

  cdc_sync u_div_reset_sync (
    .clock    (divided_root),
    .reset    (1'b0),
    .data_in  (!core_reset_delay[CORE_RESET_DELAY+1]),
    .data_out (divided_rst_n_seen)
  );

  assign divided_reset = !divided_rst_n_seen;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------
  logic [1:0]               side_reset;
  logic [1:0]               side_active;
  logic [1:0]               ingress_empty;
  logic [INGRESS_WIDTH-1:0] ingress_word [2];
  logic [1:0]               ingress_pop;
  logic [1:0]               egress_full;
  logic [1:0]               egress_push;
  logic [EGRESS_WIDTH-1:0]  egress_word [2];

  port_interface_drop #(
    .DATA_WIDTH          (DATA_WIDTH),
    .DEST_WIDTH          (DEST_WIDTH),
    .QUEUE_WIDTH         (QUEUE_WIDTH),
    .FIFO_DEPTH          (FIFO_DEPTH),
    .NATIVE_FALLING_EDGE (1'b1)
  ) u_p0 (
    .port_clock          (p0_root),
    .port_clock_inverted (1'b0),
    .port_rst_n          (p0_rst_n),
    .core_rst_n          (core_rst_n),
    .in_valid            (p0_in_valid),
    .in_ready            (p0_in_ready),
    .in_data             (p0_in_data),
    .in_last             (p0_in_last),
    .in_dest             (p0_in_dest),
    .out_valid           (p0_out_valid),
    .out_ready           (p0_out_ready),
    .out_data            (p0_out_data),
    .out_last            (p0_out_last),
    .out_queue           (p0_out_queue),
    .out_pause           (p0_out_pause),
    .core_clock          (core_root),
    .core_reset          (core_reset),
    .core_side_reset     (side_reset[0]),
    .core_side_active    (side_active[0]),
    .ingress_pop         (ingress_pop[0]),
    .ingress_empty       (ingress_empty[0]),
    .ingress_word        (ingress_word[0]),
    .egress_push         (egress_push[0]),
    .egress_word         (egress_word[0]),
    .egress_full         (egress_full[0])
  );

  port_interface_drop #(
    .DATA_WIDTH          (DATA_WIDTH),
    .DEST_WIDTH          (DEST_WIDTH),
    .QUEUE_WIDTH         (QUEUE_WIDTH),
    .FIFO_DEPTH          (FIFO_DEPTH),
    .NATIVE_FALLING_EDGE (1'b0)
  ) u_p1 (
    .port_clock          (p1_root),
    .port_clock_inverted (p1_root_inverted),
    .port_rst_n          (p1_rst_n),
    .core_rst_n          (core_rst_n),
    .in_valid            (p1_in_valid),
    .in_ready            (p1_in_ready),
    .in_data             (p1_in_data),
    .in_last             (p1_in_last),
    .in_dest             (p1_in_dest),
    .out_valid           (p1_out_valid),
    .out_ready           (p1_out_ready),
    .out_data            (p1_out_data),
    .out_last            (p1_out_last),
    .out_queue           (p1_out_queue),
    .out_pause           (p1_out_pause),
    .core_clock          (core_root),
    .core_reset          (core_reset),
    .core_side_reset     (side_reset[1]),
    .core_side_active    (side_active[1]),
    .ingress_pop         (ingress_pop[1]),
    .ingress_empty       (ingress_empty[1]),
    .ingress_word        (ingress_word[1]),
    .egress_push         (egress_push[1]),
    .egress_word         (egress_word[1]),
    .egress_full         (egress_full[1])
  );

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------
  buffer_core_drop #(
    .DATA_WIDTH       (DATA_WIDTH),
    .QUEUES_PER_PORT  (QUEUES_PER_PORT),
    .DATA_RAMS        (DATA_RAMS),
    .ROWS_PER_PAGE    (ROWS_PER_PAGE),
    .PAGES            (PAGES),
    .MAX_PACKET_WORDS (MAX_PACKET_WORDS),
    .QUANTUM_WIDTH    (CFG_DATA_WIDTH),
    .CFG_ADDR_WIDTH   (CFG_ADDR_WIDTH)
  ) u_core (
    .clock         (core_root),
    .reset         (core_reset),
    .divided_clock (divided_root),
    .divided_reset (divided_reset),
    .pacing_hold   (pacing_hold),
    .divided_phase (divider),
    .scan_enable   (scan_en),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .side_reset    (side_reset),
    .side_active   (side_active),
    .ingress_empty (ingress_empty),
    .ingress_word  (ingress_word),
    .ingress_pop   (ingress_pop),
    .egress_full   (egress_full),
    .egress_push   (egress_push),
    .egress_word   (egress_word)
  );
