// ------------------------------------------------------------------
// header_parser_tb.sv  smoke test against a byte-level reference model
// ------------------------------------------------------------------
`timescale 1ns/1ps

module header_parser_tb;

`ifdef HEADER_PARSER_SMALL
  localparam int CLASS_TABLE    = 0;
  localparam int CLASS_COUNTERS = 0;
  localparam int COUNTER_WIDTH  = 8;
  localparam int SCAN_CHAINS    = 2;
`else
  localparam int CLASS_TABLE    = 1;
  localparam int CLASS_COUNTERS = 16;
  localparam int COUNTER_WIDTH  = 32;
  localparam int SCAN_CHAINS    = 8;
`endif

  localparam int ERROR_COUNTERS = 5;
  localparam int COUNTERS       = ERROR_COUNTERS + 2 * CLASS_COUNTERS;
  localparam real SKEW          = 0.05;

  // Clock periods in ns. The core runs at its 8.0 ns unless +period_ns
  // says otherwise, and the line clock 3 ps slower than its 10.0 ns, so
  // its edges walk over every picosecond of the core cycle.
  localparam real CORE_PERIOD_NS = 8.0;
  localparam real RX_PERIOD_NS   = 10.003;

  // Rising edges from a reset pin's change to its domain seeing it, and
  // from the first fall of the pins to defined line outputs
  localparam int RESET_EDGES = 2;
  localparam int DEFINED_EDGES = 3;

  // Least low time of a reset pin, least high time between two of its
  // resets, and the latest return of rx_ready after the later pin rises,
  // in ns
  localparam real PIN_LOW_NS  = 60.0;
  localparam real PIN_HIGH_NS = 60.0;
  localparam real READY_NS    = 62.0;

  typedef logic [7:0] byte_t;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic                   rx_clk = 1'b0;
  logic                   rx_rst_n = 1'b1;
  logic                   rx_valid = 1'b0;
  logic                   rx_ready;
  logic [31:0]            rx_data = '0;
  logic                   rx_sop = 1'b0;
  logic                   rx_eop = 1'b0;
  logic [1:0]             rx_empty = '0;
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   meta_valid;
  logic                   meta_ready = 1'b0;
  logic [63:0]            meta_data;
  logic                   cfg_valid = 1'b0;
  logic                   cfg_ready;
  logic                   cfg_write = 1'b0;
  logic [10:0]            cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_rvalid;
  logic [31:0]            cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef HEADER_PARSER_SMALL
  header_parser_small dut (
`else
  header_parser dut (
`endif
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_empty   (rx_empty),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .meta_valid (meta_valid),
    .meta_ready (meta_ready),
    .meta_data  (meta_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk   (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int core_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------
  // Frames are kept as bytes, and the model reads its fields by byte
  // offset, independent of how the parser splits them into words.
  byte_t       store[$];
  int          frame_base[$];
  int          frame_length[$];
  bit          frame_cut[$];
  bit          frame_stray[$];
  int          send_list[$];
  logic [63:0] expected[$];
  bit          expected_lossable[$];

  logic [63:0] route_table [256];
  logic [47:0] class_table [256];
  logic [31:0] known_address[$];
  logic [23:0] known_port[$];
  bit          checksum_on = 1'b1;
  byte_t       seed = 8'd0;
  longint      counter_model [COUNTERS];

  int          packets_checked = 0;
  int          packets_lost = 0;
  int          hits [2] = '{0, 0};

  function automatic byte_t frame_byte(int number, int offset);
    return store[frame_base[number] + offset];
  endfunction

  function automatic byte_t route_index(logic [31:0] address, byte_t hash_seed);
    return address[31:24] ^ address[23:16] ^ address[15:8] ^ address[7:0] ^ hash_seed;
  endfunction

  function automatic logic [63:0] model_meta(int number);
    int          length = frame_length[number];
    bit          framing = frame_cut[number];
    bit          vlan;
    bit          ipv4;
    bit          short_frame;
    bit          l4_protocol = 1'b0;
    bit          version_error;
    bit          ihl_error;
    bit          checksum_error = 1'b0;
    bit          lookup;
    bit          route_hit = 1'b0;
    bit          class_hit = 1'b0;
    int          tag;
    int          need;
    int          version = 0;
    int          ihl = 0;
    int          protocol = 0;
    logic [11:0] vlan_id = '0;
    logic [15:0] route = '0;
    byte_t       class_value = '0;

    vlan = length >= 14 && frame_byte(number, 12) == 8'h81 && frame_byte(number, 13) == 8'h00;
    tag  = vlan ? 4 : 0;
    need = 14 + tag;
    ipv4 = length >= need && frame_byte(number, 12 + tag) == 8'h08 && frame_byte(number, 13 + tag) == 8'h00;
    if (ipv4) begin
      if (length < 24 + tag) begin
        need = 1000;
      end else begin
        version     = int'(frame_byte(number, 14 + tag)) >> 4;
        ihl         = int'(frame_byte(number, 14 + tag)) & 15;
        protocol    = int'(frame_byte(number, 23 + tag));
        l4_protocol = protocol == 6 || protocol == 17;
        need        = 14 + tag + 4 * (ihl < 5 ? 5 : ihl) + (l4_protocol ? 4 : 0);
      end
    end
    short_frame   = length < need;
    ipv4          = ipv4 && !short_frame;
    version_error = ipv4 && version != 4;
    ihl_error     = ipv4 && ihl < 5;

    if (ipv4 && !version_error && !ihl_error && checksum_on) begin
      int sum = 0;
      for (int half = 0; half < 2 * ihl; half++) begin
        sum += int'({frame_byte(number, 14 + tag + 2 * half), frame_byte(number, 15 + tag + 2 * half)});
      end
      while (sum > 'hffff) sum = (sum & 'hffff) + (sum >> 16);
      checksum_error = sum != 'hffff;
    end

    lookup = ipv4 && !version_error && !ihl_error && !checksum_error && !framing;
    if (lookup) begin
      logic [31:0] address;
      logic [63:0] entry;
      for (int index = 0; index < 4; index++) address = {address[23:0], frame_byte(number, 30 + tag + index)};
      entry = route_table[route_index(address, seed)];
      route_hit = entry[63] && entry[31:0] == address;
      if (route_hit) route = entry[47:32];
    end
    if (lookup && l4_protocol && CLASS_TABLE != 0) begin
      int          offset = 14 + tag + 4 * ihl;
      logic [15:0] port = {frame_byte(number, offset + 2), frame_byte(number, offset + 3)};
      logic [47:0] entry = class_table[{protocol == 17, port[6:0]}];
      class_hit = entry[47] && entry[15:0] == port && entry[23:16] == 8'(protocol);
      if (class_hit) class_value = entry[31:24];
    end
    if (vlan && !short_frame) begin
      byte_t tag_high = frame_byte(number, 14);
      vlan_id = {tag_high[3:0], frame_byte(number, 15)};
    end

    return {2'b00, class_value, route, class_hit, route_hit, vlan_id, vlan && !short_frame,
            ipv4 && l4_protocol, ipv4, framing, checksum_error, ihl_error, version_error, short_frame,
            16'(length)};
  endfunction

  function automatic void count_packet(logic [63:0] meta);
    byte_t class_value = meta[61:54];
    for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
      if (meta[16 + counter]) counter_model[counter]++;
    end
    if (meta[37] && int'(class_value) < CLASS_COUNTERS) begin
      counter_model[ERROR_COUNTERS + int'(class_value)]++;
      counter_model[ERROR_COUNTERS + CLASS_COUNTERS + int'(class_value)] += longint'(meta[15:0]);
    end
    if (meta[36]) hits[0]++;
    if (meta[37]) hits[1]++;
  endfunction

  // ------------------------------------------------------------------
  // Frame generator
  // ------------------------------------------------------------------
  function automatic void push_bytes(int count);
    for (int index = 0; index < count; index++) store.push_back(byte_t'($urandom));
  endfunction

  function automatic void push_half(int value);
    store.push_back(byte_t'(value >> 8));
    store.push_back(byte_t'(value));
  endfunction

  function automatic void push_word(logic [31:0] value);
    push_half(int'(value[31:16]));
    push_half(int'(value[15:0]));
  endfunction

  // Builds one frame. An error kind of 0 gives a good frame; the others
  // damage one part of it. A cut frame is sent without its end flag, in
  // whole words, and is closed by the start of the frame after it.
  function automatic void add_frame(int error_kind, bit cut);
    int  number = frame_base.size();
    int  base = store.size();
    bit  vlan = $urandom_range(3) == 0;
    bit  ipv4 = $urandom_range(7) != 0;
    int  ihl = $urandom_range(3) == 0 ? $urandom_range(15, 6) : 5;
    int  version = 4;
    int  protocol;
    int  header_start;
    int  sum;
    int  length;
    logic [31:0] address;
    logic [23:0] port;

    case ($urandom_range(9))
      0, 1, 2, 3: protocol = 6;
      4, 5, 6:    protocol = 17;
      7:          protocol = 1;
      default:    protocol = $urandom_range(255);
    endcase
    if (error_kind == 2) version = $urandom_range(1) ? 6 : $urandom_range(15);
    if (error_kind == 3) ihl = $urandom_range(4);
    if (error_kind == 1 || error_kind >= 2 && error_kind <= 4) ipv4 = 1'b1;

    address = known_address.size() > 0 && $urandom_range(9) < 7
            ? known_address[$urandom_range(known_address.size() - 1)] : 32'($urandom);
    port    = known_port.size() > 0 && $urandom_range(9) < 7
            ? known_port[$urandom_range(known_port.size() - 1)] : 24'($urandom);
    if (port[23:16] == 8'd6 || port[23:16] == 8'd17) protocol = int'(port[23:16]);

    push_bytes(12);
    if (vlan) begin
      push_half('h8100);
      push_half(int'($urandom_range('hffff)));
    end
    if (ipv4) begin
      push_half('h0800);
    end else begin
      int kind = $urandom_range(2);
      push_half(kind == 0 ? 'h86dd : kind == 1 ? 'h0806 : int'($urandom_range('h07ff)));
    end

    if (ipv4) begin
      header_start = store.size();
      store.push_back(byte_t'(version << 4 | (ihl & 15)));
      push_bytes(1);
      push_half(int'($urandom_range(1500, 20)));
      push_bytes(4);
      store.push_back(byte_t'($urandom_range(255, 1)));
      store.push_back(byte_t'(protocol));
      push_half(0);
      push_word($urandom);
      push_word(address);
      if (ihl > 5) push_bytes(4 * (ihl - 5));
      sum = 0;
      for (int half = 0; half < 2 * (ihl < 5 ? 5 : ihl); half++) begin
        sum += int'({store[header_start + 2 * half], store[header_start + 2 * half + 1]});
      end
      while (sum > 'hffff) sum = (sum & 'hffff) + (sum >> 16);
      sum = ~sum & 'hffff;
      if (error_kind == 4) sum ^= 1 << $urandom_range(15);
      store[header_start + 10] = byte_t'(sum >> 8);
      store[header_start + 11] = byte_t'(sum);
      push_half(int'($urandom_range('hffff)));
      push_half(int'(port[15:0]));
    end

    push_bytes($urandom_range(3) == 0 ? $urandom_range(6) : $urandom_range(120));
    length = store.size() - base;

    // A short frame ends somewhere inside its headers.
    if (error_kind == 1) length = $urandom_range(ipv4 ? 14 + (vlan ? 4 : 0) + 4 * ihl + 3 : 17, 1);
    if (cut) length = (length + 3) / 4 * 4;
    while (store.size() < base + length) store.push_back(byte_t'($urandom));
    while (store.size() > base + length) void'(store.pop_back());

    frame_base.push_back(base);
    frame_length.push_back(length);
    frame_cut.push_back(cut);
    frame_stray.push_back(1'b0);
    send_list.push_back(number);
  endfunction

  // Words with no start flag outside a frame, which the parser drops
  function automatic void add_stray(int words);
    frame_base.push_back(store.size());
    frame_length.push_back(4 * words);
    frame_cut.push_back(1'b0);
    frame_stray.push_back(1'b1);
    push_bytes(4 * words);
    send_list.push_back(frame_base.size() - 1);
  endfunction

  // A cut frame is always followed by a whole one, which closes it.
  function automatic void add_traffic(int count, int error_percent);
    for (int index = 0; index < count; index++) begin
      int kind = $urandom_range(99) < error_percent ? $urandom_range(5, 1) : 0;
      if (kind == 5) begin
        add_frame(0, 1'b1);
        add_frame(0, 1'b0);
      end else begin
        add_frame(kind, 1'b0);
      end
      if (error_percent > 0 && $urandom_range(19) == 0) add_stray($urandom_range(3, 1));
    end
  endfunction

  // ------------------------------------------------------------------
  // Line driver
  // ------------------------------------------------------------------
  // The line side is sampled just before its rising edge and driven just
  // after it, so the bench never races the design.
  real rx_period = 0.0;
  int  send_chance = 100;
  int  current = -1;
  int  word_index = 0;
  bit  current_lossable = 1'b0;
  bit  hold_line = 1'b0;
  bit  accepted = 1'b0;
  int  words_sent = 0;
  bit  ready_awaited = 1'b0;
  real ready_release = 0.0;
  real rx_edge_time = 0.0;
  bit  cut_window = 1'b0;
  int  window_words = 0;
  int  lossable_fall = 0;
  bit  front_hold = 1'b0;
  bit  line_judged = 1'b0;
  bit  line_in_reset = 1'b0;
  bit  front_out = 1'b1;
  bit  front_in_reset = 1'b0;
  bit  core_judged = 1'b0;
  bit  core_in_reset = 1'b0;
  logic [1:0] line_before = 2'b11;
  logic [1:0] core_before = 2'b11;
  bit  full_rate = 1'b0;
  int  probe_pin = -1;
  int  probe_edges [2] = '{0, 0};

  function automatic void present_word();
    int number = current;
    int length = frame_length[number];
    int words  = (length + 3) / 4;
    logic [31:0] value = '0;
    for (int index = 0; index < 4; index++) begin
      int offset = 4 * word_index + index;
      value = {value[23:0], offset < length ? frame_byte(number, offset) : byte_t'($urandom)};
    end
    rx_valid = 1'b1;
    rx_data  = value;
    rx_sop   = word_index == 0 && !frame_stray[number];
    rx_eop   = frame_stray[number] ? 1'($urandom) : word_index == words - 1 && !frame_cut[number];
    rx_empty = word_index == words - 1 ? 2'((4 - length % 4) % 4) : 2'($urandom);
  endfunction

  int  first_word_cycle = -1;
  int  last_word_cycle = -1;

  function automatic void line_sample();
    accepted = rx_valid && rx_ready;
    if (accepted) begin
      if (first_word_cycle < 0) first_word_cycle = core_cycles;
      last_word_cycle = core_cycles;
    end

    // Once the line side has been in reset, rx_ready stays low until the
    // read side is out too. The read side enters reset only after the
    // line side, so rx_ready is also low on every edge at which it is in.
    if (line_in_reset)  front_hold = 1'b1;
    else if (front_out) front_hold = 1'b0;
    if (line_judged && (line_in_reset || front_hold || front_in_reset) && rx_ready) begin
      fail($sformatf("rx_ready high with the line side %0b or the read side %0b in reset, or the read side not yet out %0b",
                     line_in_reset, front_in_reset, front_hold));
    end

    // Design's own reset nets
    if (probe_pin >= 0 && core_side_in_reset()) begin
      probe_edges[probe_pin]++;
      if (rx_ready !== 1'b0) fail("rx_ready high while the core side of the design is in reset");
    end
    if (full_rate && rx_valid !== 1'b1) fail("rx_valid low in a full-rate window");

    if (ready_awaited) begin
      if (rx_ready) begin
        ready_awaited = 1'b0;
        $display("rx_ready back %0.3f ns after the release", rx_edge_time - ready_release);
        if (rx_edge_time - ready_release > READY_NS) begin
          fail($sformatf("rx_ready returned %0.3f ns after the release", rx_edge_time - ready_release));
        end
      end else if ($realtime + SKEW - ready_release > READY_NS) begin
        fail("rx_ready did not return after reset");
        ready_awaited = 1'b0;
      end
    end
    line_before = {rx_rst_n, core_rst_n};
  endfunction

  function automatic void line_drive();
    if (accepted) begin
      int number = current;
      if (cut_window) begin
        current_lossable = 1'b1;
        window_words++;
      end
      words_sent++;
      word_index++;
      if (word_index == (frame_length[number] + 3) / 4) begin
        if (!frame_stray[number]) begin
          expected.push_back(model_meta(number));
          expected_lossable.push_back(current_lossable);
        end
        current = -1;
        word_index = 0;
        current_lossable = 1'b0;
      end
    end

    if (current < 0 && send_list.size() > 0 && !hold_line) begin
      current = send_list.pop_front();
      word_index = 0;
    end

    if (current >= 0 && !hold_line && ($urandom_range(99) < send_chance || rx_valid && !accepted)) begin
      present_word();
    end else begin
      rx_valid = 1'b0;
      rx_data  = $urandom;
      rx_sop   = 1'($urandom);
      rx_eop   = 1'($urandom);
      rx_empty = 2'($urandom);
    end
  endfunction

  // ------------------------------------------------------------------
  // Metadata checker
  // ------------------------------------------------------------------
  int          ready_chance = 100;
  bit          meta_accepted = 1'b0;
  bit          match_lossable = 1'b0;
  logic [63:0] match_value;

  // A reset takes frames away from the first it loses to the last it
  // cut, since frames move through the parser in order. The first frame
  // found missing therefore takes every lossable frame after it along.
  //
  // A lossable frame and the first firm frame after it may carry the
  // same word. A word taken for the lossable one is then taken again for
  // the firm one, with the lossable frames lost, once the next word
  // matches neither the rest of the lossable frames nor the firm one.
  function automatic void meta_check();
    logic [63:0] want;
    bit          lossable;
    bit          recheck = match_lossable;
    match_lossable = 1'b0;
    if (expected.size() > 0 && expected[0] !== meta_data) begin
      while (expected.size() > 0 && expected_lossable[0]) begin
        void'(expected.pop_front());
        void'(expected_lossable.pop_front());
        packets_lost++;
      end
      if (recheck && expected.size() > 0 && expected[0] !== meta_data && expected[0] === match_value) begin
        void'(expected.pop_front());
        void'(expected_lossable.pop_front());
        packets_lost++;
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected metadata %016h", meta_data));
      return;
    end
    want = expected.pop_front();
    lossable = expected_lossable.pop_front();
    if (want === meta_data) begin
      packets_checked++;
      count_packet(meta_data);
      match_lossable = lossable;
      match_value    = want;
    end else begin
      fail($sformatf("metadata %016h, expected %016h", meta_data, want));
    end
  endfunction

  // ------------------------------------------------------------------
  // Configuration driver
  // ------------------------------------------------------------------
  bit          op_write[$];
  int          op_address[$];
  logic [31:0] op_data[$];
  logic [31:0] read_expected[$];
  string       read_name[$];
  int          reads_done = 0;
  int          reads_asked = 0;
  bit          cfg_accepted = 1'b0;
  int          ready_due_cycle = -1;

  function automatic void config_sample();
    cfg_accepted = cfg_valid && cfg_ready;
    // The access in the first core cycle after reset must be taken at once.
    if (ready_due_cycle >= 0 && core_cycles == ready_due_cycle) begin
      if (!cfg_accepted) fail("configuration access in the first cycle after core reset not taken");
      ready_due_cycle = -1;
    end
    if (core_judged && core_in_reset && (cfg_ready || meta_valid)) begin
      fail($sformatf("cfg_ready %0b meta_valid %0b while the core is in reset", cfg_ready, meta_valid));
    end

    // The counters clear on every edge of the core's reset, which wipes
    // what they counted on the edges after the pin fell.
    if (core_in_reset) foreach (counter_model[counter]) counter_model[counter] = 0;

    if (core_judged && cfg_rvalid) begin
      reads_done++;
      if (read_expected.size() == 0) begin
        fail("read data with no read outstanding");
      end else begin
        logic [31:0] want = read_expected.pop_front();
        string       name = read_name.pop_front();
        if (cfg_rdata !== want) fail($sformatf("%s: read %08h, expected %08h", name, cfg_rdata, want));
      end
    end
    meta_accepted = core_judged && meta_valid && meta_ready;
    if (meta_accepted) meta_check();
    core_before = {rx_rst_n, core_rst_n};
    relay_sample();
  endfunction

  function automatic void config_drive();
    if (cfg_accepted) begin
      void'(op_write.pop_front());
      void'(op_address.pop_front());
      void'(op_data.pop_front());
    end
    if (op_write.size() > 0) begin
      cfg_valid = 1'b1;
      cfg_write = op_write[0];
      cfg_addr  = 11'(op_address[0]);
      cfg_wdata = op_data[0];
    end else begin
      cfg_valid = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr  = 11'($urandom);
      cfg_wdata = $urandom;
    end
    meta_ready = $urandom_range(99) < ready_chance;
  endfunction

  function automatic void config_write(int address, logic [31:0] value);
    op_write.push_back(1'b1);
    op_address.push_back(address);
    op_data.push_back(value);
  endfunction

  function automatic void config_read(int address, logic [31:0] value, string name);
    op_write.push_back(1'b0);
    op_address.push_back(address);
    op_data.push_back($urandom);
    read_expected.push_back(value);
    read_name.push_back(name);
    reads_asked++;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  real core_period = 0.0;

  initial begin : core_clock
    wait (core_period > 0.0);
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      core_cycles++;
      #(SKEW) config_drive();
      core_reset_step();
      #(core_period / 2.0 - SKEW) core_clk = 1'b0;
      #(core_period / 2.0 - SKEW) config_sample();
      #(SKEW);
    end
  end

  // An odd period in picoseconds is split into a high phase 1 ps shorter
  // than the low one, so that every delay is a whole step of the 1 ps
  // precision and the period holds exactly.
  initial begin : rx_clock
    real high;
    real low;
    wait (rx_period > 0.0);
    high = $floor(rx_period * 500.0 + 1.0e-6) / 1000.0;
    low  = rx_period - high;
    #(0.37 + low);
    forever begin
      rx_clk = 1'b1;
      rx_edge_time = $realtime;
      #(SKEW) line_drive();
      line_reset_step();
      #(high - SKEW) rx_clk = 1'b0;
      #(low - SKEW) line_sample();
      #(SKEW);
    end
  end

  // ------------------------------------------------------------------
  // Reset models
  // ------------------------------------------------------------------
  // Each domain takes both pins {rx_rst_n, core_rst_n} on its own rising
  // edges and sees a change just after the second. The line side is in
  // reset with either pin. The core also takes the line side's two views
  // of the pins through synchronizers of its own, and a part of the core
  // is in reset while both of its views of a pin are low. The core follows
  // core_rst_n, and the read side of the FIFO follows rx_rst_n as well as
  // the core.
  //
  // A pin or a view that moves close to an edge of the other domain may
  // be taken on that edge or the next. Each domain is therefore modelled
  // twice, on what stands just after each edge (soon) and just before it
  // (late), and a domain counts as in or out of reset only where both
  // agree. The core's soon model takes the line side's soon views and its
  // late model the late ones, so the two bound every order of the edges.
  typedef logic [RESET_EDGES-1:0][1:0] stages_t;

  stages_t    line_soon = '1;
  stages_t    line_late = '1;
  stages_t    core_soon = '1;
  stages_t    core_late = '1;
  stages_t    relay_soon = '1;
  stages_t    relay_late = '1;
  logic [1:0] relay_before = 2'b11;
  int         line_edges = 0;
  real        line_next_edge = 0.0;

  // Line outputs are judged from the third edge after the pins first
  // fall. A word taken before the line side is in reset after a core
  // reset cuts its frame.
  function automatic void line_reset_step();
    line_soon = {line_soon[RESET_EDGES-2:0], rx_rst_n, core_rst_n};
    line_late = {line_late[RESET_EDGES-2:0], line_before};
    line_next_edge = rx_edge_time + rx_period;
    if ((line_edges > 0 || line_before != 2'b11) && line_edges < DEFINED_EDGES) line_edges++;
    line_judged   = line_edges >= DEFINED_EDGES;
    line_in_reset = line_soon[RESET_EDGES-1] != 2'b11 && line_late[RESET_EDGES-1] != 2'b11;
    if (line_in_reset) cut_window = 1'b0;
  endfunction

  // {read side out, core out} from the core's own views and its views of
  // the line side's views, each {rx_rst_n, core_rst_n}
  function automatic logic [1:0] core_side_out(logic [1:0] own, logic [1:0] relay);
    logic core_out = own[0] || relay[0];
    return {core_out && (own[1] || relay[1]), core_out};
  endfunction

  function automatic void relay_sample();
    relay_before = line_late[RESET_EDGES-1];
  endfunction

  // The soon model takes the line side's views as they stand just after
  // the core edge. The line model steps only SKEW after its own edge, so
  // a line edge that has already come is taken from the view that it
  // will show.
  //
  // Core outputs are judged from the edge after the model first has the
  // core in reset, since the core also waits for its views of the line
  // side.
  function automatic void core_reset_step();
    logic [1:0] soon_out;
    logic [1:0] late_out;
    core_soon  = {core_soon[RESET_EDGES-2:0], rx_rst_n, core_rst_n};
    core_late  = {core_late[RESET_EDGES-2:0], core_before};
    relay_soon = {relay_soon[RESET_EDGES-2:0],
                  line_next_edge <= $realtime ? line_soon[RESET_EDGES-2] : line_soon[RESET_EDGES-1]};
    relay_late = {relay_late[RESET_EDGES-2:0], relay_before};
    if (core_in_reset) core_judged = 1'b1;
    soon_out       = core_side_out(core_soon[RESET_EDGES-1], relay_soon[RESET_EDGES-1]);
    late_out       = core_side_out(core_late[RESET_EDGES-1], relay_late[RESET_EDGES-1]);
    core_in_reset  = !soon_out[0] && !late_out[0];
    front_in_reset = !soon_out[1] && !late_out[1];
    front_out      = soon_out[1] && late_out[1];
  endfunction

  // The design's own reset nets, read for reset_ready in the project's
  // builds. Signoff's bench keeps to the ports, and there reset_ready
  // judges rx_ready against the pin model alone.
`ifdef RESET_PROBE
  logic probe_in_reset;

  header_parser_reset_probe u_reset_probe (.in_reset(probe_in_reset));

  function automatic bit core_side_in_reset();
    return probe_in_reset;
  endfunction
`else
  function automatic bit core_side_in_reset();
    return 1'b0;
  endfunction
`endif

  // Pin low and high times, rx_rst_n first
  real  pin_changed [2] = '{0.0, 0.0};
  bit   pin_risen [2] = '{1'b0, 1'b0};
  logic pin_level [2] = '{1'b1, 1'b1};

  function automatic void pin_edge(int pin, string name, logic level);
    real held = $realtime - pin_changed[pin];
    if (level === pin_level[pin]) return;
    pin_level[pin] = level;
    if (level && held < PIN_LOW_NS) fail($sformatf("%s low for %0.3f ns", name, held));
    if (!level && pin_risen[pin] && held < PIN_HIGH_NS) begin
      fail($sformatf("%s high for %0.3f ns between resets", name, held));
    end
    pin_changed[pin] = $realtime;
    pin_risen[pin] |= level;
  endfunction

  always @(rx_rst_n) pin_edge(0, "rx_rst_n", rx_rst_n);
  always @(core_rst_n) pin_edge(1, "core_rst_n", core_rst_n);

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // A core reset of the test's pulse length, with rx_ready awaited after it
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    core_wait(pulse_cycles(core_period));
    #(2.0 * SKEW);
    core_rst_n = 1'b1;
    ready_release = $realtime;
    ready_awaited = 1'b1;
    $display("reset: frames lossable at the fall %0d, line words taken after it %0d", lossable_fall, window_words);
  endtask

  task automatic config_idle();
    while (op_write.size() > 0 || reads_done < reads_asked) core_wait(1);
    core_wait(2);
  endtask

  function automatic int lossable_count();
    int total = current_lossable;
    foreach (expected_lossable[index]) total += expected_lossable[index];
    return total;
  endfunction

  function automatic int firm_outstanding();
    int total = send_list.size() + (current >= 0 ? 1 : 0);
    foreach (expected_lossable[index]) if (!expected_lossable[index]) total++;
    return total;
  endfunction

  task automatic drain(int limit_cycles);
    int waited = 0;
    while (firm_outstanding() > 0 && waited < limit_cycles) begin
      core_wait(100);
      waited += 100;
    end
    core_wait(200);
  endtask

  // Writes every entry of both tables: the low half first, which the
  // parser stages, then the high half, which writes the whole entry.
  function automatic void load_route_table();
    for (int index = 0; index < 256; index++) begin
      config_write('h400 + 2 * index, route_table[index][31:0]);
      config_write('h401 + 2 * index, route_table[index][63:32]);
    end
  endfunction

  function automatic void load_class_table();
    for (int index = 0; index < 256; index++) begin
      config_write('h600 + 2 * index, class_table[index][31:0]);
      config_write('h601 + 2 * index, {16'($urandom), class_table[index][47:32]});
    end
  endfunction

  // Random invalid entries everywhere, then valid ones for known keys.
  // Keys that land on one entry leave only the last, so some known keys
  // miss on their tag.
  function automatic void fill_route_table(int count);
    known_address.delete();
    foreach (route_table[index]) route_table[index] = {1'b0, 63'({$urandom, $urandom})};
    for (int index = 0; index < count; index++) begin
      logic [31:0] address = $urandom;
      known_address.push_back(address);
      route_table[route_index(address, seed)] = {1'b1, 15'($urandom), 16'($urandom), address};
    end
  endfunction

  function automatic void fill_class_table(int count);
    known_port.delete();
    foreach (class_table[index]) class_table[index] = {1'b0, 47'({$urandom, $urandom})};
    for (int index = 0; index < count; index++) begin
      logic [7:0]  protocol = $urandom_range(1) ? 8'd17 : 8'd6;
      logic [15:0] port = $urandom;
      byte_t       class_value = byte_t'($urandom_range(CLASS_COUNTERS + 3));
      known_port.push_back({protocol, port});
      class_table[{protocol == 8'd17, port[6:0]}] = {1'b1, 15'($urandom), class_value, protocol, port};
    end
  endfunction

  function automatic logic [31:0] counter_mask(longint value);
    return 32'(value & ((longint'(1) << COUNTER_WIDTH) - 1));
  endfunction

  function automatic int counter_address(int counter);
    if (counter < ERROR_COUNTERS) return 'h010 + counter;
    if (counter < ERROR_COUNTERS + CLASS_COUNTERS) return 'h040 + counter - ERROR_COUNTERS;
    return 'h080 + counter - ERROR_COUNTERS - CLASS_COUNTERS;
  endfunction

  task automatic check_counters();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      config_read(counter_address(counter), counter_mask(counter_model[counter]),
                  $sformatf("counter %0d", counter));
    end
    config_idle();
  endtask

  // Both clocks run while the pins are low, since every register clears
  // on an edge of its own clock.
  task automatic reset_all();
    #(1.0);
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    #(10.0 * RX_PERIOD_NS);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    #(6.0 * RX_PERIOD_NS);
  endtask

  task automatic setup_tables();
    fill_route_table(96);
    load_route_table();
    if (CLASS_TABLE != 0) begin
      fill_class_table(64);
      load_class_table();
    end
    config_idle();
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic test_traffic(int count, int error_percent);
    add_traffic(count, error_percent);
    drain(200000);
  endtask

  // The line runs faster than the core, so the FIFO stays full and the
  // line takes words at the rate the core reads them, one a cycle and
  // one more cycle for each frame cut by the next.
  task automatic test_rate();
    int cut = 0;
    int span;
    add_traffic(300, 5);
    foreach (frame_cut[number]) cut += frame_cut[number];
    drain(200000);
    span = last_word_cycle - first_word_cycle;
    $display("rate: %0d words and %0d frames, %0d of them cut, in %0d core cycles",
             words_sent, frame_cut.size(), cut, span);
    // A spare cycle for every eighth frame is allowed, for the few frames
    // that wait for a metadata entry.
    if (span > words_sent + cut + frame_cut.size() / 8) begin
      fail($sformatf("the core took %0d cycles for %0d words", span, words_sent));
    end
  endtask

  // Every entry is read back, then reads of both tables and the counters
  // run beside traffic, so that they meet lookups on the same port. A
  // new hash seed and a disabled checksum check follow.
  task automatic test_tables();
    for (int index = 0; index < 256; index++) begin
      config_read('h400 + 2 * index, route_table[index][31:0], $sformatf("route %0d low", index));
      config_read('h401 + 2 * index, route_table[index][63:32], $sformatf("route %0d high", index));
      config_read('h600 + 2 * index, CLASS_TABLE != 0 ? class_table[index][31:0] : 32'd0,
                  $sformatf("class %0d low", index));
      config_read('h601 + 2 * index, CLASS_TABLE != 0 ? 32'(class_table[index][47:32]) : 32'd0,
                  $sformatf("class %0d high", index));
    end
    // A read between the two halves of a write leaves the staged half.
    for (int round = 0; round < 16; round++) begin
      int          index = $urandom_range(255);
      int          other = $urandom_range(255);
      logic [63:0] value = {$urandom, $urandom};
      config_write('h400 + 2 * index, value[31:0]);
      config_read('h400 + 2 * other, route_table[other][31:0], $sformatf("route %0d low", other));
      config_write('h401 + 2 * index, value[63:32]);
      route_table[index] = value;
      config_read('h400 + 2 * index, value[31:0], $sformatf("route %0d low, rewritten", index));
      config_read('h401 + 2 * index, value[63:32], $sformatf("route %0d high, rewritten", index));
    end
    config_read('h000, 32'h0000_0001, "control after reset");
    config_read('h1ff, 32'd0, "unused address");
    config_idle();

    add_traffic(150, 10);
    for (int round = 0; round < 400; round++) begin
      int index = $urandom_range(255);
      config_read('h400 + 2 * index + 1, route_table[index][63:32], $sformatf("route %0d high", index));
      config_read('h600 + 2 * index, CLASS_TABLE != 0 ? class_table[index][31:0] : 32'd0,
                  $sformatf("class %0d low", index));
      core_wait($urandom_range(12));
    end
    config_idle();
    drain(200000);

    seed = byte_t'($urandom_range(255, 1));
    checksum_on = 1'b0;
    config_write('h000, {16'($urandom), seed, 7'($urandom), 1'b0});
    config_read('h000, {16'd0, seed, 8'd0}, "control");
    fill_route_table(96);
    load_route_table();
    config_idle();
    add_traffic(120, 30);
    drain(200000);
    checksum_on = 1'b1;
    config_write('h000, {16'd0, seed, 8'd1});
    config_idle();

    // A counter takes a written value and counts on from it.
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [31:0] value = $urandom;
      config_write(counter_address(counter), value);
      counter_model[counter] = longint'(counter_mask(longint'(value)));
    end
    config_idle();
    check_counters();
    add_traffic(60, 30);
    drain(200000);
  endtask

  // Whole cycles of a domain's clock that hold a pin low in mid-traffic
  int reset_cycles = 0;

  function automatic int pulse_cycles(real period);
    return reset_cycles > 0 ? reset_cycles : int'($ceil(PIN_LOW_NS / period));
  endfunction

  // The line reset is held for the least low time in mid-traffic. The
  // line goes on until its side is in reset and then gives up the frame
  // it was sending. Every frame not yet out may be lost, apart from the
  // word that meta_data presents, since the metadata FIFO is kept. The
  // next frame starts in the first cycle after the release.
  task automatic test_line_reset();
    send_chance  = 90;
    ready_chance = 80;
    add_traffic(120, 10);
    core_wait(600);
    @(posedge rx_clk);
    #(2.0 * SKEW);
    foreach (expected_lossable[index]) expected_lossable[index] = 1'b1;
    if (meta_valid && expected.size() > 0 && meta_data === expected[0]) expected_lossable[0] = 1'b0;
    if (current >= 0 && word_index > 0) current_lossable = 1'b1;
    lossable_fall = lossable_count();
    cut_window = 1'b1;
    rx_rst_n = 1'b0;
    repeat (pulse_cycles(rx_period)) begin
      @(posedge rx_clk);
      #(2.0 * SKEW);
      if (!cut_window && !hold_line) begin
        hold_line = 1'b1;
        if (current >= 0 && word_index > 0) current = -1;
        word_index = 0;
        current_lossable = 1'b0;
        rx_valid = 1'b0;
      end
    end
    rx_rst_n = 1'b1;
    hold_line = 1'b0;
    if (current < 0 && send_list.size() > 0) current = send_list.pop_front();
    if (current >= 0) present_word();
    ready_release = $realtime;
    ready_awaited = 1'b1;
    $display("reset: frames lossable at the fall %0d, line words taken after it %0d", lossable_fall, window_words);
    drain(200000);
    add_traffic(40, 10);
    drain(200000);
  endtask

  // The core reset is held for the least low time in mid-traffic. Every
  // frame not yet out may be lost. The line goes on with the frame it was
  // sending, which is cut if it had a word taken before the line side
  // entered reset, and is otherwise parsed whole. In the first core cycle
  // out of reset a table entry is read back, which must have kept its
  // value, and the counters restart from zero.
  task automatic test_core_reset();
    int index = $urandom_range(255);
    send_chance  = 90;
    ready_chance = 80;
    add_traffic(120, 10);
    core_wait(600);
    @(posedge core_clk);
    #(2.0 * SKEW);
    foreach (expected_lossable[entry]) expected_lossable[entry] = 1'b1;
    if (current >= 0 && word_index > 0) current_lossable = 1'b1;
    lossable_fall = lossable_count();
    cut_window = 1'b1;
    core_reset_pulse();
    core_wait(RESET_EDGES - 1);
    #(2.0 * SKEW);
    config_read('h400 + 2 * index, route_table[index][31:0], "route entry after core reset");
    ready_due_cycle = core_cycles + 1;
    drain(200000);
    add_traffic(40, 10);
    drain(200000);
  endtask

  // Lossable frames at a fall
  function automatic void mark_lossable(bit keep_presented);
    foreach (expected_lossable[index]) expected_lossable[index] = 1'b1;
    if (keep_presented && meta_valid && expected.size() > 0 && meta_data === expected[0]) expected_lossable[0] = 1'b0;
    if (current >= 0 && word_index > 0) current_lossable = 1'b1;
    lossable_fall = lossable_count();
    window_words = 0;
    cut_window = 1'b1;
  endfunction

  // A line reset and then a core reset in mid-traffic, with a word on the
  // line at every edge and meta_ready high. rx_ready is held against the
  // design's own reset nets on every line edge, so a word taken while any
  // part of the core side is in reset fails the run even where the two
  // pin models disagree. The line goes on with its frame through both,
  // so a frame with a word taken before the line side entered reset is
  // cut, and one not yet started is parsed whole. The seed also moves
  // each fall by whole core cycles, and so its phase against the line.
  task automatic test_ready_reset();
    send_chance  = 100;
    ready_chance = 100;
    add_traffic(200, 10);
    probe_pin = 0;
    core_wait(600 + $urandom_range(99));
    full_rate = 1'b1;

    @(posedge rx_clk);
    #(2.0 * SKEW);
    mark_lossable(1'b1);
    rx_rst_n = 1'b0;
    repeat (pulse_cycles(rx_period)) @(posedge rx_clk);
    #(2.0 * SKEW);
    rx_rst_n = 1'b1;
    ready_release = $realtime;
    ready_awaited = 1'b1;
    $display("reset: frames lossable at the fall %0d, line words taken after it %0d", lossable_fall, window_words);
    core_wait(600 + $urandom_range(99));

    @(posedge core_clk);
    #(2.0 * SKEW);
    mark_lossable(1'b0);
    probe_pin = 1;
    core_reset_pulse();
    core_wait(600);
    full_rate = 1'b0;

    $display("ready: line edges with the core side in reset, %0d after rx_rst_n and %0d after core_rst_n",
             probe_edges[0], probe_edges[1]);
`ifdef RESET_PROBE
    if (probe_edges[0] == 0 || probe_edges[1] == 0) fail("no line edge judged with the core side in reset");
`else
    $display("ready: built without the reset probe, so rx_ready is judged against the pin model alone");
`endif
    drain(200000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  string       test_name = "traffic";
  logic [95:0] test_argument = '0;
  int          seed_value = 1;
  real         period_ns = CORE_PERIOD_NS;

  initial begin : watchdog
    #(3.0e6);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_argument)) test_name = string'(test_argument);
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = CORE_PERIOD_NS;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 0;
    void'($urandom(seed_value));
    foreach (counter_model[counter]) counter_model[counter] = 0;
    core_period = period_ns;
    rx_period   = test_name == "ratio" ? period_ns * 0.61 + 0.001 : RX_PERIOD_NS;
    $display("clocks: core %0.3f ns, rx %0.3f ns", core_period, rx_period);

    reset_all();
    setup_tables();

    if (test_name == "traffic") begin
      test_traffic(400, 0);
    end else if (test_name == "ratio") begin
      test_rate();
    end else if (test_name == "stalls") begin
      send_chance  = 40;
      ready_chance = 30;
      test_traffic(250, 5);
    end else if (test_name == "errors") begin
      test_traffic(400, 60);
    end else if (test_name == "tables") begin
      test_tables();
    end else if (test_name == "reset_rx") begin
      test_line_reset();
    end else if (test_name == "reset_core") begin
      test_core_reset();
    end else if (test_name == "reset_ready") begin
      test_ready_reset();
    end else begin
      fail({"unknown test ", test_name});
    end
    check_counters();

    if (firm_outstanding() != 0) fail($sformatf("%0d frames never reported", firm_outstanding()));
    packets_lost += expected.size();
    $display("FIGURE cycles %0d", core_cycles);
    $display("test %s: %0d frames checked, %0d route hits, %0d class hits, %0d lost to resets, %0d line words, %0d errors",
             test_name, packets_checked, hits[0], hits[1], packets_lost, words_sent, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish(0);
  end

endmodule
