// ------------------------------------------------------------------
// egress_stage_drop.sv  port output register with a pause between packets
// ------------------------------------------------------------------
module egress_stage_drop #(
  parameter int WIDTH               = 36,
  parameter int QUEUE_WIDTH         = 3,
  parameter bit NATIVE_FALLING_EDGE = 1'b1
) (
  input  logic             clock,
  input  logic             clock_inverted,
  input  logic             reset,

  input  logic             fifo_empty,
  input  logic [WIDTH-1:0] fifo_word,
  output logic             fifo_pop,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_word,
  input  logic             out_ready,
  input  logic             out_pause
);

  // ------------------------------------------------------------------
  // Rising-edge half
  // ------------------------------------------------------------------
  // The handshake is decided on the rising edge, where the receiver
  // samples out_valid and out_ready. The falling-edge register below
  // follows half a cycle later from what was staged here. A pause is
  // registered before it stops the next packet, so out_pause drives a
  // single flop and gets the whole input budget.
  logic             staged_load;
  logic             staged_taken;
  logic [WIDTH-1:0] staged_word;
  logic             pause_held;
  logic             mid_packet;
  logic             word_last;

  // The last flag sits just above the data word and the queue above it.
  localparam int LAST_BIT = WIDTH - 1 - QUEUE_WIDTH;

  assign word_last = fifo_word[LAST_BIT];
  assign fifo_pop  = !reset && !fifo_empty && (!out_valid || out_ready) && (!pause_held || mid_packet);

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_load  <= 1'b0;
      staged_taken <= 1'b0;
      pause_held   <= 1'b0;
      mid_packet   <= 1'b0;
    end else begin
      staged_load  <= fifo_pop;
      staged_taken <= out_valid && out_ready;
      pause_held   <= out_pause;
      if (fifo_pop) mid_packet <= !word_last;
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_pop) staged_word <= fifo_word;
  end

  // ------------------------------------------------------------------
  // Falling-edge half
  // ------------------------------------------------------------------
  if (NATIVE_FALLING_EDGE) begin : g_native
    always_ff @(negedge clock) begin
      if (reset) begin
        out_valid <= 1'b0;
      end else if (staged_load) begin
        out_valid <= 1'b1;
      end else if (staged_taken) begin
        out_valid <= 1'b0;
      end
    end

    always_ff @(negedge clock) begin
      if (staged_load) out_word <= staged_word;
    end
  end else begin : g_inverted
    always_ff @(posedge clock_inverted) begin
      if (reset) begin
        out_valid <= 1'b0;
      end else if (staged_load) begin
        out_valid <= 1'b1;
      end else if (staged_taken) begin
        out_valid <= 1'b0;
      end
    end

    always_ff @(posedge clock_inverted) begin
      if (staged_load) out_word <= staged_word;
    end
  end

endmodule
