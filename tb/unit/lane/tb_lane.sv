// ============================================================================
// tb_lane.sv : parser lane testbench with a frame-level model
// ============================================================================

`timescale 1ns/1ps

module tb_lane;
  import npb_pkg::*;

  localparam int LANE       = 1;
  localparam int FRAMES     = 3000;
  localparam int PORT_WORDS = 16384;

  // protocol identifiers of the test table
  localparam int P_ETH   = 0;
  localparam int P_CTAG  = 1;
  localparam int P_STAG  = 2;
  localparam int P_IPV4  = 3;
  localparam int P_IPV6  = 4;
  localparam int P_UDP   = 5;
  localparam int P_TCP   = 6;
  localparam int P_GRE   = 7;
  localparam int P_VXLAN = 8;
  localparam int P_GTP   = 9;
  localparam int P_GTPOPT = 10;
  localparam int P_GTPEXT = 11;
  localparam int P_ZERO  = 12;
  localparam int P_SHIM  = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #9 clk = ~clk;

  int    passed = 0;
  int    failed = 0;
  string group_name = "";

  task automatic check(input logic ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (group_name == "") $display("FAIL %0t: %s", $time, what);
      else                  $display("FAIL %0t: %s: %s", $time, group_name, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // DUT
  // --------------------------------------------------------------------------
  logic [3:0]        rx_frame_ready, rx_valid, rx_ready, rx_sof, rx_eof, rx_abort;
  logic [3:0][127:0] rx_data;
  logic [3:0]        port_is_tool = '0;
  logic              shadow_wr_en = 1'b0;
  logic [6:0]        shadow_wr_addr = '0;
  logic [31:0]       shadow_wr_data = '0;
  logic              shadow_rd_en = 1'b0;
  logic [6:0]        shadow_rd_addr = '0;
  logic [31:0]       shadow_rd_data;
  logic              shadow_rd_valid;
  logic [11:0]       shadow_window = '0;
  parse_config_t     shadow_parse_config = '0;
  logic              commit_req = 1'b0;
  logic              commit_busy;
  logic [7:0]        generation;
  logic [11:0]       window_active;
  logic              lookup_valid;
  logic              lookup_ready = 1'b1;
  lookup_t           lookup;
  logic              pb_rd_en = 1'b0;
  logic [8:0]        pb_rd_addr = '0;
  logic [127:0]      pb_rd_data;
  logic              pb_release = 1'b0;
  logic [7:0]        pb_release_words = '0;
  logic [3:0]        count_tool_drop;
  logic              count_frame, count_too_deep, count_truncated, count_commit;

  npb_lane #(.LANE(LANE), .STAGES(STAGES)) dut (.*);

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  logic [7:0]  frame_byte [FRAMES][2048];
  int          frame_length [FRAMES];
  int          frame_port [FRAMES];
  logic        frame_fcs [FRAMES];
  logic        frame_aborted [FRAMES];
  int          frame_cut [FRAMES];
  logic [63:0] frame_digest [FRAMES];
  logic [31:0] lane_hash [FRAMES];
  int          lane_count [FRAMES];
  logic        lane_deep [FRAMES];
  logic        lane_truncated [FRAMES];
  logic        lane_error [FRAMES];
  int          frame_total = 0;
  int          cur = 0;
  int          pos = 0;

  task automatic begin_frame(input int port);
    if (frame_total >= FRAMES) $fatal(1, "tb_lane: more than %0d frames", FRAMES);
    cur = frame_total;
    frame_total++;
    pos = 0;
    frame_port[cur]    = port;
    frame_fcs[cur]     = 1'b0;
    frame_aborted[cur] = 1'b0;
    frame_cut[cur]     = -1;
    frame_digest[cur]  = {$urandom, $urandom};
    for (int i = 0; i < 2048; i++) frame_byte[cur][i] = 8'(i * 7 + 3);
  endtask

  task automatic put8(input int value);
    frame_byte[cur][pos] = value[7:0];
    pos++;
  endtask

  task automatic put16(input int value);
    put8(value >> 8);
    put8(value);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put_bytes(input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) put8(value[8*i +: 8]);
  endtask

  task automatic eth(input int ethertype);
    put32(32'h02000000); put16(16'h0001);
    put32(32'h02000000); put16(16'h0002);
    put16(ethertype);
  endtask

  task automatic tag(input int ethertype);
    put16(16'h0123);
    put16(ethertype);
  endtask

  task automatic ipv4(input int proto, input logic [31:0] src, input logic [31:0] dst, input int ihl);
    put8(8'h40 | ihl); put8(0); put16(100);
    put32(32'h12340000);
    put8(64); put8(proto); put16(0);
    put32(src);
    put32(dst);
    for (int i = 5; i < ihl; i++) put32(32'h01010101);
  endtask

  task automatic ipv6(input int next, input logic [127:0] src, input logic [127:0] dst);
    put32(32'h60000000); put16(100); put8(next); put8(64);
    put_bytes(src, 16);
    put_bytes(dst, 16);
  endtask

  task automatic udp(input int sport, input int dport);
    put16(sport); put16(dport); put16(20); put16(0);
  endtask

  task automatic tcp(input int sport, input int dport, input int offset);
    put16(sport); put16(dport); put32(1); put32(2);
    put8(offset << 4); put8(8'h10); put16(1000); put32(0);
    for (int i = 5; i < offset; i++) put32(32'h01010101);
  endtask

  task automatic end_frame(input int length);
    frame_length[cur] = (length > pos) ? length : pos;
  endtask

  // --------------------------------------------------------------------------
  // Receive ports
  // --------------------------------------------------------------------------
  logic [130:0] port_word [4][PORT_WORDS];
  int           port_wr [4]     = '{0, 0, 0, 0};
  int           port_rd [4]     = '{0, 0, 0, 0};
  int           port_pushed [4] = '{0, 0, 0, 0};
  int           port_popped [4] = '{0, 0, 0, 0};
  int           expect_id [4][1024];
  int           expect_wr [4]   = '{0, 0, 0, 0};
  int           expect_rd [4]   = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [130:0] head;
    always @(port_rd[p] or port_wr[p]) head = port_word[p][port_rd[p] % PORT_WORDS];
    assign rx_valid[p]       = port_rd[p] != port_wr[p];
    assign rx_frame_ready[p] = port_pushed[p] != port_popped[p];
    assign rx_sof[p]         = head[130];
    assign rx_eof[p]         = head[129];
    assign rx_abort[p]       = head[128];
    assign rx_data[p]        = head[127:0];

    always @(posedge clk)
      if (rx_valid[p] && rx_ready[p]) begin
        port_rd[p] <= port_rd[p] + 1;
        if (head[130]) port_popped[p] <= port_popped[p] + 1;
      end
  end

  task automatic push_word(input int p, input logic sof, input logic eof, input logic abort,
                           input logic [127:0] data);
    port_word[p][port_wr[p] % PORT_WORDS] = {sof, eof, abort, data};
    port_wr[p]++;
  endtask

  // the whole frame is placed at once, as a committed frame in the RX FIFO
  task automatic push_frame(input int f);
    int p, words;
    rx_status_t st;
    logic [127:0] data;
    p     = frame_port[f];
    words = (frame_length[f] + 15) / 16;
    st = '0;
    st.length    = 11'(frame_length[f]);
    st.fcs_error = frame_fcs[f];
    st.aborted   = frame_aborted[f];
    st.timestamp = 32'(f) + 32'h1000;
    st.digest    = frame_digest[f];
    @(negedge clk);
    push_word(p, 1'b1, 1'b0, 1'b0, st);
    for (int w = 0; w < words; w++) begin
      if (frame_cut[f] == w) begin
        push_word(p, 1'b0, 1'b1, 1'b1, {4{32'hdeadbeef}});
        break;
      end
      for (int i = 0; i < 16; i++) data[127 - 8*i -: 8] = frame_byte[f][16*w + i];
      push_word(p, 1'b0, w == words - 1, 1'b0, data);
    end
    if (!port_is_tool[p]) begin
      expect_id[p][expect_wr[p] % 1024] = f;
      expect_wr[p]++;
    end
    port_pushed[p]++;
  endtask

  // a frame announced before all its words are in, as a port that breaks its
  // own rule would present it: the lane must cut it and drain the rest
  task automatic push_frame_gap(input int f, input int split, input int delay);
    int p, words;
    rx_status_t st;
    logic [127:0] data;
    p     = frame_port[f];
    words = (frame_length[f] + 15) / 16;
    st = '0;
    st.length    = 11'(frame_length[f]);
    st.timestamp = 32'(f) + 32'h1000;
    st.digest    = frame_digest[f];
    frame_cut[f] = split;
    @(negedge clk);
    push_word(p, 1'b1, 1'b0, 1'b0, st);
    for (int w = 0; w < words; w++) begin
      if (w == split) begin
        expect_id[p][expect_wr[p] % 1024] = f;
        expect_wr[p]++;
        port_pushed[p]++;
        repeat (delay) @(negedge clk);
      end
      for (int i = 0; i < 16; i++) data[127 - 8*i -: 8] = frame_byte[f][16*w + i];
      push_word(p, 1'b0, w == words - 1, 1'b0, data);
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptor tables of each generation
  // --------------------------------------------------------------------------
  descriptor_t   table_of [256][16];
  parse_config_t config_of [256];
  logic [11:0]   window_of [256];

  function automatic descriptor_t blank();
    descriptor_t d;
    d = '0;
    d.parse.onward0.next    = NEXT_NONE;
    d.parse.onward1.next    = NEXT_NONE;
    d.parse.onward2.next    = NEXT_NONE;
    d.parse.onward3.next    = NEXT_NONE;
    d.parse.default_next    = NEXT_TERMINAL;
    return d;
  endfunction

  function automatic onward_t way(input int value, input int next);
    onward_t o;
    o.value = 16'(value);
    o.next  = 5'(next);
    return o;
  endfunction

  task automatic build_table(input int g);
    descriptor_t d;

    // Ethernet
    d = blank();
    d.parse.len_base = 14; d.parse.next_offset = 12; d.parse.next_wide = 1'b1; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(16'h8100, P_CTAG); d.parse.onward1 = way(16'h88a8, P_STAG);
    d.parse.onward2 = way(16'h0800, P_IPV4); d.parse.onward3 = way(16'h86dd, P_IPV6);
    table_of[g][P_ETH] = d;

    // C-tag and S-tag
    d = blank();
    d.parse.len_base = 4; d.parse.next_offset = 2; d.parse.next_wide = 1'b1; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(16'h8100, P_CTAG); d.parse.onward1 = way(16'h88a8, P_STAG);
    d.parse.onward2 = way(16'h0800, P_IPV4); d.parse.onward3 = way(16'h86dd, P_IPV6);
    table_of[g][P_CTAG] = d;
    table_of[g][P_STAG] = d;

    // IPv4, IHL in 32-bit words
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_offset = 0; d.parse.len_mask = 8'h0f; d.parse.len_lshift = 2;
    d.parse.next_offset = 9; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(17, P_UDP); d.parse.onward1 = way(6, P_TCP);
    d.parse.onward2 = way(47, P_GRE); d.parse.onward3 = way(4, P_IPV4);
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 96;  d.extract.src_addr_width = 32;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 128; d.extract.dst_addr_width = 32;
    d.extract.proto_valid = 1'b1; d.extract.proto_offset = 72; d.extract.proto_width_m1 = 7;
    table_of[g][P_IPV4] = d;

    // IPv6
    d = blank();
    d.parse.len_base = 40; d.parse.next_offset = 6; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(17, P_UDP); d.parse.onward1 = way(6, P_TCP);
    d.parse.onward2 = way(47, P_GRE); d.parse.onward3 = way(4, P_IPV4);
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 64;  d.extract.src_addr_width = 128;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 192; d.extract.dst_addr_width = 128;
    d.extract.proto_valid = 1'b1; d.extract.proto_offset = 48; d.extract.proto_width_m1 = 7;
    table_of[g][P_IPV6] = d;

    // UDP, next protocol from the destination port
    d = blank();
    d.parse.len_base = 8; d.parse.next_offset = 2; d.parse.next_wide = 1'b1; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(4789, P_VXLAN); d.parse.onward1 = way(2152, P_GTP);
    d.parse.onward2 = way(6635, P_ZERO);  d.parse.onward3 = way(6636, P_SHIM);
    d.extract.src_port_valid = 1'b1; d.extract.src_port_offset = 0;  d.extract.src_port_width_m1 = 15;
    d.extract.dst_port_valid = 1'b1; d.extract.dst_port_offset = 16; d.extract.dst_port_width_m1 = 15;
    table_of[g][P_UDP] = d;

    // TCP, data offset in 32-bit words
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_offset = 12; d.parse.len_mask = 8'hf0;
    d.parse.len_rshift = 4; d.parse.len_lshift = 2;
    d.extract.src_port_valid = 1'b1; d.extract.src_port_offset = 0;  d.extract.src_port_width_m1 = 15;
    d.extract.dst_port_valid = 1'b1; d.extract.dst_port_offset = 16; d.extract.dst_port_width_m1 = 15;
    table_of[g][P_TCP] = d;

    // GRE, four bytes for each of C, K and S
    d = blank();
    d.parse.len_rule = LEN_FLAG_COUNT; d.parse.len_base = 4; d.parse.len_mask = 8'hb0;
    d.parse.next_offset = 2; d.parse.next_wide = 1'b1; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(16'h0800, P_IPV4); d.parse.onward1 = way(16'h86dd, P_IPV6);
    d.parse.onward2 = way(16'h6558, P_ETH);
    table_of[g][P_GRE] = d;

    // VXLAN
    d = blank();
    d.parse.len_base = 8; d.parse.default_next = 5'(P_ETH);
    table_of[g][P_VXLAN] = d;

    // GTP-U, optional fields when any of E, S, PN is set
    d = blank();
    d.parse.len_base = 8; d.parse.next_offset = 0; d.parse.next_mask = 8'h07;
    d.parse.onward0 = way(0, NEXT_IP_BY_VERSION); d.parse.default_next = 5'(P_GTPOPT);
    table_of[g][P_GTP] = d;

    d = blank();
    d.parse.len_base = 4; d.parse.next_offset = 3; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(0, NEXT_IP_BY_VERSION); d.parse.default_next = 5'(P_GTPEXT);
    table_of[g][P_GTPOPT] = d;

    // GTP-U extension header, length in 32-bit words, next type in its last byte
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_mask = 8'hff; d.parse.len_lshift = 2;
    d.parse.next_from_end = 1'b1; d.parse.next_offset = 0; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(0, NEXT_IP_BY_VERSION); d.parse.default_next = 5'(P_GTPEXT);
    table_of[g][P_GTPEXT] = d;

    // zero-length version dispatch
    d = blank();
    d.parse.next_offset = 0; d.parse.next_mask = 8'hf0;
    d.parse.onward0 = way(8'h40, P_IPV4); d.parse.onward1 = way(8'h60, P_IPV6);
    table_of[g][P_ZERO] = d;

    // shim: 4 or 12 bytes by its flag bit, 16-bit next field ending one byte
    // before its end
    d = blank();
    d.parse.len_rule = LEN_FLAG_ANY; d.parse.len_base = 4; d.parse.len_offset = 1;
    d.parse.len_mask = 8'h80; d.parse.len_lshift = 3;
    d.parse.next_from_end = 1'b1; d.parse.next_offset = 1; d.parse.next_wide = 1'b1;
    d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(16'h0800, P_IPV4); d.parse.onward1 = way(16'h86dd, P_IPV6);
    table_of[g][P_SHIM] = d;

    for (int p = P_SHIM + 1; p < 16; p++) table_of[g][p] = blank();

    config_of[g] = {4'(P_IPV6), 4'(P_IPV4), 4'(P_ETH)};
    window_of[g] = 12'd1000 + 12'(g);
  endtask

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  int           m_count;
  logic         m_deep, m_trunc;
  flow_fields_t m_fields;
  logic [31:0]  m_hash;
  int           hdr_offset [16];
  int           hdr_length [16];
  int           hdr_protocol [16];
  logic         hdr_leads [16];
  int           hdr_total;
  logic [127:0] level_src [16], level_dst [16];
  logic [7:0]   level_proto [16];
  logic [15:0]  level_sport [16], level_dport [16];

  function automatic logic [7:0] frame_at(input int f, input int i);
    int limit;
    limit = frame_length[f];
    if (frame_cut[f] >= 0 && 16 * frame_cut[f] < limit) limit = 16 * frame_cut[f];
    if (i < 0 || i >= limit) return 8'd0;
    return frame_byte[f][i];
  endfunction

  function automatic logic [31:0] field_bits(input int f, input int bit_pos, input int width);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < width; i++) begin
      logic [7:0] b;
      b     = frame_at(f, (bit_pos + i) >> 3);
      value = {value[30:0], b[7 - ((bit_pos + i) & 7)]};
    end
    return value;
  endfunction

  function automatic logic [127:0] field_bytes(input int f, input int start, input int width_bits);
    logic [127:0] value;
    int count;
    count = (width_bits >= 128) ? 16 : width_bits / 8;
    value = '0;
    for (int i = 0; i < count; i++) value = {value[119:0], frame_at(f, start + i)};
    return value;
  endfunction

  function automatic logic [31:0] crc32(input logic [295:0] data);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int i = 0; i < 37; i++) begin
      crc = crc ^ 32'(data[295 - 8*i -: 8]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic model(input int f, input int g);
    int           o, code, protocol, length, last, value, b, k;
    logic         done;
    descriptor_t  d;
    int           levels, pick;
    logic         prev_net;
    logic [143:0] end_a, end_b, lo, hi;
    parse_config_t c;
    descriptor_t   dh;

    c = config_of[g];
    m_count = 0; m_deep = 1'b0; m_trunc = 1'b0; hdr_total = 0;
    o = 0; code = c.first_protocol; done = 1'b0;
    for (k = 0; k < STAGES && !done; k++) begin
      protocol = code;
      if (code == NEXT_IP_BY_VERSION) begin
        b = frame_at(f, o) >> 4;
        if (b == 4)      protocol = c.ipv4_protocol;
        else if (b == 6) protocol = c.ipv6_protocol;
        else             done = 1'b1;
      end
      if (!done) begin
        d = table_of[g][protocol];
        b = frame_at(f, o + d.parse.len_offset) & d.parse.len_mask;
        case (d.parse.len_rule)
          LEN_FIXED:      length = d.parse.len_base;
          LEN_SCALED:     length = d.parse.len_base + ((b >> d.parse.len_rshift) << d.parse.len_lshift);
          LEN_FLAG_COUNT: begin
            length = d.parse.len_base;
            for (int i = 0; i < 8; i++) length += 4 * ((b >> i) & 1);
          end
          default:        length = d.parse.len_base + ((b != 0) ? (1 << d.parse.len_lshift) : 0);
        endcase
        hdr_offset[hdr_total] = o; hdr_length[hdr_total] = length;
        hdr_protocol[hdr_total] = protocol; hdr_leads[hdr_total] = 1'b0;
        hdr_total++;
        m_count++;
        if (o + length > frame_length[f]) begin
          m_trunc = 1'b1;
          done    = 1'b1;
        end else begin
          if (d.parse.next_from_end) last = o + length - 1 - d.parse.next_offset;
          else                       last = o + d.parse.next_offset + d.parse.next_wide;
          value = frame_at(f, last) & d.parse.next_mask;
          if (d.parse.next_wide) value = value | (frame_at(f, last - 1) << 8);
          if (d.parse.onward0.next != NEXT_NONE && d.parse.onward0.value == value)      code = d.parse.onward0.next;
          else if (d.parse.onward1.next != NEXT_NONE && d.parse.onward1.value == value) code = d.parse.onward1.next;
          else if (d.parse.onward2.next != NEXT_NONE && d.parse.onward2.value == value) code = d.parse.onward2.next;
          else if (d.parse.onward3.next != NEXT_NONE && d.parse.onward3.value == value) code = d.parse.onward3.next;
          else if (d.parse.default_next == NEXT_NONE)                                    code = NEXT_TERMINAL;
          else                                                                            code = d.parse.default_next;
          if (!(code < 16 || code == NEXT_IP_BY_VERSION)) done = 1'b1;
          else begin
            hdr_leads[hdr_total-1] = 1'b1;
            o = o + length;
            if (k == STAGES - 1) m_deep = 1'b1;
          end
        end
      end
    end

    // levels, ports only from a header that ends the chain: the network
    // header itself, or the transport header directly after it
    levels = 0; prev_net = 1'b0;
    for (int h = 0; h < hdr_total; h++) begin
      extract_desc_t e;
      logic net, transport;
      dh = table_of[g][hdr_protocol[h]];
      e  = dh.extract;
      o = hdr_offset[h];
      net       = e.src_addr_valid && e.dst_addr_valid;
      transport = e.src_port_valid || e.dst_port_valid;
      if (net) begin
        level_src[levels]   = field_bytes(f, o + e.src_addr_offset / 8, e.src_addr_width);
        level_dst[levels]   = field_bytes(f, o + e.dst_addr_offset / 8, e.dst_addr_width);
        level_proto[levels] = e.proto_valid ? 8'(field_bits(f, 8 * o + e.proto_offset, e.proto_width_m1 + 1)) : 8'd0;
        level_sport[levels] = '0;
        level_dport[levels] = '0;
        if (transport && !hdr_leads[h]) begin
          level_sport[levels] = e.src_port_valid ? 16'(field_bits(f, 8 * o + e.src_port_offset, e.src_port_width_m1 + 1)) : 16'd0;
          level_dport[levels] = e.dst_port_valid ? 16'(field_bits(f, 8 * o + e.dst_port_offset, e.dst_port_width_m1 + 1)) : 16'd0;
        end
        levels++;
      end else if (transport && prev_net && !hdr_leads[h]) begin
        level_sport[levels-1] = e.src_port_valid ? 16'(field_bits(f, 8 * o + e.src_port_offset, e.src_port_width_m1 + 1)) : 16'd0;
        level_dport[levels-1] = e.dst_port_valid ? 16'(field_bits(f, 8 * o + e.dst_port_offset, e.dst_port_width_m1 + 1)) : 16'd0;
      end
      prev_net = net;
    end

    m_fields = '0;
    if (levels > 0) begin
      pick = (m_deep || m_trunc) ? 0 : levels - 1;
      m_fields.src_addr = level_src[pick];
      m_fields.dst_addr = level_dst[pick];
      m_fields.proto    = level_proto[pick];
      m_fields.src_port = level_sport[pick];
      m_fields.dst_port = level_dport[pick];
    end

    end_a = {m_fields.src_addr, m_fields.src_port};
    end_b = {m_fields.dst_addr, m_fields.dst_port};
    if (end_a <= end_b) begin lo = end_a; hi = end_b; end
    else                begin lo = end_b; hi = end_a; end
    m_hash = crc32({lo, hi, m_fields.proto});
  endtask

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  int generation_model = 0;

  task automatic write_table(input int g);
    for (int p = 0; p < 16; p++)
      for (int w = 0; w < 7; w++) begin
        logic [223:0] wide;
        wide = 224'(table_of[g][p]);
        @(negedge clk);
        shadow_wr_en   = 1'b1;
        shadow_wr_addr = {4'(p), 3'(w)};
        shadow_wr_data = wide[32*w +: 32];
      end
    @(negedge clk);
    shadow_wr_en = 1'b0;
    shadow_window       = window_of[g];
    shadow_parse_config = config_of[g];
  endtask

  task automatic commit();
    @(negedge clk);
    commit_req = 1'b1;
    @(negedge clk);
    commit_req = 1'b0;
    check(commit_busy, "commit_busy follows commit_req");
    while (commit_busy) @(negedge clk);
    generation_model++;
    check(generation == 8'(generation_model), "generation steps by one");
    check(window_active == window_of[generation_model], "window taken at commit");
  endtask

  task automatic read_back(input int p, input int w, input int g);
    logic [223:0] wide;
    wide = 224'(table_of[g][p]);
    @(negedge clk);
    shadow_rd_en   = 1'b1;
    shadow_rd_addr = {4'(p), 3'(w)};
    @(negedge clk);
    shadow_rd_en = 1'b0;
    while (!shadow_rd_valid) @(negedge clk);
    check(shadow_rd_data == wide[32*w +: 32], $sformatf("shadow read-back p%0d w%0d", p, w));
  endtask

  // --------------------------------------------------------------------------
  // Lookups, egress side and counters
  // --------------------------------------------------------------------------
  lookup_t lookups [1024];
  int      lookup_wr = 0;
  int      lookup_rd = 0;
  int      lookup_cycle [1024];
  int      cycle = 0;
  logic    stall_lookups = 1'b0;
  int      counted_frames = 0, counted_deep = 0, counted_trunc = 0, counted_commits = 0;
  int      counted_tool [4] = '{0, 0, 0, 0};
  int      seen_deep = 0, seen_trunc = 0;
  int      generation_seen [256];
  int      old_seen, new_seen;
  int      last_generation = 0;
  int      admit_cycle [1024];
  int      admit_total = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall_lookups) lookup_ready <= ($urandom % 4) == 0;
    else               lookup_ready <= 1'b1;
    if (lookup_valid && lookup_ready) begin
      lookups[lookup_wr % 1024]      <= lookup;
      lookup_cycle[lookup_wr % 1024] <= cycle;
      lookup_wr <= lookup_wr + 1;
    end
    if (count_frame)     counted_frames  <= counted_frames + 1;
    if (count_too_deep)  counted_deep    <= counted_deep + 1;
    if (count_truncated) counted_trunc   <= counted_trunc + 1;
    if (count_commit)    counted_commits <= counted_commits + 1;
    for (int p = 0; p < 4; p++) if (count_tool_drop[p]) counted_tool[p] <= counted_tool[p] + 1;
    for (int p = 0; p < 4; p++)
      if (rx_valid[p] && rx_ready[p] && rx_sof[p] && !port_is_tool[p]) begin
        admit_cycle[admit_total % 1024] <= cycle;
        admit_total <= admit_total + 1;
      end
  end

  // Datapath registers carry no reset, so a four-state run shows whether an
  // unknown word ever reaches a control output or a valid lookup.
  int   unknown_cycles = 0;
  logic control_unknown, lookup_unknown;

  assign control_unknown = $isunknown({rx_ready, lookup_valid, commit_busy, generation, window_active,
                                       shadow_rd_valid, count_tool_drop, count_frame, count_too_deep,
                                       count_truncated, count_commit});
  assign lookup_unknown  = lookup_valid !== 1'b0 && $isunknown(lookup);

  always @(posedge clk)
    if (rst_n === 1'b1 && (control_unknown !== 1'b0 || lookup_unknown !== 1'b0))
      unknown_cycles <= unknown_cycles + 1;

  task automatic check_lookup();
    lookup_t lk;
    int p, f, words;
    logic ok;
    lk = lookups[lookup_rd % 1024];
    lookup_rd++;
    p = int'(lk.port) - 4 * LANE;
    if (p < 0 || p > 3 || expect_rd[p] == expect_wr[p]) begin
      check(1'b0, $sformatf("lookup from unexpected port %0d", lk.port));
      return;
    end
    f = expect_id[p][expect_rd[p] % 1024];
    expect_rd[p]++;

    check(lk.timestamp == 32'(f) + 32'h1000, $sformatf("frame %0d in port order", f));
    check(lk.digest == frame_digest[f], $sformatf("frame %0d digest", f));
    check(lk.length == 11'(frame_length[f]), $sformatf("frame %0d length", f));
    check(lk.error == (frame_fcs[f] || frame_aborted[f] || frame_cut[f] >= 0),
          $sformatf("frame %0d error flag", f));
    check(int'(lk.generation) >= last_generation, $sformatf("frame %0d generation never falls", f));
    last_generation = lk.generation;
    check(lk.window == window_of[lk.generation], $sformatf("frame %0d window", f));

    model(f, lk.generation);
    check(int'(lk.header_count) == m_count && lk.too_deep == m_deep && lk.truncated == m_trunc,
          $sformatf("frame %0d chain: count %0d/%0d deep %0d/%0d trunc %0d/%0d", f,
                    lk.header_count, m_count, lk.too_deep, m_deep, lk.truncated, m_trunc));
    check(lk.hash == m_hash, $sformatf("frame %0d hash %h expected %h (fields %h)", f, lk.hash, m_hash, m_fields));
    lane_hash[f]      = lk.hash;
    lane_count[f]     = lk.header_count;
    lane_deep[f]      = lk.too_deep;
    lane_truncated[f] = lk.truncated;
    lane_error[f]     = lk.error;
    if (lk.hash != m_hash || int'(lk.header_count) != m_count)
      for (int h = 0; h < hdr_total; h++) $display("  model header %0d: offset %0d protocol %0d", h, hdr_offset[h], hdr_protocol[h]);
    generation_seen[lk.generation]++;
    if (lk.too_deep)  seen_deep++;
    if (lk.truncated) seen_trunc++;

    // buffer contents, then release in lane order
    words = (frame_length[f] + 15) / 16;
    ok = 1'b1;
    @(negedge clk);
    for (int w = 0; w <= words; w++) begin
      if (w > 0 && frame_cut[f] < 0)
        for (int i = 0; i < 16; i++)
          if (16 * (w - 1) + i < frame_length[f] && pb_rd_data[127 - 8*i -: 8] != frame_byte[f][16*(w-1) + i])
            ok = 1'b0;
      pb_rd_en   = w < words;
      pb_rd_addr = lk.buffer_addr + 9'(w);
      @(negedge clk);
    end
    pb_rd_en = 1'b0;
    check(ok, $sformatf("frame %0d packet buffer contents", f));
    pb_release       = 1'b1;
    pb_release_words = 8'(words);
    @(negedge clk);
    pb_release = 1'b0;
  endtask

  task automatic drain(input int timeout);
    int t;
    t = 0;
    while (t < timeout) begin
      if (lookup_rd != lookup_wr) begin
        check_lookup();
        t = 0;
      end else begin
        @(negedge clk);
        t++;
      end
    end
  endtask

  function automatic int pending_expect();
    int n;
    n = 0;
    for (int p = 0; p < 4; p++) n += expect_wr[p] - expect_rd[p];
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Frame sets
  // --------------------------------------------------------------------------
  task automatic udp4_frame(input int port, input int sport, input int dport, input logic flip, input int length);
    begin_frame(port);
    eth(16'h0800);
    if (!flip) ipv4(17, 32'h0a000001, 32'h0a000002, 5);
    else       ipv4(17, 32'h0a000002, 32'h0a000001, 5);
    if (!flip) udp(sport, dport); else udp(dport, sport);
    end_frame(length);
  endtask

  task automatic vxlan_frame(input int port, input int outer_sport, input logic flip);
    begin_frame(port);
    eth(16'h0800);
    ipv4(17, flip ? 32'hc0a80002 : 32'hc0a80001, flip ? 32'hc0a80001 : 32'hc0a80002, 5);
    udp(outer_sport, 4789);
    put32(32'h08000000); put32(32'h00012300);
    eth(16'h0800);
    ipv4(6, flip ? 32'h0b000009 : 32'h0b000008, flip ? 32'h0b000008 : 32'h0b000009, 5);
    if (!flip) tcp(40000, 443, 5); else tcp(443, 40000, 5);
    end_frame(100);
  endtask

  // Tunnels whose depth is set by the inner tags or GTP-U extensions, seven
  // headers plus one for each. STAGES - 7 fills the stages exactly and
  // STAGES - 6 is one header too deep.
  task automatic vxlan_deep_frame(input int port, input int outer_sport, input logic flip, input int tags);
    begin_frame(port);
    eth(16'h0800);
    ipv4(17, flip ? 32'hc0a80102 : 32'hc0a80101, flip ? 32'hc0a80101 : 32'hc0a80102, 5);
    udp(outer_sport, 4789);
    put32(32'h08000000); put32(32'h00045600);
    eth(tags > 0 ? 16'h8100 : 16'h0800);
    for (int i = 0; i < tags; i++) tag(i == tags - 1 ? 16'h0800 : 16'h8100);
    ipv4(6, flip ? 32'h0b000019 : 32'h0b000018, flip ? 32'h0b000018 : 32'h0b000019, 5);
    if (!flip) tcp(40001, 443, 5); else tcp(443, 40001, 5);
    end_frame(140);
  endtask

  task automatic gtp_deep_frame(input int port, input int outer_sport, input logic flip, input int extensions);
    begin_frame(port);
    eth(16'h0800);
    ipv4(17, flip ? 32'h64000102 : 32'h64000101, flip ? 32'h64000101 : 32'h64000102, 5);
    udp(outer_sport, 2152);
    put8(8'h34); put8(8'hff); put16(60); put32(32'h5678);
    put16(16'h0); put8(0); put8(extensions > 0 ? 8'h85 : 8'h00);
    for (int i = 0; i < extensions; i++) begin
      put8(1); put8(8'h10); put8(8'h00); put8(i == extensions - 1 ? 8'h00 : 8'h85);
    end
    ipv4(17, flip ? 32'hac100102 : 32'hac100101, flip ? 32'hac100101 : 32'hac100102, 5);
    if (!flip) udp(2000, 3000); else udp(3000, 2000);
    end_frame(120);
  endtask

  int vxlan_deep [2], gtp_deep [2], vxlan_full [2], gtp_full [2], last_stage_cut;
  int dns_frame, trunc_tcp_frame, short_tcp_frame;

  task automatic directed_frames();
    logic [127:0] a6, b6;
    a6 = 128'h20010db8000000000000000000000001;
    b6 = 128'h20010db8000000000000000000000099;

    // plain UDP, both directions
    udp4_frame(0, 1234, 80, 1'b0, 64);
    udp4_frame(1, 1234, 80, 1'b1, 64);

    // S-tag, C-tag, IPv4 with options, TCP with options
    begin_frame(2);
    eth(16'h88a8); tag(16'h8100); tag(16'h0800);
    ipv4(6, 32'h01020304, 32'h05060708, 7);
    tcp(5555, 22, 8);
    end_frame(120);

    // IPv6 and TCP
    begin_frame(3);
    eth(16'h86dd); ipv6(6, a6, b6); tcp(1000, 2000, 5);
    end_frame(100);

    // GRE with C and K, inner IPv4 and UDP
    begin_frame(0);
    eth(16'h0800); ipv4(47, 32'h0a0a0a0a, 32'h0b0b0b0b, 5);
    put16(16'ha000); put16(16'h0800); put32(32'h0); put32(32'h77);
    ipv4(17, 32'h0c0c0c0c, 32'h0d0d0d0d, 5); udp(53, 5353);
    end_frame(100);

    // VXLAN, both directions with different outer source ports
    vxlan_frame(1, 51000, 1'b0);
    vxlan_frame(2, 62000, 1'b1);

    // GTP-U with optional fields, one extension header, IP by version
    begin_frame(3);
    eth(16'h0800); ipv4(17, 32'h64000001, 32'h64000002, 5); udp(2152, 2152);
    put8(8'h34); put8(8'hff); put16(40); put32(32'h1234);
    put16(16'h0); put8(0); put8(8'h85);
    put8(1); put8(8'h10); put8(8'h00); put8(8'h00);
    ipv4(17, 32'hac100001, 32'hac100002, 5); udp(3000, 4000);
    end_frame(120);

    // GTP-U without optional fields, inner IPv6
    begin_frame(0);
    eth(16'h0800); ipv4(17, 32'h64000001, 32'h64000002, 5); udp(2152, 2152);
    put8(8'h30); put8(8'hff); put16(40); put32(32'h1234);
    ipv6(17, b6, a6); udp(7, 9);
    end_frame(140);

    // GTP-U, inner version nibble neither 4 nor 6
    begin_frame(1);
    eth(16'h0800); ipv4(17, 32'h64000001, 32'h64000002, 5); udp(2152, 2152);
    put8(8'h30); put8(8'hff); put16(40); put32(32'h1234);
    put32(32'h50000000);
    end_frame(80);

    // zero-length dispatch header
    begin_frame(2);
    eth(16'h0800); ipv4(17, 32'h0a000001, 32'h0a000003, 5); udp(999, 6635);
    ipv6(17, a6, b6); udp(11, 12);
    end_frame(130);

    // shim with a 16-bit next field across a beat boundary
    begin_frame(3);
    eth(16'h86dd); ipv6(17, a6, b6); udp(999, 6636);
    put8(8'h00); put8(8'h08); put8(8'h00); put8(8'h00);
    ipv4(6, 32'h0e000001, 32'h0e000002, 5); tcp(80, 81, 5);
    end_frame(140);

    // shim with its flag set, twelve bytes
    begin_frame(0);
    eth(16'h0800); ipv4(17, 32'h0a000001, 32'h0a000004, 5); udp(999, 6636);
    put8(8'h00); put8(8'h80); put16(0); put32(0); put8(0); put16(16'h86dd); put8(0);
    ipv6(6, b6, a6); tcp(80, 81, 5);
    end_frame(140);

    // IPv4 in IPv4, inner header starting in the beat that ends the outer one
    begin_frame(1);
    eth(16'h0800); ipv4(4, 32'h01010101, 32'h02020202, 5);
    ipv4(6, 32'h03030303, 32'h04040404, 5); tcp(100, 200, 5);
    end_frame(100);

    // thirteen headers: too deep, key from the outer IPv4 level
    begin_frame(2);
    eth(16'h0800); ipv4(47, 32'h0a0a0a01, 32'h0a0a0a02, 5);
    put16(16'h0000); put16(16'h6558);
    eth(16'h8100);
    for (int i = 0; i < 6; i++) tag(16'h8100);
    tag(16'h0800);
    ipv4(17, 32'h0a0b0c0d, 32'h0a0b0c0e, 5); udp(1, 2);
    end_frame(140);

    // truncated TCP: data offset runs past the frame end
    begin_frame(3);
    eth(16'h0800); ipv4(6, 32'h0a000001, 32'h0a000005, 5);
    tcp(3333, 4444, 5);
    frame_byte[cur][14 + 20 + 12] = 8'hf0;
    end_frame(60);

    // truncated IPv4: IHL of 15 in a 60-byte frame
    begin_frame(0);
    eth(16'h0800); ipv4(17, 32'h0a000001, 32'h0a000006, 5);
    frame_byte[cur][14] = 8'h4f;
    end_frame(60);

    // non-IP frame
    begin_frame(1);
    eth(16'h88cc);
    end_frame(60);

    // bad FCS and aborted flags from the MAC
    udp4_frame(2, 10, 20, 1'b0, 64);
    frame_fcs[cur] = 1'b1;
    udp4_frame(3, 11, 21, 1'b0, 90);
    frame_aborted[cur] = 1'b1;

    // cut by an abort beat after two data words
    vxlan_frame(0, 1111, 1'b0);
    frame_cut[cur] = 2;

    // longest frame
    udp4_frame(1, 7, 8, 1'b1, 1996);

    // STAGES + 1 headers behind VXLAN and GTP-U, outer source ports differing
    vxlan_deep_frame(2, 51001, 1'b0, STAGES - 6);
    vxlan_deep[0] = cur;
    vxlan_deep_frame(3, 62002, 1'b1, STAGES - 6);
    vxlan_deep[1] = cur;
    gtp_deep_frame(0, 30000, 1'b0, STAGES - 6);
    gtp_deep[0] = cur;
    gtp_deep_frame(1, 41000, 1'b1, STAGES - 6);
    gtp_deep[1] = cur;

    // exactly STAGES headers, parsed to the inner level
    vxlan_deep_frame(0, 51003, 1'b0, STAGES - 7);
    vxlan_full[0] = cur;
    vxlan_deep_frame(1, 62004, 1'b1, STAGES - 7);
    vxlan_full[1] = cur;
    gtp_deep_frame(2, 30005, 1'b0, STAGES - 7);
    gtp_full[0] = cur;
    gtp_deep_frame(3, 41006, 1'b1, STAGES - 7);
    gtp_full[1] = cur;

    // the TCP header in the last stage claims 60 bytes, the frame ends 28 bytes in
    vxlan_deep_frame(0, 51007, 1'b0, STAGES - 7);
    frame_byte[cur][pos - 20 + 12] = 8'hf0;
    frame_length[cur] = pos + 8;
    last_stage_cut = cur;

    // UDP ending the chain keeps its ports
    udp4_frame(2, 40000, 53, 1'b0, 64);
    dns_frame = cur;

    // truncated TCP after IPv4 keeps its ports
    begin_frame(3);
    eth(16'h0800); ipv4(6, 32'h0a000011, 32'h0a000012, 5);
    tcp(5001, 80, 5);
    frame_byte[cur][14 + 20 + 12] = 8'hf0;
    end_frame(70);
    trunc_tcp_frame = cur;

    // frame ending inside the TCP ports: a zero-length header whose
    // destination port lies past the last beat and reads as zero
    begin_frame(0);
    eth(16'h0800); ipv4(6, 32'h0a000021, 32'h0a000022, 12);
    put16(7777);
    end_frame(64);
    short_tcp_frame = cur;
  endtask

  // --------------------------------------------------------------------------
  // Grouped cases
  // --------------------------------------------------------------------------
  // Each group prints its own tally, and every failure inside it carries the
  // group's name. GROUPS selects them by bit, in the order they run, and a
  // group left out is reported as skipped.
  parameter int GROUPS = 127;

  int group_passed, group_failed;

  // reference model file: default table, then records of 100 words
  localparam int CASE_STRIDE = 100;

  logic [31:0] case_word [0:1023];
  int          case_count;

  task automatic group_begin(input string name);
    group_name   = name;
    group_passed = passed;
    group_failed = failed;
  endtask

  task automatic group_end();
    $display("tb_lane group %s: %0d passed, %0d failed", group_name, passed - group_passed,
             failed - group_failed);
    group_name = "";
  endtask

  // next free generation, every protocol terminal
  function automatic int fresh_table(input parse_config_t c);
    int g;
    g = generation_model + 1;
    for (int p = 0; p < 16; p++) table_of[g][p] = blank();
    config_of[g] = c;
    window_of[g] = 12'(100 + g);
    return g;
  endfunction

  task automatic push_from(input int from);
    for (int f = from; f < frame_total; f++) push_frame(f);
  endtask

  // as drain, but done once every pushed frame is looked up
  task automatic settle(input int timeout);
    int t;
    t = 0;
    while (pending_expect() != 0 && t < timeout) begin
      if (lookup_rd != lookup_wr) begin
        check_lookup();
        t = 0;
      end else begin
        @(negedge clk);
        t++;
      end
    end
  endtask

  // One process serves every table load and frame run of the groups, so a
  // simulator that inlines timed tasks at each call keeps a single copy.
  int job = 0, job_table, job_first, job_timeout;

  initial forever begin
    wait (job != 0);
    if (job == 1) begin
      write_table(job_table);
      commit();
    end else begin
      push_from(job_first);
      settle(job_timeout);
    end
    job = 0;
  end

  task automatic load_table(input int g);
    job_table = g;
    job       = 1;
    wait (job == 0);
  endtask

  task automatic run_frames(input int first, input int timeout);
    job_first   = first;
    job_timeout = timeout;
    job         = 2;
    wait (job == 0);
  endtask

  // network fields and ports at bit 0, 32, 64, 72 and 88 of the header
  function automatic descriptor_t with_flow(input descriptor_t d, input logic ports);
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 0;  d.extract.src_addr_width = 32;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 32; d.extract.dst_addr_width = 32;
    d.extract.proto_valid    = 1'b1; d.extract.proto_offset    = 64; d.extract.proto_width_m1 = 7;
    if (ports) begin
      d.extract.src_port_valid = 1'b1; d.extract.src_port_offset = 72; d.extract.src_port_width_m1 = 15;
      d.extract.dst_port_valid = 1'b1; d.extract.dst_port_offset = 88; d.extract.dst_port_width_m1 = 15;
    end
    return d;
  endfunction

  // ports at bit 0 and 16 of the header
  function automatic descriptor_t with_ports(input descriptor_t d);
    d.extract.src_port_valid = 1'b1; d.extract.src_port_offset = 0;  d.extract.src_port_width_m1 = 15;
    d.extract.dst_port_valid = 1'b1; d.extract.dst_port_offset = 16; d.extract.dst_port_width_m1 = 15;
    return d;
  endfunction

  // header length from one byte of the header, LEN_SCALED with no shifts
  function automatic descriptor_t length_at(input int offset, input int next);
    descriptor_t d;
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_offset = 5'(offset); d.parse.len_mask = 8'hff;
    d.parse.default_next = 5'(next);
    return d;
  endfunction

  // swap bytes a and b of the current frame
  task automatic swap_bytes(input int a, input int b, input int count);
    for (int i = 0; i < count; i++) begin
      logic [7:0] t;
      t = frame_byte[cur][a + i];
      frame_byte[cur][a + i] = frame_byte[cur][b + i];
      frame_byte[cur][b + i] = t;
    end
  endtask

  task automatic copy_frame(input int from, input int port);
    begin_frame(port);
    for (int i = 0; i < 2048; i++) frame_byte[cur][i] = frame_byte[from][i];
    pos = frame_length[from];
    end_frame(frame_length[from]);
  endtask

  // the model's walk of frame f: does any header compare a next field whose
  // last byte lies in an earlier beat than its length byte
  task automatic next_before_length(input int f, input int g, output logic found);
    found = 1'b0;
    model(f, g);
    for (int h = 0; h < hdr_total; h++) begin
      descriptor_t d;
      int last;
      d = table_of[g][hdr_protocol[h]];
      if (h == hdr_total - 1 && m_trunc) continue;
      if (d.parse.len_rule == LEN_FIXED) continue;
      if (d.parse.next_from_end) continue;
      last = hdr_offset[h] + d.parse.next_offset + d.parse.next_wide;
      if (last / 16 < (hdr_offset[h] + d.parse.len_offset) / 16) found = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Next field in an earlier beat than the length byte
  // --------------------------------------------------------------------------
  // 32 random layouts a table
  parameter int SWEEP_TABLES = 16;

  int order_frame [64];

  // The sweep draws from its own xorshift generator, so that its layouts are
  // the same in every simulator and for every design under test.
  logic [31:0] sweep_state = 32'h2545f491;

  function automatic int unsigned sweep_random();
    sweep_state ^= sweep_state << 13;
    sweep_state ^= sweep_state >> 17;
    sweep_state ^= sweep_state << 5;
    return sweep_state;
  endfunction

  task automatic next_before_length_cases();
    descriptor_t d;
    int g, first, hits, misses, other_misses, layouts, ok;

    group_begin("next field in an earlier beat than the length byte");

    // protocol 0 is as long as its byte 0, protocol 1 has its length in
    // byte 5 and its next field in byte 0
    g = fresh_table('0);
    table_of[g][0] = length_at(0, 1);
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_base = 8; d.parse.len_offset = 5; d.parse.len_mask = 8'h1f;
    d.parse.next_offset = 0; d.parse.next_mask = 8'he0;
    d.parse.onward0 = way(8'he0, NEXT_TERMINAL); d.parse.default_next = 5'd1;
    table_of[g][1] = d;
    load_table(g);

    // second header at every byte from 1 to 64, the listed frame at 14
    first = frame_total;
    for (int s = 1; s <= 64; s++) begin
      begin_frame(s % 4);
      for (int i = 0; i < 80; i++) frame_byte[cur][i] = 8'h11;
      frame_byte[cur][0]     = 8'(s);
      frame_byte[cur][s]     = 8'hf1;
      frame_byte[cur][s + 5] = 8'h08;
      pos = 80;
      end_frame(80);
      order_frame[s - 1] = cur;
    end
    run_frames(first, 400);
    check(pending_expect() == 0, "every frame looked up");
    check(lane_count[order_frame[13]] == 2 && !lane_truncated[order_frame[13]] && !lane_deep[order_frame[13]],
          $sformatf("second header at byte 14, 16 bytes, field 0xe0 to TERMINAL: count %0d truncated %0d deep %0d, expected 2 0 0",
                    lane_count[order_frame[13]], lane_truncated[order_frame[13]], lane_deep[order_frame[13]]));
    for (int s = 1; s <= 64; s++) begin
      int f;
      f = order_frame[s - 1];
      model(f, g);
      check(m_count == 2 && !m_trunc && !m_deep, $sformatf("model walks the header at %0d as two headers", s));
      check(lane_count[f] == 2 && !lane_truncated[f] && !lane_deep[f],
            $sformatf("second header at byte %0d (byte %0d of its beat, length byte %s): count %0d truncated %0d, expected 2 0",
                      s, s % 16, (s % 16) >= 11 ? "in the next beat" : "in the same beat",
                      lane_count[f], lane_truncated[f]));
    end

    // random layouts: the first header sets where the second starts, then
    // protocols 1 and 2 with random length and next field places alternate
    // until TERMINAL, truncation or the stage count
    hits = 0; misses = 0; other_misses = 0; layouts = 0;
    for (int t = 0; t < SWEEP_TABLES; t++) begin
      g = fresh_table('0);
      table_of[g][0] = length_at(0, 1);
      for (int p = 1; p <= 2; p++) begin
        int base;
        logic wide;
        d = blank();
        base = 2 + sweep_random() % 14;
        wide = sweep_random() % 2;
        d.parse.len_rule   = LEN_SCALED;
        d.parse.len_base   = 8'(base);
        d.parse.len_mask   = 8'h01;
        d.parse.len_lshift = 3'(1 + sweep_random() % 3);
        d.parse.next_wide   = wide;
        d.parse.next_offset = 6'(sweep_random() % (base - wide));
        // odd tables keep the length byte at or before the next field
        if (t % 2) d.parse.len_offset = 5'(sweep_random() % (d.parse.next_offset + 1));
        else       d.parse.len_offset = 5'(sweep_random() % 32);
        d.parse.next_mask   = 8'h01;
        // every value of a 0/1 byte matches, so the default is taken only
        // when a stage misses its field
        d.parse.onward0 = way(16'h0000, p == 1 ? 2 : 1);
        d.parse.onward1 = way(16'h0001, NEXT_TERMINAL);
        if (wide) begin
          d.parse.onward2 = way(16'h0100, p == 1 ? 2 : 1);
          d.parse.onward3 = way(16'h0101, p == 1 ? 2 : 1);
        end
        d.parse.default_next = 5'(p);
        table_of[g][p] = d;
      end
      load_table(g);
      first = frame_total;
      for (int i = 0; i < 32; i++) begin
        int length;
        length = 64 + sweep_random() % 65;
        begin_frame(i % 4);
        for (int b = 0; b < length; b++) frame_byte[cur][b] = 8'(sweep_random() % 2);
        frame_byte[cur][0] = 8'(1 + sweep_random() % 40);
        pos = length;
        end_frame(length);
      end
      run_frames(first, 400);
      for (int f = first; f < frame_total; f++) begin
        logic early;
        next_before_length(f, g, early);
        ok = lane_count[f] == m_count && lane_deep[f] == m_deep && lane_truncated[f] == m_trunc;
        layouts++;
        if (early) hits++;
        if (!ok && early) misses++;
        if (!ok && !early) other_misses++;
      end
    end
    check(pending_expect() == 0, "every random layout looked up");
    check(misses == 0, $sformatf("%0d of %0d random layouts with a next field in an earlier beat than its length byte walked wrongly",
                                 misses, hits));
    check(other_misses == 0, $sformatf("%0d of %0d other random layouts walked wrongly", other_misses, layouts - hits));
    $display("tb_lane group %s: %0d random layouts, %0d with an early next field", group_name, layouts, hits);
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Next field beyond its header's end
  // --------------------------------------------------------------------------
  task automatic next_beyond_end_cases();
    descriptor_t d;
    int g, first, f;
    logic [223:0] words;
    logic [639:0] bytes;
    int lag_total [7], lag_wrong [7];

    group_begin("next field beyond its header's end");

    // the listed descriptor words and frame
    g = fresh_table({4'd12, 4'd2, 4'd1});
    words = {32'h00000000, 32'h000d8820, 32'h00080003, 32'hf000f025, 32'h6681fd08, 32'h2d9c4b9c, 32'hc9ffac1a};
    d = descriptor_t'(words[215:0]);
    table_of[g][1] = d;
    check(d.parse.len_rule == LEN_FLAG_COUNT && d.parse.len_base == 6 && d.parse.len_offset == 11 &&
          d.parse.next_offset == 51 && d.parse.next_wide && d.parse.next_mask == 8'h5c,
          "descriptor words decode as listed");
    load_table(g);
    bytes = 640'h280043494093f407476a044360754106ae2307614300494f6405405d004600036f043e5420cd010605059d44450600050791b88e7a016c67eae3010705024c480203440168624103011e5a0305b921e9;
    first = frame_total;
    begin_frame(0);
    for (int i = 0; i < 80; i++) frame_byte[cur][i] = bytes[639 - 8*i -: 8];
    pos = 80;
    end_frame(80);
    run_frames(first, 300);
    check(pending_expect() == 0, "listed frame looked up");
    model(first, g);
    check(hdr_total == 7 && hdr_offset[0] == 0 && hdr_offset[1] == 18 && hdr_offset[2] == 36 &&
          hdr_offset[3] == 50 && hdr_offset[4] == 60 && hdr_offset[5] == 74 && hdr_offset[6] == 80 && m_trunc,
          "model walks headers at 0, 18, 36, 50, 60, 74 and 80");
    for (int c = 0; c < case_count; c++)
      if (case_word[114 + CASE_STRIDE * c + 3] == 32'd1) begin
        check(int'(case_word[114 + CASE_STRIDE * c + 1] >> 8) == lane_count[first] &&
              case_word[114 + CASE_STRIDE * c + 1][0] == lane_truncated[first] &&
              case_word[114 + CASE_STRIDE * c + 1][1] == lane_deep[first],
              $sformatf("listed frame against the reference model file: count %0d truncated %0d, expected %0d %0d",
                        lane_count[first], lane_truncated[first], case_word[114 + CASE_STRIDE * c + 1] >> 8,
                        case_word[114 + CASE_STRIDE * c + 1][0]));
      end
    check(lane_count[first] == 7 && lane_truncated[first] && !lane_deep[first],
          $sformatf("listed frame: count %0d truncated %0d, expected 7 and truncated", lane_count[first],
                    lane_truncated[first]));

    // Header 1 is as long as its byte 0 and has its next field at byte N,
    // header 2 has its length in byte 0 and its next field in byte 1, and
    // header 3 is an 8-byte network header. The lag is the beats from header
    // 2's length byte to header 1's next field.
    for (int lag = 0; lag < 7; lag++) begin
      lag_total[lag] = 0;
      lag_wrong[lag] = 0;
    end
    for (int n = 0; n < 7; n++) begin
      int field;
      field = n == 0 ? 15 : n == 1 ? 16 : n == 2 ? 31 : n == 3 ? 32 : n == 4 ? 47 : n == 5 ? 48 : 63;
      g = fresh_table({4'd0, 4'd0, 4'd1});
      d = length_at(0, NEXT_TERMINAL);
      d.parse.next_offset = 6'(field); d.parse.next_mask = 8'hff; d.parse.onward0 = way(8'ha5, 2);
      table_of[g][1] = d;
      d = length_at(0, NEXT_TERMINAL);
      d.parse.next_offset = 1; d.parse.next_mask = 8'hff; d.parse.onward0 = way(8'h5a, 3);
      table_of[g][2] = d;
      d = blank();
      d.parse.len_base = 8;
      d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 0;  d.extract.src_addr_width = 32;
      d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 32; d.extract.dst_addr_width = 32;
      table_of[g][3] = d;
      load_table(g);
      first = frame_total;
      for (int start = 2; start <= 62; start += 3) begin
        if (field == start || field == start + 1) continue;
        begin_frame(start % 4);
        for (int i = 0; i < 8; i++) frame_byte[cur][start + 6 + i] = 8'h30 + 8'(i + start);
        frame_byte[cur][0]         = 8'(start);
        frame_byte[cur][start]     = 8'd6;
        frame_byte[cur][start + 1] = 8'h5a;
        frame_byte[cur][field]     = 8'ha5;
        pos = 112;
        end_frame(112);
      end
      run_frames(first, 400);
      for (f = first; f < frame_total; f++) begin
        int start, lag;
        start = frame_byte[f][0];
        lag   = field / 16 - start / 16;
        model(f, g);
        check(m_count == 3 && !m_trunc && !m_deep, $sformatf("model walks three headers (N %0d, start %0d)", field, start));
        if (lag >= 0) begin
          lag_total[lag]++;
          if (lane_count[f] != 3 || lane_hash[f] != m_hash) lag_wrong[lag]++;
        end
        check(lane_count[f] == 3 && !lane_truncated[f] && lane_hash[f] == m_hash,
              $sformatf("next field at byte %0d, %0d beats after the length byte of the header at %0d: count %0d truncated %0d hash %h, expected 3 0 %h",
                        field, lag, start, lane_count[f], lane_truncated[f], lane_hash[f], m_hash));
      end
    end
    check(pending_expect() == 0, "every lag frame looked up");
    for (int lag = 0; lag < 7; lag++)
      if (lag_total[lag] > 0)
        $display("tb_lane group %s: lag %0d beats, %0d of %0d frames walked wrongly", group_name, lag,
                 lag_wrong[lag], lag_total[lag]);
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Network header with its own ports
  // --------------------------------------------------------------------------
  task automatic network_ports_cases();
    descriptor_t d;
    int g, first, a, b;
    logic [103:0] head;

    group_begin("network header with its own ports");

    // the listed 8-byte header, ports past its end
    g = fresh_table('0);
    d = with_flow(blank(), 1'b1);
    d.parse.len_base = 8;
    table_of[g][0] = d;
    load_table(g);
    first = frame_total;
    head = 104'heb98dddc2c247e27325e478e2e;
    begin_frame(0);
    for (int i = 0; i < 13; i++) frame_byte[cur][i] = head[103 - 8*i -: 8];
    pos = 64;
    end_frame(64);
    a = cur;
    copy_frame(a, 1);
    swap_bytes(0, 4, 4);
    swap_bytes(9, 11, 2);
    b = cur;
    run_frames(first, 300);
    model(a, g);
    check(m_hash == 32'hcc315c67 && m_fields.src_port == 16'h5e47 && m_fields.dst_port == 16'h8e2e,
          $sformatf("model keys the listed frame with its ports, hash %h", m_hash));
    check(lane_hash[a] == 32'hcc315c67,
          $sformatf("header ending the chain fills its own ports: hash %h, expected cc315c67", lane_hash[a]));
    check(lane_hash[b] == 32'hcc315c67,
          $sformatf("reverse direction: hash %h, expected cc315c67", lane_hash[b]));

    // Protocol 0 places protocol 1 at its byte 0. Protocol 1 is a 16-byte
    // network header with ports whose byte 13 ends the chain (0x11), leads to
    // a chain-ending transport header (6) or to a transport header that leads
    // on (47).
    g = fresh_table('0);
    table_of[g][0] = length_at(0, 1);
    d = with_flow(blank(), 1'b1);
    d.parse.len_base = 16; d.parse.next_offset = 13; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(6, 2); d.parse.onward1 = way(47, 3);
    table_of[g][1] = d;
    d = with_ports(blank());
    d.parse.len_base = 8;
    table_of[g][2] = d;
    d = with_ports(blank());
    d.parse.len_base = 8; d.parse.default_next = 5'd4;
    table_of[g][3] = d;
    d = blank();
    d.parse.len_base = 4;
    table_of[g][4] = d;
    load_table(g);
    for (int kind = 0; kind < 3; kind++) begin
      int forward [40], reverse [40];
      string what;
      what = kind == 0 ? "ends the chain, own ports" :
             kind == 1 ? "leads to a chain-ending transport header, its ports" :
                         "leads to a transport header that leads on, no ports";
      first = frame_total;
      for (int s = 1; s <= 40; s++) begin
        begin_frame(s % 4);
        frame_byte[cur][0] = 8'(s);
        for (int i = 0; i < 8; i++) frame_byte[cur][s + i] = 8'h40 + 8'(3 * i + s);
        frame_byte[cur][s + 13] = kind == 0 ? 8'h11 : kind == 1 ? 8'd6 : 8'd47;
        pos = 80;
        end_frame(80);
        forward[s - 1] = cur;
        copy_frame(cur, (s + 1) % 4);
        swap_bytes(s, s + 4, 4);
        swap_bytes(kind == 0 ? s + 9 : s + 16, kind == 0 ? s + 11 : s + 18, 2);
        reverse[s - 1] = cur;
      end
      run_frames(first, 400);
      for (int s = 1; s <= 40; s++) begin
        model(forward[s - 1], g);
        check(kind == 2 ? m_fields.src_port == 0 && m_fields.dst_port == 0 : m_fields.src_port != 0,
              $sformatf("model: network header at %0d %s", s, what));
        check(lane_hash[forward[s - 1]] == m_hash,
              $sformatf("network header at byte %0d %s: hash %h, expected %h", s, what,
                        lane_hash[forward[s - 1]], m_hash));
        check(lane_hash[reverse[s - 1]] == m_hash,
              $sformatf("network header at byte %0d %s, reverse direction: hash %h, expected %h", s, what,
                        lane_hash[reverse[s - 1]], m_hash));
      end
    end
    check(pending_expect() == 0, "every frame looked up");
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Outer level of a too-deep or truncated frame
  // --------------------------------------------------------------------------
  task automatic outer_level_cases();
    int g, first, base, hashes [8];
    descriptor_t d;
    int nested [4][4][2];
    int cut [4][4][9];
    int ihl_of [4];

    group_begin("outer level of a too-deep or truncated frame");

    // default table and frames with the reference model's results
    g = fresh_table(parse_config_t'(case_word[112][11:0]));
    for (int p = 0; p < 16; p++) begin
      logic [223:0] words;
      for (int w = 0; w < 7; w++) words[32*w +: 32] = case_word[7 * p + w];
      table_of[g][p] = descriptor_t'(words[215:0]);
    end
    d = table_of[g][3];
    check(d.extract.src_addr_valid && d.parse.onward3.value == 16'd4,
          "default table read from the reference model file");
    load_table(g);
    first = frame_total;
    for (int c = 0; c < case_count; c++)
      if (case_word[114 + CASE_STRIDE * c + 3] == 32'd0) begin
        base = 114 + CASE_STRIDE * c;
        begin_frame(c % 4);
        for (int i = 0; i < 384; i++) frame_byte[cur][i] = case_word[base + 4 + i / 4][31 - 8 * (i % 4) -: 8];
        pos = case_word[base];
        end_frame(case_word[base]);
      end
    run_frames(first, 400);
    check(pending_expect() == 0, "every reference frame looked up");
    for (int c = 0; c < 7; c++) begin
      int f;
      base = 114 + CASE_STRIDE * c;
      f = first + c;
      model(f, g);
      check(m_count == int'(case_word[base + 1] >> 8) && m_hash == case_word[base + 2],
            $sformatf("testbench model agrees with the reference model on frame %0d", c));
      check(lane_count[f] == int'(case_word[base + 1] >> 8) && lane_deep[f] == case_word[base + 1][1] &&
            lane_truncated[f] == case_word[base + 1][0] && lane_hash[f] == case_word[base + 2],
            $sformatf("reference frame %0d: count %0d deep %0d truncated %0d hash %h, expected %0d %0d %0d %h", c,
                      lane_count[f], lane_deep[f], lane_truncated[f], lane_hash[f], case_word[base + 1] >> 8,
                      case_word[base + 1][1], case_word[base + 1][0], case_word[base + 2]));
      hashes[c] = lane_hash[f];
    end
    check(hashes[0] == hashes[1], $sformatf("sixteen IPv4 levels, both directions: hashes %h and %h", hashes[0], hashes[1]));
    check(hashes[2] == hashes[3], $sformatf("sixteen IPv4 levels behind a VLAN tag, both directions: hashes %h and %h",
                                            hashes[2], hashes[3]));
    check(hashes[4] != hashes[5], $sformatf("truncated IPv4 in IPv4: byte 32 changes the hash (%h)", hashes[4]));
    check(hashes[4] != hashes[6], $sformatf("truncated IPv4 in IPv4: byte 33 changes the hash (%h)", hashes[4]));

    // Generalised on the testbench table: 0 to 3 tags and the outer IHL move
    // the outer addresses and the start of the next level against the beats.
    g = generation_model + 1;
    for (int p = 0; p < 16; p++) table_of[g][p] = table_of[1][p];
    config_of[g] = config_of[1];
    window_of[g] = window_of[1];
    load_table(g);
    ihl_of = '{5, 7, 9, 12};
    first = frame_total;
    for (int tags = 0; tags < 4; tags++)
      for (int n = 0; n < 4; n++) begin
        int ihl;
        ihl = ihl_of[n];
        for (int dir = 0; dir < 2; dir++) begin
          begin_frame((tags + ihl + dir) % 4);
          eth(tags > 0 ? 16'h8100 : 16'h0800);
          for (int i = 0; i < tags; i++) tag(i == tags - 1 ? 16'h0800 : 16'h8100);
          for (int level = 0; level < 16; level++) begin
            logic [31:0] x, y;
            x = 32'h0a000001 + (level << 16);
            y = 32'hc0a80041 + (level << 8);
            ipv4(level == 15 ? 6 : 4, dir ? y : x, dir ? x : y, level == 0 ? ihl : 5);
          end
          if (dir) tcp(443, 40001, 5); else tcp(40001, 443, 5);
          end_frame(pos + 8);
          nested[tags][n][dir] = cur;
        end

        // truncated in the UDP header, then each outer address byte changed
        begin_frame((tags + ihl) % 4);
        eth(tags > 0 ? 16'h8100 : 16'h0800);
        for (int i = 0; i < tags; i++) tag(i == tags - 1 ? 16'h0800 : 16'h8100);
        ipv4(4, 32'h0a010101, 32'h0a020202, ihl);
        ipv4(17, 32'h0a030303, 32'h0a040404, 5);
        udp(5000, 6000);
        end_frame(pos);
        frame_length[cur] = (pos - 4 < 60) ? 60 : pos - 4;
        cut[tags][n][0] = cur;
        for (int i = 0; i < 8; i++) begin
          copy_frame(cut[tags][n][0], (i + 1) % 4);
          frame_byte[cur][14 + 4 * tags + 12 + i] ^= 8'h5a;
          cut[tags][n][i + 1] = cur;
        end
      end
    run_frames(first, 600);
    check(pending_expect() == 0, "every generalised frame looked up");
    for (int tags = 0; tags < 4; tags++)
      for (int n = 0; n < 4; n++) begin
        int ihl, f;
        ihl = ihl_of[n];
        f   = nested[tags][n][0];
        model(f, g);
        check(m_deep && lane_deep[f] && lane_hash[f] == m_hash,
              $sformatf("%0d tags, outer IHL %0d, too deep: hash %h, expected %h", tags, ihl, lane_hash[f], m_hash));
        check(lane_hash[f] == lane_hash[nested[tags][n][1]],
              $sformatf("%0d tags, outer IHL %0d, too deep, both directions: hashes %h and %h", tags, ihl,
                        lane_hash[f], lane_hash[nested[tags][n][1]]));
        for (int i = 0; i <= 8; i++) begin
          f = cut[tags][n][i];
          model(f, g);
          check(m_trunc && lane_truncated[f] && lane_hash[f] == m_hash,
                $sformatf("%0d tags, outer IHL %0d, truncated%s: hash %h, expected %h", tags, ihl,
                          i == 0 ? "" : $sformatf(", outer address byte %0d changed", 14 + 4 * tags + 12 + i - 1),
                          lane_hash[f], m_hash));
          if (i > 0)
            check(lane_hash[f] != lane_hash[cut[tags][n][0]],
                  $sformatf("%0d tags, outer IHL %0d, truncated: frame byte %0d changes the hash", tags, ihl,
                            14 + 4 * tags + 12 + i - 1));
        end
      end
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Abort beat in place of the last beat
  // --------------------------------------------------------------------------
  task automatic abort_last_beat_cases();
    int first, lengths [16];
    int cut_frame [16], after_frame [16], early_frame [16];

    group_begin("abort beat in place of the frame's last beat");
    lengths = '{64, 65, 68, 72, 76, 79, 80, 96, 100, 111, 112, 128, 340, 500, 831, 940};
    first = frame_total;
    for (int i = 0; i < 16; i++) begin
      udp4_frame(i % 4, 7000 + i, 53, 1'b0, lengths[i]);
      frame_cut[cur] = (lengths[i] + 15) / 16 - 1;
      cut_frame[i] = cur;
      udp4_frame(i % 4, 7100 + i, 53, 1'b0, 64);
      after_frame[i] = cur;
      udp4_frame(i % 4, 7200 + i, 53, 1'b0, lengths[i]);
      frame_cut[cur] = (lengths[i] + 15) / 16 - 2;
      early_frame[i] = cur;
    end
    run_frames(first, 600);
    check(pending_expect() == 0, "every frame looked up");
    for (int i = 0; i < 16; i++) begin
      check(lane_error[cut_frame[i]],
            $sformatf("%0d-byte frame cut at its last beat: lookup error %0d, expected 1 (not forwarded)",
                      lengths[i], lane_error[cut_frame[i]]));
      check(!lane_error[after_frame[i]], $sformatf("frame after the %0d-byte cut frame has no error", lengths[i]));
      check(lane_error[early_frame[i]],
            $sformatf("%0d-byte frame cut one beat before its last: lookup error %0d, expected 1", lengths[i],
                      lane_error[early_frame[i]]));
    end
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Next field counted from the end, in an earlier beat than the length byte
  // --------------------------------------------------------------------------
  // 32 random layouts a table
  parameter int END_TABLES = 16;

  // The model's walk of frame f: does any header compare a next field
  // counted from its end whose last byte lies in an earlier beat than its
  // length byte, whole inside the header or not, and does any such field
  // start before its header or before the frame.
  task automatic end_field_places(input int f, input int g, output logic early, output logic early_inside,
                                  output logic before_start, output logic before_frame);
    early        = 1'b0;
    early_inside = 1'b0;
    before_start = 1'b0;
    before_frame = 1'b0;
    model(f, g);
    for (int h = 0; h < hdr_total; h++) begin
      descriptor_t d;
      int last, length_byte;
      d = table_of[g][hdr_protocol[h]];
      if (h == hdr_total - 1 && m_trunc) continue;
      if (!d.parse.next_from_end) continue;
      last        = hdr_offset[h] + hdr_length[h] - 1 - d.parse.next_offset;
      length_byte = hdr_offset[h] + d.parse.len_offset;
      if (d.parse.len_rule != LEN_FIXED && (last < 0 || last / 16 < length_byte / 16)) begin
        early = 1'b1;
        if (last - int'(d.parse.next_wide) >= hdr_offset[h]) early_inside = 1'b1;
      end
      if (last - int'(d.parse.next_wide) < hdr_offset[h]) before_start = 1'b1;
      if (last - int'(d.parse.next_wide) < 0) before_frame = 1'b1;
    end
  endtask

  task automatic end_field_cases();
    descriptor_t d;
    int g, first, f, hits, hits_inside, misses, other_misses, layouts, starts, outside, ok, early_starts;
    int placed [40];
    logic early, early_inside, before_start, before_frame;

    group_begin("next field counted from the end, in an earlier beat than the length byte");
    sweep_state = 32'h3c6ef372;

    // Protocol 0 is as long as its byte 0. Protocol 1 is 40 bytes plus
    // byte 20 & 7, with an 8-bit next field 36 bytes back from its end.
    g = fresh_table('0);
    for (int p = 0; p < 16; p++) table_of[g][p] = '0;
    table_of[g][0] = length_at(0, 1);
    d = blank();
    d.parse.len_rule = LEN_SCALED; d.parse.len_base = 40; d.parse.len_offset = 20; d.parse.len_mask = 8'h07;
    d.parse.next_from_end = 1'b1; d.parse.next_offset = 36; d.parse.next_mask = 8'he0;
    d.parse.onward0 = way(8'he0, NEXT_TERMINAL); d.parse.default_next = 5'd1;
    table_of[g][1] = d;
    load_table(g);

    // second header at every byte from 1 to 40, the listed frame at 11
    first = frame_total;
    for (int s = 1; s <= 40; s++) begin
      begin_frame(s % 4);
      for (int i = 0; i < 96; i++) frame_byte[cur][i] = 8'h11;
      frame_byte[cur][0]      = 8'(s);
      frame_byte[cur][s + 3]  = 8'hf1;
      frame_byte[cur][s + 20] = 8'h08;
      pos = 96;
      end_frame(96);
      placed[s - 1] = cur;
    end
    run_frames(first, 400);
    check(pending_expect() == 0, "every frame looked up");
    f = placed[10];
    check(lane_count[f] == 2 && !lane_truncated[f] && !lane_deep[f],
          $sformatf("listed frame, header 2 at byte 11 with its field at byte 14: count %0d truncated %0d deep %0d, expected 2 0 0",
                    lane_count[f], lane_truncated[f], lane_deep[f]));
    for (int s = 1; s <= 40; s++) begin
      f = placed[s - 1];
      end_field_places(f, g, early, early_inside, before_start, before_frame);
      check(m_count == 2 && !m_trunc && !m_deep && hdr_offset[1] == s && hdr_length[1] == 40 && early,
            $sformatf("model walks header 2 at %0d, 40 bytes, field in an earlier beat", s));
      check(lane_count[f] == 2 && !lane_truncated[f] && !lane_deep[f],
            $sformatf("header 2 at byte %0d, field byte %0d, length byte %0d: count %0d truncated %0d deep %0d, expected 2 0 0",
                      s, s + 3, s + 20, lane_count[f], lane_truncated[f], lane_deep[f]));
    end

    // a 14-byte flag-any header with its length bit in byte 17 and a 16-bit
    // next field 7 bytes back from its end, in its bytes 5 and 6
    g = fresh_table('0);
    table_of[g][0] = length_at(0, 1);
    d = blank();
    d.parse.len_rule = LEN_FLAG_ANY; d.parse.len_base = 6; d.parse.len_offset = 17; d.parse.len_mask = 8'h80;
    d.parse.len_lshift = 3;
    d.parse.next_from_end = 1'b1; d.parse.next_offset = 7; d.parse.next_wide = 1'b1; d.parse.next_mask = 8'hff;
    d.parse.onward0 = way(16'h86dd, NEXT_TERMINAL); d.parse.default_next = 5'd1;
    table_of[g][1] = d;
    load_table(g);
    first = frame_total;
    for (int s = 1; s <= 40; s++) begin
      begin_frame(s % 4);
      for (int i = 0; i < 96; i++) frame_byte[cur][i] = 8'h11;
      frame_byte[cur][0]      = 8'(s);
      frame_byte[cur][s + 5]  = 8'h86;
      frame_byte[cur][s + 6]  = 8'hdd;
      frame_byte[cur][s + 17] = 8'h80;
      pos = 96;
      end_frame(96);
      placed[s - 1] = cur;
    end
    run_frames(first, 400);
    check(pending_expect() == 0, "every flag-any frame looked up");
    early_starts = 0;
    for (int s = 1; s <= 40; s++) begin
      f = placed[s - 1];
      end_field_places(f, g, early, early_inside, before_start, before_frame);
      if (early) early_starts++;
      check(m_count == 2 && !m_trunc && !m_deep && hdr_length[1] == 14,
            $sformatf("model walks the flag-any header at %0d as 14 bytes", s));
      check(lane_count[f] == 2 && !lane_truncated[f] && !lane_deep[f],
            $sformatf("flag-any header at byte %0d, field bytes %0d and %0d, length byte %0d: count %0d truncated %0d deep %0d, expected 2 0 0",
                      s, s + 5, s + 6, s + 17, lane_count[f], lane_truncated[f], lane_deep[f]));
    end
    check(early_starts > 0, "some flag-any headers put the field in an earlier beat");

    // Random layouts: protocols 1 and 2 alternate with every length rule,
    // both widths, small and large bases and fields counted from the end,
    // until TERMINAL, truncation or the stage count.
    hits = 0; hits_inside = 0; misses = 0; other_misses = 0; layouts = 0; starts = 0; outside = 0;
    for (int t = 0; t < END_TABLES; t++) begin
      g = fresh_table('0);
      table_of[g][0] = length_at(0, 1);
      for (int p = 1; p <= 2; p++) begin
        int base;
        logic wide;
        d = blank();
        wide = sweep_random() % 2;
        base = (sweep_random() % 2) ? 24 + sweep_random() % 49 : sweep_random() % 12;
        d.parse.len_rule      = len_rule_t'((t + p) % 4);
        d.parse.len_base      = 8'(base);
        d.parse.len_offset    = 5'(sweep_random() % 32);
        d.parse.len_mask      = 8'h01;
        d.parse.len_lshift    = 3'(1 + sweep_random() % 3);
        d.parse.next_from_end = 1'b1;
        d.parse.next_wide     = wide;
        d.parse.next_offset   = 6'(sweep_random() % 64);
        d.parse.next_mask     = 8'h01;
        d.parse.onward0 = way(16'h0000, p == 1 ? 2 : 1);
        d.parse.onward1 = way(16'h0001, NEXT_TERMINAL);
        if (wide) begin
          d.parse.onward2 = way(16'h0100, p == 1 ? 2 : 1);
          d.parse.onward3 = way(16'h0101, p == 1 ? 2 : 1);
        end
        d.parse.default_next = 5'(p);
        table_of[g][p] = d;
      end
      load_table(g);
      first = frame_total;
      for (int i = 0; i < 32; i++) begin
        int length;
        length = 64 + sweep_random() % 97;
        begin_frame(i % 4);
        for (int b = 0; b < length; b++) frame_byte[cur][b] = 8'(sweep_random() % 2);
        frame_byte[cur][0] = 8'(1 + sweep_random() % 40);
        pos = length;
        end_frame(length);
      end
      run_frames(first, 400);
      for (f = first; f < frame_total; f++) begin
        end_field_places(f, g, early, early_inside, before_start, before_frame);
        ok = lane_count[f] == m_count && lane_deep[f] == m_deep && lane_truncated[f] == m_trunc;
        layouts++;
        if (early) hits++;
        if (early_inside) hits_inside++;
        if (before_start) starts++;
        if (before_frame) outside++;
        if (!ok && early) misses++;
        if (!ok && !early) other_misses++;
      end
    end
    check(pending_expect() == 0, "every random layout looked up");
    check(hits_inside > 0 && starts > 0 && outside > 0,
          $sformatf("sweep reaches every place: %0d early inside the header, %0d before the header, %0d before the frame",
                    hits_inside, starts, outside));
    check(misses == 0, $sformatf("%0d of %0d random layouts with a field in an earlier beat than its length byte walked wrongly",
                                 misses, hits));
    check(other_misses == 0, $sformatf("%0d of %0d other random layouts walked wrongly", other_misses, layouts - hits));
    $display("tb_lane group %s: %0d of 40 flag-any starts early; %0d random layouts, %0d early (%0d inside the header), %0d before the header start, %0d before the frame start",
             group_name, early_starts, layouts, hits, hits_inside, starts, outside);
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Outer level with a later level close behind
  // --------------------------------------------------------------------------
  // 24 random frames a table, with their reversed copies
  parameter int OUTER_TABLES = 12;

  // last byte of a field at a bit offset from a header
  function automatic int field_end(input int header, input int offset, input int width);
    return header + (offset + width - 1) / 8;
  endfunction

  // The model's walk of frame f: do two network headers start in one beat,
  // and does a later network header have a field that ends before the same
  // field of the outer one or less than 16 bytes after it. A header without
  // a protocol field still gives its level a zero protocol, so its protocol
  // is taken to end at the header start.
  task automatic outer_neighbours(input int f, input int g, output logic shared_beat, output logic close);
    int outer;
    extract_desc_t e, o;
    shared_beat = 1'b0;
    close       = 1'b0;
    outer       = -1;
    model(f, g);
    for (int h = 0; h < hdr_total; h++) begin
      descriptor_t d;
      d = table_of[g][hdr_protocol[h]];
      e = d.extract;
      if (!(e.src_addr_valid && e.dst_addr_valid)) continue;
      for (int k = 0; k < h; k++) begin
        extract_desc_t x;
        d = table_of[g][hdr_protocol[k]];
        x = d.extract;
        if (x.src_addr_valid && x.dst_addr_valid && hdr_offset[k] / 16 == hdr_offset[h] / 16) shared_beat = 1'b1;
      end
      if (outer < 0) begin
        outer = h;
        o     = e;
        continue;
      end
      begin
        int gap [3];
        gap[0] = field_end(hdr_offset[h], e.src_addr_offset, e.src_addr_width) -
                 field_end(hdr_offset[outer], o.src_addr_offset, o.src_addr_width);
        gap[1] = field_end(hdr_offset[h], e.dst_addr_offset, e.dst_addr_width) -
                 field_end(hdr_offset[outer], o.dst_addr_offset, o.dst_addr_width);
        gap[2] = (e.proto_valid ? field_end(hdr_offset[h], e.proto_offset, e.proto_width_m1 + 1) : hdr_offset[h]) -
                 (o.proto_valid ? field_end(hdr_offset[outer], o.proto_offset, o.proto_width_m1 + 1)
                                : hdr_offset[outer]);
        for (int i = 0; i < 3; i++) if (gap[i] < 16) close = 1'b1;
      end
    end
  endtask

  task automatic outer_close_cases();
    descriptor_t d;
    int g, first, forward, reverse, f;
    int frames, keyed_outer, shared, near, wrong_near, wrong_other, pairs, pairs_apart;
    int pair_of [FRAMES];
    logic shared_beat, close;

    group_begin("outer level with a later level close behind");
    sweep_state = 32'h9e3779b9;

    // A: 20-byte headers with the source at byte 16 and the destination at
    // byte 4. Every onward entry is zero, so the zero next field leads back
    // to protocol 0 and protocol 1 is not reached.
    g = fresh_table('0);
    for (int p = 0; p < 16; p++) table_of[g][p] = '0;
    d = '0;
    d.parse.len_base = 20; d.parse.default_next = 5'd1;
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 128; d.extract.src_addr_width = 32;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 32;  d.extract.dst_addr_width = 32;
    table_of[g][0] = d;
    d.extract.src_addr_offset = 0; d.parse.default_next = 5'd0;
    table_of[g][1] = d;
    load_table(g);
    first = frame_total;
    begin_frame(0);
    for (int i = 0; i < 340; i++) frame_byte[cur][i] = 8'(i);
    pos = 340;
    end_frame(340);
    forward = cur;
    copy_frame(forward, 1);
    swap_bytes(4, 16, 4);
    reverse = cur;
    run_frames(first, 600);
    check(pending_expect() == 0, "frame A looked up");
    model(forward, g);
    check(m_deep && m_count == STAGES && m_fields.src_addr == 128'h10111213 && m_fields.dst_addr == 128'h04050607 &&
          m_hash == 32'h4884f3be, $sformatf("model keys frame A on header 1, hash %h", m_hash));
    model(reverse, g);
    check(m_deep && m_fields.src_addr == 128'h04050607 && m_fields.dst_addr == 128'h10111213 &&
          m_hash == 32'h4884f3be, $sformatf("model keys frame A reversed on header 1, hash %h", m_hash));
    check(lane_deep[forward] && lane_hash[forward] == 32'h4884f3be,
          $sformatf("frame A, 17 headers of 20 bytes: deep %0d hash %h, expected 1 4884f3be", lane_deep[forward],
                    lane_hash[forward]));
    check(lane_deep[reverse] && lane_hash[reverse] == 32'h4884f3be,
          $sformatf("frame A reversed: deep %0d hash %h, expected 1 4884f3be", lane_deep[reverse], lane_hash[reverse]));
    check(lane_hash[forward] == lane_hash[reverse],
          $sformatf("frame A, both directions: hashes %h and %h", lane_hash[forward], lane_hash[reverse]));

    // A with protocols 0 and 1 alternating, the same outer level
    g = fresh_table('0);
    for (int p = 0; p < 2; p++) begin
      d = table_of[g - 1][p];
      d.parse.onward0 = way(0, NEXT_NONE); d.parse.onward1 = way(0, NEXT_NONE);
      d.parse.onward2 = way(0, NEXT_NONE); d.parse.onward3 = way(0, NEXT_NONE);
      table_of[g][p] = d;
    end
    load_table(g);
    first = frame_total;
    copy_frame(forward, 2);
    forward = cur;
    copy_frame(reverse, 3);
    reverse = cur;
    run_frames(first, 600);
    check(pending_expect() == 0, "frame A with alternating protocols looked up");
    model(forward, g);
    check(m_deep && hdr_protocol[1] == 1 && m_hash == 32'h4884f3be,
          $sformatf("model keys frame A with alternating protocols on header 1, hash %h", m_hash));
    check(lane_hash[forward] == 32'h4884f3be && lane_hash[reverse] == 32'h4884f3be,
          $sformatf("frame A with alternating protocols, both directions: hashes %h and %h, expected 4884f3be",
                    lane_hash[forward], lane_hash[reverse]));

    // B: 8-byte headers, source at byte 0 and destination at byte 4
    g = fresh_table('0);
    table_of[g][1] = table_of[g - 2][1];
    for (int p = 2; p < 16; p++) table_of[g][p] = '0;
    d = '0;
    d.parse.len_base = 8;
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 0;  d.extract.src_addr_width = 32;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 32; d.extract.dst_addr_width = 32;
    table_of[g][0] = d;
    load_table(g);
    first = frame_total;
    begin_frame(2);
    for (int i = 0; i < 160; i++) frame_byte[cur][i] = 8'(i);
    pos = 160;
    end_frame(160);
    forward = cur;
    run_frames(first, 400);
    check(pending_expect() == 0, "frame B looked up");
    model(forward, g);
    check(m_deep && m_fields.src_addr == 128'h00010203 && m_fields.dst_addr == 128'h04050607 &&
          m_hash == 32'hc70f1c53, $sformatf("model keys frame B on header 1, hash %h", m_hash));
    check(lane_deep[forward] && lane_hash[forward] == 32'hc70f1c53,
          $sformatf("frame B, 20 headers of 8 bytes: deep %0d hash %h, expected 1 c70f1c53", lane_deep[forward],
                    lane_hash[forward]));

    // C: a 30-byte network header whose destination (frame bytes 37 to 48)
    // and protocol (header bits 268 to 272) lie past its end, then a 40-byte
    // one without a protocol, destination at frame bytes 50 to 60, cut by the
    // frame end at 69
    g = fresh_table('0);
    d = blank();
    d.parse.len_base = 30; d.parse.default_next = 5'd1;
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 32;  d.extract.src_addr_width = 96;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 296; d.extract.dst_addr_width = 96;
    d.extract.proto_valid    = 1'b1; d.extract.proto_offset    = 268; d.extract.proto_width_m1 = 4;
    table_of[g][0] = d;
    d = blank();
    d.parse.len_base = 40;
    d.extract.src_addr_valid = 1'b1; d.extract.src_addr_offset = 64;  d.extract.src_addr_width = 88;
    d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_offset = 160; d.extract.dst_addr_width = 88;
    table_of[g][1] = d;
    load_table(g);
    first = frame_total;
    begin_frame(3);
    for (int i = 0; i < 69; i++) frame_byte[cur][i] = 8'h80 + 8'(i);
    pos = 69;
    end_frame(69);
    forward = cur;
    copy_frame(forward, 0);
    swap_bytes(4, 37, 12);
    reverse = cur;
    run_frames(first, 400);
    check(pending_expect() == 0, "frame C looked up");
    model(forward, g);
    check(m_trunc && m_count == 2 && m_fields.src_addr == 128'h8485868788898a8b8c8d8e8f &&
          m_fields.dst_addr == 128'ha5a6a7a8a9aaabacadaeafb0 && m_fields.proto == 8'd3 && m_hash == 32'h47c828ca,
          $sformatf("model keys frame C on header 1, hash %h", m_hash));
    check(lane_truncated[forward] && lane_hash[forward] == 32'h47c828ca,
          $sformatf("frame C, outer fields past the outer header's end: truncated %0d hash %h, expected 1 47c828ca",
                    lane_truncated[forward], lane_hash[forward]));
    check(lane_truncated[reverse] && lane_hash[reverse] == 32'h47c828ca,
          $sformatf("frame C reversed: truncated %0d hash %h, expected 1 47c828ca", lane_truncated[reverse],
                    lane_hash[reverse]));

    // Random tables: protocol 0 places the first network header, protocols
    // 1 to 3 are network headers with random fields, 1 and 2 short, 3 up to
    // 64 bytes, protocol 4 a transport header and protocol 5 a bare tag. The
    // next fields lead on three times in four, so most chains end too deep
    // or truncated.
    frames = 0; keyed_outer = 0; shared = 0; near = 0; wrong_near = 0; wrong_other = 0;
    pairs = 0; pairs_apart = 0;
    for (int t = 0; t < OUTER_TABLES; t++) begin
      g = fresh_table('0);
      table_of[g][0] = length_at(0, 1);
      for (int p = 1; p <= 3; p++) begin
        int bytes, low, high;
        d = blank();
        if (p < 3) begin
          d.parse.len_base = 8'(2 + sweep_random() % 13);
        end else begin
          d.parse.len_rule = LEN_SCALED; d.parse.len_base = 4; d.parse.len_offset = 5'(sweep_random() % 8);
          d.parse.len_mask = 8'h0f; d.parse.len_lshift = 2;
        end
        d.parse.next_offset = 6'(sweep_random() % 16); d.parse.next_mask = 8'h03;
        d.parse.onward0 = way(0, 1); d.parse.onward1 = way(1, 2);
        d.parse.onward2 = way(2, 3); d.parse.onward3 = way(3, 4);
        bytes = 4 * (1 + sweep_random() % 4);
        low   = sweep_random() % 21;
        high  = low + bytes + sweep_random() % 21;
        d.extract.src_addr_valid = 1'b1; d.extract.src_addr_width = 8'(8 * bytes);
        d.extract.dst_addr_valid = 1'b1; d.extract.dst_addr_width = 8'(8 * bytes);
        if (sweep_random() % 2) begin
          d.extract.src_addr_offset = 9'(8 * low);
          d.extract.dst_addr_offset = 9'(8 * high);
        end else begin
          d.extract.src_addr_offset = 9'(8 * high);
          d.extract.dst_addr_offset = 9'(8 * low);
        end
        if (sweep_random() % 4 == 0) d.extract.dst_addr_width = 8'(32 * (1 + sweep_random() % 4));
        if (sweep_random() % 2) begin
          d.extract.proto_valid = 1'b1; d.extract.proto_offset = 9'(sweep_random() % 384);
          d.extract.proto_width_m1 = 3'(sweep_random() % 8);
        end
        if (sweep_random() % 4 == 0) begin
          d.extract.src_port_valid = 1'b1; d.extract.src_port_offset = 9'(sweep_random() % 384);
          d.extract.src_port_width_m1 = 4'(sweep_random() % 16);
          d.extract.dst_port_valid = 1'b1; d.extract.dst_port_offset = 9'(sweep_random() % 384);
          d.extract.dst_port_width_m1 = 4'(sweep_random() % 16);
        end
        table_of[g][p] = d;
      end
      d = with_ports(blank());
      d.parse.len_base = 8; d.parse.next_offset = 4; d.parse.next_mask = 8'h03;
      d.parse.onward0 = way(0, 1); d.parse.onward1 = way(1, NEXT_TERMINAL);
      d.parse.onward2 = way(2, 5); d.parse.onward3 = way(3, 2);
      table_of[g][4] = d;
      d = blank();
      d.parse.len_base = 4; d.parse.next_offset = 1; d.parse.next_mask = 8'h03;
      d.parse.onward0 = way(0, 1); d.parse.onward1 = way(1, 2);
      d.parse.onward2 = way(2, 3); d.parse.onward3 = way(3, NEXT_TERMINAL);
      table_of[g][5] = d;
      load_table(g);

      // Each frame keyed on its outer level is followed by its reverse, the
      // outer addresses swapped, when both addresses have one width, do not
      // overlap and the swap leaves the walk alone.
      first = frame_total;
      for (int i = 0; i < 24; i++) begin
        int length;
        length = (i % 2) ? 60 + sweep_random() % 40 : 100 + sweep_random() % 120;
        begin_frame(i % 4);
        for (int b = 0; b < length; b++) frame_byte[cur][b] = 8'(sweep_random());
        frame_byte[cur][0] = 8'(1 + sweep_random() % 24);
        pos = length;
        end_frame(length);
        forward = cur;
        pair_of[forward] = -1;
        model(forward, g);
        if (m_deep || m_trunc) begin
          int outer, src, dst, bytes, count;
          logic deep, trunc;
          flow_fields_t fields;
          outer = -1;
          for (int h = hdr_total - 1; h >= 0; h--) begin
            d = table_of[g][hdr_protocol[h]];
            if (d.extract.src_addr_valid && d.extract.dst_addr_valid) outer = h;
          end
          if (outer >= 0) begin
            d     = table_of[g][hdr_protocol[outer]];
            bytes = d.extract.src_addr_width / 8;
            src   = hdr_offset[outer] + d.extract.src_addr_offset / 8;
            dst   = hdr_offset[outer] + d.extract.dst_addr_offset / 8;
            if (d.extract.dst_addr_width == d.extract.src_addr_width && (src + bytes <= dst || dst + bytes <= src) &&
                m_fields.src_port == 16'd0 && m_fields.dst_port == 16'd0) begin
              count  = m_count;
              deep   = m_deep;
              trunc  = m_trunc;
              fields = m_fields;
              copy_frame(forward, (i + 1) % 4);
              swap_bytes(src, dst, bytes);
              reverse = cur;
              pair_of[reverse] = -1;
              model(reverse, g);
              if (m_count == count && m_deep == deep && m_trunc == trunc && m_fields.src_addr == fields.dst_addr &&
                  m_fields.dst_addr == fields.src_addr && m_fields.proto == fields.proto &&
                  m_fields.src_port == 16'd0 && m_fields.dst_port == 16'd0)
                pair_of[forward] = reverse;
            end
          end
        end
      end
      run_frames(first, 600);

      for (f = first; f < frame_total; f++) begin
        logic ok;
        outer_neighbours(f, g, shared_beat, close);
        ok = lane_hash[f] == m_hash && lane_count[f] == m_count && lane_deep[f] == m_deep &&
             lane_truncated[f] == m_trunc;
        frames++;
        if (shared_beat) shared++;
        if (m_deep || m_trunc) begin
          keyed_outer++;
          if (close) near++;
          if (!ok && close) wrong_near++;
          if (!ok && !close) wrong_other++;
        end else if (!ok) begin
          wrong_other++;
        end
        if (pair_of[f] >= 0) begin
          pairs++;
          if (lane_hash[f] != lane_hash[pair_of[f]]) pairs_apart++;
        end
      end
    end
    check(pending_expect() == 0, "every random frame looked up");
    check(shared > 0 && near > 0 && pairs > 0,
          $sformatf("sweep reaches its cases: %0d frames with two network headers in one beat, %0d with a later field close behind, %0d pairs",
                    shared, near, pairs));
    check(wrong_near == 0, $sformatf("%0d of %0d frames keyed on the outer level with a later field close behind hashed wrongly",
                                     wrong_near, near));
    check(wrong_other == 0, $sformatf("%0d of %0d other random frames hashed or walked wrongly", wrong_other,
                                      frames - near));
    check(pairs_apart == 0, $sformatf("%0d of %0d reversed pairs hash apart", pairs_apart, pairs));
    $display("tb_lane group %s: %0d random frames, %0d keyed on the outer level, %0d with two network headers in one beat, %0d with a later field ending less than 16 bytes after the outer one, %0d reversed pairs",
             group_name, frames, keyed_outer, shared, near, pairs);
    group_end();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int first, total, hash_a, hash_b, spacing_ok, mark;

  initial begin
    // model CRC loop against the standard check value of "123456789"
    begin
      logic [31:0] crc;
      crc = 32'hffffffff;
      for (int i = 0; i < 9; i++) begin
        crc = crc ^ 32'(8'h31 + i);
        for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
      check(~crc == 32'hcbf43926, "model CRC-32 check value");
    end

    build_table(1);
    build_table(2);
    // generation 2: VXLAN no longer followed, IPv4 protocol cut to its high
    // nibble, so frames that mix the two tables give a wrong hash
    begin
      descriptor_t d;
      d = table_of[2][P_UDP];
      d.parse.onward0 = way(4789, NEXT_TERMINAL);
      table_of[2][P_UDP] = d;
      d = table_of[2][P_IPV4];
      d.extract.proto_offset   = 72;
      d.extract.proto_width_m1 = 3;
      table_of[2][P_IPV4] = d;
    end
    for (int p = 0; p < 16; p++) table_of[3][p] = table_of[2][p];
    config_of[3] = config_of[2];
    window_of[3] = 12'd3437;
    for (int g = 4; g < 8; g++) begin
      for (int p = 0; p < 16; p++) table_of[g][p] = table_of[1][p];
      config_of[g] = config_of[1];
      window_of[g] = window_of[1];
    end
    for (int p = 0; p < 16; p++) table_of[0][p] = '0;
    config_of[0] = '0;
    window_of[0] = '0;

    for (int g = 0; g < 256; g++) generation_seen[g] = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    shadow_wr_en   = 1'b1;
    shadow_wr_addr = 7'h7e;
    shadow_wr_data = 32'h12345678;
    @(negedge clk);
    shadow_wr_en = 1'b0;
    check(commit_busy, "tables cleared after reset");
    repeat (200) @(negedge clk);
    check(generation == 8'd0 && !commit_busy, "reset state");
    read_back(5, 3, 0);
    @(negedge clk);
    shadow_rd_en   = 1'b1;
    shadow_rd_addr = 7'h7e;
    @(negedge clk);
    shadow_rd_en = 1'b0;
    while (!shadow_rd_valid) @(negedge clk);
    check(shadow_rd_data == 32'h12345678, "shadow write in the first cycle after reset kept");

    // frames before any commit see the all-zero table
    udp4_frame(0, 1, 2, 1'b0, 64);
    push_frame(cur);
    drain(300);

    write_table(1);
    read_back(P_IPV4, 0, 1);
    read_back(P_IPV4, 4, 1);
    read_back(P_SHIM, 6, 1);
    commit();

    // directed frames
    first = frame_total;
    directed_frames();
    for (int f = first; f < frame_total; f++) push_frame(f);
    drain(500);
    check(pending_expect() == 0, "every directed frame looked up");

    // both directions of a flow give one hash
    model(first, 1);     hash_a = m_hash;
    model(first + 1, 1); hash_b = m_hash;
    check(hash_a == hash_b, "UDP flow directions share a hash");
    model(first + 5, 1); hash_a = m_hash;
    model(first + 6, 1); hash_b = m_hash;
    check(hash_a == hash_b, "VXLAN flow directions share a hash");

    // tunnel levels key without ports, chain-ending transport keeps them
    check(lane_hash[vxlan_deep[0]] == lane_hash[vxlan_deep[1]], "too-deep VXLAN directions share a hash");
    check(lane_hash[gtp_deep[0]] == lane_hash[gtp_deep[1]], "too-deep GTP-U directions share a hash");
    for (int i = 0; i < 2; i++) begin
      model(vxlan_deep[i], 1);
      check(m_deep && m_fields.proto == 8'd17 && m_fields.src_port == 16'd0 && m_fields.dst_port == 16'd0,
            $sformatf("too-deep VXLAN frame %0d keyed on outer addresses alone", i));
      model(gtp_deep[i], 1);
      check(m_deep && m_fields.proto == 8'd17 && m_fields.src_port == 16'd0 && m_fields.dst_port == 16'd0,
            $sformatf("too-deep GTP-U frame %0d keyed on outer addresses alone", i));
    end

    // one header either side of the stage count, and a cut in the last stage
    for (int i = 0; i < 2; i++) begin
      check(lane_count[vxlan_deep[i]] == STAGES && lane_deep[vxlan_deep[i]] && !lane_truncated[vxlan_deep[i]],
            $sformatf("VXLAN frame of %0d headers too deep after %0d stages: count %0d deep %0d", STAGES + 1,
                      STAGES, lane_count[vxlan_deep[i]], lane_deep[vxlan_deep[i]]));
      check(lane_count[gtp_deep[i]] == STAGES && lane_deep[gtp_deep[i]] && !lane_truncated[gtp_deep[i]],
            $sformatf("GTP-U frame of %0d headers too deep after %0d stages: count %0d deep %0d", STAGES + 1,
                      STAGES, lane_count[gtp_deep[i]], lane_deep[gtp_deep[i]]));
      check(lane_count[vxlan_full[i]] == STAGES && !lane_deep[vxlan_full[i]] && !lane_truncated[vxlan_full[i]],
            $sformatf("VXLAN frame of %0d headers parsed whole: count %0d deep %0d", STAGES,
                      lane_count[vxlan_full[i]], lane_deep[vxlan_full[i]]));
      check(lane_count[gtp_full[i]] == STAGES && !lane_deep[gtp_full[i]] && !lane_truncated[gtp_full[i]],
            $sformatf("GTP-U frame of %0d headers parsed whole: count %0d deep %0d", STAGES,
                      lane_count[gtp_full[i]], lane_deep[gtp_full[i]]));
      model(vxlan_full[i], 1);
      check(m_count == STAGES && !m_deep && m_fields.proto == 8'd6 && m_fields.src_port != 16'd0,
            $sformatf("VXLAN frame %0d of %0d headers keyed on the inner TCP level", i, STAGES));
      model(gtp_full[i], 1);
      check(m_count == STAGES && !m_deep && m_fields.src_addr[31:16] == 16'hac10 && m_fields.src_port != 16'd0,
            $sformatf("GTP-U frame %0d of %0d headers keyed on the inner UDP level", i, STAGES));
    end
    check(lane_hash[vxlan_full[0]] == lane_hash[vxlan_full[1]], "VXLAN directions at the stage count share a hash");
    check(lane_hash[gtp_full[0]] == lane_hash[gtp_full[1]], "GTP-U directions at the stage count share a hash");
    check(lane_count[last_stage_cut] == STAGES && lane_truncated[last_stage_cut] && !lane_deep[last_stage_cut],
          $sformatf("header past the frame end in stage %0d truncated: count %0d truncated %0d deep %0d", STAGES,
                    lane_count[last_stage_cut], lane_truncated[last_stage_cut], lane_deep[last_stage_cut]));
    model(last_stage_cut, 1);
    check(m_count == STAGES && m_trunc && !m_deep && m_fields.src_port == 16'd0,
          "header past the frame end in the last stage keys on the outer level");

    model(dns_frame, 1);
    check(!m_deep && !m_trunc && m_fields.src_port == 16'd40000 && m_fields.dst_port == 16'd53,
          "UDP to port 53 keeps its ports");
    model(trunc_tcp_frame, 1);
    check(m_trunc && m_fields.src_port == 16'd5001 && m_fields.dst_port == 16'd80,
          "truncated TCP keeps its ports");
    model(short_tcp_frame, 1);
    check(!m_trunc && m_fields.src_port == 16'd7777 && m_fields.dst_port == 16'd0,
          "TCP cut inside its ports reads zero");

    // back-to-back 64-byte frames on all four ports
    mark  = admit_total;
    first = frame_total;
    for (int i = 0; i < 64; i++) udp4_frame(i % 4, 1000 + i, 2000, i[0], 64);
    for (int f = first; f < frame_total; f++) push_frame(f);
    drain(300);
    spacing_ok = 1;
    for (int i = mark + 8; i < mark + 64; i++)
      if (admit_cycle[i % 1024] - admit_cycle[(i - 1) % 1024] != 8) spacing_ok = 0;
    check(spacing_ok == 1, "64-byte frames admitted one per eight cycles");
    check(pending_expect() == 0, "every 64-byte frame looked up");

    // lookup stalls
    stall_lookups = 1'b1;
    first = frame_total;
    for (int i = 0; i < 40; i++) udp4_frame(i % 4, 3000 + i, 53, 1'b0, 64 + 13 * i);
    for (int f = first; f < frame_total; f++) push_frame(f);
    drain(600);
    stall_lookups = 1'b0;
    check(pending_expect() == 0, "every frame looked up under lookup stalls");

    // commit in mid-stream: frames in flight keep the old table
    write_table(2);
    old_seen = generation_seen[1];
    new_seen = generation_seen[2];
    first = frame_total;
    for (int i = 0; i < 24; i++) vxlan_frame(i % 4, 100 + i, i[1]);
    for (int i = 0; i < 24; i++) begin
      push_frame(first + i);
      if (i == 6) fork commit(); join_none
    end
    drain(800);
    check(pending_expect() == 0, "no frame lost across the commit");
    check(last_generation == 2, "frames after the commit use the new table");
    check(generation_seen[1] > old_seen && generation_seen[2] - new_seen > 0 &&
          generation_seen[1] - old_seen + generation_seen[2] - new_seen == 24,
          $sformatf("commit splits the stream: %0d old, %0d new", generation_seen[1] - old_seen,
                    generation_seen[2] - new_seen));

    // a second commit behind a long frame on every port
    write_table(3);
    first = frame_total;
    for (int i = 0; i < 4; i++) udp4_frame(i, 50 + i, 4789, 1'b0, 1996);
    for (int i = 0; i < 8; i++) udp4_frame(i % 4, 60 + i, 60, 1'b0, 64);
    for (int f = first; f < first + 4; f++) push_frame(f);
    fork commit(); join_none
    for (int f = first + 4; f < frame_total; f++) push_frame(f);
    drain(1500);
    check(pending_expect() == 0, "no frame lost behind long frames");

    // receive gap inside a frame
    first = frame_total;
    vxlan_frame(1, 4242, 1'b0);
    udp4_frame(1, 5, 6, 1'b0, 64);
    push_frame_gap(first, 3, 30);
    push_frame(first + 1);
    drain(300);
    check(pending_expect() == 0 && port_rd[1] == port_wr[1], "frame with a receive gap cut and drained");

    // lone words at the head of a port are dropped
    first = frame_total;
    udp4_frame(3, 77, 78, 1'b0, 64);
    @(negedge clk);
    push_word(3, 1'b0, 1'b1, 1'b1, '0);
    push_word(3, 1'b0, 1'b0, 1'b0, '1);
    push_frame(first);
    drain(300);
    check(pending_expect() == 0 && port_rd[3] == port_wr[3], "lone words dropped");

    // tool port frames are read and dropped
    port_is_tool[2] = 1'b1;
    first = frame_total;
    for (int i = 0; i < 6; i++) udp4_frame(2, 5, 6, 1'b0, 64);
    udp4_frame(1, 5, 6, 1'b0, 64);
    for (int f = first; f < frame_total; f++) push_frame(f);
    drain(300);
    check(counted_tool[2] == 6, $sformatf("tool port drops counted (%0d)", counted_tool[2]));
    check(port_rd[2] == port_wr[2], "tool port frames fully read");
    port_is_tool[2] = 1'b0;

    // counters
    total = lookup_wr;
    check(counted_frames == total, $sformatf("frame counter %0d of %0d", counted_frames, total));
    check(counted_deep == seen_deep && seen_deep > 0, "too-deep counter");
    check(counted_trunc == seen_trunc && seen_trunc > 0, "truncated counter");
    check(counted_commits == generation_model, "commit counter");
    check(dut.used_words == 10'd0, "packet buffer empty at the end");
    check(unknown_cycles == 0, $sformatf("control outputs known after reset (%0d cycles unknown)",
                                         unknown_cycles));

    // grouped cases, each with its own tables
    $readmemh("../../../tests/cases/lane/lane_cases.hex", case_word);
    case_count = case_word[113];
    check(case_count == 8 && !$isunknown(case_word[114 + CASE_STRIDE * 8 - 1]), "reference model case file read");
    if (GROUPS & 1)  next_before_length_cases();
    else             $display("tb_lane group next field in an earlier beat than the length byte: skipped");
    if (GROUPS & 2)  next_beyond_end_cases();
    else             $display("tb_lane group next field beyond its header's end: skipped");
    if (GROUPS & 4)  network_ports_cases();
    else             $display("tb_lane group network header with its own ports: skipped");
    if (GROUPS & 8)  outer_level_cases();
    else             $display("tb_lane group outer level of a too-deep or truncated frame: skipped");
    if (GROUPS & 16) abort_last_beat_cases();
    else             $display("tb_lane group abort beat in place of the frame's last beat: skipped");
    if (GROUPS & 32) end_field_cases();
    else             $display("tb_lane group next field counted from the end, in an earlier beat than the length byte: skipped");
    if (GROUPS & 64) outer_close_cases();
    else             $display("tb_lane group outer level with a later level close behind: skipped");
    repeat (4) @(negedge clk);
    check(dut.used_words == 10'd0, "packet buffer empty after the grouped cases");

    $display("tb_lane: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_lane failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_lane: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_lane timed out");
  end

endmodule
