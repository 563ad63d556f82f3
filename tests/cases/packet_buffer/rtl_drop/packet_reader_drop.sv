// ------------------------------------------------------------------
// packet_reader_drop.sv  deficit round robin and packet readout of a port
// ------------------------------------------------------------------
module packet_reader_drop #(
  parameter int DATA_WIDTH       = 32,
  parameter int QUEUES           = 8,
  parameter int DATA_RAMS        = 10,
  parameter int ROWS_PER_PAGE    = 1,
  parameter int PAGES            = 256,
  parameter int MAX_PACKET_WORDS = 64,
  parameter int COUNT_WIDTH      = 9,
  parameter int DEFICIT_WIDTH    = 9,
  localparam int QUEUE_WIDTH     = QUEUES > 1 ? $clog2(QUEUES) : 1,
  localparam int PAGE_BITS       = $clog2(PAGES),
  localparam int BANK_BITS       = DATA_RAMS > 1 ? $clog2(DATA_RAMS) : 1,
  localparam int SUB_BITS        = ROWS_PER_PAGE > 1 ? $clog2(ROWS_PER_PAGE) : 1,
  localparam int LENGTH_WIDTH    = $clog2(MAX_PACKET_WORDS + 1)
) (
  input  logic                                 clock,
  input  logic                                 reset,
  input  logic                                 side_reset,
  input  logic                                 slot,
  input  logic                                 pace_open,

  input  logic [QUEUES-1:0][COUNT_WIDTH-1:0]   count,
  input  logic [QUEUES-1:0][PAGE_BITS-1:0]     head,
  input  logic [QUEUES-1:0][LENGTH_WIDTH-1:0]  head_length,
  input  logic [QUEUES-1:0][DEFICIT_WIDTH-1:0] deficit,
  output logic [QUEUES-1:0]                    credit,
  output logic [QUEUES-1:0]                    clear,
  output logic [QUEUES-1:0]                    dequeue,
  output logic [QUEUES-1:0]                    head_update,

  output logic                                 spend,
  output logic [LENGTH_WIDTH-1:0]              spend_length,

  output logic                                 release_page,
  output logic [PAGE_BITS-1:0]                 released,

  output logic                                 data_enable,
  output logic [PAGE_BITS-1:0]                 data_page,
  output logic [BANK_BITS-1:0]                 data_bank,
  output logic [SUB_BITS-1:0]                  data_sub,
  input  logic [DATA_WIDTH-1:0]                data_read,

  output logic                                 desc_enable,
  output logic                                 desc_table,
  output logic [PAGE_BITS-1:0]                 desc_page,
  input  logic [31:0]                          desc_read,

  input  logic                                 fifo_full,
  output logic                                 fifo_push,
  output logic [DATA_WIDTH+QUEUE_WIDTH:0]      fifo_word
);

  logic                    busy;
  logic                    dropping;
  logic [QUEUE_WIDTH-1:0]  current;
  logic                    credited;
  logic [QUEUE_WIDTH-1:0]  queue;
  logic [PAGE_BITS-1:0]    page;
  logic [BANK_BITS-1:0]    bank;
  logic [SUB_BITS-1:0]     sub;
  logic [LENGTH_WIDTH-1:0] remaining;

  logic                    push_pending;
  logic                    push_last;
  logic                    link_pending;
  logic                    head_pending;
  logic [QUEUE_WIDTH-1:0]  head_queue;

  // ------------------------------------------------------------------
  // Deficit round robin
  // ------------------------------------------------------------------
  // The scheduler steps only while the port may start a packet and has
  // one queued, so a backlog built up while the port was held is served
  // in plain DRR order from the queue where it stopped.
  logic step;
  logic waiting;
  logic occupied;
  logic eligible;
  logic start;

  always_comb begin
    waiting = 1'b0;
    for (int index = 0; index < QUEUES; index++) begin
      if (count[index] != '0) waiting = 1'b1;
    end
  end

  assign step     = !busy && !head_pending && !side_reset && pace_open && waiting;
  assign occupied = count[current] != '0;
  assign eligible = credited && DEFICIT_WIDTH'(head_length[current]) <= deficit[current];
  assign start    = step && occupied && eligible && slot && !fifo_full;

  always_comb begin
    credit      = '0;
    clear       = '0;
    dequeue     = '0;
    head_update = '0;
    if (step && !occupied) clear[current] = 1'b1;
    if (step && occupied && !credited) credit[current] = 1'b1;
    if (start) dequeue[current] = 1'b1;
    if (head_pending) head_update[head_queue] = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      current  <= '0;
      credited <= 1'b0;
    end else if (step) begin
      if (!occupied || credited && !eligible) begin
        current  <= current == QUEUE_WIDTH'(QUEUES - 1) ? '0 : current + 1'b1;
        credited <= 1'b0;
      end else if (!credited) begin
        credited <= 1'b1;
      end
    end
  end

  assign spend        = start;
  assign spend_length = head_length[current];

  // ------------------------------------------------------------------
  // Readout
  // ------------------------------------------------------------------
  logic                 advance;
  logic                 page_end;
  logic                 final_word;
  logic [BANK_BITS-1:0] next_bank;
  logic [SUB_BITS-1:0]  next_sub;

  assign advance    = busy && slot && (dropping || !fifo_full);
  assign page_end   = bank == BANK_BITS'(DATA_RAMS - 1) && sub == SUB_BITS'(ROWS_PER_PAGE - 1);
  assign final_word = remaining == LENGTH_WIDTH'(1);

  always_comb begin
    next_bank = bank + 1'b1;
    next_sub  = sub;
    if (bank == BANK_BITS'(DATA_RAMS - 1)) begin
      next_bank = '0;
      next_sub  = sub == SUB_BITS'(ROWS_PER_PAGE - 1) ? '0 : sub + 1'b1;
    end
  end

  always_comb begin
    data_enable = start || advance;
    data_page   = start ? head[current] : page;
    data_bank   = start ? '0 : bank;
    data_sub    = start ? '0 : sub;

    desc_enable = start || advance && page_end && !final_word;
    desc_table  = start;
    desc_page   = start ? head[current] : page;
  end

  assign release_page = advance && (page_end || final_word) || start && head_length[current] == LENGTH_WIDTH'(1);
  assign released     = start ? head[current] : page;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy         <= 1'b0;
      dropping     <= 1'b0;
      push_pending <= 1'b0;
      link_pending <= 1'b0;
      head_pending <= 1'b0;
    end else begin
      push_pending <= (start || advance) && !dropping && !side_reset;
      link_pending <= advance && page_end && !final_word;
      head_pending <= start && count[current] != COUNT_WIDTH'(1);
      if (start) begin
        busy <= head_length[current] != LENGTH_WIDTH'(1);
      end else if (advance && final_word) begin
        busy     <= 1'b0;
        dropping <= 1'b0;
      end else if (busy && side_reset) begin
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      queue      <= '0;
      head_queue <= '0;
      page       <= '0;
      bank       <= '0;
      sub        <= '0;
      remaining  <= '0;
      push_last  <= 1'b0;
    end else begin
      if (start) begin
        queue      <= current;
        head_queue <= current;
        page       <= head[current];
        bank       <= DATA_RAMS == 1 ? '0 : BANK_BITS'(1);
        sub        <= DATA_RAMS == 1 ? SUB_BITS'(1) : '0;
        remaining  <= head_length[current] - 1'b1;
        push_last  <= head_length[current] == LENGTH_WIDTH'(1);
      end else if (advance) begin
        bank      <= next_bank;
        sub       <= next_sub;
        remaining <= remaining - 1'b1;
        push_last <= final_word;
      end
      if (link_pending) page <= desc_read[PAGE_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Egress FIFO
  // ------------------------------------------------------------------
  // SRAM read data is valid only in the cycle after the read, so the
  // word goes straight from the bank output into the FIFO.
  assign fifo_push = push_pending && !side_reset;
  assign fifo_word = {queue, push_last, data_read};

endmodule
