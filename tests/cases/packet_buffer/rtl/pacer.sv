// ------------------------------------------------------------------
// pacer.sv  output port credit on the divided core clock
// ------------------------------------------------------------------
module pacer #(
  parameter int MAX_PACKET_WORDS = 64,
  parameter int RATE_WIDTH       = 8,
  localparam int LENGTH_WIDTH    = $clog2(MAX_PACKET_WORDS + 1),
  localparam int CREDIT_CAP      = 16 * MAX_PACKET_WORDS,
  localparam int CREDIT_WIDTH    = $clog2(CREDIT_CAP) + 3
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic [RATE_WIDTH-1:0]   rate,
  input  logic [LENGTH_WIDTH:0]   spent,
  output logic                    open
);

  // Credit is kept in sixteenths of a word. It may fall below zero by
  // up to one packet, since a packet is charged when it starts.
  localparam logic signed [CREDIT_WIDTH-1:0] CAP = CREDIT_WIDTH'(CREDIT_CAP);

  logic signed [CREDIT_WIDTH-1:0] credit;
  logic signed [CREDIT_WIDTH-1:0] credit_next;

  assign credit_next = credit + CREDIT_WIDTH'(rate) - CREDIT_WIDTH'({spent, 4'b0000});

  always_ff @(posedge clock) begin
    if (reset || rate == '0) begin
      credit <= '0;
    end else if (credit_next > CAP) begin
      credit <= CAP;
    end else begin
      credit <= credit_next;
    end
  end

  assign open = credit > 0;

endmodule
