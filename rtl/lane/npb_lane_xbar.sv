// ============================================================================
// npb_lane_xbar.sv : key field extraction from marked beats
// ============================================================================

module npb_lane_xbar
  import npb_pkg::*;
  import npb_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         table_wr_en,
  input  logic [3:0]   table_wr_addr,
  input  net_entry_t   net_wr_data,
  input  port_entry_t  port_wr_data,

  input  beat_t        in_beat,

  output logic         result_valid,
  output xbar_result_t result
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  net_entry_t  net_rd, outer_rd;
  port_entry_t port_rd;

  npb_lutram #(.WIDTH($bits(net_entry_t)), .DEPTH(16)) u_net_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (net_wr_data),
    .rd_addr (in_beat.marks.net_protocol),
    .rd_data (net_rd)
  );

  npb_lutram #(.WIDTH($bits(net_entry_t)), .DEPTH(16)) u_outer_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (net_wr_data),
    .rd_addr (in_beat.marks.outer_protocol),
    .rd_data (outer_rd)
  );

  npb_lutram #(.WIDTH($bits(port_entry_t)), .DEPTH(16)) u_port_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (port_wr_data),
    .rd_addr (in_beat.marks.transport_protocol),
    .rd_data (port_rd)
  );

  // --------------------------------------------------------------------------
  // Levels: count network headers in the frame, up to two
  // --------------------------------------------------------------------------
  logic [1:0] net_count, count_before, count_after;
  logic       net_mark, outer_mark, later_mark, transport_mark;

  assign net_mark       = in_beat.info.valid && in_beat.marks.net_valid;
  assign outer_mark     = in_beat.info.valid && in_beat.marks.outer_valid;
  assign later_mark     = net_mark && !in_beat.marks.net_first;
  assign transport_mark = in_beat.info.valid && in_beat.marks.transport_valid;
  assign count_before   = in_beat.info.sof ? 2'd0 : net_count;

  always_comb begin
    count_after = count_before + 2'(outer_mark) + 2'(later_mark);
    if (count_after == 2'd3) count_after = 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) net_count <= '0;
    else if (in_beat.info.valid) net_count <= count_after;

  // --------------------------------------------------------------------------
  // Arms for the capture units
  // --------------------------------------------------------------------------
  logic signed [12:0] net_start, outer_start, transport_start, clear_base;
  logic signed [12:0] src_base, dst_base, proto_base, src_port_base, dst_port_base;
  logic signed [12:0] outer_src_base, outer_dst_base, outer_proto_base;
  logic [4:0]         src_bytes, dst_bytes, outer_src_bytes, outer_dst_bytes;
  logic [9:0]         proto_last, outer_proto_last, src_port_last, dst_port_last;

  assign net_start       = $signed({2'b00, in_beat.info.index, in_beat.marks.net_byte});
  assign outer_start     = $signed({2'b00, in_beat.info.index, in_beat.marks.outer_byte});
  assign transport_start = $signed({2'b00, in_beat.info.index, in_beat.marks.transport_byte});

  // a clear keeps no byte and is written once the marked beat has passed
  assign clear_base = $signed({2'b00, in_beat.info.index, 4'd0});

  assign src_bytes       = (net_rd.src_width[7]) ? 5'd16 : {1'b0, net_rd.src_width[6:3]};
  assign dst_bytes       = (net_rd.dst_width[7]) ? 5'd16 : {1'b0, net_rd.dst_width[6:3]};
  assign outer_src_bytes = (outer_rd.src_width[7]) ? 5'd16 : {1'b0, outer_rd.src_width[6:3]};
  assign outer_dst_bytes = (outer_rd.dst_width[7]) ? 5'd16 : {1'b0, outer_rd.dst_width[6:3]};

  assign src_base       = net_start + 13'(net_rd.src_offset[8:3]) + 13'(src_bytes) - 13'sd16;
  assign dst_base       = net_start + 13'(net_rd.dst_offset[8:3]) + 13'(dst_bytes) - 13'sd16;
  assign outer_src_base = outer_start + 13'(outer_rd.src_offset[8:3]) + 13'(outer_src_bytes) - 13'sd16;
  assign outer_dst_base = outer_start + 13'(outer_rd.dst_offset[8:3]) + 13'(outer_dst_bytes) - 13'sd16;

  assign proto_last       = 10'(net_rd.proto_offset) + 10'(net_rd.proto_width_m1);
  assign outer_proto_last = 10'(outer_rd.proto_offset) + 10'(outer_rd.proto_width_m1);
  assign src_port_last    = 10'(port_rd.src_offset) + 10'(port_rd.src_width_m1);
  assign dst_port_last    = 10'(port_rd.dst_offset) + 10'(port_rd.dst_width_m1);

  assign proto_base       = net_start + 13'(proto_last[9:3]) - 13'sd1;
  assign outer_proto_base = outer_start + 13'(outer_proto_last[9:3]) - 13'sd1;
  assign src_port_base    = transport_start + 13'(src_port_last[9:3]) - 13'sd2;
  assign dst_port_base    = transport_start + 13'(dst_port_last[9:3]) - 13'sd2;

  // Ports are kept for the latest level only. The outer level of a frame
  // with two levels or more leads on, so its ports are zero.
  logic               sport_arm, dport_arm;
  logic signed [12:0] proto_arm_base, outer_proto_arm_base, sport_arm_base, dport_arm_base;
  logic [4:0]         proto_arm_bytes, outer_proto_arm_bytes, sport_arm_bytes, dport_arm_bytes;

  always_comb begin
    proto_arm_base        = net_rd.proto_valid ? proto_base : clear_base;
    proto_arm_bytes       = net_rd.proto_valid ? 5'd2 : 5'd0;
    outer_proto_arm_base  = outer_rd.proto_valid ? outer_proto_base : clear_base;
    outer_proto_arm_bytes = outer_rd.proto_valid ? 5'd2 : 5'd0;

    sport_arm       = net_mark || transport_mark;
    dport_arm       = net_mark || transport_mark;
    sport_arm_base  = clear_base;
    dport_arm_base  = clear_base;
    sport_arm_bytes = 5'd0;
    dport_arm_bytes = 5'd0;
    if (transport_mark) begin
      if (port_rd.src_valid) begin
        sport_arm_base  = src_port_base;
        sport_arm_bytes = 5'd3;
      end
      if (port_rd.dst_valid) begin
        dport_arm_base  = dst_port_base;
        dport_arm_bytes = 5'd3;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture units
  // --------------------------------------------------------------------------
  logic       net_seen1, net_single1;

  // address units carry no bit-field meta, the crossbar reads no marks
  // after tap 0
  typedef struct packed {
    beat_info_t info;
    chain_t     chain;
    marks_t     marks;
  } beat_ctl_t;

  logic [127:0] b1_data, b2_data, b3_data;

  /* verilator lint_off UNUSEDSIGNAL */
  beat_ctl_t  b1;
  beat_info_t b2;
  logic [2:0] src_shift [2], dst_shift [2];
  logic [4:0] src_bits [2], dst_bits [2];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b1          <= '0;
      b2          <= '0;
      net_seen1   <= 1'b0;
      net_single1 <= 1'b0;
    end else begin
      b1          <= {in_beat.info, in_beat.chain, in_beat.marks};
      b2          <= b1.info;
      net_seen1   <= count_after != 2'd0;
      net_single1 <= count_after == 2'd1;
    end

  // beat data without reset
  always_ff @(posedge clk) begin
    b1_data <= in_beat.data;
    b2_data <= b1_data;
    b3_data <= b2_data;
  end

  logic [127:0] src_latest, src_outer, dst_latest, dst_outer;
  logic [15:0]  proto_latest, proto_outer;
  logic [23:0]  sport_latest, dport_latest;
  logic [2:0]   proto_latest_shift, proto_outer_shift, sport_latest_shift, dport_latest_shift;
  logic [4:0]   proto_latest_bits, proto_outer_bits, sport_latest_bits, dport_latest_bits;

  // the port units keep no outer field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]  sport_outer, dport_outer;
  logic [2:0]   sport_outer_shift, dport_outer_shift;
  logic [4:0]   sport_outer_bits, dport_outer_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  npb_lane_capture #(.BYTES(16)) u_src (
    .clk, .rst_n,
    .arm_valid (net_mark), .arm_base (src_base), .arm_bytes (src_bytes),
    .arm_shift (3'd0), .arm_bits (5'd0), .arm_same (in_beat.marks.net_first),
    .outer_valid (outer_mark), .outer_base (outer_src_base), .outer_bytes (outer_src_bytes),
    .outer_arm_shift (3'd0), .outer_arm_bits (5'd0),
    .next_valid (b1.info.valid), .next_sof (b1.info.sof), .next_index (b1.info.index),
    .beat_valid (b2.valid), .beat_index (b2.index),
    .next_data (b1_data), .beat_data (b2_data), .prev_data (b3_data),
    .latest (src_latest), .outer (src_outer),
    .latest_shift (src_shift[0]), .outer_shift (src_shift[1]),
    .latest_bits (src_bits[0]), .outer_bits (src_bits[1])
  );

  npb_lane_capture #(.BYTES(16)) u_dst (
    .clk, .rst_n,
    .arm_valid (net_mark), .arm_base (dst_base), .arm_bytes (dst_bytes),
    .arm_shift (3'd0), .arm_bits (5'd0), .arm_same (in_beat.marks.net_first),
    .outer_valid (outer_mark), .outer_base (outer_dst_base), .outer_bytes (outer_dst_bytes),
    .outer_arm_shift (3'd0), .outer_arm_bits (5'd0),
    .next_valid (b1.info.valid), .next_sof (b1.info.sof), .next_index (b1.info.index),
    .beat_valid (b2.valid), .beat_index (b2.index),
    .next_data (b1_data), .beat_data (b2_data), .prev_data (b3_data),
    .latest (dst_latest), .outer (dst_outer),
    .latest_shift (dst_shift[0]), .outer_shift (dst_shift[1]),
    .latest_bits (dst_bits[0]), .outer_bits (dst_bits[1])
  );

  npb_lane_capture #(.BYTES(2)) u_proto (
    .clk, .rst_n,
    .arm_valid (net_mark), .arm_base (proto_arm_base), .arm_bytes (proto_arm_bytes),
    .arm_shift (3'd7 - proto_last[2:0]), .arm_bits (5'(net_rd.proto_width_m1) + 5'd1),
    .arm_same (in_beat.marks.net_first),
    .outer_valid (outer_mark), .outer_base (outer_proto_arm_base), .outer_bytes (outer_proto_arm_bytes),
    .outer_arm_shift (3'd7 - outer_proto_last[2:0]),
    .outer_arm_bits (5'(outer_rd.proto_width_m1) + 5'd1),
    .next_valid (b1.info.valid), .next_sof (b1.info.sof), .next_index (b1.info.index),
    .beat_valid (b2.valid), .beat_index (b2.index),
    .next_data (b1_data), .beat_data (b2_data), .prev_data (b3_data),
    .latest (proto_latest), .outer (proto_outer),
    .latest_shift (proto_latest_shift), .outer_shift (proto_outer_shift),
    .latest_bits (proto_latest_bits), .outer_bits (proto_outer_bits)
  );

  npb_lane_capture #(.BYTES(3), .OUTER(1'b0)) u_src_port (
    .clk, .rst_n,
    .arm_valid (sport_arm), .arm_base (sport_arm_base), .arm_bytes (sport_arm_bytes),
    .arm_shift (3'd7 - src_port_last[2:0]), .arm_bits (5'(port_rd.src_width_m1) + 5'd1),
    .arm_same (1'b0),
    .outer_valid (1'b0), .outer_base ('0), .outer_bytes ('0), .outer_arm_shift ('0), .outer_arm_bits ('0),
    .next_valid (b1.info.valid), .next_sof (b1.info.sof), .next_index (b1.info.index),
    .beat_valid (b2.valid), .beat_index (b2.index),
    .next_data (b1_data), .beat_data (b2_data), .prev_data (b3_data),
    .latest (sport_latest), .outer (sport_outer),
    .latest_shift (sport_latest_shift), .outer_shift (sport_outer_shift),
    .latest_bits (sport_latest_bits), .outer_bits (sport_outer_bits)
  );

  npb_lane_capture #(.BYTES(3), .OUTER(1'b0)) u_dst_port (
    .clk, .rst_n,
    .arm_valid (dport_arm), .arm_base (dport_arm_base), .arm_bytes (dport_arm_bytes),
    .arm_shift (3'd7 - dst_port_last[2:0]), .arm_bits (5'(port_rd.dst_width_m1) + 5'd1),
    .arm_same (1'b0),
    .outer_valid (1'b0), .outer_base ('0), .outer_bytes ('0), .outer_arm_shift ('0), .outer_arm_bits ('0),
    .next_valid (b1.info.valid), .next_sof (b1.info.sof), .next_index (b1.info.index),
    .beat_valid (b2.valid), .beat_index (b2.index),
    .next_data (b1_data), .beat_data (b2_data), .prev_data (b3_data),
    .latest (dport_latest), .outer (dport_outer),
    .latest_shift (dport_latest_shift), .outer_shift (dport_outer_shift),
    .latest_bits (dport_latest_bits), .outer_bits (dport_outer_bits)
  );

  // --------------------------------------------------------------------------
  // Frame end: pick the level, cut the bit fields
  // --------------------------------------------------------------------------
  // The units write their last arms in the gap after the frame, a deferred
  // one a cycle later, so the result is taken four cycles after the last beat.
  logic [3:0] ending;
  logic       done;
  logic       final_net, final_single;

  // offset, code and link bits of the final chain state are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  chain_t final_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  assign done = ending[3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ending       <= '0;
      final_chain  <= '0;
      final_net    <= 1'b0;
      final_single <= 1'b0;
    end else begin
      ending <= {ending[2:0], b1.info.valid && b1.info.eof};
      if (b1.info.valid && b1.info.eof) begin
        final_chain  <= b1.chain;
        final_net    <= net_seen1;
        final_single <= net_single1;
      end
    end

  function automatic logic [15:0] cut(input logic [23:0] raw, input logic [2:0] shift,
                                      input logic [4:0] bits);
    cut = 16'(raw >> shift) & 16'((32'd1 << bits) - 32'd1);
  endfunction

  logic        use_outer, too_deep, no_ports;

  // a protocol field is at most eight bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] proto_cut;
  /* verilator lint_on UNUSEDSIGNAL */

  assign proto_cut = use_outer ? cut({8'd0, proto_outer}, proto_outer_shift, proto_outer_bits)
                               : cut({8'd0, proto_latest}, proto_latest_shift, proto_latest_bits);

  assign too_deep  = final_chain.decided && !final_chain.ended;
  assign use_outer = too_deep || final_chain.truncated;
  assign no_ports  = (use_outer && !final_single) || final_chain.latest_tunnel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) result_valid <= 1'b0;
    else        result_valid <= done;

  // the result is qualified by result_valid and carries no reset
  always_ff @(posedge clk) begin
    result.header_count <= final_chain.count;
    result.too_deep     <= too_deep;
    result.truncated    <= final_chain.truncated;
    if (!final_net) begin
      result.fields <= '0;
    end else begin
      result.fields.src_addr <= use_outer ? src_outer : src_latest;
      result.fields.dst_addr <= use_outer ? dst_outer : dst_latest;
      result.fields.proto    <= proto_cut[7:0];
      result.fields.src_port <= no_ports ? 16'd0 : cut(sport_latest, sport_latest_shift, sport_latest_bits);
      result.fields.dst_port <= no_ports ? 16'd0 : cut(dport_latest, dport_latest_shift, dport_latest_bits);
    end
  end

endmodule
