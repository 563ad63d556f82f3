// ------------------------------------------------------------------
// queue_state_drop.sv  one queue's pointers and DRR deficit, clock gated
// ------------------------------------------------------------------
module queue_state_drop #(
  parameter int PAGE_BITS       = 8,
  parameter int LENGTH_WIDTH    = 7,
  parameter int COUNT_WIDTH     = 9,
  parameter int DEFICIT_WIDTH   = 9,
  parameter int QUANTUM_WIDTH   = 8,
  parameter int QUANTUM_DEFAULT = 64
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     enqueue,
  input  logic [PAGE_BITS-1:0]     enqueue_first,
  input  logic [LENGTH_WIDTH-1:0]  enqueue_length,

  input  logic                     dequeue,
  input  logic                     head_update,
  input  logic [PAGE_BITS-1:0]     head_next,
  input  logic [LENGTH_WIDTH-1:0]  head_next_length,

  input  logic                     credit,
  input  logic                     clear,

  input  logic                     quantum_write,
  input  logic [QUANTUM_WIDTH-1:0] quantum_value,

  output logic [COUNT_WIDTH-1:0]   count,
  output logic [PAGE_BITS-1:0]     head,
  output logic [LENGTH_WIDTH-1:0]  head_length,
  output logic [PAGE_BITS-1:0]     tail,
  output logic [DEFICIT_WIDTH-1:0] deficit
);

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------
  // The gate is enabled during reset as well, since every register
  // behind it resets synchronously.
  logic                     gated_clock;
  logic                     touched;
  logic [QUANTUM_WIDTH-1:0] quantum;

  assign touched = reset || enqueue || dequeue || head_update || credit || clear || quantum_write;

  ICGx1_ASAP7_75t_R u_clock_gate (
    .ENA  (touched),
    .SE   (scan_enable),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

  // ------------------------------------------------------------------
  // Pointers and count
  // ------------------------------------------------------------------
  // An enqueue into an empty queue and a head update never fall in one
  // cycle: the head is only updated after a dequeue that left packets
  // behind, and enqueues and dequeues take different memory slots.
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      count <= '0;
    end else if (enqueue) begin
      count <= count + 1'b1;
    end else if (dequeue) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset)        tail <= '0;
    else if (enqueue) tail <= enqueue_first;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      head        <= '0;
      head_length <= '0;
    end else if (enqueue && count == '0) begin
      head        <= enqueue_first;
      head_length <= enqueue_length;
    end else if (head_update) begin
      head        <= head_next;
      head_length <= head_next_length;
    end
  end

  // ------------------------------------------------------------------
  // Deficit and quantum
  // ------------------------------------------------------------------
  always_ff @(posedge gated_clock) begin
    if (reset || clear) begin
      deficit <= '0;
    end else if (credit) begin
      deficit <= deficit + DEFICIT_WIDTH'(quantum);
    end else if (dequeue) begin
      deficit <= deficit - DEFICIT_WIDTH'(head_length);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      quantum <= QUANTUM_WIDTH'(QUANTUM_DEFAULT);
    end else if (quantum_write) begin
      quantum <= quantum_value;
    end
  end

endmodule
