// ------------------------------------------------------------------
// packet_buffer_drop_tb.sv  smoke test of the netlist drop
// ------------------------------------------------------------------
`timescale 1ns/1ps

module packet_buffer_drop_tb;

`ifdef PACKET_BUFFER_SMALL
  localparam int DATA_WIDTH       = 16;
  localparam int QUEUES_PER_PORT  = 2;
  localparam int FIFO_DEPTH       = 4;
  localparam int PAGES            = 64;
  localparam int PAGE_WORDS       = 4;
  localparam int MAX_PACKET_WORDS = 16;
  localparam int SCAN_CHAINS      = 4;
`else
  localparam int DATA_WIDTH       = 32;
  localparam int QUEUES_PER_PORT  = 16;
  localparam int FIFO_DEPTH       = 32;
  localparam int PAGES            = 256;
  localparam int PAGE_WORDS       = 10;
  localparam int MAX_PACKET_WORDS = 64;
  localparam int SCAN_CHAINS      = 16;
`endif

  localparam int QUEUE_WIDTH    = $clog2(QUEUES_PER_PORT);
  localparam int DEST_WIDTH     = QUEUE_WIDTH + 1;
  localparam int QUEUES         = 2 * QUEUES_PER_PORT;
  localparam int CFG_ADDR_WIDTH = $clog2(QUEUES + 2);
  localparam int LISTS          = 2 * QUEUES;
  localparam int LOSS_LIMIT     = 2 * FIFO_DEPTH + 6;
  localparam int ADMIT_PAGES    = 2 * ((MAX_PACKET_WORDS + PAGE_WORDS - 1) / PAGE_WORDS);
  localparam real SKEW          = 0.02;
  localparam int LONG_PAUSE     = 800;

  // Clock periods in ns. The core runs at the frozen 1.5 ns unless
  // +period_ns says otherwise. The ports run just slower than their
  // frozen 1.25 ns, at whole picoseconds that share no factor with the
  // core's 1500, so each port edge walks over every picosecond of the
  // core cycle in the course of a run.
  localparam real CORE_PERIOD_NS    = 1.5;
  localparam real PORT_PERIOD_NS[2] = '{1.253, 1.259};

  // Rising edges from a reset pin to the reset inside, with no
  // metastability in simulation
  localparam int CORE_RESET_EDGES = 6;
  localparam int PORT_RESET_EDGES = 2;

  typedef logic [DATA_WIDTH-1:0] word_t;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic                      core_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic [1:0]                port_clk = '0;
  logic [1:0]                port_rst_n = '0;
  logic [1:0]                in_valid = '0;
  logic [1:0]                in_ready;
  word_t                     in_data [2];
  logic [1:0]                in_last = '0;
  logic [DEST_WIDTH-1:0]     in_dest [2];
  logic [1:0]                out_valid;
  logic [1:0]                out_ready = '0;
  word_t                     out_data [2];
  logic [1:0]                out_last;
  logic [QUEUE_WIDTH-1:0]    out_queue [2];
  logic [1:0]                out_pause = '0;
  logic                      cfg_write = 1'b0;
  logic [CFG_ADDR_WIDTH-1:0] cfg_address = '0;
  logic [7:0]                cfg_data = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

`ifdef PACKET_BUFFER_SMALL
  packet_buffer_drop_small dut (
`else
  packet_buffer_drop dut (
`endif
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .p0_clk       (port_clk[0]),
    .p0_rst_n     (port_rst_n[0]),
    .p0_in_valid  (in_valid[0]),
    .p0_in_ready  (in_ready[0]),
    .p0_in_data   (in_data[0]),
    .p0_in_last   (in_last[0]),
    .p0_in_dest   (in_dest[0]),
    .p0_out_valid (out_valid[0]),
    .p0_out_ready (out_ready[0]),
    .p0_out_data  (out_data[0]),
    .p0_out_last  (out_last[0]),
    .p0_out_queue (out_queue[0]),
    .p0_out_pause (out_pause[0]),
    .p1_clk       (port_clk[1]),
    .p1_rst_n     (port_rst_n[1]),
    .p1_in_valid  (in_valid[1]),
    .p1_in_ready  (in_ready[1]),
    .p1_in_data   (in_data[1]),
    .p1_in_last   (in_last[1]),
    .p1_in_dest   (in_dest[1]),
    .p1_out_valid (out_valid[1]),
    .p1_out_ready (out_ready[1]),
    .p1_out_data  (out_data[1]),
    .p1_out_last  (out_last[1]),
    .p1_out_queue (out_queue[1]),
    .p1_out_pause (out_pause[1]),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_clk     (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------
  // A packet record is split over these lists, indexed by packet number.
  // Each packet is expected on the list of its output port, queue and
  // source port, since packets of one source into one queue keep their
  // order while the two sources interleave as the core completes them.
  int    packet_source[$];
  int    packet_port[$];
  int    packet_queue[$];
  int    packet_base[$];
  int    packet_length[$];
  bit    packet_final[$];
  bit    packet_opening[$];
  int    packet_group[$];
  bit    packet_lossable[$];
  word_t word_store[$];

  int    send_list [2][$];
  int    expected [LISTS][$];
  int    received_order [2][$];
  int    group_count = 0;

  int    errors = 0;
  int    packets_received = 0;
  int    packets_lost = 0;
  int    words_received [2] = '{0, 0};
  int    words_accepted [2] = '{0, 0};

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endfunction

  function automatic int list_of(int port, int queue, int source);
    return (port * QUEUES_PER_PORT + queue) * 2 + source;
  endfunction

  // Splits a packet longer than the maximum into the pieces that the
  // buffer stores as separate packets of the same queue.
  function automatic void add_packet(int source, int port, int queue, int length);
    int remaining = length;
    group_count++;
    while (remaining > 0) begin
      int piece = remaining > MAX_PACKET_WORDS ? MAX_PACKET_WORDS : remaining;
      int number = packet_source.size();
      packet_source.push_back(source);
      packet_port.push_back(port);
      packet_queue.push_back(queue);
      packet_base.push_back(word_store.size());
      packet_length.push_back(piece);
      packet_final.push_back(remaining == piece);
      packet_opening.push_back(remaining == length);
      packet_group.push_back(group_count);
      packet_lossable.push_back(1'b0);
      for (int index = 0; index < piece; index++) begin
        word_t value = word_t'($urandom);
        value[DATA_WIDTH-1] = source[0];
        word_store.push_back(value);
      end
      send_list[source].push_back(number);
      remaining -= piece;
    end
  endfunction

  function automatic void add_random_traffic(int source, int count, int longest);
    for (int index = 0; index < count; index++) begin
      int target = index < QUEUES ? index : $urandom_range(QUEUES - 1);
      add_packet(source, target / QUEUES_PER_PORT, target % QUEUES_PER_PORT,
                 $urandom_range(longest, 1));
    end
  endfunction

  function automatic int outstanding();
    int total = send_list[0].size() + send_list[1].size();
    for (int list = 0; list < LISTS; list++) total += expected[list].size();
    return total;
  endfunction

  function automatic int firm_outstanding();
    int total = send_list[0].size() + send_list[1].size();
    for (int list = 0; list < LISTS; list++) begin
      foreach (expected[list][index]) begin
        if (!packet_lossable[expected[list][index]]) total++;
      end
    end
    return total;
  endfunction

  // Marks every packet not yet delivered that a reset may take away.
  function automatic void mark_lossable(bit [1:0] sources, bit [1:0] ports);
    for (int list = 0; list < LISTS; list++) begin
      foreach (expected[list][index]) begin
        int number = expected[list][index];
        if (sources[packet_source[number]] || ports[packet_port[number]]) begin
          packet_lossable[number] = 1'b1;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Output checker
  // ------------------------------------------------------------------
  word_t assembly [2][$];
  int    assembly_queue [2];
  bit    [1:0] ignore_output = '0;

  function automatic void packet_complete(int port);
    int source = int'(assembly[port][0][DATA_WIDTH-1]);
    int list = list_of(port, assembly_queue[port], source);
    bit matched = 1'b0;
    while (!matched && expected[list].size() > 0) begin
      int number = expected[list][0];
      bit same = packet_length[number] == assembly[port].size();
      for (int index = 0; same && index < packet_length[number]; index++) begin
        same = word_store[packet_base[number] + index] == assembly[port][index];
      end
      void'(expected[list].pop_front());
      if (same) begin
        matched = 1'b1;
        packets_received++;
        received_order[port].push_back(number);
      end else if (packet_lossable[number]) begin
        packets_lost++;
      end else begin
        fail($sformatf("port %0d queue %0d: packet %0d of %0d words does not match the %0d words received",
                       port, assembly_queue[port], number, packet_length[number], assembly[port].size()));
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("port %0d queue %0d: unexpected packet of %0d words from source %0d",
                     port, assembly_queue[port], assembly[port].size(), source));
    end
    assembly[port].delete();
  endfunction

  function automatic void output_word(int port);
    words_received[port]++;
    if (ignore_output[port]) return;
    if (assembly[port].size() == 0) begin
      assembly_queue[port] = int'(out_queue[port]);
    end else if (int'(out_queue[port]) != assembly_queue[port]) begin
      fail($sformatf("port %0d: queue changed from %0d to %0d inside a packet",
                     port, assembly_queue[port], out_queue[port]));
    end
    assembly[port].push_back(out_data[port]);
    if (out_last[port]) packet_complete(port);
  endfunction

  // ------------------------------------------------------------------
  // Egress pause
  // ------------------------------------------------------------------
  // The design registers pN_out_pause on every rising edge and stops a
  // packet from leaving its FIFO on the next edge, so a first word seen
  // at the sample before edge m was released by the pause taken at edge
  // m-2. history holds the pause taken at edges m-1, m-2 and m-3.
  bit    [1:0] pause_mode = '0;
  int    pause_left [2] = '{0, 0};
  bit    [1:0] pause_long = '0;
  int    pause_count [2] = '{0, 0};
  bit    [2:0] pause_history [2] = '{'0, '0};
  bit    [1:0] valid_before = '0;
  bit    [1:0] delivered_before = '0;
  int    resumed [2] = '{0, 0};
  int    continued [2] = '{0, 0};

  function automatic void pause_check(int port);
    bit presented = out_valid[port] && (!valid_before[port] || delivered_before[port]);
    bit opening = assembly[port].size() == 0 && !ignore_output[port];
    if (presented && opening && pause_history[port][1]) begin
      fail($sformatf("port %0d: a packet started while out_pause was high", port));
    end
    if (presented && opening && !pause_history[port][1] && pause_history[port][2]) resumed[port]++;
    if (presented && !opening && pause_history[port][1]) continued[port]++;
    valid_before[port]     = out_valid[port];
    delivered_before[port] = delivered[port];
    pause_history[port]    = {pause_history[port][1:0], out_pause[port]};
  endfunction

  // Runs of up to 60 cycles free and up to 40 paused, with every eighth
  // pause long enough for the packet under way to leave whole. At the end
  // of a long pause that packet must have left and no other begun.
  function automatic void pause_drive(int port);
    if (!pause_mode[port]) begin
      out_pause[port] = 1'b0;
      return;
    end
    if (pause_left[port] > 0) begin
      pause_left[port]--;
      return;
    end
    if (out_pause[port] && pause_long[port] && (assembly[port].size() != 0 || out_valid[port])) begin
      fail($sformatf("port %0d: %0d words of a packet or a new packet out after a pause of %0d cycles",
                     port, assembly[port].size(), LONG_PAUSE));
    end
    out_pause[port] = !out_pause[port];
    if (out_pause[port]) begin
      pause_count[port]++;
      pause_long[port] = pause_count[port] % 8 == 0;
      pause_left[port] = pause_long[port] ? LONG_PAUSE : $urandom_range(40, 1);
    end else begin
      pause_left[port] = $urandom_range(60, 1);
    end
  endfunction

  // ------------------------------------------------------------------
  // Port drivers
  // ------------------------------------------------------------------
  // Every port is sampled just before its rising edge and driven just
  // after it, so the bench never races the design.
  real   port_period [2] = '{0.0, 0.0};
  bit    running = 1'b0;
  int    send_chance [2] = '{100, 100};
  int    ready_chance [2] = '{100, 100};
  int    current [2] = '{-1, -1};
  int    word_index [2] = '{0, 0};
  bit    [1:0] accepted = '0;
  bit    [1:0] delivered = '0;
  bit    [1:0] hold_ingress = '0;
  int    ready_wait [2] = '{0, 0};
  bit    [1:0] ready_awaited = '0;

  function automatic void port_sample(int port);
    if (!running) return;
    accepted[port]  = in_valid[port] && in_ready[port];
    delivered[port] = out_valid[port] && out_ready[port];
    if (accepted[port]) words_accepted[port]++;
    pause_check(port);

    if (core_in_reset && (in_ready[port] || accepted[port] || out_valid[port])) begin
      fail($sformatf("port %0d: ready %0b taken %0b valid %0b while the core is in reset",
                     port, in_ready[port], accepted[port], out_valid[port]));
    end
    if (port_in_reset[port] && (in_ready[port] || accepted[port] || out_valid[port])) begin
      fail($sformatf("port %0d: ready %0b taken %0b valid %0b while the port is in reset",
                     port, in_ready[port], accepted[port], out_valid[port]));
    end

    if (ready_awaited[port]) begin
      if (in_ready[port]) begin
        ready_awaited[port] = 1'b0;
      end else if (++ready_wait[port] > 40) begin
        fail($sformatf("port %0d: in_ready did not return after reset", port));
        ready_awaited[port] = 1'b0;
      end
    end

    if (delivered[port]) output_word(port);
  endfunction

  // The destination counts on the first word of a packet only. Every
  // later word carries other bits, the first word of each further stored
  // piece included, and a held word keeps the bits it was presented with.
  int    later_dest [2] = '{-1, -1};

  function automatic logic [DEST_WIDTH-1:0] word_dest(int port, int number, int index);
    if (packet_opening[number] && index == 0) begin
      return DEST_WIDTH'(packet_port[number] * QUEUES_PER_PORT + packet_queue[number]);
    end
    if (later_dest[port] >= 0) return DEST_WIDTH'(later_dest[port]);
    return DEST_WIDTH'($urandom);
  endfunction

  function automatic void port_drive(int port);
    if (!running) return;
    pause_drive(port);
    if (accepted[port]) begin
      int number = current[port];
      word_index[port]++;
      if (word_index[port] == packet_length[number]) begin
        expected[list_of(packet_port[number], packet_queue[number], port)].push_back(number);
        current[port] = -1;
        word_index[port] = 0;
      end
    end

    if (current[port] < 0 && send_list[port].size() > 0 && !hold_ingress[port]) begin
      current[port] = send_list[port].pop_front();
      word_index[port] = 0;
    end

    if (current[port] >= 0 && ($urandom_range(99) < send_chance[port] || in_valid[port] && !accepted[port])) begin
      int number = current[port];
      bit held = in_valid[port] && !accepted[port];
      in_valid[port]  = 1'b1;
      in_data[port]   = word_store[packet_base[number] + word_index[port]];
      in_last[port]   = packet_final[number] && word_index[port] == packet_length[number] - 1;
      if (!held) in_dest[port] = word_dest(port, number, word_index[port]);
    end else begin
      in_valid[port]  = 1'b0;
      in_data[port]   = word_t'($urandom);
      in_last[port]   = 1'($urandom);
      in_dest[port]   = DEST_WIDTH'($urandom);
    end

    out_ready[port] = $urandom_range(99) < ready_chance[port];
  endfunction

  // Drops the packet being sent and the rest of its group, as a sender
  // that is reset with its port would.
  function automatic void abandon(int port);
    if (current[port] >= 0) begin
      int group = packet_group[current[port]];
      while (send_list[port].size() > 0 && packet_group[send_list[port][0]] == group) begin
        void'(send_list[port].pop_front());
      end
    end
    current[port] = -1;
    word_index[port] = 0;
    in_valid[port]  = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  real core_period = 0.0;
  int  core_cycles = 0;
  int  pending_address[$];
  int  pending_data[$];

  initial begin : core_clock
    wait (core_period > 0.0);
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      core_cycles++;
      #(SKEW);
      if (pending_address.size() > 0) begin
        cfg_write   = 1'b1;
        cfg_address = CFG_ADDR_WIDTH'(pending_address.pop_front());
        cfg_data    = 8'(pending_data.pop_front());
      end else begin
        cfg_write   = 1'b0;
        cfg_address = CFG_ADDR_WIDTH'($urandom);
        cfg_data    = 8'($urandom);
      end
      #(core_period / 2.0 - SKEW) core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // An odd period in picoseconds is split into a high phase 1 ps shorter
  // than the low one, so that every delay is a whole step of the 1 ps
  // precision and the period holds exactly.
  for (genvar port = 0; port < 2; port++) begin : g_port_clock
    initial begin
      real high;
      real low;
      wait (port_period[port] > 0.0);
      high = $floor(port_period[port] * 500.0 + 1.0e-6) / 1000.0;
      low  = port_period[port] - high;
      #(0.3 + 0.37 * port + low);
      forever begin
        port_clk[port] = 1'b1;
        #(SKEW) port_drive(port);
        #(high - SKEW) port_clk[port] = 1'b0;
        #(low - SKEW) port_sample(port);
        #(SKEW);
      end
    end
  end

  // ------------------------------------------------------------------
  // Reset models
  // ------------------------------------------------------------------
  // Each model follows its reset pin through as many rising edges as the
  // design does, so it is high exactly while the logic behind that pin is
  // in reset. The models start low, since nothing is judged before the
  // first reset has acted.
  logic [CORE_RESET_EDGES-1:0] core_reset_stages = '0;
  logic [PORT_RESET_EDGES-1:0] port_reset_stages [2] = '{'0, '0};
  logic                        core_in_reset;
  logic [1:0]                  port_in_reset;

  always_ff @(posedge core_clk) begin
    core_reset_stages <= {core_reset_stages[CORE_RESET_EDGES-2:0], !core_rst_n};
  end

  assign core_in_reset = core_reset_stages[CORE_RESET_EDGES-1];

  for (genvar port = 0; port < 2; port++) begin : g_port_reset
    always_ff @(posedge port_clk[port]) begin
      port_reset_stages[port] <= {port_reset_stages[port][PORT_RESET_EDGES-2:0], !port_rst_n[port]};
    end

    assign port_in_reset[port] = port_reset_stages[port][PORT_RESET_EDGES-1];
  end

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------
  function automatic real slowest();
    real period = core_period;
    if (port_period[0] > period) period = port_period[0];
    if (port_period[1] > period) period = port_period[1];
    return period;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic configure(int address, int value);
    pending_address.push_back(address);
    pending_data.push_back(value);
    wait (pending_address.size() == 0);
    core_wait(1);
  endtask

  // The inputs have stopped once no word was taken for 1000 core cycles.
  task automatic wait_for_stall();
    int quiet = 0;
    int taken = words_accepted[0] + words_accepted[1];
    while (quiet < 1000) begin
      core_wait(10);
      quiet = words_accepted[0] + words_accepted[1] == taken ? quiet + 10 : 0;
      taken = words_accepted[0] + words_accepted[1];
    end
  endtask

  task automatic drain(int limit_cycles);
    int waited = 0;
    while (firm_outstanding() > 0 && waited < limit_cycles) begin
      core_wait(100);
      waited += 100;
    end
    core_wait(400);
  endtask

  // Port resets are held for twelve cycles of the slowest clock, over the
  // eight that the specification asks for.
  task automatic reset_port(int port);
    hold_ingress[port] = 1'b1;
    abandon(port);
    mark_lossable(2'(1 << port), 2'(1 << port));
    ignore_output[port] = 1'b1;
    #(SKEW);
    port_rst_n[port] = 1'b0;
    #(12.0 * slowest());
    @(posedge port_clk[port]);
    #(SKEW);
    port_rst_n[port] = 1'b1;
    assembly[port].delete();
    ignore_output[port] = 1'b0;
    hold_ingress[port] = 1'b0;
    ready_wait[port] = 0;
    ready_awaited[port] = 1'b1;
    port_drive_now(port);
  endtask

  // The access in the first cycle after a reset ends: the sender presents
  // a word at once, and it must be taken as soon as in_ready rises.
  function automatic void port_drive_now(int port);
    if (current[port] < 0 && send_list[port].size() > 0) begin
      int number = send_list[port].pop_front();
      current[port]    = number;
      word_index[port] = 0;
      in_valid[port]   = 1'b1;
      in_data[port]    = word_store[packet_base[number]];
      in_last[port]    = packet_final[number] && packet_length[number] == 1;
      in_dest[port]    = word_dest(port, number, 0);
    end
  endfunction

  // A core reset keeps the senders going. The packet in progress is
  // either cut by the port or, where none of it was taken before the port
  // saw the reset, delivered whole, so it may be lost but never altered.
  task automatic reset_core();
    for (int port = 0; port < 2; port++) begin
      if (current[port] >= 0) packet_lossable[current[port]] = 1'b1;
      hold_ingress[port] = 1'b1;
    end
    mark_lossable(2'b11, 2'b11);
    ignore_output = 2'b11;
    #(SKEW);
    core_rst_n = 1'b0;
    #(12.0 * slowest());
    @(posedge core_clk);
    #(SKEW);
    core_rst_n = 1'b1;
    for (int port = 0; port < 2; port++) begin
      assembly[port].delete();
      hold_ingress[port] = 1'b0;
      ready_wait[port] = 0;
      ready_awaited[port] = 1'b1;
    end
    ignore_output = 2'b00;
  endtask

  // Nothing is driven, sampled or judged before this first reset has
  // acted. Until then every register may hold its power-up value, and an
  // egress register may present a word whose handshake means nothing.
  task automatic reset_all();
    core_rst_n = 1'b0;
    port_rst_n = 2'b00;
    #(12.0 * slowest());
    core_rst_n = 1'b1;
    port_rst_n = 2'b11;
    #(8.0 * slowest());
    running = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Deficit round robin model
  // ------------------------------------------------------------------
  // Replays the scheduler of one output port over a fixed backlog and
  // returns the packet numbers in the order they must leave. The state
  // of the scheduler carries over from one backlog to the next, as it
  // does in the design, which stops where the last packet left.
  int quantum_of [QUEUES];
  int drr_expected [2][$];
  int drr_deficit [2][QUEUES_PER_PORT];
  int drr_current [2] = '{0, 0};
  bit drr_credited [2] = '{1'b0, 1'b0};

  function automatic void drr_order(int port);
    int backlog [QUEUES_PER_PORT][$];
    int deficit [QUEUES_PER_PORT] = drr_deficit[port];
    int current_queue = drr_current[port];
    bit credited = drr_credited[port];
    int left = 0;
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      for (int source = 0; source < 2; source++) begin
        foreach (expected[list_of(port, queue, source)][index]) begin
          backlog[queue].push_back(expected[list_of(port, queue, source)][index]);
          left++;
        end
      end
    end
    while (left > 0) begin
      if (backlog[current_queue].size() == 0) begin
        deficit[current_queue] = 0;
        current_queue = (current_queue + 1) % QUEUES_PER_PORT;
        credited = 1'b0;
      end else if (!credited) begin
        deficit[current_queue] += quantum_of[port * QUEUES_PER_PORT + current_queue];
        credited = 1'b1;
      end else if (packet_length[backlog[current_queue][0]] <= deficit[current_queue]) begin
        deficit[current_queue] -= packet_length[backlog[current_queue][0]];
        drr_expected[port].push_back(backlog[current_queue].pop_front());
        left--;
      end else begin
        current_queue = (current_queue + 1) % QUEUES_PER_PORT;
        credited = 1'b0;
      end
    end
    drr_deficit[port]  = deficit;
    drr_current[port]  = current_queue;
    drr_credited[port] = credited;
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic test_traffic(int count, int longest);
    add_random_traffic(0, count, longest);
    add_random_traffic(1, count, longest);
    drain(400000);
  endtask

  // With every output held, packets of one page each fill the buffer
  // until the writers stop admitting, which leaves one page less than
  // the admission reserve free. Both ingress FIFOs are then full, and the
  // pages read into each egress FIFO and output register are free again,
  // so the words taken tell whether any page was lost or freed twice.
  task automatic check_capacity();
    int taken;
    int expected_words = (PAGES - ADMIT_PAGES + 1 + 2 * ((FIFO_DEPTH + 1) / PAGE_WORDS)) * PAGE_WORDS + 2 * FIFO_DEPTH;
    int start [2] = words_accepted;
    ready_chance = '{0, 0};
    send_chance  = '{100, 100};
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < PAGES / 2 + FIFO_DEPTH / PAGE_WORDS + 4; index++) begin
        add_packet(port, index % 2, (index / 2) % QUEUES_PER_PORT, PAGE_WORDS);
      end
    end
    wait_for_stall();
    taken = words_accepted[0] - start[0] + words_accepted[1] - start[1];
    if (taken != expected_words) begin
      fail($sformatf("capacity: the buffer took %0d words, %0d expected", taken, expected_words));
    end
    ready_chance = '{70, 70};
    drain(400000);
  endtask

  task automatic test_fill();
    ready_chance = '{0, 0};
    add_random_traffic(0, 2 * PAGES * PAGE_WORDS / MAX_PACKET_WORDS + QUEUES, MAX_PACKET_WORDS);
    add_random_traffic(1, 2 * PAGES * PAGE_WORDS / MAX_PACKET_WORDS + QUEUES, MAX_PACKET_WORDS);
    wait_for_stall();
    if (packets_received != 0) fail("packets left while every output was held");
    $display("buffer full with %0d packets still to send", send_list[0].size() + send_list[1].size());
    ready_chance = '{70, 70};
    drain(400000);
  endtask

  // Port 1 fills every queue of output port 0 while that port's rate is
  // zero. The backlog must then leave in exact DRR order, and a second
  // backlog at a low rate must take as long as that rate allows.
  task automatic test_drr();
    int words = 0;
    int start;
    int elapsed;
    for (int round = 0; round < 3; round++) begin
      int first [2] = '{received_order[0].size(), received_order[1].size()};
      configure(QUEUES, 0);
      configure(QUEUES + 1, 0);
      for (int queue = 0; queue < QUEUES; queue++) begin
        quantum_of[queue] = $urandom_range(2 * PAGE_WORDS, 2);
        configure(queue, quantum_of[queue]);
      end

      // Half the packets are exactly one quantum long, so that a packet
      // that just fits its deficit is among the cases.
      for (int queue = 0; queue < QUEUES; queue++) begin
        int count = QUEUES_PER_PORT > 4 ? 2 : 8 / QUEUES_PER_PORT;
        for (int index = 0; index < count; index++) begin
          add_packet(queue < QUEUES_PER_PORT, queue / QUEUES_PER_PORT, queue % QUEUES_PER_PORT,
                     $urandom_range(1) ? quantum_of[queue] : $urandom_range(3 * PAGE_WORDS, 1));
        end
      end
      while (send_list[0].size() > 0 || send_list[1].size() > 0 || current[0] >= 0 || current[1] >= 0) core_wait(10);
      core_wait(400);
      if (received_order[0].size() != first[0] || received_order[1].size() != first[1]) begin
        fail("a port sent while its rate was zero");
      end
      drr_expected[0].delete();
      drr_expected[1].delete();
      drr_order(0);
      drr_order(1);
      configure(QUEUES, 255);
      configure(QUEUES + 1, 255);
      drain(100000);
      for (int port = 0; port < 2; port++) begin
        if (received_order[port].size() - first[port] != drr_expected[port].size()) begin
          fail($sformatf("DRR: %0d packets left port %0d, %0d expected",
                         received_order[port].size() - first[port], port, drr_expected[port].size()));
        end
        foreach (drr_expected[port][index]) begin
          int place = first[port] + index;
          if (place < received_order[port].size() && received_order[port][place] != drr_expected[port][index]) begin
            fail($sformatf("DRR: packet %0d left port %0d in place %0d, expected packet %0d",
                           received_order[port][place], port, index, drr_expected[port][index]));
            break;
          end
        end
      end
    end

    configure(QUEUES, 0);
    for (int index = 0; index < 24; index++) begin
      int length = $urandom_range(PAGE_WORDS * 2, 1);
      add_packet(1, 0, index % QUEUES_PER_PORT, length);
      words += length;
    end
    while (send_list[1].size() > 0 || current[1] >= 0) core_wait(10);
    core_wait(400);
    start = core_cycles;
    configure(QUEUES, 4);
    drain(100000);
    elapsed = core_cycles - start - 400;
    // A rate of 4 is a quarter word per divided cycle, so eight core
    // cycles a word. The credit cap lets the first packets out early.
    if (elapsed < 8 * (words - MAX_PACKET_WORDS) || elapsed > 10 * words + 200) begin
      fail($sformatf("pacing: %0d words took %0d core cycles at rate 4", words, elapsed));
    end
    $display("pacing: %0d words in %0d core cycles at rate 4", words, elapsed);
  endtask

  task automatic test_port_reset(int port);
    ready_chance = '{80, 80};
    send_chance  = '{90, 90};
    add_random_traffic(0, 60, MAX_PACKET_WORDS);
    add_random_traffic(1, 60, MAX_PACKET_WORDS);
    core_wait(1500);
    reset_port(port);
    drain(400000);
    if (packets_lost > LOSS_LIMIT) begin
      fail($sformatf("port %0d reset lost %0d packets, more than %0d", port, packets_lost, LOSS_LIMIT));
    end
    add_random_traffic(port, 20, MAX_PACKET_WORDS);
    drain(400000);
  endtask

  // The configuration write in the first cycle that the core is out of
  // reset stops output port 1, which must stay silent until restarted. A
  // write one cycle earlier would be lost and leave port 1 running.
  task automatic test_core_reset();
    int delivered_before;
    int silent_from;
    ready_chance = '{80, 80};
    send_chance  = '{90, 90};
    add_random_traffic(0, 60, MAX_PACKET_WORDS);
    add_random_traffic(1, 60, MAX_PACKET_WORDS);
    core_wait(1500);
    fork
      reset_core();
      begin
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        repeat (CORE_RESET_EDGES - 1) @(posedge core_clk);
        #(2.0 * SKEW);
        pending_address.push_back(QUEUES + 1);
        pending_data.push_back(0);
      end
    join
    silent_from = words_received[1];
    for (int port = 0; port < 2; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) add_packet(port, 1, queue, 3);
    end
    core_wait(3000);
    if (words_received[1] != silent_from) fail("output port 1 sent after its rate was set to zero");
    delivered_before = packets_received;
    configure(QUEUES + 1, 255);
    add_random_traffic(0, 20, MAX_PACKET_WORDS);
    add_random_traffic(1, 20, MAX_PACKET_WORDS);
    drain(400000);
    if (packets_received <= delivered_before) fail("no packet after the core reset");
  endtask

  // Both egress streams are paused and released at random under traffic.
  // Besides the checks in pause_check, each port must have held a packet
  // until its pause ended and finished one that a pause found under way.
  task automatic test_pause();
    ready_chance = '{70, 70};
    send_chance  = '{90, 90};
    pause_mode   = 2'b11;
    add_random_traffic(0, 4 * QUEUES + 24, MAX_PACKET_WORDS);
    add_random_traffic(1, 4 * QUEUES + 24, MAX_PACKET_WORDS);
    drain(400000);
    pause_mode = 2'b00;
    core_wait(100);
    for (int port = 0; port < 2; port++) begin
      $display("pause: port %0d paused %0d times, %0d packets held to the end of a pause, %0d words sent under a pause",
               port, pause_count[port], resumed[port], continued[port]);
      if (resumed[port] == 0 || continued[port] == 0) begin
        fail($sformatf("port %0d: the pause run held no packet or cut into none", port));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Long packets
  // ------------------------------------------------------------------
  // One packet a word over the limit, with the later words aimed at
  // another queue, must leave as two packets in order on the queue named
  // by its first word, and nothing of it may reach the other output.
  task automatic split_case(int source, int first_dest, int other_dest);
    int port = first_dest / QUEUES_PER_PORT;
    int number = packet_source.size();
    int earlier = received_order[port].size();
    int stray = words_received[1 - port];
    int arrived;
    later_dest[source] = other_dest;
    add_packet(source, port, first_dest % QUEUES_PER_PORT, MAX_PACKET_WORDS + 1);
    drain(20000);
    later_dest[source] = -1;
    arrived = received_order[port].size() - earlier;
    if (arrived != 2 || received_order[port][earlier] != number || received_order[port][earlier + 1] != number + 1
        || words_received[1 - port] != stray) begin
      fail($sformatf("split: %0d words from port %0d to destination %0d, %0d on later words, gave %0d of 2 packets in order on output %0d queue %0d and %0d words on output %0d",
                     MAX_PACKET_WORDS + 1, source, first_dest, other_dest, arrived, port,
                     first_dest % QUEUES_PER_PORT, words_received[1 - port] - stray, 1 - port));

      // The rest of a failed case is dropped, so that later checks judge
      // their own packets.
      for (int list = 0; list < LISTS; list++) begin
        for (int index = expected[list].size() - 1; index >= 0; index--) begin
          if (packet_group[expected[list][index]] == packet_group[number]) expected[list].delete(index);
        end
      end
    end
  endtask

  // The limit, one word over it, twice the limit and one over, a spread
  // up to three times the limit, and short packets between them
  function automatic int long_length();
    case ($urandom_range(5))
      0:       return MAX_PACKET_WORDS;
      1:       return MAX_PACKET_WORDS + 1;
      2:       return 2 * MAX_PACKET_WORDS;
      3:       return 2 * MAX_PACKET_WORDS + 1;
      4:       return $urandom_range(3 * MAX_PACKET_WORDS + 1, MAX_PACKET_WORDS + 2);
      default: return $urandom_range(MAX_PACKET_WORDS - 1, 1);
    endcase
  endfunction

  function automatic void add_long_traffic(int source, int count);
    for (int index = 0; index < count; index++) begin
      int target = index < QUEUES ? index : $urandom_range(QUEUES - 1);
      add_packet(source, target / QUEUES_PER_PORT, target % QUEUES_PER_PORT, long_length());
    end
  endfunction

  task automatic test_long_dest();
    int pieces = 0;

    // Directed cases
    for (int source = 0; source < 2; source++) begin
      split_case(source, 1, QUEUES_PER_PORT + 1);
      split_case(source, (QUEUES_PER_PORT - 3 + QUEUES) % QUEUES, (QUEUES_PER_PORT + 3) % QUEUES);
      split_case(source, 0, QUEUES_PER_PORT - 1);
    end

    // Random long packets
    ready_chance = '{80, 80};
    send_chance  = '{90, 90};
    add_long_traffic(0, QUEUES + 16);
    add_long_traffic(1, QUEUES + 16);
    drain(400000);
    foreach (received_order[port, index]) if (!packet_opening[received_order[port][index]]) pieces++;
    $display("long_dest: %0d further pieces of long packets delivered", pieces);
    if (pieces < QUEUES) fail($sformatf("long_dest: only %0d further pieces delivered", pieces));

    // Port reset inside a later piece
    // The reset comes once the writer has taken words of a further piece,
    // past what the ingress FIFO holds, so the packet after the reset must
    // not inherit the destination of the one that was cut.
    add_long_traffic(0, QUEUES + 16);
    add_long_traffic(1, QUEUES);
    while (!(current[0] >= 0 && !packet_opening[current[0]] && word_index[0] > FIFO_DEPTH + 2)
           && send_list[0].size() > 0) begin
      core_wait(1);
    end
    if (current[0] >= 0 && !packet_opening[current[0]]) begin
      $display("long_dest: port 0 reset at word %0d of a further piece of %0d words",
               word_index[0], packet_length[current[0]]);
    end else begin
      fail("long_dest: port 0 sent no further piece long enough to reset in");
    end
    reset_port(0);
    drain(400000);
    if (packets_lost > LOSS_LIMIT) begin
      fail($sformatf("port 0 reset lost %0d packets, more than %0d", packets_lost, LOSS_LIMIT));
    end
    add_long_traffic(0, QUEUES);
    drain(400000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  string test_name;
  int    seed;
  real   period_ns;

  initial begin : watchdog
    #(5.0e5);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = CORE_PERIOD_NS;
    foreach (drr_deficit[port, queue]) drr_deficit[port][queue] = 0;
    void'($urandom(seed));
    core_period = period_ns;
    port_period = PORT_PERIOD_NS;
    // Each ratio is 1 ps off, so the phase drifts here too.
    if (test_name == "ratio") begin
      port_period[0] = period_ns * 2.7 + 0.001;
      port_period[1] = period_ns * 0.45 + 0.001;
    end
    $display("clocks: core %0.3f ns, port 0 %0.3f ns, port 1 %0.3f ns",
             core_period, port_period[0], port_period[1]);

    reset_all();

    case (test_name)
      "traffic":    test_traffic(4 * QUEUES, MAX_PACKET_WORDS + 8);
      "ratio":      test_traffic(2 * QUEUES, MAX_PACKET_WORDS);
      "stalls": begin
        send_chance  = '{30, 50};
        ready_chance = '{40, 25};
        test_traffic(2 * QUEUES, MAX_PACKET_WORDS);
      end
      "fill":       test_fill();
      "drr":        test_drr();
      "reset_p0":   test_port_reset(0);
      "reset_p1":   test_port_reset(1);
      "reset_core": test_core_reset();
      "long_dest":  test_long_dest();
      "pause":      test_pause();
      default:      fail({"unknown test ", test_name});
    endcase
    if (test_name inside {"traffic", "fill", "reset_p0", "reset_p1", "reset_core", "long_dest"}) check_capacity();

    if (firm_outstanding() != 0) begin
      fail($sformatf("%0d packets never delivered", firm_outstanding()));
    end
    packets_lost += outstanding() - firm_outstanding();
    $display("FIGURE cycles %0d", core_cycles);
    $display("test %s: %0d packets delivered, %0d lost to resets, %0d errors",
             test_name, packets_received, packets_lost, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish(0);
  end

endmodule
