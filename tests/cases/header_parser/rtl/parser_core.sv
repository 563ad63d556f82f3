// ------------------------------------------------------------------
// parser_core.sv  parse pipeline, lookups, metadata and configuration
// ------------------------------------------------------------------
module parser_core #(
  parameter int  META_DEPTH     = 4,
  parameter bit  CLASS_TABLE    = 1'b1,
  parameter int  CLASS_COUNTERS = 16,
  parameter int  COUNTER_WIDTH  = 32,
  localparam int CFG_ADDR_WIDTH = 11,
  localparam int META_COUNT     = $clog2(META_DEPTH) + 1
) (
  input  logic                      clock,
  input  logic                      clock_inverted,
  input  logic                      reset_n,
  input  logic                      front_reset_n,
  input  logic                      scan_enable,

  input  logic                      word_valid,
  input  logic [35:0]               word,
  output logic                      word_pop,

  output logic                      meta_valid,
  input  logic                      meta_ready,
  output logic [63:0]               meta_data,

  input  logic                      cfg_valid,
  output logic                      cfg_ready,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata
);

  localparam int ERROR_COUNTERS = 5;
  localparam int COUNTERS       = ERROR_COUNTERS + 2 * CLASS_COUNTERS;
  localparam int CLASS_INDEX    = CLASS_COUNTERS > 1 ? $clog2(CLASS_COUNTERS) : 1;

  // Error counters, then packets and bytes of each counted class
  function automatic logic [CFG_ADDR_WIDTH-1:0] counter_address(int counter);
    if (counter < ERROR_COUNTERS) return 11'h010 + 11'(counter);
    if (counter < ERROR_COUNTERS + CLASS_COUNTERS) return 11'h040 + 11'(counter - ERROR_COUNTERS);
    return 11'h080 + 11'(counter - ERROR_COUNTERS - CLASS_COUNTERS);
  endfunction

  // ------------------------------------------------------------------
  // Control register
  // ------------------------------------------------------------------
  logic       checksum_enable;
  logic [7:0] hash_seed;

  // ------------------------------------------------------------------
  // Header extraction
  // ------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] length;
    logic [4:0]  errors;
    logic        ipv4;
    logic        l4;
    logic        udp;
    logic        vlan;
    logic [11:0] vlan_id;
    logic [31:0] address;
    logic [15:0] port;
    logic        route_lookup;
    logic        class_lookup;
  } packet_t;

  packet_t closed;
  logic    closed_valid;
  logic    closed_taken;

  header_extract u_extract (
    .clock               (clock),
    .reset_n             (front_reset_n),
    .scan_enable         (scan_enable),
    .checksum_enable     (checksum_enable),
    .word_valid          (word_valid),
    .word                (word),
    .word_pop            (word_pop),
    .packet_valid        (closed_valid),
    .packet_taken        (closed_taken),
    .packet_length       (closed.length),
    .packet_errors       (closed.errors),
    .packet_ipv4         (closed.ipv4),
    .packet_l4           (closed.l4),
    .packet_udp          (closed.udp),
    .packet_vlan         (closed.vlan),
    .packet_vlan_id      (closed.vlan_id),
    .packet_address      (closed.address),
    .packet_port         (closed.port),
    .packet_route_lookup (closed.route_lookup),
    .packet_class_lookup (closed.class_lookup)
  );

  // ------------------------------------------------------------------
  // Lookup pipeline
  // ------------------------------------------------------------------
  // A packet is issued to the tables only with a metadata FIFO entry
  // kept for it, so nothing after the issue ever stalls.
  packet_t                 waiting;
  packet_t                 reading;
  packet_t                 comparing;
  logic                    waiting_valid;
  logic                    reading_valid;
  logic                    comparing_valid;
  logic [META_COUNT-1:0]   meta_count;
  logic                    issue;
  logic                    route_read;
  logic                    class_read;
  logic [7:0]              route_index;
  logic [7:0]              class_index;

  assign issue        = waiting_valid
                     && 32'(meta_count) + 32'(reading_valid) + 32'(comparing_valid) < META_DEPTH;
  assign closed_taken = closed_valid && (!waiting_valid || issue);
  assign route_read   = issue && waiting.route_lookup;
  assign class_read   = issue && waiting.class_lookup;
  assign class_index  = {waiting.udp, waiting.port[6:0]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      waiting_valid   <= 1'b0;
      reading_valid   <= 1'b0;
      comparing_valid <= 1'b0;
    end else begin
      waiting_valid   <= closed_taken || waiting_valid && !issue;
      reading_valid   <= issue;
      comparing_valid <= reading_valid;
    end
  end

  // The route index is hashed as the frame enters the waiting stage,
  // since the issue has only half a cycle to the request stage.
  always_ff @(posedge clock) begin
    if (closed_taken) begin
      waiting     <= closed;
      route_index <= closed.address[31:24] ^ closed.address[23:16]
                   ^ closed.address[15:8] ^ closed.address[7:0] ^ hash_seed;
    end
    if (issue)        reading <= waiting;
    comparing <= reading;
  end

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------
  logic                      request_valid;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_address;
  logic [31:0]               request_data;
  logic [31:0]               staging;
  logic                      route_space;
  logic                      class_space;
  logic                      port_access;
  logic                      route_granted;
  logic                      class_granted;
  logic                      route_config_done;
  logic                      class_config_done;
  logic [63:0]               route_entry;
  logic [47:0]               class_entry;

  assign route_space = request_address[10:9] == 2'b10;
  assign class_space = request_address[10:9] == 2'b11 && CLASS_TABLE;
  assign port_access = (route_space || class_space) && (!request_write || request_address[0]);

  table_port #(.WIDTH(64)) u_route_table (
    .clock            (clock),
    .clock_inverted   (clock_inverted),
    .reset_n          (reset_n),
    .scan_enable      (scan_enable),
    .lookup_read      (route_read),
    .lookup_index     (route_index),
    .config_request   (request_valid && route_space && port_access),
    .config_write     (request_write),
    .config_index     (request_address[8:1]),
    .config_data      ({request_data, staging}),
    .config_granted   (route_granted),
    .read_data        (route_entry),
    .config_read_done (route_config_done)
  );

  if (CLASS_TABLE) begin : g_class
    table_port #(.WIDTH(48)) u_class_table (
      .clock            (clock),
      .clock_inverted   (clock_inverted),
      .reset_n          (reset_n),
      .scan_enable      (scan_enable),
      .lookup_read      (class_read),
      .lookup_index     (class_index),
      .config_request   (request_valid && class_space && port_access),
      .config_write     (request_write),
      .config_index     (request_address[8:1]),
      .config_data      ({request_data[15:0], staging}),
      .config_granted   (class_granted),
      .read_data        (class_entry),
      .config_read_done (class_config_done)
    );
  end else begin : g_no_class
    assign class_granted     = 1'b0;
    assign class_entry       = '0;
    assign class_config_done = 1'b0;
  end

  // ------------------------------------------------------------------
  // Metadata
  // ------------------------------------------------------------------
  logic        route_hit;
  logic        class_hit;
  logic [7:0]  class_protocol;
  logic [63:0] meta_word;

  assign class_protocol = comparing.udp ? 8'd17 : 8'd6;
  assign route_hit = comparing.route_lookup && route_entry[63] && route_entry[31:0] == comparing.address;
  assign class_hit = comparing.class_lookup && class_entry[47]
                  && class_entry[15:0] == comparing.port && class_entry[23:16] == class_protocol;

  assign meta_word = {2'b00,
                      class_hit ? class_entry[31:24] : 8'd0,
                      route_hit ? route_entry[47:32] : 16'd0,
                      class_hit, route_hit,
                      comparing.vlan_id, comparing.vlan, comparing.l4, comparing.ipv4,
                      comparing.errors, comparing.length};

  // meta_valid falls as the core enters reset, one edge ahead of the
  // clear of the FIFO.
  logic meta_out_valid;

  assign meta_valid = reset_n && meta_out_valid;

  meta_fifo #(.WIDTH(64), .DEPTH(META_DEPTH)) u_meta_fifo (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .push        (comparing_valid),
    .push_data   (meta_word),
    .out_valid   (meta_out_valid),
    .out_ready   (meta_ready),
    .out_data    (meta_data),
    .count       (meta_count)
  );

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  // Each written packet counts one cycle after its metadata, and a
  // configuration write to a counter in that cycle wins.
  logic                     event_valid;
  logic [4:0]               event_errors;
  logic                     event_class_valid;
  logic [CLASS_INDEX-1:0]   event_class;
  logic [15:0]              event_length;
  logic [COUNTER_WIDTH-1:0] counter_value [COUNTERS];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_valid       <= 1'b0;
      event_class_valid <= 1'b0;
    end else begin
      event_valid       <= comparing_valid;
      event_class_valid <= comparing_valid && class_hit && 32'(class_entry[31:24]) < CLASS_COUNTERS;
    end
  end

  always_ff @(posedge clock) begin
    event_errors <= comparing.errors;
    event_class  <= CLASS_INDEX'(class_entry[31:24]);
    event_length <= comparing.length;
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    localparam bit IS_ERROR = counter < ERROR_COUNTERS;
    localparam bit IS_BYTES = counter >= ERROR_COUNTERS + CLASS_COUNTERS;
    localparam int SLOT     = IS_ERROR ? counter
                            : IS_BYTES ? counter - ERROR_COUNTERS - CLASS_COUNTERS
                            : counter - ERROR_COUNTERS;

    logic                     load;
    logic                     count;
    logic                     counter_clock;
    logic [COUNTER_WIDTH-1:0] step;

    assign load  = request_valid && request_write && request_address == counter_address(counter);
    assign count = IS_ERROR ? event_valid && event_errors[SLOT]
                            : event_class_valid && 32'(event_class) == SLOT;
    assign step  = IS_BYTES ? COUNTER_WIDTH'(event_length) : COUNTER_WIDTH'(1);

    // The gate is also open while the core is in reset, since the counter
    // clears on a clock edge that passes the gate.
    sg13g2_slgcp_1 u_counter_cg (
      .GATE (load || count || !reset_n),
      .SCE  (scan_enable),
      .CLK  (clock),
      .GCLK (counter_clock)
    );

    logic [COUNTER_WIDTH-1:0] value;

    always_ff @(posedge counter_clock) begin
      if (!reset_n)  value <= '0;
      else if (load) value <= COUNTER_WIDTH'(request_data);
      else           value <= value + step;
    end

    assign counter_value[counter] = value;
  end

  // ------------------------------------------------------------------
  // Configuration port
  // ------------------------------------------------------------------
  logic        read_waiting;
  logic        request_done;
  logic [31:0] register_value;
  logic        table_read_done;
  logic [63:0] table_value;

  assign cfg_ready    = reset_n && !request_valid && !read_waiting;
  assign request_done = request_valid && (!port_access || (route_space ? route_granted : class_granted));

  always_comb begin
    register_value = '0;
    if (request_address == '0) register_value = {16'd0, hash_seed, 7'd0, checksum_enable};
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter_address(counter) == request_address) register_value = 32'(counter_value[counter]);
    end
  end

  assign table_read_done = route_config_done || class_config_done;
  assign table_value     = route_config_done ? route_entry : 64'(class_entry);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid   <= 1'b0;
      read_waiting    <= 1'b0;
      cfg_rvalid      <= 1'b0;
      checksum_enable <= 1'b1;
      hash_seed       <= '0;
    end else begin
      if (cfg_valid && cfg_ready) begin
        request_valid <= 1'b1;
      end else if (request_done) begin
        request_valid <= 1'b0;
      end

      if (request_done && port_access && !request_write) begin
        read_waiting <= 1'b1;
      end else if (table_read_done) begin
        read_waiting <= 1'b0;
      end

      cfg_rvalid <= request_done && !request_write && !port_access || table_read_done;

      if (request_valid && request_write && request_address == '0) begin
        checksum_enable <= request_data[0];
        hash_seed       <= request_data[15:8];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_valid && cfg_ready) begin
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_data    <= cfg_wdata;
    end
    if (request_valid && request_write && (route_space || class_space) && !request_address[0]) begin
      staging <= request_data;
    end
    if (table_read_done) begin
      cfg_rdata <= request_address[0] ? table_value[63:32] : table_value[31:0];
    end else if (request_done && !request_write && !port_access) begin
      cfg_rdata <= register_value;
    end
  end

endmodule
