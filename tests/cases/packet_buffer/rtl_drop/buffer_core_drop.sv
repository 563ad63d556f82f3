// ------------------------------------------------------------------
// buffer_core_drop.sv  shared packet memory, queues and schedulers
// ------------------------------------------------------------------
module buffer_core_drop #(
  parameter int DATA_WIDTH       = 32,
  parameter int QUEUES_PER_PORT  = 8,
  parameter int DATA_RAMS        = 10,
  parameter int ROWS_PER_PAGE    = 1,
  parameter int PAGES            = 256,
  parameter int MAX_PACKET_WORDS = 64,
  parameter int QUANTUM_WIDTH    = 8,
  parameter int CFG_ADDR_WIDTH   = 5,
  localparam int QUEUES          = 2 * QUEUES_PER_PORT,
  localparam int QUEUE_WIDTH     = $clog2(QUEUES_PER_PORT),
  localparam int DEST_WIDTH      = QUEUE_WIDTH + 1,
  localparam int PAGE_BITS       = $clog2(PAGES),
  localparam int BANK_BITS       = DATA_RAMS > 1 ? $clog2(DATA_RAMS) : 1,
  localparam int SUB_BITS        = ROWS_PER_PAGE > 1 ? $clog2(ROWS_PER_PAGE) : 1,
  localparam int LENGTH_WIDTH    = $clog2(MAX_PACKET_WORDS + 1),
  localparam int COUNT_WIDTH     = PAGE_BITS + 1,
  localparam int DEFICIT_WIDTH   = QUANTUM_WIDTH + 1 > LENGTH_WIDTH ? QUANTUM_WIDTH + 1 : LENGTH_WIDTH + 1,
  localparam int INGRESS_WIDTH   = DATA_WIDTH + 1 + DEST_WIDTH,
  localparam int EGRESS_WIDTH    = DATA_WIDTH + 1 + QUEUE_WIDTH
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      divided_clock,
  input  logic                      divided_reset,
  input  logic                      pacing_hold,
  input  logic                      divided_phase,
  input  logic                      scan_enable,

  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_address,
  input  logic [QUANTUM_WIDTH-1:0]  cfg_data,

  input  logic [1:0]                side_reset,
  output logic [1:0]                side_active,

  input  logic [1:0]                ingress_empty,
  input  logic [INGRESS_WIDTH-1:0]  ingress_word [2],
  output logic [1:0]                ingress_pop,

  input  logic [1:0]                egress_full,
  output logic [1:0]                egress_push,
  output logic [EGRESS_WIDTH-1:0]   egress_word [2]
);

  // ------------------------------------------------------------------
  // Memory slots
  // ------------------------------------------------------------------
  // Each cycle one agent owns both memories: writer 0, reader 0,
  // writer 1, reader 1 in turn. No access ever needs arbitration.
  logic [1:0] slot;

  always_ff @(posedge clock) begin
    if (reset) slot <= '0;
    else       slot <= slot + 1'b1;
  end

  // ------------------------------------------------------------------
  // Queue state
  // ------------------------------------------------------------------
  logic [QUEUES-1:0]                    enqueue;
  logic [PAGE_BITS-1:0]                 enqueue_first;
  logic [LENGTH_WIDTH-1:0]              enqueue_length;
  logic [QUEUES-1:0]                    dequeue;
  logic [QUEUES-1:0]                    head_update;
  logic [QUEUES-1:0]                    credit;
  logic [QUEUES-1:0]                    clear;
  logic [QUEUES-1:0]                    quantum_write;
  logic [QUEUES-1:0][COUNT_WIDTH-1:0]   count;
  logic [QUEUES-1:0][PAGE_BITS-1:0]     head;
  logic [QUEUES-1:0][LENGTH_WIDTH-1:0]  head_length;
  logic [QUEUES-1:0][PAGE_BITS-1:0]     tail;
  logic [QUEUES-1:0][DEFICIT_WIDTH-1:0] deficit;
  logic [31:0]                          desc_read;

  for (genvar index = 0; index < QUEUES; index++) begin : g_queue
    assign quantum_write[index] = cfg_write && cfg_address == CFG_ADDR_WIDTH'(index);

    queue_state_drop #(
      .PAGE_BITS       (PAGE_BITS),
      .LENGTH_WIDTH    (LENGTH_WIDTH),
      .COUNT_WIDTH     (COUNT_WIDTH),
      .DEFICIT_WIDTH   (DEFICIT_WIDTH),
      .QUANTUM_WIDTH   (QUANTUM_WIDTH),
      .QUANTUM_DEFAULT (MAX_PACKET_WORDS)
    ) u_state (
      .clock            (clock),
      .reset            (reset),
      .scan_enable      (scan_enable),
      .enqueue          (enqueue[index]),
      .enqueue_first    (enqueue_first),
      .enqueue_length   (enqueue_length),
      .dequeue          (dequeue[index]),
      .head_update      (head_update[index]),
      .head_next        (desc_read[PAGE_BITS-1:0]),
      .head_next_length (desc_read[PAGE_BITS +: LENGTH_WIDTH]),
      .credit           (credit[index]),
      .clear            (clear[index]),
      .quantum_write    (quantum_write[index]),
      .quantum_value    (cfg_data),
      .count            (count[index]),
      .head             (head[index]),
      .head_length      (head_length[index]),
      .tail             (tail[index]),
      .deficit          (deficit[index])
    );
  end

  // ------------------------------------------------------------------
  // Free pages
  // ------------------------------------------------------------------
  logic [PAGE_BITS-1:0] first_free;
  logic [PAGE_BITS:0]   free_count;
  logic [1:0]           allocate;
  logic [3:0]           release_page;
  logic [PAGE_BITS-1:0] released [4];

  free_list #(.PAGES(PAGES)) u_free_list (
    .clock        (clock),
    .reset        (reset),
    .allocate     (|allocate),
    .release_page (|release_page),
    .released     (released[slot]),
    .first_free   (first_free),
    .free_count   (free_count)
  );

  // ------------------------------------------------------------------
  // Agents
  // ------------------------------------------------------------------
  // Agent a owns slot a: writers are agents 0 and 2, readers 1 and 3.
  logic [3:0]                  data_enable;
  logic [PAGE_BITS-1:0]        data_page [4];
  logic [BANK_BITS-1:0]        data_bank [4];
  logic [SUB_BITS-1:0]         data_sub [4];
  logic [DATA_WIDTH-1:0]       data_value [2];
  logic [DATA_WIDTH-1:0]       data_read;
  logic [3:0]                  desc_enable;
  logic                        desc_table [4];
  logic [PAGE_BITS-1:0]        desc_page [4];
  logic [31:0]                 desc_value [2];

  logic [1:0]                  writer_enqueue;
  logic [DEST_WIDTH-1:0]       writer_queue [2];
  logic [PAGE_BITS-1:0]        writer_first [2];
  logic [LENGTH_WIDTH-1:0]     writer_length [2];
  logic [1:0]                  spend;
  logic [LENGTH_WIDTH-1:0]     spend_length [2];
  logic [1:0]                  pace_open;

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int WRITER = 2 * port;
    localparam int READER = 2 * port + 1;
    localparam int BASE   = port * QUEUES_PER_PORT;

    logic writer_active;

    packet_writer_drop #(
      .DATA_WIDTH       (DATA_WIDTH),
      .DEST_WIDTH       (DEST_WIDTH),
      .DATA_RAMS        (DATA_RAMS),
      .ROWS_PER_PAGE    (ROWS_PER_PAGE),
      .PAGES            (PAGES),
      .MAX_PACKET_WORDS (MAX_PACKET_WORDS)
    ) u_writer (
      .clock          (clock),
      .reset          (reset),
      .side_reset     (side_reset[port]),
      .slot           (slot == 2'(WRITER)),
      .side_active    (writer_active),
      .fifo_empty     (ingress_empty[port]),
      .fifo_word      (ingress_word[port]),
      .fifo_pop       (ingress_pop[port]),
      .first_free     (first_free),
      .free_count     (free_count),
      .allocate       (allocate[port]),
      .release_page   (release_page[WRITER]),
      .released       (released[WRITER]),
      .data_enable    (data_enable[WRITER]),
      .data_page      (data_page[WRITER]),
      .data_bank      (data_bank[WRITER]),
      .data_sub       (data_sub[WRITER]),
      .data_value     (data_value[port]),
      .desc_enable    (desc_enable[WRITER]),
      .desc_table     (desc_table[WRITER]),
      .desc_page      (desc_page[WRITER]),
      .desc_value     (desc_value[port]),
      .enqueue        (writer_enqueue[port]),
      .enqueue_queue  (writer_queue[port]),
      .enqueue_first  (writer_first[port]),
      .enqueue_length (writer_length[port]),
      .target_empty   (count[writer_queue[port]] == '0),
      .target_tail    (tail[writer_queue[port]])
    );

    assign side_active[port] = writer_active;

    packet_reader_drop #(
      .DATA_WIDTH       (DATA_WIDTH),
      .QUEUES           (QUEUES_PER_PORT),
      .DATA_RAMS        (DATA_RAMS),
      .ROWS_PER_PAGE    (ROWS_PER_PAGE),
      .PAGES            (PAGES),
      .MAX_PACKET_WORDS (MAX_PACKET_WORDS),
      .COUNT_WIDTH      (COUNT_WIDTH),
      .DEFICIT_WIDTH    (DEFICIT_WIDTH)
    ) u_reader (
      .clock        (clock),
      .reset        (reset),
      .side_reset   (side_reset[port]),
      .slot         (slot == 2'(READER)),
      .pace_open    (pace_open[port] && !pacing_hold),
      .count        (count[BASE +: QUEUES_PER_PORT]),
      .head         (head[BASE +: QUEUES_PER_PORT]),
      .head_length  (head_length[BASE +: QUEUES_PER_PORT]),
      .deficit      (deficit[BASE +: QUEUES_PER_PORT]),
      .credit       (credit[BASE +: QUEUES_PER_PORT]),
      .clear        (clear[BASE +: QUEUES_PER_PORT]),
      .dequeue      (dequeue[BASE +: QUEUES_PER_PORT]),
      .head_update  (head_update[BASE +: QUEUES_PER_PORT]),
      .spend        (spend[port]),
      .spend_length (spend_length[port]),
      .release_page (release_page[READER]),
      .released     (released[READER]),
      .data_enable  (data_enable[READER]),
      .data_page    (data_page[READER]),
      .data_bank    (data_bank[READER]),
      .data_sub     (data_sub[READER]),
      .data_read    (data_read),
      .desc_enable  (desc_enable[READER]),
      .desc_table   (desc_table[READER]),
      .desc_page    (desc_page[READER]),
      .desc_read    (desc_read),
      .fifo_full    (egress_full[port]),
      .fifo_push    (egress_push[port]),
      .fifo_word    (egress_word[port])
    );
  end

  // ------------------------------------------------------------------
  // Enqueue bus
  // ------------------------------------------------------------------
  // Writer 0 owns slot 0 and writer 1 slot 2, so slot bit 1 picks the
  // writer whose enqueue is on the bus.
  always_comb begin
    enqueue = '0;
    for (int port = 0; port < 2; port++) begin
      if (writer_enqueue[port]) enqueue[writer_queue[port]] = 1'b1;
    end
  end

  assign enqueue_first  = writer_first[slot[1]];
  assign enqueue_length = writer_length[slot[1]];

  // ------------------------------------------------------------------
  // Packet memory
  // ------------------------------------------------------------------
  packet_memory_drop #(
    .DATA_WIDTH    (DATA_WIDTH),
    .DATA_RAMS     (DATA_RAMS),
    .ROWS_PER_PAGE (ROWS_PER_PAGE),
    .PAGES         (PAGES)
  ) u_memory (
    .clock       (clock),
    .reset       (reset),
    .data_enable (data_enable[slot]),
    .data_write  (!slot[0]),
    .data_page   (data_page[slot]),
    .data_bank   (data_bank[slot]),
    .data_sub    (data_sub[slot]),
    .data_value  (data_value[slot[1]]),
    .data_read   (data_read),
    .desc_enable (desc_enable[slot]),
    .desc_write  (!slot[0]),
    .desc_table  (desc_table[slot]),
    .desc_page   (desc_page[slot]),
    .desc_value  (desc_value[slot[1]]),
    .desc_read   (desc_read)
  );

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  // Address QUEUES holds the rate of output port 0, the next one that of
  // port 1. A rate of zero stops the port.
  logic [QUANTUM_WIDTH-1:0] rate [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      rate[0] <= '1;
      rate[1] <= '1;
    end else if (cfg_write && cfg_address == CFG_ADDR_WIDTH'(QUEUES)) begin
      rate[0] <= cfg_data;
    end else if (cfg_write && cfg_address == CFG_ADDR_WIDTH'(QUEUES + 1)) begin
      rate[1] <= cfg_data;
    end
  end

  // ------------------------------------------------------------------
  // Hand-off to the divided clock
  // ------------------------------------------------------------------
  // The divided clock rises on core edges where divided_phase is low
  // before the edge. Values read by the pacers change only on the other
  // core edges, so each is stable for a full core period either side of
  // the divided edge that samples it.
  logic [LENGTH_WIDTH:0]    spent_sum [2];
  logic [LENGTH_WIDTH:0]    spent [2];
  logic [QUANTUM_WIDTH-1:0] pace_rate [2];

  for (genvar port = 0; port < 2; port++) begin : g_pace
    logic [LENGTH_WIDTH:0] spent_now;

    assign spent_now = spend[port] ? (LENGTH_WIDTH + 1)'(spend_length[port]) : '0;

    always_ff @(posedge clock) begin
      if (reset) begin
        spent_sum[port] <= '0;
        spent[port]     <= '0;
        pace_rate[port] <= '0;
      end else if (divided_phase) begin
        spent_sum[port] <= '0;
        spent[port]     <= spent_sum[port] + spent_now;
        pace_rate[port] <= rate[port];
      end else begin
        spent_sum[port] <= spent_sum[port] + spent_now;
      end
    end

    pacer #(
      .MAX_PACKET_WORDS (MAX_PACKET_WORDS),
      .RATE_WIDTH       (QUANTUM_WIDTH)
    ) u_pacer (
      .clock (divided_clock),
      .reset (divided_reset),
      .rate  (pace_rate[port]),
      .spent (spent[port]),
      .open  (pace_open[port])
    );
  end

endmodule
