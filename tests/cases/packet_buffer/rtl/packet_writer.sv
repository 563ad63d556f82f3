// ------------------------------------------------------------------
// packet_writer.sv  stores ingress packets into pages and queues them
// ------------------------------------------------------------------
module packet_writer #(
  parameter int DATA_WIDTH       = 32,
  parameter int DEST_WIDTH       = 4,
  parameter int DATA_RAMS        = 10,
  parameter int ROWS_PER_PAGE    = 1,
  parameter int PAGES            = 256,
  parameter int MAX_PACKET_WORDS = 64,
  localparam int PAGE_BITS       = $clog2(PAGES),
  localparam int BANK_BITS       = DATA_RAMS > 1 ? $clog2(DATA_RAMS) : 1,
  localparam int SUB_BITS        = ROWS_PER_PAGE > 1 ? $clog2(ROWS_PER_PAGE) : 1,
  localparam int LENGTH_WIDTH    = $clog2(MAX_PACKET_WORDS + 1),
  localparam int PAGE_WORDS      = DATA_RAMS * ROWS_PER_PAGE,
  localparam int PACKET_PAGES    = (MAX_PACKET_WORDS + PAGE_WORDS - 1) / PAGE_WORDS,
  localparam int HELD_BITS       = $clog2(PACKET_PAGES + 1),
  localparam int HELD_INDEX_BITS = PACKET_PAGES > 1 ? $clog2(PACKET_PAGES) : 1
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           side_reset,
  input  logic                           slot,
  output logic                           side_active,

  input  logic                           fifo_empty,
  input  logic [DATA_WIDTH+DEST_WIDTH:0] fifo_word,
  output logic                           fifo_pop,

  input  logic [PAGE_BITS-1:0]           first_free,
  input  logic [PAGE_BITS:0]             free_count,
  output logic                           allocate,
  output logic                           release_page,
  output logic [PAGE_BITS-1:0]           released,

  output logic                           data_enable,
  output logic [PAGE_BITS-1:0]           data_page,
  output logic [BANK_BITS-1:0]           data_bank,
  output logic [SUB_BITS-1:0]            data_sub,
  output logic [DATA_WIDTH-1:0]          data_value,

  output logic                           desc_enable,
  output logic                           desc_table,
  output logic [PAGE_BITS-1:0]           desc_page,
  output logic [31:0]                    desc_value,

  output logic                           enqueue,
  output logic [DEST_WIDTH-1:0]          enqueue_queue,
  output logic [PAGE_BITS-1:0]           enqueue_first,
  output logic [LENGTH_WIDTH-1:0]        enqueue_length,
  input  logic                           target_empty,
  input  logic [PAGE_BITS-1:0]           target_tail
);

  typedef enum logic [1:0] {IDLE, STORE, QUEUE, DROP} state_t;

  localparam int ADMIT_PAGES = 2 * PACKET_PAGES;

  state_t                  state;
  logic [PAGE_BITS-1:0]    page;
  logic [BANK_BITS-1:0]    bank;
  logic [SUB_BITS-1:0]     sub;
  logic [PAGE_BITS-1:0]    first;
  logic [LENGTH_WIDTH-1:0] length;
  logic [DEST_WIDTH-1:0]   dest;
  logic [PAGE_BITS-1:0]    held [PACKET_PAGES];
  logic [HELD_BITS-1:0]    held_count;

  logic [DATA_WIDTH-1:0]   word_data;
  logic                    word_last;
  logic [DEST_WIDTH-1:0]   word_dest;
  logic [BANK_BITS-1:0]    word_bank;
  logic [SUB_BITS-1:0]     word_sub;
  logic [BANK_BITS-1:0]    next_bank;
  logic [SUB_BITS-1:0]     next_sub;
  logic                    page_start;
  logic                    take;
  logic                    ending;
  logic                    continuing;

  assign {word_dest, word_last, word_data} = fifo_word;

  // ------------------------------------------------------------------
  // Word position in the page
  // ------------------------------------------------------------------
  assign word_bank  = state == IDLE ? '0 : bank;
  assign word_sub   = state == IDLE ? '0 : sub;
  assign page_start = word_bank == '0 && word_sub == '0;

  always_comb begin
    next_bank = word_bank + 1'b1;
    next_sub  = word_sub;
    if (word_bank == BANK_BITS'(DATA_RAMS - 1)) begin
      next_bank = '0;
      next_sub  = word_sub == SUB_BITS'(ROWS_PER_PAGE - 1) ? '0 : word_sub + 1'b1;
    end
  end

  // The core-active flag crosses to the port clock, so it leaves this
  // domain from a register and never glitches on a state change.
  always_ff @(posedge clock) begin
    if (reset) side_active <= 1'b0;
    else       side_active <= !side_reset && state != DROP;
  end

  // ------------------------------------------------------------------
  // Word acceptance
  // ------------------------------------------------------------------
  // A packet is admitted only while twice its largest page count is
  // free. Both writers may then complete the packets they hold, so a
  // continuing packet always finds a free page.
  always_comb begin
    take = 1'b0;
    if (slot && !side_reset && !fifo_empty) begin
      if (state == IDLE) begin
        take = free_count >= (PAGE_BITS + 1)'(ADMIT_PAGES);
      end else if (state == STORE) begin
        take = 1'b1;
      end
    end
  end

  assign ending   = word_last || state != IDLE && length == LENGTH_WIDTH'(MAX_PACKET_WORDS - 1);
  assign fifo_pop = take;
  assign allocate = take && page_start;

  // ------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------
  always_comb begin
    data_enable = take;
    data_page   = allocate ? first_free : page;
    data_bank   = word_bank;
    data_sub    = word_sub;
    data_value  = word_data;

    desc_enable = 1'b0;
    desc_table  = 1'b0;
    desc_page   = page;
    desc_value  = 32'(first_free);
    if (allocate && state == STORE) begin
      desc_enable = 1'b1;
    end else if (slot && state == QUEUE && !side_reset && !target_empty) begin
      desc_enable = 1'b1;
      desc_table  = 1'b1;
      desc_page   = target_tail;
      desc_value  = 32'({length, first});
    end
  end

  assign enqueue        = slot && state == QUEUE && !side_reset;
  assign enqueue_queue  = dest;
  assign enqueue_first  = first;
  assign enqueue_length = length;

  assign release_page = slot && state == DROP;
  assign released     = held[HELD_INDEX_BITS'(held_count - 1'b1)];

  // ------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      state      <= IDLE;
      held_count <= '0;
    end else if (side_reset && (state == STORE || state == QUEUE)) begin
      state <= DROP;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            held_count <= HELD_BITS'(1);
            state      <= ending ? QUEUE : STORE;
          end
        end
        STORE: begin
          if (take) begin
            if (page_start) held_count <= held_count + 1'b1;
            if (ending) state <= QUEUE;
          end
        end
        QUEUE: begin
          if (slot) begin
            held_count <= '0;
            state      <= IDLE;
          end
        end
        DROP: begin
          if (slot) begin
            held_count <= held_count - 1'b1;
            if (held_count == HELD_BITS'(1)) state <= IDLE;
          end
        end
      endcase
    end
  end

  // A packet cut at the length limit goes on in the next stored packet,
  // which keeps the destination of the packet's first word.
  always_ff @(posedge clock) begin
    if (reset || side_reset) begin
      continuing <= 1'b0;
    end else if (take && ending) begin
      continuing <= !word_last;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      if (allocate) begin
        page <= first_free;
        held[state == IDLE ? '0 : HELD_INDEX_BITS'(held_count)] <= first_free;
      end
      if (state == IDLE) begin
        first  <= first_free;
        if (!continuing) dest <= word_dest;
        length <= LENGTH_WIDTH'(1);
      end else begin
        length <= length + 1'b1;
      end
      bank <= next_bank;
      sub  <= next_sub;
    end
  end

endmodule
