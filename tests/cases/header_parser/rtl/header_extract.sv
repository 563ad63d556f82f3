// ------------------------------------------------------------------
// header_extract.sv  word parser, field capture and header checks
// ------------------------------------------------------------------
module header_extract (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        checksum_enable,

  input  logic        word_valid,
  input  logic [35:0] word,
  output logic        word_pop,

  output logic        packet_valid,
  input  logic        packet_taken,
  output logic [15:0] packet_length,
  output logic [4:0]  packet_errors,
  output logic        packet_ipv4,
  output logic        packet_l4,
  output logic        packet_udp,
  output logic        packet_vlan,
  output logic [11:0] packet_vlan_id,
  output logic [31:0] packet_address,
  output logic [15:0] packet_port,
  output logic        packet_route_lookup,
  output logic        packet_class_lookup
);

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [7:0]  PROTO_TCP = 8'd6;
  localparam logic [7:0]  PROTO_UDP = 8'd17;

  // ------------------------------------------------------------------
  // Word register
  // ------------------------------------------------------------------
  // The FIFO's read mux takes most of a core cycle at the slow corner,
  // so its word is registered before any field is decoded.
  logic        held;
  logic [35:0] held_word;
  logic        consume;
  logic        word_clock;
  logic        sop;
  logic        eop;
  logic [1:0]  empty_bytes;
  logic [31:0] data;

  assign word_pop = word_valid && (!held || consume);

  always_ff @(posedge clock) begin
    if (!reset_n)      held <= 1'b0;
    else if (word_pop) held <= 1'b1;
    else if (consume)  held <= 1'b0;
  end

  sg13g2_slgcp_1 u_word_cg (
    .GATE (word_pop),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (word_clock)
  );

  always_ff @(posedge word_clock) begin
    held_word <= word;
  end

  assign {sop, eop, empty_bytes, data} = held_word;

  // ------------------------------------------------------------------
  // Word flow
  // ------------------------------------------------------------------
  // A sop inside a packet first closes the open packet with the framing
  // error, in a cycle of its own, and is read in the next cycle.
  logic        in_packet;
  logic [4:0]  index;
  logic [13:0] words;
  logic        closing;
  logic        closing_framing;
  logic [15:0] closing_length;
  logic        stall;
  logic        framing_close;
  logic        accept;
  logic [4:0]  current;
  logic [13:0] total_words;

  assign stall         = closing && !packet_taken;
  assign framing_close = !stall && held && sop && in_packet;
  assign consume       = !stall && held && !framing_close;
  assign accept        = consume && (in_packet || sop);
  assign current       = sop ? 5'd0 : index;
  assign total_words   = sop ? 14'd1 : words + 14'(words != 14'h3fff);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      index     <= '0;
      words     <= '0;
    end else if (framing_close) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !eop;
      index     <= current + 5'(current != 5'd31);
      words     <= total_words;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      closing <= 1'b0;
    end else if (framing_close || accept && eop) begin
      closing <= 1'b1;
    end else if (packet_taken) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (framing_close || accept && eop) begin
      closing_framing <= framing_close;
      closing_length  <= framing_close ? {words, 2'b00} : {total_words, 2'b00} - 16'(empty_bytes);
    end
  end

  // ------------------------------------------------------------------
  // Field capture
  // ------------------------------------------------------------------
  // Word 3 holds the EtherType, or the VLAN tag that moves every later
  // field down by one word. Fields are written only by their own word, so
  // a field that a short frame never reached holds an old value, which
  // the short check masks.
  logic        vlan;
  logic [11:0] vlan_id;
  logic        ipv4;
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [7:0]  protocol;
  logic [31:0] address;
  logic [15:0] port;
  logic [19:0] high_sum;
  logic [19:0] low_sum;
  logic [4:0]  header_last;
  logic [4:0]  port_index;
  logic [4:0]  shift;
  logic        tag_word;
  logic        type_word;
  logic        protocol_word;
  logic        address_high_word;
  logic        address_low_word;
  logic        port_word;
  logic        sum_both;
  logic        sum_high;
  logic        type_clock;
  logic        protocol_clock;
  logic        address_clock;
  logic        port_clock;
  logic        sum_clock;

  assign shift             = 5'(vlan);
  assign tag_word          = accept && current == 5'd3;
  assign type_word         = tag_word && data[31:16] != TPID_VLAN || accept && vlan && current == 5'd4;
  assign protocol_word     = accept && current == 5'd5 + shift;
  assign address_high_word = accept && current == 5'd7 + shift;
  assign address_low_word  = accept && current == 5'd8 + shift;
  assign port_word         = accept && current == port_index;
  assign sum_both          = accept && current >= 5'd4 + shift && current < header_last;
  assign sum_high          = accept && current >= 5'd4 + shift && current == header_last;

  sg13g2_slgcp_1 u_type_cg (
    .GATE (tag_word || type_word),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (type_clock)
  );

  always_ff @(posedge type_clock) begin
    if (tag_word) begin
      vlan    <= data[31:16] == TPID_VLAN;
      vlan_id <= data[11:0];
    end
    if (type_word) begin
      ipv4        <= data[31:16] == TYPE_IPV4;
      version     <= data[15:12];
      ihl         <= data[11:8];
      header_last <= current + 5'(data[11:8]);
      port_index  <= current + 5'(data[11:8]) + 5'd1;
    end
  end

  sg13g2_slgcp_1 u_protocol_cg (
    .GATE (protocol_word),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (protocol_clock)
  );

  always_ff @(posedge protocol_clock) begin
    protocol <= data[7:0];
  end

  sg13g2_slgcp_1 u_address_cg (
    .GATE (address_high_word || address_low_word),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (address_high_word) address[31:16] <= data[15:0];
    if (address_low_word)  address[15:0]  <= data[31:16];
  end

  sg13g2_slgcp_1 u_port_cg (
    .GATE (port_word),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port <= data[31:16];
  end

  // The IPv4 header starts in the low half of its first word and ends in
  // the high half of its last. The halves are summed apart and folded at
  // the close. Word indices from a stale IHL only match before the type
  // word, and a field they write is written again or masked as short.
  sg13g2_slgcp_1 u_sum_cg (
    .GATE (type_word || sum_both || sum_high),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (type_word) begin
      high_sum <= '0;
      low_sum  <= 20'(data[15:0]);
    end else begin
      high_sum <= high_sum + 20'(data[31:16]);
      if (sum_both) low_sum <= low_sum + 20'(data[15:0]);
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  logic [3:0]  ihl_used;
  logic        l4_protocol;
  logic [6:0]  header_bytes;
  logic        short_frame;
  logic        ipv4_whole;
  logic        version_error;
  logic        ihl_error;
  logic [20:0] checksum_sum;
  logic [16:0] fold_first;
  logic [15:0] fold_second;
  logic        checksum_error;
  logic        header_good;

  assign ihl_used     = ihl < 4'd5 ? 4'd5 : ihl;
  assign l4_protocol  = protocol == PROTO_TCP || protocol == PROTO_UDP;
  assign header_bytes = 7'd14 + 7'({vlan, 2'b00})
                      + (ipv4 ? {1'b0, ihl_used, 2'b00} + 7'({l4_protocol, 2'b00}) : 7'd0);
  assign short_frame  = closing_length < 16'(header_bytes);
  assign ipv4_whole   = ipv4 && !short_frame;

  assign version_error  = ipv4_whole && version != 4'd4;
  assign ihl_error      = ipv4_whole && ihl < 4'd5;
  assign checksum_sum   = 21'(high_sum) + 21'(low_sum);
  assign fold_first     = 17'(checksum_sum[15:0]) + 17'(checksum_sum[20:16]);
  assign fold_second    = fold_first[15:0] + 16'(fold_first[16]);
  assign checksum_error = ipv4_whole && !version_error && !ihl_error && checksum_enable
                       && fold_second != 16'hffff;
  assign header_good    = ipv4_whole && !version_error && !ihl_error && !checksum_error && !closing_framing;

  // ------------------------------------------------------------------
  // Packet out
  // ------------------------------------------------------------------
  assign packet_valid        = closing;
  assign packet_length       = closing_length;
  assign packet_errors       = {closing_framing, checksum_error, ihl_error, version_error, short_frame};
  assign packet_ipv4         = ipv4_whole;
  assign packet_l4           = ipv4_whole && l4_protocol;
  assign packet_udp          = protocol == PROTO_UDP;
  assign packet_vlan         = vlan && !short_frame;
  assign packet_vlan_id      = packet_vlan ? vlan_id : 12'd0;
  assign packet_address      = address;
  assign packet_port         = port;
  assign packet_route_lookup = header_good;
  assign packet_class_lookup = header_good && l4_protocol;

endmodule
