// Maturin-PRS testbench tables and packets

package prs_tb_pkg;

  import prs_model_pkg::*;

  // Draw random numbers that are the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Draw a value in [low, high]
  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Build parse table rows
  class row_builder;
    row_t bits;

    function new();
      bits = '0;
      for (int j = 0; j < DESCRIPTORS; j++)
        bits[236+23*j+14 +: 6] = 6'd63;
    endfunction

    function void key(int offset, int shift = 0);
      bits[4:0] = 5'(offset);
      bits[8:6] = 3'(shift);
    endfunction

    function void entry(int i, logic [15:0] value, logic [15:0] mask, logic [7:0] next);
      bits[9+40*i +: 16] = value;
      bits[25+40*i +: 16] = mask;
      bits[41+40*i +: 8] = next;
    endfunction

    function void otherwise(logic [7:0] next);
      bits[176:169] = next;
    endfunction

    function void length_field(int offset, logic [7:0] mask, int add, int shift);
      bits[181:177] = 5'(offset);
      bits[190:183] = mask;
      bits[196:191] = 6'(add);
      bits[198:197] = 2'(shift);
    endfunction

    // Encode a fixed header length as add << shift
    function void fixed_length(int bytes);
      for (int shift = 0; shift < 4; shift++) begin
        if (bytes % (1 << shift) == 0 && (bytes >> shift) < 64) begin
          length_field(0, 8'h00, bytes >> shift, shift);
          return;
        end
      end
      $fatal(1, "no fixed length encoding for %0d bytes", bytes);
    endfunction

    function void valid(logic [31:0] set);
      bits[230:199] = set;
    endfunction

    function void advance(int stack);
      bits[232:231] = 2'(stack);
    endfunction

    function void descriptor_bits(int j, descriptor_t field);
      bits[236+23*j +: 23] = field;
    endfunction

    function void field(int j, int offset, int width, int dest, int shift = 0, int stack = 0);
      descriptor_t field_bits;
      field_bits.offset = 6'(offset);
      field_bits.width_m1 = 5'(width - 1);
      field_bits.shift = 3'(shift);
      field_bits.dest = 6'(dest);
      field_bits.constant = 1'b0;
      field_bits.stack = 2'(stack);
      descriptor_bits(j, field_bits);
    endfunction

    function void constant(int j, int value, int dest, int stack = 0);
      descriptor_t field_bits;
      field_bits.offset = 6'(value);
      field_bits.width_m1 = 5'd0;
      field_bits.shift = 3'd0;
      field_bits.dest = 6'(dest);
      field_bits.constant = 1'b1;
      field_bits.stack = 2'(stack);
      descriptor_bits(j, field_bits);
    endfunction
  endclass

  // Number the states of the protocol table
  localparam logic [7:0] S_ETH      = 8'h01;
  localparam logic [7:0] S_VLAN_OUT = 8'h02;
  localparam logic [7:0] S_VLAN_IN  = 8'h03;
  localparam logic [7:0] S_MPLS_0   = 8'h04;
  localparam logic [7:0] S_MPLS_1   = 8'h05;
  localparam logic [7:0] S_IPV4     = 8'h08;
  localparam logic [7:0] S_IPV6     = 8'h09;
  localparam logic [7:0] S_IPV6_TCP = 8'h10;
  localparam logic [7:0] S_IPV6_UDP = 8'h11;
  localparam logic [7:0] S_IPV6_ICMP = 8'h12;
  localparam logic [7:0] S_IPV6_EXT = 8'h13;
  localparam logic [7:0] S_EXT_0    = 8'h20;
  localparam logic [7:0] S_EXT_1    = 8'h21;
  localparam logic [7:0] S_TCP      = 8'h40;
  localparam logic [7:0] S_UDP      = 8'h41;
  localparam logic [7:0] S_ICMP     = 8'h80;
  localparam logic [7:0] S_ICMP6    = 8'hFE;

  localparam logic [7:0] STACK_STATES [17] = '{
    S_ETH, S_VLAN_OUT, S_VLAN_IN, S_MPLS_0, S_MPLS_1, S_IPV4, S_IPV6, S_IPV6_TCP, S_IPV6_UDP,
    S_IPV6_ICMP, S_IPV6_EXT, S_EXT_0, S_EXT_1, S_TCP, S_UDP, S_ICMP, S_ICMP6};

  // Assign the containers of the protocol table
  localparam int C_IP_VERSION = 0;
  localparam int C_IHL        = 1;
  localparam int C_TOS        = 2;
  localparam int C_TTL        = 3;
  localparam int C_PROTOCOL   = 4;
  localparam int C_TCP_FLAGS  = 5;
  localparam int C_TCP_OFFSET = 6;
  localparam int C_ICMP_TYPE  = 7;
  localparam int C_ICMP_CODE  = 8;
  localparam int C_VLAN_PCP   = 9;    // stack 1, two deep
  localparam int C_MPLS_TTL   = 11;   // stack 2, two deep
  localparam int C_EXT_NEXT   = 13;   // stack 3, two deep
  localparam int C_L4_KIND    = 15;
  localparam int C_DST_MAC_HI = 16;
  localparam int C_SRC_MAC_HI = 17;
  localparam int C_ETHERTYPE  = 18;
  localparam int C_VLAN_TCI   = 19;   // stack 1
  localparam int C_IP_LENGTH  = 21;
  localparam int C_IP_ID      = 22;
  localparam int C_IP_FRAG    = 23;
  localparam int C_SRC_PORT   = 24;
  localparam int C_DST_PORT   = 25;
  localparam int C_L4_LENGTH  = 26;
  localparam int C_IP_CHECK   = 27;
  localparam int C_L4_CHECK   = 28;
  localparam int C_TCP_URGENT = 29;
  localparam int C_EXT_LENGTH = 30;   // stack 3
  localparam int C_DST_MAC_LO = 32;
  localparam int C_SRC_MAC_LO = 33;
  localparam int C_SRC_IP     = 34;   // IPv6 words 34 to 37, IPv4 in 37
  localparam int C_DST_IP     = 38;   // IPv6 words 38 to 41, IPv4 in 41
  localparam int C_TCP_SEQ    = 42;
  localparam int C_TCP_ACK    = 43;
  localparam int C_FLOW       = 44;
  localparam int C_ICMP_REST  = 45;
  localparam int C_MPLS_LABEL = 46;   // stack 2

  localparam int STACK_VLAN = 1;
  localparam int STACK_MPLS = 2;
  localparam int STACK_EXT  = 3;

  // Build Ethernet, VLAN, MPLS, IPv4, IPv6 with extension headers, TCP, UDP and ICMP
  function automatic void build_stack_table(prs_model model);
    row_builder row;

    row = new();
    row.key(12);
    row.entry(0, 16'h0800, 16'hFFFF, S_IPV4);
    row.entry(1, 16'h86DD, 16'hFFFF, S_IPV6);
    row.entry(2, 16'h8100, 16'hFFFF, S_VLAN_OUT);
    row.entry(3, 16'h88A8, 16'hFFFF, S_VLAN_OUT);
    row.otherwise(END_STATE);
    row.fixed_length(14);
    row.valid(32'h0000_0001);
    row.field(0, 0, 16, C_DST_MAC_HI);
    row.field(1, 2, 32, C_DST_MAC_LO);
    row.field(2, 6, 16, C_SRC_MAC_HI);
    row.field(3, 8, 32, C_SRC_MAC_LO);
    row.field(4, 12, 16, C_ETHERTYPE);
    model.rows[S_ETH] = row.bits;

    // The stacked descriptors sit behind the first six so that they are taken
    // in the cycle after the stack count has moved.
    for (int inner = 0; inner < 2; inner++) begin
      row = new();
      row.key(2);
      row.entry(0, 16'h8100, 16'hFFFF, S_VLAN_IN);
      row.entry(1, 16'h8847, 16'hFFFF, S_MPLS_0);
      row.entry(2, 16'h0800, 16'hFFFF, S_IPV4);
      row.entry(3, 16'h86DD, 16'hFFFF, S_IPV6);
      row.otherwise(END_STATE);
      row.fixed_length(4);
      row.valid(inner == 1 ? 32'h0000_0004 : 32'h0000_0002);
      row.advance(STACK_VLAN);
      row.field(7, 0, 16, C_VLAN_TCI, 0, STACK_VLAN);
      row.field(10, 0, 3, C_VLAN_PCP, 0, STACK_VLAN);
      model.rows[inner == 1 ? S_VLAN_IN : S_VLAN_OUT] = row.bits;
    end

    // Key on bottom of stack, TTL, then the version nibble of the next header
    for (int second = 0; second < 2; second++) begin
      row = new();
      row.key(2, 7);
      row.entry(0, 16'h0000, 16'h8000, S_MPLS_1);
      row.entry(1, 16'h8020, 16'h8078, S_IPV4);
      row.entry(2, 16'h8030, 16'h8078, S_IPV6);
      row.otherwise(END_STATE);
      row.fixed_length(4);
      row.valid(second == 1 ? 32'h0000_0010 : 32'h0000_0008);
      row.advance(STACK_MPLS);
      row.field(8, 0, 20, C_MPLS_LABEL, 0, STACK_MPLS);
      row.field(11, 3, 8, C_MPLS_TTL, 0, STACK_MPLS);
      model.rows[second == 1 ? S_MPLS_1 : S_MPLS_0] = row.bits;
    end

    row = new();
    row.key(9);
    row.entry(0, 16'h0600, 16'hFF00, S_TCP);
    row.entry(1, 16'h1100, 16'hFF00, S_UDP);
    row.entry(2, 16'h0100, 16'hFF00, S_ICMP);
    row.otherwise(END_STATE);
    row.length_field(0, 8'h0F, 0, 2);
    row.valid(32'h0000_0020);
    row.field(0, 0, 4, C_IP_VERSION);
    row.field(1, 0, 4, C_IHL, 4);
    row.field(2, 1, 8, C_TOS);
    row.field(3, 2, 16, C_IP_LENGTH);
    row.field(4, 4, 16, C_IP_ID);
    row.field(5, 6, 16, C_IP_FRAG);
    row.field(6, 8, 8, C_TTL);
    row.field(7, 9, 8, C_PROTOCOL);
    row.field(8, 10, 16, C_IP_CHECK);
    row.field(9, 12, 32, C_SRC_IP + 3);
    row.field(10, 16, 32, C_DST_IP + 3);
    model.rows[S_IPV4] = row.bits;

    // IPv6 is split after its first eight bytes, so that no state advances
    // by more than a beat; the address state carries the next header.
    row = new();
    row.key(6);
    row.entry(0, 16'h0600, 16'hFF00, S_IPV6_TCP);
    row.entry(1, 16'h1100, 16'hFF00, S_IPV6_UDP);
    row.entry(2, 16'h3A00, 16'hFF00, S_IPV6_ICMP);
    row.entry(3, 16'h0000, 16'hC000, S_IPV6_EXT);
    row.otherwise(END_STATE);
    row.fixed_length(8);
    row.valid(32'h0000_0040);
    row.field(0, 0, 4, C_IP_VERSION);
    row.field(1, 0, 8, C_TOS, 4);
    row.field(2, 1, 20, C_FLOW, 4);
    row.field(3, 4, 16, C_IP_LENGTH);
    row.field(4, 6, 8, C_PROTOCOL);
    row.field(5, 7, 8, C_TTL);
    model.rows[S_IPV6] = row.bits;

    for (int kind = 0; kind < 4; kind++) begin
      logic [7:0] state;
      logic [7:0] next;
      row = new();
      case (kind)
        0: begin
          state = S_IPV6_TCP;
          next = S_TCP;
        end
        1: begin
          state = S_IPV6_UDP;
          next = S_UDP;
        end
        2: begin
          state = S_IPV6_ICMP;
          next = S_ICMP6;
        end
        default: begin
          state = S_IPV6_EXT;
          next = S_EXT_0;
        end
      endcase
      row.otherwise(next);
      row.fixed_length(32);
      row.valid(32'h0000_0080);
      for (int word = 0; word < 4; word++) begin
        row.field(word, 4 * word, 32, C_SRC_IP + word);
        row.field(4 + word, 16 + 4 * word, 32, C_DST_IP + word);
      end
      model.rows[state] = row.bits;
    end

    // Share one layout for hop-by-hop, routing and destination options
    for (int second = 0; second < 2; second++) begin
      row = new();
      row.key(0);
      row.entry(0, 16'h0600, 16'hFF00, S_TCP);
      row.entry(1, 16'h1100, 16'hFF00, S_UDP);
      row.entry(2, 16'h3A00, 16'hFF00, S_ICMP6);
      row.entry(3, 16'h0000, 16'hC000, S_EXT_1);
      row.otherwise(END_STATE);
      row.length_field(1, 8'hFF, 1, 3);
      row.valid(second == 1 ? 32'h0000_0200 : 32'h0000_0100);
      row.advance(STACK_EXT);
      row.field(9, 0, 8, C_EXT_NEXT, 0, STACK_EXT);
      row.field(10, 1, 8, C_EXT_LENGTH, 0, STACK_EXT);
      model.rows[second == 1 ? S_EXT_1 : S_EXT_0] = row.bits;
    end

    row = new();
    row.otherwise(END_STATE);
    row.fixed_length(20);
    row.valid(32'h8000_0400);
    row.field(0, 0, 16, C_SRC_PORT);
    row.field(1, 2, 16, C_DST_PORT);
    row.field(2, 4, 32, C_TCP_SEQ);
    row.field(3, 8, 32, C_TCP_ACK);
    row.field(4, 12, 4, C_TCP_OFFSET);
    row.field(5, 13, 8, C_TCP_FLAGS);
    row.field(6, 14, 16, C_L4_LENGTH);
    row.field(7, 16, 16, C_L4_CHECK);
    row.field(8, 18, 16, C_TCP_URGENT);
    row.constant(9, 6, C_L4_KIND);
    model.rows[S_TCP] = row.bits;

    row = new();
    row.otherwise(END_STATE);
    row.fixed_length(8);
    row.valid(32'h8000_0800);
    row.field(0, 0, 16, C_SRC_PORT);
    row.field(1, 2, 16, C_DST_PORT);
    row.field(2, 4, 16, C_L4_LENGTH);
    row.field(3, 6, 16, C_L4_CHECK);
    row.constant(4, 17, C_L4_KIND);
    model.rows[S_UDP] = row.bits;

    for (int version6 = 0; version6 < 2; version6++) begin
      row = new();
      row.otherwise(END_STATE);
      row.fixed_length(8);
      row.valid(version6 == 1 ? 32'h8000_2000 : 32'h8000_1000);
      row.field(0, 0, 8, C_ICMP_TYPE);
      row.field(1, 1, 8, C_ICMP_CODE);
      row.field(2, 2, 16, C_L4_CHECK);
      row.field(3, 4, 32, C_ICMP_REST);
      row.constant(4, version6 == 1 ? 58 : 1, C_L4_KIND);
      model.rows[version6 == 1 ? S_ICMP6 : S_ICMP] = row.bits;
    end
  endfunction

  // Describe a stacked packet
  typedef struct {
    int vlans;          // 0 to 3
    bit outer_qinq;     // outer tag 0x88A8
    int labels;         // 0 to 3, behind a VLAN tag
    bit ipv6;
    int ihl;            // IPv4 header words, 5 to 15
    int extensions;     // IPv6 extension headers, 0 to 3
    int extension_length [3];
    int l4;             // 0 TCP, 1 UDP, 2 ICMP, 3 unknown
    int length;         // 0: headers plus a short payload
    bit whole;          // never cut into the headers
  } stack_t;

  class packet_builder;
    logic [7:0] bytes [$];

    function void put(int count, logic [63:0] value);
      for (int i = count - 1; i >= 0; i--)
        bytes.push_back(value[8*i +: 8]);
    endfunction

    function void put_random(int count);
      for (int i = 0; i < count; i++)
        bytes.push_back(8'(random32()));
    endfunction

    function void ethernet(logic [15:0] ethertype);
      put(4, random32());
      put(2, random32());
      put(4, random32());
      put(2, random32());
      put(2, ethertype);
    endfunction

    function void vlan(logic [15:0] next_type);
      put(2, random32());
      put(2, next_type);
    endfunction

    function void mpls(bit bottom);
      logic [31:0] word;
      word = random32();
      word[8] = bottom;
      put(4, word);
    endfunction

    function void ipv4(int ihl, logic [7:0] protocol);
      put(1, {4'h4, 4'(ihl)});
      put(1, random32());
      put(2, random32());
      put(2, random32());
      put(2, random32());
      put(1, 8'(random_range(1, 255)));
      put(1, protocol);
      put(2, random32());
      put(4, random32());
      put(4, random32());
      put_random(4 * (ihl - 5));
    endfunction

    function void ipv6(logic [7:0] next_header);
      logic [31:0] first;
      first = random32();
      first[31:28] = 4'h6;
      put(4, first);
      put(2, random32());
      put(1, next_header);
      put(1, random32());
      put_random(32);
    endfunction

    function void extension(logic [7:0] next_header, int length_units);
      put(1, next_header);
      put(1, length_units);
      put_random(8 * (length_units + 1) - 2);
    endfunction

    function void tcp();
      put(4, random32());
      put(4, random32());
      put(4, random32());
      put(1, 8'h50);
      put(1, random32());
      put(2, random32());
      put(4, random32());
    endfunction

    function void udp();
      put(4, random32());
      put(4, random32());
    endfunction

    function void icmp();
      put(4, random32());
      put(4, random32());
    endfunction
  endclass

  function automatic logic [7:0] l4_protocol(int l4, bit ipv6);
    case (l4)
      0: return 8'd6;
      1: return 8'd17;
      2: return ipv6 ? 8'd58 : 8'd1;
      default: return 8'd253;
    endcase
  endfunction

  function automatic logic [7:0] extension_type(int index);
    case (index % 3)
      0: return 8'd0;
      1: return 8'd43;
      default: return 8'd60;
    endcase
  endfunction

  // Build the bytes of a stacked packet, cut or padded to its length
  // A tag of 0 or more goes into the destination MAC's first two bytes and the
  // first two bytes of the L4 header, so that a vector shows whose fields it holds.
  function automatic void build_stack_packet(stack_t spec, output logic [7:0] bytes [], output int length,
                                             input int tag = -1);
    packet_builder packet;
    logic [15:0] l3_type;
    int l4_start;
    packet = new();

    l3_type = spec.ipv6 ? 16'h86DD : 16'h0800;
    if (spec.vlans == 0)
      packet.ethernet(l3_type);
    else
      packet.ethernet(spec.outer_qinq ? 16'h88A8 : 16'h8100);
    for (int tag = 0; tag < spec.vlans; tag++) begin
      if (tag < spec.vlans - 1)
        packet.vlan(16'h8100);
      else
        packet.vlan(spec.labels > 0 ? 16'h8847 : l3_type);
    end
    for (int label = 0; label < spec.labels; label++)
      packet.mpls(label == spec.labels - 1);

    if (spec.ipv6) begin
      packet.ipv6(spec.extensions > 0 ? extension_type(0) : l4_protocol(spec.l4, 1'b1));
      for (int index = 0; index < spec.extensions; index++) begin
        if (index < spec.extensions - 1)
          packet.extension(extension_type(index + 1), spec.extension_length[index]);
        else
          packet.extension(l4_protocol(spec.l4, 1'b1), spec.extension_length[index]);
      end
    end else begin
      packet.ipv4(spec.ihl, l4_protocol(spec.l4, 1'b0));
    end

    l4_start = packet.bytes.size();
    case (spec.l4)
      0: packet.tcp();
      1: packet.udp();
      2: packet.icmp();
      default: packet.put_random(8);
    endcase

    length = spec.length;
    if (length == 0 || (spec.whole && length < packet.bytes.size()))
      length = packet.bytes.size() + random_range(0, 40);
    while (packet.bytes.size() < length)
      packet.bytes.push_back(8'(random32()));

    // Tag the packet
    if (tag >= 0) begin
      packet.bytes[0] = 8'(tag >> 8);
      packet.bytes[1] = 8'(tag);
      packet.bytes[l4_start] = 8'(tag >> 8);
      packet.bytes[l4_start + 1] = 8'(tag);
    end

    bytes = new[length];
    foreach (bytes[n])
      bytes[n] = packet.bytes[n];
  endfunction

  // Draw a legal packet of the workload mix
  function automatic stack_t random_stack();
    stack_t spec;
    spec.vlans = random_range(0, 2);
    spec.outer_qinq = chance(50);
    spec.labels = (spec.vlans > 0) ? random_range(0, 2) : 0;
    spec.ipv6 = chance(40);
    spec.ihl = chance(80) ? 5 : random_range(6, 15);
    spec.extensions = spec.ipv6 ? random_range(0, 2) : 0;
    foreach (spec.extension_length[index])
      spec.extension_length[index] = chance(70) ? random_range(0, 1) : random_range(2, 3);
    spec.l4 = random_range(0, 2);
    spec.length = chance(70) ? random_range(64, 256) : random_range(257, 600);
    spec.whole = 1;
    return spec;
  endfunction

  function automatic stack_t plain_stack(int vlans, int labels, bit ipv6, int l4, int length);
    stack_t spec;
    spec.vlans = vlans;
    spec.outer_qinq = 1'b0;
    spec.labels = labels;
    spec.ipv6 = ipv6;
    spec.ihl = 5;
    spec.extensions = 0;
    spec.extension_length = '{0, 0, 0};
    spec.l4 = l4;
    spec.length = length;
    spec.whole = 0;
    return spec;
  endfunction

  // Build the ten-state packet: two VLAN tags, two MPLS labels, IPv6 with two
  // extension headers, and TCP
  function automatic stack_t ten_state_stack();
    stack_t spec;
    spec = plain_stack(2, 2, 1, 0, 128);
    spec.extensions = 2;
    return spec;
  endfunction

  // Number the states of the table that reads past the packet's end
  // The start state takes the probe's base from byte 1 and picks the probe by
  // byte 0. Each probe branches on its key to a leaf of its own, and stale bytes
  // of the fill pattern would take the first entry.
  localparam logic [7:0] S_PAST_START = 8'hD0;
  localparam logic [7:0] S_PROBE [4] = '{8'hD1, 8'hD2, 8'hD3, 8'hD4};
  localparam int PROBE_OFFSET [4] = '{2, 0, 31, 13};
  localparam int PROBE_SHIFT [4] = '{0, 0, 0, 3};
  localparam logic [7:0] S_LEAF [4] = '{8'hD8, 8'hD9, 8'hDA, 8'hDB};
  localparam logic [31:0] V_STALE = 32'h0000_0100;
  localparam logic [31:0] V_ZERO = 32'h0000_0200;
  localparam logic [31:0] V_PARTIAL = 32'h0000_0400;
  localparam logic [31:0] V_OTHER = 32'h0000_0800;
  localparam logic [7:0] FILL_BYTE = 8'hC3;
  localparam logic [47:0] LEAF_CONTAINERS = (48'hF << 40) | (48'h1 << 26) | (48'h1 << 13);

  function automatic void build_past_end_table(prs_model model, output logic [7:0] states [$]);
    row_builder row;
    logic [23:0] fill;
    states.delete();
    fill = {3{FILL_BYTE}};

    row = new();
    row.key(0);
    for (int i = 0; i < 3; i++)
      row.entry(i, 16'((i + 1) << 8), 16'hFF00, S_PROBE[i]);
    row.otherwise(S_PROBE[3]);
    row.length_field(1, 8'hFF, 0, 0);
    row.valid(32'h0000_0001);
    row.field(0, 2, 16, 30);
    model.rows[S_PAST_START] = row.bits;
    states.push_back(S_PAST_START);

    for (int i = 0; i < 4; i++) begin
      int offset;
      logic [15:0] stale;
      offset = PROBE_OFFSET[i];
      stale = 16'(fill >> (8 - PROBE_SHIFT[i]));
      row = new();
      row.key(offset, PROBE_SHIFT[i]);
      row.entry(0, stale, 16'hFFFF, S_LEAF[0]);
      row.entry(1, 16'h0000, 16'hFFFF, S_LEAF[1]);
      row.entry(2, stale & 16'hFF00, 16'hFF00, S_LEAF[2]);
      row.otherwise(S_LEAF[3]);
      row.length_field(offset < 31 ? offset + 1 : 31, 8'h1F, 2, 0);
      row.valid(32'h2 << i);
      row.field(0, offset < 4 ? 0 : offset - 4, 32, 32);
      row.field(1, offset < 2 ? 0 : offset - 2, 32, 33);
      row.field(2, offset, 32, 34);
      row.field(3, offset + 2, 32, 35);
      row.field(4, offset + 1, 8, 12);
      row.field(5, offset < 1 ? 0 : offset - 1, 16, 28, 5);
      row.field(6, offset + 3, 13, 29, 3);
      row.field(7, offset + 6, 32, 36);
      model.rows[S_PROBE[i]] = row.bits;
      states.push_back(S_PROBE[i]);
    end

    for (int leaf = 0; leaf < 4; leaf++) begin
      row = new();
      row.key(1);
      row.otherwise(END_STATE);
      row.fixed_length(4);
      row.valid(V_STALE << leaf);
      row.field(0, 0, 32, 40);
      row.field(1, 4, 32, 41);
      row.field(2, 8, 32, 42);
      row.field(3, 12, 32, 43);
      row.field(4, 1, 16, 26, 4);
      row.field(5, 3, 8, 13);
      model.rows[S_LEAF[leaf]] = row.bits;
      states.push_back(S_LEAF[leaf]);
    end
  endfunction

  // Build a random parse table over a few rows
  function automatic void build_random_table(prs_model model, output logic [7:0] used [$]);
    int count;
    row_builder row;
    used.delete();
    count = random_range(6, 14);
    while (used.size() < count) begin
      logic [7:0] state;
      bit seen;
      state = 8'(random_range(0, 254));
      seen = 0;
      foreach (used[i])
        if (used[i] == state)
          seen = 1;
      if (!seen)
        used.push_back(state);
    end

    foreach (used[u]) begin
      row = new();
      row.bits = '0;
      row.bits[255:0] = {random32(), random32(), random32(), random32(),
                         random32(), random32(), random32(), random32()};
      row.bits[511:256] = {random32(), random32(), random32(), random32(),
                           random32(), random32(), random32(), random32()};
      row.bits[5] = 1'b0;
      row.bits[182] = 1'b0;
      row.bits[235:233] = 3'b000;
      for (int i = 0; i < 4; i++) begin
        int pick;
        pick = random_range(0, 9);
        if (pick < 3)
          row.bits[25+40*i +: 16] = 16'h0000;
        else if (pick < 7)
          row.bits[25+40*i +: 16] = 16'hFFFF;
        else if (pick < 8)
          row.bits[25+40*i +: 16] = 16'hFF00;
        row.bits[41+40*i +: 8] = chance(20) ? END_STATE : used[random_range(0, used.size() - 1)];
      end
      row.otherwise(chance(40) ? END_STATE : used[random_range(0, used.size() - 1)]);

      // Keep header lengths mostly within a beat
      case (random_range(0, 9))
        0, 1, 2: row.fixed_length(random_range(0, 32));
        3: row.length_field(random_range(0, 31), 8'h0F, 0, 2);
        4: row.length_field(random_range(0, 31), 8'(random32()), random_range(0, 63), random_range(0, 3));
        5: row.length_field(random_range(0, 31), 8'h03, random_range(0, 4), 3);
        default: row.fixed_length(4 * random_range(1, 8));
      endcase
      if (chance(50))
        row.advance(0);

      for (int j = 0; j < DESCRIPTORS; j++) begin
        descriptor_t field;
        field = descriptor_t'(23'(random32()));
        if (chance(75))
          field.dest = 6'(random_range(0, 47));
        if (chance(60))
          field.stack = 2'd0;
        if (chance(80))
          field.constant = 1'b0;
        row.descriptor_bits(j, field);
      end
      model.rows[used[u]] = row.bits;
    end
  endfunction

  // Steer a random packet along the table's entries
  function automatic void steer_packet(prs_model model, ref logic [7:0] bytes [], input int length);
    int base;
    int state;
    base = 0;
    state = int'(model.start_state);
    for (int step = 0; step < 16; step++) begin
      row_t row;
      int address;
      int pick;
      int header_length;
      row = model.rows[state];
      address = base + int'(key_offset(row));
      pick = random_range(0, 4);
      if (pick < 4 && key_mask(row, pick) != 16'h0 && address + 2 < length && address + 2 < BUFFER_BYTES) begin
        logic [23:0] bits;
        logic [23:0] value;
        logic [23:0] mask;
        int shift;
        shift = 8 - int'(key_shift(row));
        bits = {bytes[address], bytes[address+1], bytes[address+2]};
        value = 24'(key_value(row, pick)) << shift;
        mask = 24'(key_mask(row, pick)) << shift;
        bits = (bits & ~mask) | (value & mask);
        {bytes[address], bytes[address+1], bytes[address+2]} = bits;
        state = int'(entry_next(row, pick));
      end else begin
        state = int'(default_next(row));
      end
      if (state == int'(END_STATE))
        break;
      header_length = 0;
      address = base + int'(len_offset(row));
      if (address < length)
        header_length = ((int'(bytes[address]) & int'(len_mask(row))) + int'(len_add(row))) << len_shift(row);
      base += header_length;
      if (base >= BUFFER_BYTES)
        break;
    end
  endfunction

  // Record a packet as offered
  // The directed cases add checks of their own: a tag that containers 16 and,
  // with tag_tail, 24 must hold, hv_error that must stay low, validity bits
  // that must stay clear and containers that must hold 0.
  class packet_record;
    int          id;
    logic [7:0]  bytes [];
    int          length;
    bit          cut;
    int          low_epoch;
    longint      first_edge;
    longint      cut_edge = -1;
    longint      sent_edge = -1;
    int          tag = -1;
    bit          tag_tail = 0;
    bit          no_error = 0;
    logic [31:0] forbid_valid = '0;
    logic [47:0] zero_containers = '0;
  endclass

  typedef struct {
    logic [255:0] data;
    bit           sop;
    bit           eop;
    logic [4:0]   empty;
    int           gap;
    packet_record packet;
  } beat_t;

  // Describe one AXI4-Lite access, where a write and a read can go out together
  class axi_request;
    bit          write;
    bit          read;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [15:0] read_address;
    int          w_delay;
    int          aw_delay;
    bit          hold_response;
    bit          tolerant;
    bit          done;
    bit          abandoned;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    longint      aw_edge;
    longint      w_edge;
    longint      ar_edge;

    function new(bit write, bit read, logic [15:0] address, logic [31:0] data = 0,
                 logic [3:0] strobe = 4'hF);
      this.write = write;
      this.read = read;
      this.address = address;
      this.read_address = address;
      this.data = data;
      this.strobe = strobe;
      w_delay = 0;
      aw_delay = 0;
      hold_response = 0;
      tolerant = 0;
      done = 0;
      abandoned = 0;
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
    endfunction
  endclass

endpackage
