// ============================================================================
// npb_lane_stage.sv : one header stage of the parser
// ============================================================================

module npb_lane_stage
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

  // per-tap results of this stage, carried along with each beat
  typedef struct packed {
    logic               res_valid;
    logic               res_end;
    logic [3:0]         protocol;
    logic               is_network;
    logic               is_transport;
    logic               wide;
    logic               from_end;
    logic               len_found;
    logic [7:0]         len_byte;
    logic [1:0]         len_rule;
    logic [7:0]         len_mask;
    logic [2:0]         len_rshift;
    logic [2:0]         len_lshift;
    logic [11:0]        offset_base;
    logic signed [13:0] last_base;
    logic [15:0]        next_offset;
    logic signed [16:0] last_byte;
    logic               truncated;
    logic               value_found;
    logic [15:0]        value;
  } side_t;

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

  beat_t b1, b2, b3, b4, b5, b6;
  side_t s1, s2, s3, s4, s5;

  // tap 6 uses only the fields of the decision
  /* verilator lint_off UNUSEDSIGNAL */
  side_t s6;
  /* verilator lint_on UNUSEDSIGNAL */

  npb_lutram #(.WIDTH($bits(length_entry_t)), .DEPTH(16)) u_length_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (length_wr),
    .rd_addr (s1.protocol),
    .rd_data (length_rd)
  );

  npb_lutram #(.WIDTH($bits(next_entry_t)), .DEPTH(16)) u_next_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (next_wr),
    .rd_addr (s6.protocol),
    .rd_data (next_rd)
  );

  function automatic logic [7:0] byte_at(input logic [127:0] data, input logic [3:0] position);
    byte_at = data[8*(15-position) +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Tap 0: protocol, IP version
  // --------------------------------------------------------------------------
  logic       live0, at_start0, found0, end0;
  logic [3:0] protocol0;

  // the low nibble of the version byte and the chain count are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  chain_t     chain0;
  logic [7:0] version0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain0    = in_beat.chain;
  assign live0     = chain0.decided && !chain0.ended;
  assign at_start0 = in_beat.info.index == chain0.offset[10:4];
  assign version0  = at_start0 ? byte_at(in_beat.data, chain0.offset[3:0]) : 8'd0;

  always_comb begin
    found0    = live0;
    end0      = 1'b0;
    protocol0 = chain0.code[3:0];
    if (chain0.code == NEXT_IP_BY_VERSION) begin
      found0 = live0 && (at_start0 || in_beat.info.eof);
      if (version0[7:4] == 4'd4)      protocol0 = config_active.ipv4_protocol;
      else if (version0[7:4] == 4'd6) protocol0 = config_active.ipv6_protocol;
      else                      end0      = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b1 <= '0;
      s1 <= '0;
    end else begin
      b1 <= in_beat;
      s1 <= '0;
      if (!in_beat.info.sof && s1.res_valid) begin
        s1.res_valid <= 1'b1;
        s1.res_end   <= s1.res_end;
        s1.protocol  <= s1.protocol;
      end else if (found0) begin
        s1.res_valid <= 1'b1;
        s1.res_end   <= end0;
        s1.protocol  <= protocol0;
      end
    end

  // --------------------------------------------------------------------------
  // Tap 1: length field and offsets
  // --------------------------------------------------------------------------
  logic        live1, at_length1, at_start1, found1;
  logic [11:0] length_position1;
  logic [7:0]  length_byte1;

  assign live1            = s1.res_valid && !s1.res_end;
  assign length_position1 = {1'b0, b1.chain.offset} + 12'(length_rd.len_offset);
  assign at_length1       = {1'b0, b1.info.index} == length_position1[11:4];
  assign at_start1        = live1 && b1.info.index == b1.chain.offset[10:4];
  assign length_byte1     = at_length1 ? byte_at(b1.data, length_position1[3:0]) : 8'd0;
  assign found1           = live1 && (length_rd.len_rule == LEN_FIXED || at_length1 || b1.info.eof);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b2 <= '0;
      s2 <= '0;
    end else begin
      b2 <= b1;
      s2 <= s1;

      // mark the beat holding the header start for the crossbar
      if (at_start1 && length_rd.is_network) begin
        b2.marks.net_valid    <= 1'b1;
        b2.marks.net_protocol <= s1.protocol;
        b2.marks.net_byte     <= b1.chain.offset[3:0];
      end else if (at_start1 && length_rd.is_transport && b1.chain.prev_net) begin
        b2.marks.transport_valid    <= 1'b1;
        b2.marks.transport_protocol <= s1.protocol;
        b2.marks.transport_byte     <= b1.chain.offset[3:0];
      end

      s2.is_network   <= length_rd.is_network;
      s2.is_transport <= length_rd.is_transport;
      s2.wide         <= length_rd.next_wide;
      s2.from_end     <= length_rd.next_from_end;
      s2.len_rule     <= length_rd.len_rule;
      s2.len_mask     <= length_rd.len_mask;
      s2.len_rshift   <= length_rd.len_rshift;
      s2.len_lshift   <= length_rd.len_lshift;
      s2.offset_base  <= 12'(b1.chain.offset) + 12'(length_rd.len_base);
      s2.last_base    <= length_rd.next_from_end
                       ? 14'(b1.chain.offset) + 14'(length_rd.len_base) - 14'd1 - 14'(length_rd.next_offset)
                       : 14'(b1.chain.offset) + 14'(length_rd.next_offset) + 14'(length_rd.next_wide);
      if (!b1.info.sof && s2.len_found) begin
        s2.len_found <= 1'b1;
        s2.len_byte  <= s2.len_byte;
      end else begin
        s2.len_found <= found1;
        s2.len_byte  <= length_byte1;
      end
    end

  // --------------------------------------------------------------------------
  // Taps 2 to 4: length, next header offset, next field position, truncation
  // --------------------------------------------------------------------------
  logic [7:0]  masked2, scaled2;
  logic [2:0]  scale2;
  logic [3:0]  ones2;
  logic [15:0] term2;

  assign masked2 = s2.len_byte & s2.len_mask;

  always_comb begin
    ones2 = '0;
    for (int i = 0; i < 8; i++) ones2 = ones2 + 4'(masked2[i]);
  end

  always_comb begin
    scale2 = s2.len_lshift;
    case (s2.len_rule)
      LEN_SCALED:     scaled2 = masked2 >> s2.len_rshift;
      LEN_FLAG_COUNT: begin
        scaled2 = 8'(ones2);
        scale2  = 3'd2;
      end
      LEN_FLAG_ANY:   scaled2 = 8'(masked2 != 8'd0);
      default:        scaled2 = 8'd0;
    endcase
    term2 = 16'(scaled2) << scale2;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b3 <= '0;
      s3 <= '0;
      b4 <= '0;
      s4 <= '0;
      b5 <= '0;
      s5 <= '0;
    end else begin
      b3 <= b2;
      s3 <= s2;
      s3.next_offset <= 16'(s2.offset_base) + term2;
      s3.last_byte   <= 17'(s2.last_base) + (s2.from_end ? 17'(term2) : 17'd0);

      b4 <= b3;
      s4 <= s3;
      s4.truncated <= s3.next_offset > 16'(b3.info.length);

      b5 <= b4;
      s5 <= s4;
    end

  // --------------------------------------------------------------------------
  // Tap 5: next-protocol field
  // --------------------------------------------------------------------------
  // The field is taken four taps after the length byte, because a field
  // counted from the header end can lie two beats before that byte.
  logic        live5, at_next5, beyond5, found5;
  logic [7:0]  high5, low5;
  logic [12:0] next_beat5;

  assign live5      = s5.res_valid && !s5.res_end && s5.len_found && !s5.truncated;
  assign next_beat5 = s5.last_byte[16:4];
  assign at_next5   = !s5.last_byte[16] && next_beat5 == 13'(b5.info.index);
  assign beyond5    = !s5.last_byte[16] && next_beat5 == 13'(b5.info.index) + 13'd1
                      && s5.last_byte[3:0] == 4'd0;
  assign found5     = live5 && (at_next5 || b5.info.eof);

  // A 16-bit field whose last byte opens a beat takes its first byte from the
  // end of the previous beat, still held in tap 6.
  logic [135:0] window5;

  assign window5 = {b5.info.sof ? 8'd0 : b6.data[7:0], b5.data};
  always_comb begin
    low5  = 8'd0;
    high5 = 8'd0;
    if (at_next5) begin
      low5  = window5[8*(15-s5.last_byte[3:0]) +: 8];
      high5 = window5[8*(16-s5.last_byte[3:0]) +: 8];
    end else if (beyond5) begin
      high5 = b5.data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b6 <= '0;
      s6 <= '0;
    end else begin
      b6 <= b5;
      s6 <= s5;
      if (!b5.info.sof && s6.value_found) begin
        s6.value_found <= 1'b1;
        s6.value       <= s6.value;
      end else begin
        s6.value_found <= found5;
        s6.value       <= s5.wide ? {high5, low5} : {8'd0, low5};
      end
    end

  // --------------------------------------------------------------------------
  // Tap 6: onward values, chain state for the next stage
  // --------------------------------------------------------------------------
  logic [15:0] field6;
  logic [4:0]  code6;
  logic        leads6, tunnel6;
  chain_t      chain6, chain_out;

  assign field6 = {s6.value[15:8], s6.value[7:0] & next_rd.next_mask};
  assign chain6 = b6.chain;

  always_comb begin
    if (next_rd.onward0.next != NEXT_NONE && next_rd.onward0.value == field6)      code6 = next_rd.onward0.next;
    else if (next_rd.onward1.next != NEXT_NONE && next_rd.onward1.value == field6) code6 = next_rd.onward1.next;
    else if (next_rd.onward2.next != NEXT_NONE && next_rd.onward2.value == field6) code6 = next_rd.onward2.next;
    else if (next_rd.onward3.next != NEXT_NONE && next_rd.onward3.value == field6) code6 = next_rd.onward3.next;
    else if (next_rd.default_next == NEXT_NONE)                                     code6 = NEXT_TERMINAL;
    else                                                                             code6 = next_rd.default_next;
  end

  // A transport header that leads on is a tunnel, whose source port one end
  // picks freely, so its level keys without ports. Only a transport header
  // directly after a network header carries the ports of a level.
  assign leads6  = code6 < 5'd16 || code6 == NEXT_IP_BY_VERSION;
  assign tunnel6 = s6.is_transport && chain6.prev_net && leads6;

  always_comb begin
    chain_out = chain6;
    if (chain6.decided && !chain6.ended) begin
      chain_out.decided = 1'b0;
      if (s6.res_valid && s6.res_end) begin
        chain_out.decided = 1'b1;
        chain_out.ended   = 1'b1;
      end else if (s6.res_valid && s6.len_found && s6.truncated) begin
        chain_out.decided   = 1'b1;
        chain_out.ended     = 1'b1;
        chain_out.count     = chain6.count + 4'd1;
        chain_out.truncated = 1'b1;
      end else if (s6.res_valid && s6.len_found && s6.value_found) begin
        chain_out.decided  = 1'b1;
        chain_out.count    = chain6.count + 4'd1;
        chain_out.offset   = s6.next_offset[10:0];
        chain_out.code     = code6;
        chain_out.prev_net = s6.is_network;
        chain_out.ended    = !leads6;

        // the outer flag can stay set, because the outer level has ports only
        // when its transport header ends the chain
        chain_out.latest_tunnel = tunnel6 || (chain6.latest_tunnel && !s6.is_network);
        chain_out.outer_tunnel  = tunnel6 || chain6.outer_tunnel;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_beat <= '0;
    end else begin
      out_beat       <= b6;
      out_beat.chain <= chain_out;
    end

endmodule
