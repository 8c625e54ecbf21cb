// ============================================================================
// npb_lane_stage.sv : one header stage of the parser
// ============================================================================

module npb_lane_stage
  import npb_pkg::*;
  import npb_lane_pkg::*;
#(
  // beats by which the chain can lag the header start, 0 or 1 to 15
  parameter int LAG = 4,
  // cycles by which in_beat's info, marks and data lead the beat whose chain
  // it carries: 0, or HAND_LEAD behind a stage that hands its beat on early
  parameter int LEAD = 0,
  // hand info, marks and data on at tap 2 and the chain at tap 7, so that
  // the next stage's delay RAM, not this stage's flops, holds the beat for
  // the five cycles between
  parameter bit HAND_EARLY = 1'b0
) (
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
  // the beat whose chain in_beat carries is valid and not a frame's first
  input  logic          in_chain_take,
  output beat_t         out_beat,
  output logic          out_chain_take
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
    logic [7:0]  beats_in_inverted;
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
    logic [5:0]         field_offset;
    logic signed [13:0] last_base;
    logic [14:0]        term;
    logic               term_over;
    logic [12:0]        next_offset;
    logic signed [13:0] last_byte;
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
  logic [127:0] d1, d2, d3, d4, d5;
  flags_t       f1, f2, f3, f4, f5;
  values_t      v2, v3, v4, v5;

  // the flags and values travel whole, tap 6 reads only its own
  /* verilator lint_off UNUSEDSIGNAL */
  flags_t       f6;
  values_t      v6;
  /* verilator lint_on UNUSEDSIGNAL */

  if (LAG == 0 && LEAD != 0) begin : g_lead_check
    $error("npb_lane_stage: a stage without a delay takes no early beat");
  end
  if (LAG + 1 + LEAD > 15) begin : g_depth_check
    $error("npb_lane_stage: the delay holds at most 15 cycles");
  end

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

  function automatic logic [7:0] byte_at(input logic [127:0] data, input logic [3:0] position);
    byte_at = data[8*(15-position) +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Input delay
  // --------------------------------------------------------------------------
  // The previous stage hands on this header's start and protocol only with
  // the beat that holds its own next field. For a 16-bit field at byte 63 of
  // a header shorter than a beat, that beat comes LAG = 4 beats after this
  // header's start beat. Each beat therefore waits LAG + 1 cycles and takes
  // the chain of the newest beat of its frame, which never changes once
  // decided, so the taps below see the chain from the header's start beat
  // on. The chain is registered from the newest beat that is not a frame's
  // first, so it holds the last chain of a frame for the beats still waiting
  // after its end. That needs three idle cycles between frames, which the
  // aggregator's select, status and admission cycles give, and frames of two
  // beats or more. A previous stage that hands its beat on early (LEAD) sends
  // the chain LEAD cycles after the beat, and the beat waits that much longer.
  beat_t beat0;

  if (LAG > 0) begin : g_delay
    typedef struct packed {
      beat_info_t   info;
      marks_t       marks;
      logic [127:0] data;
    } delay_word_t;

    // The data and the low bits of the marks go to block RAM, four x36
    // tiles, and the rest of the word to distributed RAM, which spares the
    // LUTs of 36 distributed RAMs a stage. The block RAM reads through its
    // output register, two cycles after its address, so it is addressed two
    // slots ahead of the distributed RAM and both give the same slot's word.
    localparam int WORD_BITS  = $bits(delay_word_t);
    localparam int BLOCK_BITS = 144;
    localparam int LUT_BITS   = WORD_BITS - BLOCK_BITS;

    delay_word_t              delay_wr, delay_rd;
    logic [3:0]               write_slot, read_slot, block_slot;
    logic                     filled;
    chain_t                   chain_newest;

    assign delay_wr = {in_beat.info, in_beat.marks, in_beat.data};

    npb_sram_2p #(.WIDTH(BLOCK_BITS), .DEPTH(16), .READ_LATENCY(2)) u_delay_block (
      .wr_clk  (clk),
      .wr_en   (1'b1),
      .wr_addr (write_slot),
      .wr_data (delay_wr[BLOCK_BITS-1:0]),
      .rd_clk  (clk),
      .rd_en   (1'b1),
      .rd_addr (block_slot),
      .rd_data (delay_rd[BLOCK_BITS-1:0])
    );

    npb_lutram #(.WIDTH(LUT_BITS), .DEPTH(16)) u_delay (
      .clk     (clk),
      .wr_en   (1'b1),
      .wr_addr (write_slot),
      .wr_data (delay_wr[WORD_BITS-1:BLOCK_BITS]),
      .rd_addr (read_slot),
      .rd_data (delay_rd[WORD_BITS-1:BLOCK_BITS])
    );

    // The block RAM's address is two slots ahead of the read slot, so a slot
    // is read there LAG + LEAD - 1 cycles after it is written: never in the
    // cycle of its write (the ASIC macro leaves that read undefined), and
    // before the write slot comes round to it again.
    if (LAG + 1 + LEAD < 3) begin : g_block_check
      $error("npb_lane_stage: the block RAM delay needs LAG + 1 + LEAD of 3 or more");
    end

    // The read slot trails the write slot by LAG + 1 + LEAD, and the first
    // LAG + 1 + LEAD reads after reset find slots not yet written, so their
    // info and marks read as idle.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_slot   <= 4'd0;
        read_slot    <= 4'(-(LAG + 1 + LEAD));
        block_slot   <= 4'(2 - (LAG + 1 + LEAD));
        filled       <= 1'b0;
        chain_newest <= '0;
      end else begin
        write_slot <= write_slot + 4'd1;
        read_slot  <= read_slot + 4'd1;
        block_slot <= block_slot + 4'd1;
        if (read_slot == 4'd15) filled <= 1'b1;
        if (in_chain_take) chain_newest <= in_beat.chain;
      end

    always_comb begin
      beat0.info  = filled ? delay_rd.info : '0;
      beat0.chain = chain_newest;
      beat0.marks = filled ? delay_rd.marks : '0;
      beat0.data  = delay_rd.data;
    end
  end else begin : g_direct
    // the first stage's chain is decided from the first beat
    assign beat0 = in_beat;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_take;
    assign unused_take = in_chain_take;
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // --------------------------------------------------------------------------
  // Tap 0: protocol, IP version
  // --------------------------------------------------------------------------
  logic       live0, at_start0, found0, end0;
  logic [3:0] protocol0;
  logic [7:0] beats_in0;

  // the low nibble of the version byte and the chain count are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  chain_t     chain0;
  logic [7:0] version0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain0    = beat0.chain;
  assign live0     = chain0.decided && !chain0.ended;
  assign beats_in0 = {1'b0, beat0.info.index} - {1'b0, chain0.offset[10:4]};
  assign at_start0 = beats_in0 == 8'd0;
  assign version0  = at_start0 ? byte_at(beat0.data, chain0.offset[3:0]) : 8'd0;

  always_comb begin
    found0    = live0;
    end0      = 1'b0;
    protocol0 = chain0.code[3:0];
    if (chain0.code == NEXT_IP_BY_VERSION) begin
      found0 = live0 && (at_start0 || beat0.info.eof);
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
      b1 <= {beat0.info, beat0.chain, beat0.marks};
      f1 <= '0;
      // Beats since the header start are kept inverted, so that the reset
      // value reads as no start in reach.
      f1.beats_in_inverted <= ~beats_in0;
      if (!beat0.info.sof && f1.res_valid) begin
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
  assign at_length1       = f1.beats_in_inverted == ~8'(length_position1[5:4]);
  assign at_start1        = live1 && f1.beats_in_inverted == 8'hff;
  assign length_byte1     = at_length1 ? byte_at(d1, length_position1[3:0]) : 8'd0;
  assign found1           = live1 && (length_rd.len_rule == LEN_FIXED || at_length1 || b1.info.eof);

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
    v2              <= '0;
    v2.len_rule     <= length_rd.len_rule;
    v2.len_mask     <= length_rd.len_mask;
    v2.len_rshift   <= length_rd.len_rshift;
    v2.len_lshift   <= length_rd.len_lshift;
    v2.offset_base  <= 12'(b1.chain.offset) + 12'(length_rd.len_base);
    v2.field_offset <= length_rd.next_offset;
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
    d1 <= beat0.data;
    d2 <= d1;
    d3 <= d2;
    d4 <= d3;
    d5 <= d4;
  end

  if (HAND_EARLY) begin : g_hand_early
    if (HAND_LEAD != 5) begin : g_lead_check
      $error("npb_lane_stage: the early beat leaves at tap 2, five before the chain");
    end

    // Tap 5 reads only the last byte of d5, and nothing reads the data after
    // it, so synthesis keeps just those flops of d3 to d5.
    always_comb begin
      out_beat       = {b2, d2};
      out_beat.chain = b7.chain;
    end

    // only the low bytes of d5 are read here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] unused_d5;
    assign unused_d5 = d5;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_hand_late
    logic [127:0] d6, d7;

    always_ff @(posedge clk) begin
      d6 <= d5;
      d7 <= d6;
    end

    assign out_beat = {b7, d7};
  end

  assign out_chain_take = b7.info.valid && !b7.info.sof;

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

  // Last byte of the next field, counted from the header start. Base - 1 -
  // offset from the end, or offset + width from the start, is one add on the
  // header offset or the offset base.
  logic [13:0] reach_base2, reach2, last_base2;

  assign reach_base2 = f2.from_end ? 14'(v2.offset_base) : 14'(b2.chain.offset);
  assign reach2      = f2.from_end ? ~14'(v2.field_offset) : 14'(v2.field_offset);
  assign last_base2  = reach_base2 + reach2 + 14'(!f2.from_end && f2.wide);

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

  // A term of 2,048 or more always truncates the header, because no frame is
  // that long, so the offsets keep 11 bits of it and the rest only sets
  // term_over.
  logic signed [13:0] last_byte3;

  assign last_byte3 = v3.last_base + (f3.from_end ? 14'(v3.term[10:0]) : 14'd0);

  always_ff @(posedge clk) begin
    v3           <= v2;
    v3.term      <= 15'(scaled2) << scale2;
    v3.last_base <= last_base2;

    v4             <= v3;
    v4.term_over   <= |v3.term[14:11];
    v4.next_offset <= 13'(v3.offset_base) + 13'(v3.term[10:0]);
    v4.last_byte   <= last_byte3;
  end

  // The next field is read back from a copy of the frame's beats, each kept
  // by its index with the last byte of the beat before it, because a field
  // counted from the header end can lie up to six beats before the length
  // byte. The copy holds sixteen beats and is written at tap 1, from the
  // tap 1 registers rather than the delay's block RAM outputs, so it holds
  // the beat at tap 3 and the thirteen before it. The field is picked in three
  // steps: the five-byte group that holds its last byte, then three bytes,
  // then the two.
  //
  // The group select is split across the tap 3 register. Its first LUT takes
  // two groups and both select bits at tap 3, and its second LUT takes the
  // other two groups of the same beat from the tap 4 register, so the select
  // costs two LUT4 a bit where synthesis maps it to three inside one tap.
  typedef struct packed {
    logic [7:0]   last_before;
    logic [127:0] data;
  } history_t;

  history_t     history_rd;
  logic [71:0]  window3, window4;
  logic [39:0]  group_first4;

  npb_lutram #(.WIDTH($bits(history_t)), .DEPTH(16)) u_history (
    .clk     (clk),
    .wr_en   (b1.info.valid),
    .wr_addr (b1.info.index[3:0]),
    .wr_data ({b1.info.sof ? 8'd0 : d2[7:0], d1}),
    .rd_addr (last_byte3[7:4]),
    .rd_data (history_rd)
  );

  assign window3 = {history_rd.last_before, history_rd.data[127:64]};

  for (genvar i = 0; i < 40; i++) begin : g_group_first
    always_ff @(posedge clk)
      group_first4[i] <= last_byte3[3] ? last_byte3[2]
                       : last_byte3[2] ? window3[i] : window3[32+i];
  end

  always_ff @(posedge clk)
    window4 <= history_rd.data[71:0];

  // A field counted from the end that lies in an earlier beat than the length
  // byte, or before the frame, is compared with the length byte's beat.
  logic         at_next4, early4, before_frame4, beyond4;
  logic [9:0]   next_beat4;
  logic [39:0]  group4;

  assign before_frame4 = v4.last_byte[13];
  assign next_beat4    = v4.last_byte[13:4];
  assign at_next4      = !before_frame4 && next_beat4 == 10'(b4.info.index);
  assign early4        = f4.from_end && f4.len_found
                         && (before_frame4 || next_beat4 < 10'(b4.info.index));
  assign beyond4       = !before_frame4 && next_beat4 == 10'(b4.info.index) + 10'd1
                         && v4.last_byte[3:0] == 4'd0;

  for (genvar i = 0; i < 40; i++) begin : g_group
    assign group4[i] = v4.last_byte[3] ? (group_first4[i] ? window4[i] : window4[32+i]) : group_first4[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      f5 <= '0;
    end else begin
      f5           <= f4;
      f5.truncated <= v4.term_over || v4.next_offset > 13'(b4.info.length);
      f5.at_next   <= at_next4 || early4;
      f5.beyond    <= beyond4;
    end

  // three bytes of the group, zero before the frame
  logic [23:0] group5;

  always_ff @(posedge clk) begin
    v5     <= v4;
    group5 <= before_frame4 ? 24'd0 : v4.last_byte[1] ? group4[23:0] : group4[39:16];
  end

  // two bytes, or the last byte of a beat for a field just past it
  logic [7:0]  high5, low5;

  always_comb begin
    low5  = 8'd0;
    high5 = 8'd0;
    if (f5.at_next) begin
      low5  = v5.last_byte[0] ? group5[7:0] : group5[15:8];
      high5 = v5.last_byte[0] ? group5[15:8] : group5[23:16];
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

  // A field counted from the header start does not depend on the length, so
  // it is compared when its beat passes, also before the length byte's beat.
  assign live5  = f5.res_valid && !f5.res_end && (f5.len_found || !f5.from_end)
                  && !(f5.len_found && f5.truncated);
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
  logic        leads6, ported6, tunnel6, tunnel_kept6;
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

  // the latest level's tunnel flag survives a header that opens no level and
  // carries no ports
  assign tunnel_kept6 = chain6.latest_tunnel && !f6.is_network && !ported6;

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

        chain_out.latest_tunnel = tunnel_kept6;
      end else if (f6.res_valid && f6.len_found && f6.value_found) begin
        chain_out.decided  = 1'b1;
        chain_out.count    = chain6.count + 4'd1;
        chain_out.offset   = v6.next_offset[10:0];
        chain_out.code     = code6;
        chain_out.prev_net = f6.is_network;
        chain_out.net_seen = chain6.net_seen || f6.is_network;
        chain_out.ended    = !leads6;

        chain_out.latest_tunnel = tunnel6 || tunnel_kept6;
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
