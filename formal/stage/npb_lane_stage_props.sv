// ============================================================================
// npb_lane_stage_props.sv : the header stage against its earlier form
// ============================================================================

// ----------------------------------------------------------------------------
// Reference: the stage as it stood before the group select was split across
// taps 3 and 4 and the offsets were narrowed, with the stage's present tap 5
// compare, history read and marks
// ----------------------------------------------------------------------------
module npb_lane_stage_reference
  import npb_pkg::*;
  import npb_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          table_wr_en,
  input  logic [3:0]    table_wr_addr,
  input  stage_entry_t  table_wr_data,
  // first_protocol is used by the aggregator only
  /* verilator lint_off UNUSEDSIGNAL */
  input  parse_config_t config_active,
  /* verilator lint_on UNUSEDSIGNAL */

  input  beat_t         in_beat,
  output beat_t         out_beat
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        is_transport;
    logic        is_network;
    logic [1:0]  len_rule;
    logic [7:0]  len_base;
    logic [4:0]  len_offset;
    logic [7:0]  len_mask;
    logic [2:0]  len_rshift;
    logic [2:0]  len_lshift;
    logic        next_from_end;
    logic [5:0]  next_offset;
    logic        next_wide;
  } length_entry_t;

  typedef struct packed {
    logic [7:0]  next_mask;
    onward_t     onward3;
    onward_t     onward2;
    onward_t     onward1;
    onward_t     onward0;
    logic [4:0]  default_next;
  } next_entry_t;

  typedef struct packed {
    logic [4:0]  onward3;
    logic [4:0]  onward2;
    logic [4:0]  onward1;
    logic [4:0]  onward0;
    logic [4:0]  default_next;
  } codes_t;

  // control part of a beat, reset
  typedef struct packed {
    beat_info_t info;
    chain_t     chain;
    marks_t     marks;
  } beat_ctl_t;

  // per-tap flags of this stage, reset
  typedef struct packed {
    logic        res_valid;
    logic        res_end;
    logic [3:0]  protocol;
    logic        is_network;
    logic        is_transport;
    logic        wide;
    logic        from_end;
    logic        len_found;
    logic        truncated;
    logic        at_next;
    logic        beyond;
    logic        value_found;
    logic [3:0]  match;
    logic [2:0]  start_near;
  } flags_t;

  // per-tap values of this stage, not reset because every use is qualified
  // by a flag
  typedef struct packed {
    logic [7:0]         len_byte;
    logic [1:0]         len_rule;
    logic [7:0]         len_mask;
    logic [2:0]         len_rshift;
    logic [2:0]         len_lshift;
    logic [11:0]        offset_base;
    logic signed [13:0] last_base;
    logic [15:0]        term;
    logic [15:0]        next_offset;
    logic signed [16:0] last_byte;
    codes_t             codes;
  } values_t;

  length_entry_t length_wr, length_rd;
  next_entry_t   next_wr, next_rd;

  always_comb begin
    length_wr.is_transport  = table_wr_data.is_transport;
    length_wr.is_network    = table_wr_data.is_network;
    length_wr.len_rule      = table_wr_data.parse.len_rule;
    length_wr.len_base      = table_wr_data.parse.len_base;
    length_wr.len_offset    = table_wr_data.parse.len_offset;
    length_wr.len_mask      = table_wr_data.parse.len_mask;
    length_wr.len_rshift    = table_wr_data.parse.len_rshift;
    length_wr.len_lshift    = table_wr_data.parse.len_lshift;
    length_wr.next_from_end = table_wr_data.parse.next_from_end;
    length_wr.next_offset   = table_wr_data.parse.next_offset;
    length_wr.next_wide     = table_wr_data.parse.next_wide;
  end

  always_comb begin
    next_wr.next_mask    = table_wr_data.parse.next_mask;
    next_wr.onward3      = table_wr_data.parse.onward3;
    next_wr.onward2      = table_wr_data.parse.onward2;
    next_wr.onward1      = table_wr_data.parse.onward1;
    next_wr.onward0      = table_wr_data.parse.onward0;
    next_wr.default_next = table_wr_data.parse.default_next;
  end

  beat_ctl_t    b1, b2, b3, b4, b5, b6, b7;
  logic [127:0] d1, d2, d3, d4, d5, d6, d7;
  flags_t       f1, f2, f3, f4, f5;
  values_t      v2, v3, v4, v5;

  // the flags and values travel whole, tap 6 reads only its own
  /* verilator lint_off UNUSEDSIGNAL */
  flags_t       f6;
  values_t      v6;
  /* verilator lint_on UNUSEDSIGNAL */

  npb_lutram #(.WIDTH($bits(length_entry_t)), .DEPTH(16)) u_length_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (length_wr),
    .rd_addr (f1.protocol),
    .rd_data (length_rd)
  );

  npb_lutram #(.WIDTH($bits(next_entry_t)), .DEPTH(16)) u_next_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (next_wr),
    .rd_addr (f5.protocol),
    .rd_data (next_rd)
  );

  // Four-to-one select written as two steps of three inputs and a select,
  // which maps to fewer LUT4 than the plain index form.
  function automatic logic [39:0] select_group(input logic [159:0] data, input logic [1:0] select);
    logic [39:0] first;
    for (int i = 0; i < 40; i++) begin
      first[i]        = select[1] ? select[0] : (select[0] ? data[40+i] : data[i]);
      select_group[i] = select[1] ? (first[i] ? data[120+i] : data[80+i]) : first[i];
    end
  endfunction

  function automatic logic [7:0] byte_at(input logic [127:0] data, input logic [3:0] position);
    byte_at = data[8*(15-position) +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Tap 0: protocol, IP version
  // --------------------------------------------------------------------------
  logic       live0, at_start0, found0, end0;
  logic [3:0] protocol0;
  logic [2:0] start_near0;

  // the low nibble of the version byte and the chain count are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  chain_t     chain0;
  logic [7:0] version0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain0    = in_beat.chain;
  assign live0     = chain0.decided && !chain0.ended;
  assign at_start0 = in_beat.info.index == chain0.offset[10:4];
  assign version0  = at_start0 ? byte_at(in_beat.data, chain0.offset[3:0]) : 8'd0;

  // the beat holds the header start, or the one or two beats after it
  for (genvar k = 0; k < 3; k++) begin : g_near
    assign start_near0[k] = {1'b0, in_beat.info.index} == {1'b0, chain0.offset[10:4]} + 8'(k);
  end

  always_comb begin
    found0    = live0;
    end0      = 1'b0;
    protocol0 = chain0.code[3:0];
    if (chain0.code == NEXT_IP_BY_VERSION) begin
      found0 = live0 && (at_start0 || in_beat.info.eof);
      if (version0[7:4] == 4'd4)      protocol0 = config_active.ipv4_protocol;
      else if (version0[7:4] == 4'd6) protocol0 = config_active.ipv6_protocol;
      else                            end0      = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b1 <= '0;
      f1 <= '0;
    end else begin
      b1 <= {in_beat.info, in_beat.chain, in_beat.marks};
      f1 <= '0;
      f1.start_near <= start_near0;
      if (!in_beat.info.sof && f1.res_valid) begin
        f1.res_valid <= 1'b1;
        f1.res_end   <= f1.res_end;
        f1.protocol  <= f1.protocol;
      end else if (found0) begin
        f1.res_valid <= 1'b1;
        f1.res_end   <= end0;
        f1.protocol  <= protocol0;
      end
    end

  // --------------------------------------------------------------------------
  // Tap 1: length field and offsets
  // --------------------------------------------------------------------------
  logic        live1, at_length1, at_start1, found1;
  logic [5:0]  length_position1;
  logic [7:0]  length_byte1;

  assign live1            = f1.res_valid && !f1.res_end;
  assign length_position1 = {2'b00, b1.chain.offset[3:0]} + 6'(length_rd.len_offset);
  assign at_length1       = length_position1[5:4] == 2'd0 ? f1.start_near[0]
                          : length_position1[5:4] == 2'd1 ? f1.start_near[1]
                          :                                 f1.start_near[2];
  assign at_start1        = live1 && f1.start_near[0];
  assign length_byte1     = at_length1 ? byte_at(d1, length_position1[3:0]) : 8'd0;
  assign found1           = live1 && (length_rd.len_rule == LEN_FIXED || at_length1 || b1.info.eof);

  // last byte of the next field, counted from the header start
  logic signed [13:0] field_reach1;

  assign field_reach1 = length_rd.next_from_end
                      ? 14'(length_rd.len_base) - 14'd1 - 14'(length_rd.next_offset)
                      : 14'(length_rd.next_offset) + 14'(length_rd.next_wide);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f2 <= '0;
    end else begin
      f2              <= f1;
      f2.is_network   <= length_rd.is_network;
      f2.is_transport <= length_rd.is_transport;
      f2.wide         <= length_rd.next_wide;
      f2.from_end     <= length_rd.next_from_end;
      if (!b1.info.sof && f2.len_found) f2.len_found <= 1'b1;
      else                              f2.len_found <= found1;
    end

  always_ff @(posedge clk) begin
    v2             <= '0;
    v2.len_rule    <= length_rd.len_rule;
    v2.len_mask    <= length_rd.len_mask;
    v2.len_rshift  <= length_rd.len_rshift;
    v2.len_lshift  <= length_rd.len_lshift;
    v2.offset_base <= 12'(b1.chain.offset) + 12'(length_rd.len_base);
    v2.last_base   <= 14'(b1.chain.offset) + field_reach1;
    if (!b1.info.sof && f2.len_found) v2.len_byte <= v2.len_byte;
    else                              v2.len_byte <= length_byte1;
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b2 <= '0;
      b3 <= '0;
      b4 <= '0;
      b5 <= '0;
      b6 <= '0;
    end else begin
      b2 <= b1;
      b3 <= b2;
      b4 <= b3;
      b5 <= b4;
      b6 <= b5;

      // Mark the beat holding the header start for the crossbar. A network
      // header with ports takes both marks, for its own ports, and one
      // without ports drops the transport mark of an earlier header. The
      // frame's first network header also takes the outer mark.
      if (at_start1 && length_rd.is_network) begin
        b2.marks.net_valid    <= 1'b1;
        b2.marks.net_first    <= !b1.chain.net_seen;
        b2.marks.net_protocol <= f1.protocol;
        b2.marks.net_byte     <= b1.chain.offset[3:0];
      end
      if (at_start1 && length_rd.is_network && !b1.chain.net_seen) begin
        b2.marks.outer_valid    <= 1'b1;
        b2.marks.outer_protocol <= f1.protocol;
        b2.marks.outer_byte     <= b1.chain.offset[3:0];
      end
      if (at_start1 && (length_rd.is_network || (length_rd.is_transport && b1.chain.prev_net))) begin
        b2.marks.transport_valid    <= length_rd.is_transport;
        b2.marks.transport_protocol <= f1.protocol;
        b2.marks.transport_byte     <= b1.chain.offset[3:0];
      end
    end

  always_ff @(posedge clk) begin
    d1 <= in_beat.data;
    d2 <= d1;
    d3 <= d2;
    d4 <= d3;
    d5 <= d4;
    d6 <= d5;
    d7 <= d6;
  end

  assign out_beat = {b7, d7};

  // --------------------------------------------------------------------------
  // Tap 2: length term
  // --------------------------------------------------------------------------
  logic [7:0]  masked2, scaled2;
  logic [2:0]  scale2;
  logic [3:0]  ones2;

  assign masked2 = v2.len_byte & v2.len_mask;

  always_comb begin
    ones2 = '0;
    for (int i = 0; i < 8; i++) ones2 = ones2 + 4'(masked2[i]);
  end

  always_comb begin
    scale2 = v2.len_lshift;
    case (v2.len_rule)
      LEN_SCALED:     scaled2 = masked2 >> v2.len_rshift;
      LEN_FLAG_COUNT: begin
        scaled2 = 8'(ones2);
        scale2  = 3'd2;
      end
      LEN_FLAG_ANY:   scaled2 = 8'(masked2 != 8'd0);
      default:        scaled2 = 8'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Taps 3 and 4: next header offset, next field position, truncation
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f3 <= '0;
      f4 <= '0;
    end else begin
      f3 <= f2;
      f4 <= f3;
    end

  logic signed [16:0] last_byte3;

  assign last_byte3 = 17'(v3.last_base) + (f3.from_end ? 17'(v3.term) : 17'd0);

  always_ff @(posedge clk) begin
    v3      <= v2;
    v3.term <= 16'(scaled2) << scale2;

    v4             <= v3;
    v4.next_offset <= 16'(v3.offset_base) + v3.term;
    v4.last_byte   <= last_byte3;
  end

  // The beat that holds the next field is read back at tap 3 from a copy of
  // the frame's beats, each kept by its index with the last byte of the beat
  // before it. The field is then picked in two steps. Tap 4 keeps the
  // four-byte group that holds its last byte, with the byte before the group,
  // and tap 5 picks the two bytes from those five. Both bytes share the first
  // step, which holds the wide multiplexer.
  typedef struct packed {
    logic [7:0]   last_before;
    logic [127:0] data;
  } history_t;

  history_t     history_rd;
  logic [135:0] window4;

  npb_lutram #(.WIDTH($bits(history_t)), .DEPTH(16)) u_history (
    .clk     (clk),
    .wr_en   (b1.info.valid),
    .wr_addr (b1.info.index[3:0]),
    .wr_data ({b1.info.sof ? 8'd0 : d2[7:0], d1}),
    .rd_addr (last_byte3[7:4]),
    .rd_data (history_rd)
  );

  always_ff @(posedge clk)
    window4 <= history_rd;

  // A field counted from the end that lies in an earlier beat than the length
  // byte, or before the frame, is compared with the length byte's beat.
  logic         at_next4, early4, before_frame4, beyond4;
  logic [12:0]  next_beat4;
  logic [39:0]  group4;

  assign before_frame4 = v4.last_byte[16];
  assign next_beat4    = v4.last_byte[16:4];
  assign at_next4      = !before_frame4 && next_beat4 == 13'(b4.info.index);
  assign early4        = f4.from_end && f4.len_found
                         && (before_frame4 || next_beat4 < 13'(b4.info.index));
  assign beyond4       = !before_frame4 && next_beat4 == 13'(b4.info.index) + 13'd1
                         && v4.last_byte[3:0] == 4'd0;

  assign group4 = select_group({window4[39:0], window4[71:32], window4[103:64], window4[135:96]},
                               v4.last_byte[3:2]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f5 <= '0;
    end else begin
      f5           <= f4;
      f5.truncated <= v4.next_offset > 16'(b4.info.length);
      f5.at_next   <= at_next4 || early4;
      f5.beyond    <= beyond4;
    end

  // bytes before the frame read as zero
  logic [39:0] group5;

  always_ff @(posedge clk) begin
    v5     <= v4;
    group5 <= before_frame4 ? 40'd0 : group4;
  end

  // second step, the last byte of a beat for a field just past it
  logic [7:0]  high5, low5;
  logic [3:0]  byte5;

  assign byte5 = {2'b00, v5.last_byte[1:0]};

  always_comb begin
    low5  = 8'd0;
    high5 = 8'd0;
    if (f5.at_next) begin
      low5  = group5[8*(3-byte5) +: 8];
      high5 = group5[8*(4-byte5) +: 8];
    end else if (f5.beyond) begin
      high5 = d5[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Tap 5: next-protocol field against the onward values
  // --------------------------------------------------------------------------
  logic        live5, found5;
  logic [15:0] field5;
  logic [3:0]  match5;

  assign live5  = f5.res_valid && !f5.res_end && (f5.len_found ? !f5.truncated : !f5.from_end);
  assign found5 = live5 && (f5.at_next || b5.info.eof);
  assign field5 = {f5.wide ? high5 : 8'd0, low5 & next_rd.next_mask};

  assign match5[0] = next_rd.onward0.next != NEXT_NONE && next_rd.onward0.value == field5;
  assign match5[1] = next_rd.onward1.next != NEXT_NONE && next_rd.onward1.value == field5;
  assign match5[2] = next_rd.onward2.next != NEXT_NONE && next_rd.onward2.value == field5;
  assign match5[3] = next_rd.onward3.next != NEXT_NONE && next_rd.onward3.value == field5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f6 <= '0;
    end else begin
      f6 <= f5;
      if (!b5.info.sof && f6.value_found) begin
        f6.value_found <= 1'b1;
        f6.match       <= f6.match;
      end else begin
        f6.value_found <= found5;
        f6.match       <= match5;
      end
    end

  always_ff @(posedge clk) begin
    v6                    <= v5;
    v6.codes.onward0      <= next_rd.onward0.next;
    v6.codes.onward1      <= next_rd.onward1.next;
    v6.codes.onward2      <= next_rd.onward2.next;
    v6.codes.onward3      <= next_rd.onward3.next;
    v6.codes.default_next <= next_rd.default_next;
  end

  // --------------------------------------------------------------------------
  // Tap 6: next code, chain state for the next stage
  // --------------------------------------------------------------------------
  logic [4:0]  code6;
  logic        leads6, ported6, tunnel6;
  chain_t      chain6, chain_out;

  assign chain6 = b6.chain;

  always_comb begin
    if (f6.match[0])                                code6 = v6.codes.onward0;
    else if (f6.match[1])                           code6 = v6.codes.onward1;
    else if (f6.match[2])                           code6 = v6.codes.onward2;
    else if (f6.match[3])                           code6 = v6.codes.onward3;
    else if (v6.codes.default_next == NEXT_NONE)    code6 = NEXT_TERMINAL;
    else                                            code6 = v6.codes.default_next;
  end

  // A header with ports that leads on is a tunnel, whose source port one end
  // picks freely, so its level keys without ports. Only a network header with
  // ports, or a transport header directly after a network header, carries
  // the ports of a level, and the crossbar keeps the last of them.
  assign leads6  = code6 < 5'd16 || code6 == NEXT_IP_BY_VERSION;
  assign ported6 = f6.is_transport && (chain6.prev_net || f6.is_network);
  assign tunnel6 = ported6 && leads6;

  always_comb begin
    chain_out = chain6;
    if (chain6.decided && !chain6.ended) begin
      chain_out.decided = 1'b0;
      if (f6.res_valid && f6.res_end) begin
        chain_out.decided = 1'b1;
        chain_out.ended   = 1'b1;
      end else if (f6.res_valid && f6.len_found && f6.truncated) begin
        chain_out.decided   = 1'b1;
        chain_out.ended     = 1'b1;
        chain_out.count     = chain6.count + 4'd1;
        chain_out.truncated = 1'b1;

        chain_out.latest_tunnel = chain6.latest_tunnel && !f6.is_network && !ported6;
      end else if (f6.res_valid && f6.len_found && f6.value_found) begin
        chain_out.decided  = 1'b1;
        chain_out.count    = chain6.count + 4'd1;
        chain_out.offset   = v6.next_offset[10:0];
        chain_out.code     = code6;
        chain_out.prev_net = f6.is_network;
        chain_out.net_seen = chain6.net_seen || f6.is_network;
        chain_out.ended    = !leads6;

        chain_out.latest_tunnel = tunnel6 || (chain6.latest_tunnel && !f6.is_network && !ported6);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b7 <= '0;
    end else begin
      b7       <= b6;
      b7.chain <= chain_out;
    end

endmodule

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Every input is free in every step. The run starts in reset, and later
// resets are free. The tables, the beat history and every data register
// that both forms keep start with the same contents, and the registers of
// either form alone start free.
module npb_lane_stage_formal
  import npb_pkg::*;
  import npb_lane_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input logic          table_wr_en,
  input logic [3:0]    table_wr_addr,
  input stage_entry_t  table_wr_data,
  input parse_config_t config_active,
  input beat_t         in_beat
);

  beat_t out_beat, ref_out_beat;

  // the input delay of the later stages is left out, and the beat is handed
  // on whole at tap 7
  logic in_chain_take, out_chain_take;

  assign in_chain_take = 1'b0;

  npb_lane_stage #(.LAG(0)) u_stage (.*);

  npb_lane_stage_reference u_reference (
    .clk, .rst_n, .table_wr_en, .table_wr_addr, .table_wr_data, .config_active, .in_beat,
    .out_beat (ref_out_beat)
  );

  logic [1:0] age = 2'd0;
  logic       first;

  always_ff @(posedge clk)
    if (age != 2'd3) age <= age + 2'd1;

  assign first = age == 2'd0;

  // reset and shared contents at the start
  always_comb
    if (first) begin
      assume (!rst_n);
      assume (u_stage.d1 == u_reference.d1);
      assume (u_stage.d2 == u_reference.d2);
      assume (u_stage.d3 == u_reference.d3);
      assume (u_stage.d4 == u_reference.d4);
      assume (u_stage.d5 == u_reference.d5);
      assume (u_stage.g_hand_late.d6 == u_reference.d6);
      assume (u_stage.g_hand_late.d7 == u_reference.d7);
      assume (u_stage.v2.len_byte == u_reference.v2.len_byte);
      assume (u_stage.v2.len_rule == u_reference.v2.len_rule);
      assume (u_stage.v2.len_mask == u_reference.v2.len_mask);
      assume (u_stage.v2.len_rshift == u_reference.v2.len_rshift);
      assume (u_stage.v2.len_lshift == u_reference.v2.len_lshift);
      assume (u_stage.v2.offset_base == u_reference.v2.offset_base);
      assume (u_stage.v2.codes == u_reference.v2.codes);
      assume (u_stage.v3.len_byte == u_reference.v3.len_byte);
      assume (u_stage.v3.len_rule == u_reference.v3.len_rule);
      assume (u_stage.v3.len_mask == u_reference.v3.len_mask);
      assume (u_stage.v3.len_rshift == u_reference.v3.len_rshift);
      assume (u_stage.v3.len_lshift == u_reference.v3.len_lshift);
      assume (u_stage.v3.offset_base == u_reference.v3.offset_base);
      assume (u_stage.v3.codes == u_reference.v3.codes);
      assume (u_stage.v4.len_byte == u_reference.v4.len_byte);
      assume (u_stage.v4.len_rule == u_reference.v4.len_rule);
      assume (u_stage.v4.len_mask == u_reference.v4.len_mask);
      assume (u_stage.v4.len_rshift == u_reference.v4.len_rshift);
      assume (u_stage.v4.len_lshift == u_reference.v4.len_lshift);
      assume (u_stage.v4.offset_base == u_reference.v4.offset_base);
      assume (u_stage.v4.codes == u_reference.v4.codes);
      assume (u_stage.v5.len_byte == u_reference.v5.len_byte);
      assume (u_stage.v5.len_rule == u_reference.v5.len_rule);
      assume (u_stage.v5.len_mask == u_reference.v5.len_mask);
      assume (u_stage.v5.len_rshift == u_reference.v5.len_rshift);
      assume (u_stage.v5.len_lshift == u_reference.v5.len_lshift);
      assume (u_stage.v5.offset_base == u_reference.v5.offset_base);
      assume (u_stage.v5.codes == u_reference.v5.codes);
      assume (u_stage.v6.len_byte == u_reference.v6.len_byte);
      assume (u_stage.v6.len_rule == u_reference.v6.len_rule);
      assume (u_stage.v6.len_mask == u_reference.v6.len_mask);
      assume (u_stage.v6.len_rshift == u_reference.v6.len_rshift);
      assume (u_stage.v6.len_lshift == u_reference.v6.len_lshift);
      assume (u_stage.v6.offset_base == u_reference.v6.offset_base);
      assume (u_stage.v6.codes == u_reference.v6.codes);
      assume ({1'b0, u_stage.v3.term} == u_reference.v3.term);
      assume ({1'b0, u_stage.v4.term} == u_reference.v4.term);
      assume ({1'b0, u_stage.v5.term} == u_reference.v5.term);
      assume ({1'b0, u_stage.v6.term} == u_reference.v6.term);
    end

  for (genvar p = 0; p < 16; p++) begin : g_table
    always_comb begin
      if (first) begin
        assume (u_stage.u_length_table.mem[p] == u_reference.u_length_table.mem[p]);
        assume (u_stage.u_next_table.mem[p] == u_reference.u_next_table.mem[p]);
      end
      assert (u_stage.u_length_table.mem[p] == u_reference.u_length_table.mem[p]);
      assert (u_stage.u_next_table.mem[p] == u_reference.u_next_table.mem[p]);
    end
  end

  // beat history
  for (genvar i = 0; i < 16; i++) begin : g_history
    always_comb begin
      if (first)
        assume (u_stage.u_history.mem[i] == u_reference.u_history.mem[i]);
      assert (u_stage.u_history.mem[i] == u_reference.u_history.mem[i]);
    end
  end

  // the port
  always_comb
    assert (out_beat == ref_out_beat);

  // beat pipeline
  always_comb begin
    assert (u_stage.b1 == u_reference.b1);
    assert (u_stage.b2 == u_reference.b2);
    assert (u_stage.b3 == u_reference.b3);
    assert (u_stage.b4 == u_reference.b4);
    assert (u_stage.b5 == u_reference.b5);
    assert (u_stage.b6 == u_reference.b6);
    assert (u_stage.b7 == u_reference.b7);
    assert (u_stage.d1 == u_reference.d1);
    assert (u_stage.d2 == u_reference.d2);
    assert (u_stage.d3 == u_reference.d3);
    assert (u_stage.d4 == u_reference.d4);
    assert (u_stage.d5 == u_reference.d5);
    assert (u_stage.g_hand_late.d6 == u_reference.d6);
    assert (u_stage.g_hand_late.d7 == u_reference.d7);
  end

  // header start of tap 1
  always_comb
    for (int k = 0; k < 3; k++)
      assert ((u_stage.f1.beats_in_inverted == ~8'(k)) == u_reference.f1.start_near[k]);

  // Flags of every tap. The field position flags follow below, and a match
  // is compared only once found.
  always_comb begin
    assert (u_stage.f1.res_valid == u_reference.f1.res_valid);
    assert (u_stage.f1.res_end == u_reference.f1.res_end);
    assert (u_stage.f1.protocol == u_reference.f1.protocol);
    assert (u_stage.f1.is_network == u_reference.f1.is_network);
    assert (u_stage.f1.is_transport == u_reference.f1.is_transport);
    assert (u_stage.f1.wide == u_reference.f1.wide);
    assert (u_stage.f1.from_end == u_reference.f1.from_end);
    assert (u_stage.f1.len_found == u_reference.f1.len_found);
    assert (u_stage.f1.truncated == u_reference.f1.truncated);
    assert (u_stage.f1.value_found == u_reference.f1.value_found);
    assert (u_stage.f2.res_valid == u_reference.f2.res_valid);
    assert (u_stage.f2.res_end == u_reference.f2.res_end);
    assert (u_stage.f2.protocol == u_reference.f2.protocol);
    assert (u_stage.f2.is_network == u_reference.f2.is_network);
    assert (u_stage.f2.is_transport == u_reference.f2.is_transport);
    assert (u_stage.f2.wide == u_reference.f2.wide);
    assert (u_stage.f2.from_end == u_reference.f2.from_end);
    assert (u_stage.f2.len_found == u_reference.f2.len_found);
    assert (u_stage.f2.truncated == u_reference.f2.truncated);
    assert (u_stage.f2.value_found == u_reference.f2.value_found);
    assert (u_stage.f3.res_valid == u_reference.f3.res_valid);
    assert (u_stage.f3.res_end == u_reference.f3.res_end);
    assert (u_stage.f3.protocol == u_reference.f3.protocol);
    assert (u_stage.f3.is_network == u_reference.f3.is_network);
    assert (u_stage.f3.is_transport == u_reference.f3.is_transport);
    assert (u_stage.f3.wide == u_reference.f3.wide);
    assert (u_stage.f3.from_end == u_reference.f3.from_end);
    assert (u_stage.f3.len_found == u_reference.f3.len_found);
    assert (u_stage.f3.truncated == u_reference.f3.truncated);
    assert (u_stage.f3.value_found == u_reference.f3.value_found);
    assert (u_stage.f4.res_valid == u_reference.f4.res_valid);
    assert (u_stage.f4.res_end == u_reference.f4.res_end);
    assert (u_stage.f4.protocol == u_reference.f4.protocol);
    assert (u_stage.f4.is_network == u_reference.f4.is_network);
    assert (u_stage.f4.is_transport == u_reference.f4.is_transport);
    assert (u_stage.f4.wide == u_reference.f4.wide);
    assert (u_stage.f4.from_end == u_reference.f4.from_end);
    assert (u_stage.f4.len_found == u_reference.f4.len_found);
    assert (u_stage.f4.truncated == u_reference.f4.truncated);
    assert (u_stage.f4.value_found == u_reference.f4.value_found);
    assert (u_stage.f5.res_valid == u_reference.f5.res_valid);
    assert (u_stage.f5.res_end == u_reference.f5.res_end);
    assert (u_stage.f5.protocol == u_reference.f5.protocol);
    assert (u_stage.f5.is_network == u_reference.f5.is_network);
    assert (u_stage.f5.is_transport == u_reference.f5.is_transport);
    assert (u_stage.f5.wide == u_reference.f5.wide);
    assert (u_stage.f5.from_end == u_reference.f5.from_end);
    assert (u_stage.f5.len_found == u_reference.f5.len_found);
    assert (u_stage.f5.truncated == u_reference.f5.truncated);
    assert (u_stage.f5.value_found == u_reference.f5.value_found);
    assert (u_stage.f6.res_valid == u_reference.f6.res_valid);
    assert (u_stage.f6.res_end == u_reference.f6.res_end);
    assert (u_stage.f6.protocol == u_reference.f6.protocol);
    assert (u_stage.f6.is_network == u_reference.f6.is_network);
    assert (u_stage.f6.is_transport == u_reference.f6.is_transport);
    assert (u_stage.f6.wide == u_reference.f6.wide);
    assert (u_stage.f6.from_end == u_reference.f6.from_end);
    assert (u_stage.f6.len_found == u_reference.f6.len_found);
    assert (u_stage.f6.truncated == u_reference.f6.truncated);
    assert (u_stage.f6.value_found == u_reference.f6.value_found);
    if (u_stage.f6.value_found)
      assert (u_stage.f6.match == u_reference.f6.match);
  end

  // values of every tap, and the reference's 16-bit term has its top bit clear
  always_comb begin
    assert (u_stage.v2.len_byte == u_reference.v2.len_byte);
    assert (u_stage.v2.len_rule == u_reference.v2.len_rule);
    assert (u_stage.v2.len_mask == u_reference.v2.len_mask);
    assert (u_stage.v2.len_rshift == u_reference.v2.len_rshift);
    assert (u_stage.v2.len_lshift == u_reference.v2.len_lshift);
    assert (u_stage.v2.offset_base == u_reference.v2.offset_base);
    assert (u_stage.v2.codes == u_reference.v2.codes);
    assert (u_stage.v3.len_byte == u_reference.v3.len_byte);
    assert (u_stage.v3.len_rule == u_reference.v3.len_rule);
    assert (u_stage.v3.len_mask == u_reference.v3.len_mask);
    assert (u_stage.v3.len_rshift == u_reference.v3.len_rshift);
    assert (u_stage.v3.len_lshift == u_reference.v3.len_lshift);
    assert (u_stage.v3.offset_base == u_reference.v3.offset_base);
    assert (u_stage.v3.codes == u_reference.v3.codes);
    assert (u_stage.v4.len_byte == u_reference.v4.len_byte);
    assert (u_stage.v4.len_rule == u_reference.v4.len_rule);
    assert (u_stage.v4.len_mask == u_reference.v4.len_mask);
    assert (u_stage.v4.len_rshift == u_reference.v4.len_rshift);
    assert (u_stage.v4.len_lshift == u_reference.v4.len_lshift);
    assert (u_stage.v4.offset_base == u_reference.v4.offset_base);
    assert (u_stage.v4.codes == u_reference.v4.codes);
    assert (u_stage.v5.len_byte == u_reference.v5.len_byte);
    assert (u_stage.v5.len_rule == u_reference.v5.len_rule);
    assert (u_stage.v5.len_mask == u_reference.v5.len_mask);
    assert (u_stage.v5.len_rshift == u_reference.v5.len_rshift);
    assert (u_stage.v5.len_lshift == u_reference.v5.len_lshift);
    assert (u_stage.v5.offset_base == u_reference.v5.offset_base);
    assert (u_stage.v5.codes == u_reference.v5.codes);
    assert (u_stage.v6.len_byte == u_reference.v6.len_byte);
    assert (u_stage.v6.len_rule == u_reference.v6.len_rule);
    assert (u_stage.v6.len_mask == u_reference.v6.len_mask);
    assert (u_stage.v6.len_rshift == u_reference.v6.len_rshift);
    assert (u_stage.v6.len_lshift == u_reference.v6.len_lshift);
    assert (u_stage.v6.offset_base == u_reference.v6.offset_base);
    assert (u_stage.v6.codes == u_reference.v6.codes);
    assert ({1'b0, u_stage.v3.term} == u_reference.v3.term);
    assert ({1'b0, u_stage.v4.term} == u_reference.v4.term);
    assert ({1'b0, u_stage.v5.term} == u_reference.v5.term);
    assert ({1'b0, u_stage.v6.term} == u_reference.v6.term);
  end

  // Positions and the field group of the new form, wherever a header is
  // live. A reset can leave them apart for a cycle, but never under a
  // valid flag, and a term of 2,048 or more leaves them apart only in a
  // truncated header.
  always_comb begin
    if (u_reference.f3.res_valid)
      assert (u_stage.v3.last_base == u_reference.v3.last_base);
    if (u_reference.f4.res_valid)
      assert (u_stage.v4.last_base == u_reference.v4.last_base);
    if (u_reference.f5.res_valid)
      assert (u_stage.v5.last_base == u_reference.v5.last_base);
    if (u_reference.f6.res_valid)
      assert (u_stage.v6.last_base == u_reference.v6.last_base);
    if (age >= 2'd1)
      assert (u_stage.v4.term_over == |u_reference.v4.term[14:11]);
    if (u_reference.f4.res_valid && !u_stage.v4.term_over) begin
      assert (17'(u_stage.v4.last_byte) == u_reference.v4.last_byte);
      assert (16'(u_stage.v4.next_offset) == u_reference.v4.next_offset);
    end
    if (age >= 2'd2)
      assert (u_stage.v5.term_over == |u_reference.v5.term[14:11]);
    if (u_reference.f5.res_valid && !u_stage.v5.term_over) begin
      assert (17'(u_stage.v5.last_byte) == u_reference.v5.last_byte);
      assert (16'(u_stage.v5.next_offset) == u_reference.v5.next_offset);
    end
    if (age >= 2'd3)
      assert (u_stage.v6.term_over == |u_reference.v6.term[14:11]);
    if (u_reference.f6.res_valid && !u_stage.v6.term_over) begin
      assert (17'(u_stage.v6.last_byte) == u_reference.v6.last_byte);
      assert (16'(u_stage.v6.next_offset) == u_reference.v6.next_offset);
    end
    if (u_reference.f4.res_valid && !u_stage.v4.term_over)
      assert (u_stage.group4 == u_reference.group4);
    if (u_reference.f5.res_valid && !u_stage.v5.term_over)
      assert (u_stage.group5 == (u_stage.v5.last_byte[1] ? u_reference.group5[23:0]
                                                          : u_reference.group5[39:16]));
    if (u_reference.f5.res_valid && !u_reference.f5.truncated) begin
      assert (u_stage.f5.at_next == u_reference.f5.at_next);
      assert (u_stage.f5.beyond == u_reference.f5.beyond);
    end
    if (u_reference.f6.res_valid && !u_reference.f6.truncated) begin
      assert (u_stage.f6.at_next == u_reference.f6.at_next);
      assert (u_stage.f6.beyond == u_reference.f6.beyond);
    end
  end

endmodule
