// ============================================================================
// tb_parser_stage.sv : one header stage, directed cases
// ============================================================================

`timescale 1ns/1ps

module tb_parser_stage;
  import npb_pkg::*;
  import npb_lane_pkg::*;

  localparam int P_ETH  = 0;
  localparam int P_IPV4 = 3;
  localparam int P_IPV6 = 4;
  localparam int P_UDP  = 5;
  localparam int P_GRE  = 7;
  localparam int P_ZERO = 12;
  localparam int P_SHIM = 13;
  localparam int P_FLAG = 14;
  localparam int P_Z16  = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #9 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  logic          table_wr_en = 1'b0;
  logic [3:0]    table_wr_addr = '0;
  stage_entry_t  table_wr_data = '0;
  parse_config_t config_active;
  beat_t         in_beat = '0;
  beat_t         out_beat;
  logic          in_chain_take;
  logic          out_chain_take;

  // each beat carries its own chain
  assign in_chain_take = in_beat.info.valid && !in_beat.info.sof;

  assign config_active = {4'(P_IPV6), 4'(P_IPV4), 4'(P_ETH)};

  npb_lane_stage dut (.*);

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------
  function automatic stage_entry_t blank();
    stage_entry_t e;
    e = '0;
    e.parse.onward0.next = NEXT_NONE;
    e.parse.onward1.next = NEXT_NONE;
    e.parse.onward2.next = NEXT_NONE;
    e.parse.onward3.next = NEXT_NONE;
    e.parse.default_next = NEXT_TERMINAL;
    return e;
  endfunction

  task automatic write_entry(input int p, input stage_entry_t e);
    @(negedge clk);
    table_wr_en   = 1'b1;
    table_wr_addr = 4'(p);
    table_wr_data = e;
    @(negedge clk);
    table_wr_en = 1'b0;
  endtask

  task automatic load_table();
    stage_entry_t e;
    for (int p = 0; p < 16; p++) write_entry(p, blank());

    e = blank();
    e.parse.len_base = 14; e.parse.next_offset = 12; e.parse.next_wide = 1'b1; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'h0800; e.parse.onward0.next = 5'(P_IPV4);
    e.parse.onward1.value = 16'h86dd; e.parse.onward1.next = 5'(P_IPV6);
    write_entry(P_ETH, e);

    e = blank();
    e.is_network = 1'b1;
    e.parse.len_rule = LEN_SCALED; e.parse.len_mask = 8'h0f; e.parse.len_lshift = 2;
    e.parse.next_offset = 9; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'd17; e.parse.onward0.next = 5'(P_UDP);
    e.parse.onward1.value = 16'd47; e.parse.onward1.next = 5'(P_GRE);
    write_entry(P_IPV4, e);

    e = blank();
    e.is_network = 1'b1;
    e.parse.len_base = 40; e.parse.next_offset = 6; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'd17; e.parse.onward0.next = 5'(P_UDP);
    write_entry(P_IPV6, e);

    e = blank();
    e.is_transport = 1'b1;
    e.parse.len_base = 8; e.parse.next_offset = 2; e.parse.next_wide = 1'b1; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'd2152; e.parse.onward0.next = NEXT_IP_BY_VERSION;
    write_entry(P_UDP, e);

    e = blank();
    e.parse.len_rule = LEN_FLAG_COUNT; e.parse.len_base = 4; e.parse.len_mask = 8'hb0;
    e.parse.next_offset = 2; e.parse.next_wide = 1'b1; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'h0800; e.parse.onward0.next = 5'(P_IPV4);
    write_entry(P_GRE, e);

    e = blank();
    e.parse.next_mask = 8'hf0;
    e.parse.onward0.value = 16'h0040; e.parse.onward0.next = 5'(P_IPV4);
    e.parse.default_next = NEXT_NONE;
    write_entry(P_ZERO, e);

    // scaled with a right shift, 16-bit next field counted from the end
    e = blank();
    e.parse.len_rule = LEN_SCALED; e.parse.len_base = 4; e.parse.len_offset = 3;
    e.parse.len_mask = 8'h3c; e.parse.len_rshift = 2; e.parse.len_lshift = 1;
    e.parse.next_from_end = 1'b1; e.parse.next_offset = 0; e.parse.next_wide = 1'b1;
    e.parse.next_mask = 8'h0f;
    e.parse.onward2.value = 16'h1203; e.parse.onward2.next = 5'(P_GRE);
    e.parse.onward3.value = 16'h1203; e.parse.onward3.next = 5'(P_ETH);
    write_entry(P_SHIM, e);

    e = blank();
    e.parse.len_rule = LEN_FLAG_ANY; e.parse.len_base = 8; e.parse.len_mask = 8'h07; e.parse.len_lshift = 2;
    e.parse.next_offset = 1; e.parse.next_mask = 8'hff; e.parse.default_next = 5'(P_ETH);
    e.parse.onward0.value = 16'h0099; e.parse.onward0.next = 5'd20;
    write_entry(P_FLAG, e);

    e = blank();
    e.parse.next_wide = 1'b1; e.parse.next_mask = 8'hff;
    e.parse.onward0.value = 16'h1200; e.parse.onward0.next = 5'(P_IPV4);
    write_entry(P_Z16, e);
  endtask

  // --------------------------------------------------------------------------
  // One frame through the stage
  // --------------------------------------------------------------------------
  logic [7:0] frame [2048];
  chain_t     result;
  marks_t     marks;
  int         mark_beat;

  task automatic clear_frame();
    for (int i = 0; i < 2048; i++) frame[i] = 8'(i * 13 + 5);
  endtask

  task automatic send(input int length, input chain_t chain, input int decided_from);
    int beats;
    logic [127:0] data;
    beats = (length + 15) / 16;
    if (beats < 4) beats = 4;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      in_beat = '0;
      in_beat.info.valid  = 1'b1;
      in_beat.info.sof    = b == 0;
      in_beat.info.eof    = b == beats - 1;
      in_beat.info.index  = 7'(b);
      in_beat.info.length = 11'(length);
      in_beat.chain       = chain;
      if (b < decided_from) in_beat.chain = '0;
      for (int i = 0; i < 16; i++)
        data[127 - 8*i -: 8] = (16*b + i < length) ? frame[16*b + i] : 8'd0;
      in_beat.data = data;
    end
    @(negedge clk);
    in_beat = '0;
  endtask

  always @(posedge clk)
    if (out_beat.info.valid) begin
      if (out_beat.info.sof) begin
        marks     <= '0;
        mark_beat <= -1;
      end
      if (out_beat.marks.net_valid || out_beat.marks.transport_valid) begin
        marks     <= out_beat.marks;
        mark_beat <= out_beat.info.index;
      end
      if (out_beat.info.eof) result <= out_beat.chain;
    end

  task automatic run(input string name, input int length, input int offset, input int code,
                     input int decided_from,
                     input logic end_decided, input logic end_ended, input int end_offset,
                     input int end_code, input int end_count, input logic end_truncated);
    chain_t c;
    c = '0;
    c.decided = 1'b1;
    c.offset  = 11'(offset);
    c.code    = 5'(code);
    c.count   = 4'd2;
    send(length, c, decided_from);
    repeat (14) @(negedge clk);
    check(result.decided == end_decided && result.ended == end_ended,
          $sformatf("%s: decided %0d ended %0d", name, result.decided, result.ended));
    if (end_decided && !end_ended)
      check(int'(result.offset) == end_offset && int'(result.code) == end_code,
            $sformatf("%s: next offset %0d code %0d", name, result.offset, result.code));
    check(int'(result.count) == end_count && result.truncated == end_truncated,
          $sformatf("%s: count %0d truncated %0d", name, result.count, result.truncated));
  endtask

  // tunnel and level flags of a header, given the chain state it arrives with
  task automatic run_tunnel(input string name, input int length, input int offset, input int code,
                            input logic prev_net, input logic latest_in, input logic seen_in,
                            input logic end_ended, input logic end_latest, input logic end_seen);
    chain_t c;
    c = '0;
    c.decided       = 1'b1;
    c.offset        = 11'(offset);
    c.code          = 5'(code);
    c.count         = 4'd2;
    c.prev_net      = prev_net;
    c.latest_tunnel = latest_in;
    c.net_seen      = seen_in;
    send(length, c, 0);
    repeat (14) @(negedge clk);
    check(result.decided && result.ended == end_ended && result.latest_tunnel == end_latest
          && result.net_seen == end_seen,
          $sformatf("%s: ended %0d latest %0d network seen %0d", name, result.ended,
                    result.latest_tunnel, result.net_seen));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    load_table();

    // Ethernet to IPv4
    clear_frame();
    frame[12] = 8'h08; frame[13] = 8'h00;
    run("ethernet", 64, 0, P_ETH, 0, 1, 0, 14, P_IPV4, 3, 0);

    // IPv4 with one option word, network mark in beat 0 at byte 14
    clear_frame();
    frame[14] = 8'h46; frame[14 + 9] = 8'd17;
    run("ipv4 options", 80, 14, P_IPV4, 0, 1, 0, 38, P_UDP, 3, 0);
    check(marks.net_valid && marks.net_protocol == 4'(P_IPV4) && marks.net_byte == 4'd14 && mark_beat == 0,
          "ipv4 network mark");

    // IP by version, nibble 6, IPv6 next header 17
    clear_frame();
    frame[30] = 8'h60; frame[36] = 8'd17;
    run("version 6", 100, 30, NEXT_IP_BY_VERSION, 0, 1, 0, 70, P_UDP, 3, 0);

    // IP by version, nibble 5 ends the chain without a header
    clear_frame();
    frame[30] = 8'h50;
    run("version 5", 100, 30, NEXT_IP_BY_VERSION, 0, 1, 1, 0, 0, 2, 0);

    // truncated IPv4 at the frame end
    clear_frame();
    frame[50] = 8'h45;
    run("truncated", 60, 50, P_IPV4, 0, 1, 1, 0, 0, 3, 1);

    // header ending exactly at the frame end is not truncated
    clear_frame();
    frame[40] = 8'h45; frame[49] = 8'd47;
    run("exact end", 60, 40, P_IPV4, 0, 1, 0, 60, P_GRE, 3, 0);

    // zero-length header reads the next field at its own start
    clear_frame();
    frame[20] = 8'h45;
    run("zero length", 64, 20, P_ZERO, 0, 1, 0, 20, P_IPV4, 3, 0);
    clear_frame();
    frame[20] = 8'h65;
    run("zero length none", 64, 20, P_ZERO, 0, 1, 1, 0, 0, 3, 0);

    // GRE with C, K and S: 16 bytes
    clear_frame();
    frame[34] = 8'hb0; frame[36] = 8'h08; frame[37] = 8'h00;
    run("gre flags", 90, 34, P_GRE, 0, 1, 0, 50, P_IPV4, 3, 0);

    // shim at 31: length 4 + ((0x1c & 0x3c) >> 2 << 1) = 18, next field at
    // bytes 47 and 48 across the beat boundary, masked 0x0f on the last byte,
    // matched by onward entry 2 ahead of entry 3
    clear_frame();
    frame[34] = 8'h1c; frame[47] = 8'h12; frame[48] = 8'hf3;
    run("straddle", 80, 31, P_SHIM, 0, 1, 0, 49, P_GRE, 3, 0);

    // zero-length header on the last byte: its 16-bit field ends past the
    // last beat, high byte from the frame, low byte zero
    clear_frame();
    frame[63] = 8'h12;
    run("field past the last beat", 64, 63, P_Z16, 0, 1, 0, 63, P_IPV4, 3, 0);

    // flag any: 8 + 4 with any of the low three bits
    clear_frame();
    frame[16] = 8'h02; frame[17] = 8'h00;
    run("flag any", 64, 16, P_FLAG, 0, 1, 0, 28, P_ETH, 3, 0);
    clear_frame();
    frame[16] = 8'h30; frame[17] = 8'h00;
    run("flag any clear", 64, 16, P_FLAG, 0, 1, 0, 24, P_ETH, 3, 0);

    // a reserved next code ends the chain
    clear_frame();
    frame[16] = 8'h00; frame[17] = 8'h99;
    run("reserved code", 64, 16, P_FLAG, 0, 1, 1, 0, 0, 3, 0);

    // chain state arriving late, in the beat that holds the header start
    clear_frame();
    frame[36] = 8'h45; frame[45] = 8'd17;
    run("late chain", 96, 36, P_IPV4, 2, 1, 0, 56, P_UDP, 3, 0);

    // ended chain passes through
    begin
      chain_t c;
      clear_frame();
      c = '0;
      c.decided = 1'b1; c.ended = 1'b1; c.count = 4'd4; c.truncated = 1'b1;
      send(64, c, 0);
      repeat (14) @(negedge clk);
      check(result.decided && result.ended && result.count == 4'd4 && result.truncated, "ended chain passes");
    end

    // UDP after a network header leading on to GTP-U is a tunnel
    clear_frame();
    frame[36] = 8'h08; frame[37] = 8'h68;
    run_tunnel("udp tunnel", 80, 34, P_UDP, 1, 0, 1, 0, 1, 1);

    // UDP ending the chain, or not after a network header, is no tunnel
    clear_frame();
    frame[36] = 8'h00; frame[37] = 8'd53;
    run_tunnel("udp last", 80, 34, P_UDP, 1, 0, 1, 1, 0, 1);
    clear_frame();
    frame[36] = 8'h08; frame[37] = 8'h68;
    run_tunnel("udp after udp", 80, 34, P_UDP, 0, 0, 0, 0, 0, 0);

    // truncated UDP ends the chain and keeps its ports
    clear_frame();
    frame[56] = 8'h08; frame[57] = 8'h68;
    run_tunnel("udp truncated", 60, 54, P_UDP, 1, 0, 0, 1, 0, 0);

    // a network header opens a new level and is seen
    clear_frame();
    frame[14] = 8'h45; frame[23] = 8'd47;
    run_tunnel("new level", 64, 14, P_IPV4, 0, 1, 0, 0, 0, 1);

    // a header that is neither keeps both flags
    clear_frame();
    frame[34] = 8'h00; frame[36] = 8'h08; frame[37] = 8'h00;
    run_tunnel("gre between", 80, 34, P_GRE, 0, 1, 1, 0, 1, 1);

    // back-to-back frames one idle beat apart keep their own state
    begin
      chain_t c;
      clear_frame();
      frame[14] = 8'h45; frame[23] = 8'd17;
      c = '0; c.decided = 1'b1; c.offset = 11'd14; c.code = 5'(P_IPV4);
      fork
        send(64, c, 0);
        begin
          repeat (5) @(negedge clk);
          send(64, c, 0);
        end
      join
      repeat (14) @(negedge clk);
      check(result.decided && !result.ended && result.offset == 11'd34 && result.code == 5'(P_UDP),
            "second of two close frames");
    end

    $display("tb_parser_stage: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_parser_stage failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("tb_parser_stage: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_parser_stage timed out");
  end

endmodule
