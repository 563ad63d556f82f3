// ------------------------------------------------------------------
// port_interface_drop.sv  port-clock side of one buffer port
// ------------------------------------------------------------------
module port_interface_drop #(
  parameter int DATA_WIDTH          = 32,
  parameter int DEST_WIDTH          = 4,
  parameter int QUEUE_WIDTH         = 3,
  parameter int FIFO_DEPTH          = 16,
  parameter bit NATIVE_FALLING_EDGE = 1'b1,
  localparam int INGRESS_WIDTH      = DATA_WIDTH + 1 + DEST_WIDTH,
  localparam int EGRESS_WIDTH       = DATA_WIDTH + 1 + QUEUE_WIDTH
) (
  input  logic                     port_clock,
  input  logic                     port_clock_inverted,
  input  logic                     port_rst_n,
  input  logic                     core_rst_n,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [DATA_WIDTH-1:0]    in_data,
  input  logic                     in_last,
  input  logic [DEST_WIDTH-1:0]    in_dest,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [DATA_WIDTH-1:0]    out_data,
  output logic                     out_last,
  output logic [QUEUE_WIDTH-1:0]   out_queue,
  input  logic                     out_pause,

  input  logic                     core_clock,
  input  logic                     core_reset,
  output logic                     core_side_reset,
  input  logic                     core_side_active,

  input  logic                     ingress_pop,
  output logic                     ingress_empty,
  output logic [INGRESS_WIDTH-1:0] ingress_word,

  input  logic                     egress_push,
  input  logic [EGRESS_WIDTH-1:0]  egress_word,
  output logic                     egress_full
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // The FIFOs are reset from both sides in turn. The core side enters
  // reset when it sees the port reset, and the port side only once it
  // sees the core side inactive, so neither side ever reads a pointer
  // that the other has cleared while it was still running.
  logic port_rst_n_seen;
  logic port_reset;
  logic port_reset_seen;
  logic core_side_active_seen;
  logic port_side_reset;

  cdc_sync u_reset_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (port_rst_n),
    .data_out (port_rst_n_seen)
  );

  assign port_reset = !port_rst_n_seen;

  cdc_sync u_reset_to_core_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (port_reset),
    .data_out (port_reset_seen)
  );

  assign core_side_reset = core_reset || port_reset_seen;

  cdc_sync u_core_active_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (core_side_active),
    .data_out (core_side_active_seen)
  );

  assign port_side_reset = !core_side_active_seen;

  // The port takes core_rst_n directly, ahead of the core, which enters
  // reset some cycles after the port has stopped both of its streams.
  logic core_rst_n_seen;
  logic core_pin_reset;

  cdc_sync u_core_reset_sync (
    .clock    (port_clock),
    .reset    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_seen)
  );

  assign core_pin_reset = !core_rst_n_seen;

  // ------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------
  logic ingress_full;
  logic accepted;
  logic packet_open;
  logic packet_cut;

  assign in_ready = !ingress_full && !port_reset && !core_pin_reset && core_side_active_seen;
  assign accepted = in_valid && in_ready;

  // A core reset empties the FIFO but leaves the sender mid-packet. The
  // rest of that packet is then accepted and dropped here, so that the
  // core never stores its tail as a packet of its own.
  always_ff @(posedge port_clock) begin
    if (port_reset) begin
      packet_open <= 1'b0;
      packet_cut  <= 1'b0;
    end else begin
      if (accepted) packet_open <= !in_last;
      if (port_side_reset && packet_open) begin
        packet_cut <= 1'b1;
      end else if (accepted && in_last) begin
        packet_cut <= 1'b0;
      end
    end
  end

  cdc_fifo #(
    .WIDTH (INGRESS_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress_fifo (
    .write_clock  (port_clock),
    .write_reset  (port_side_reset),
    .write_enable (accepted && !packet_cut),
    .write_data   ({in_dest, in_last, in_data}),
    .full         (ingress_full),
    .read_clock   (core_clock),
    .read_reset   (core_side_reset),
    .read_enable  (ingress_pop),
    .read_data    (ingress_word),
    .empty        (ingress_empty)
  );

  // ------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------
  logic                    egress_empty;
  logic [EGRESS_WIDTH-1:0] egress_head;
  logic                    egress_pop;

  cdc_fifo #(
    .WIDTH (EGRESS_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_egress_fifo (
    .write_clock  (core_clock),
    .write_reset  (core_side_reset),
    .write_enable (egress_push),
    .write_data   (egress_word),
    .full         (egress_full),
    .read_clock   (port_clock),
    .read_reset   (port_side_reset),
    .read_enable  (egress_pop),
    .read_data    (egress_head),
    .empty        (egress_empty)
  );

  egress_stage_drop #(
    .WIDTH               (EGRESS_WIDTH),
    .QUEUE_WIDTH         (QUEUE_WIDTH),
    .NATIVE_FALLING_EDGE (NATIVE_FALLING_EDGE)
  ) u_egress_stage (
    .clock          (port_clock),
    .clock_inverted (port_clock_inverted),
    .reset          (port_reset || port_side_reset || core_pin_reset),
    .fifo_empty     (egress_empty),
    .fifo_word      (egress_head),
    .fifo_pop       (egress_pop),
    .out_valid      (out_valid),
    .out_word       ({out_queue, out_last, out_data}),
    .out_ready      (out_ready),
    .out_pause      (out_pause)
  );

endmodule
