// ============================================================================
// tb_host.sv : request engine, registers, commit and counters
// ============================================================================

`timescale 1ns / 1ps

module tb_host #(
  // 1 builds the host with one header stage fewer than the package
  parameter int FEWER_STAGES = 0
);
  import npb_pkg::*;

  localparam int STAGE_COUNT = STAGES - FEWER_STAGES;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9 clk = !clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input logic condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [7:0]             req_data = '0;
  logic                   resp_valid;
  logic                   resp_ready = 1'b0;
  logic [7:0]             resp_data;
  logic                   link_reset = 1'b0;
  logic [63:0]            timestamp = '0;
  logic [7:0]             port_mode, health;
  logic [15:0]            rejoin_us;
  logic [9:0]             domain_reset;
  logic [7:0]             link_up = 8'hA5;
  logic [7:0]             rx_in_reset = 8'h3C;
  logic                   tx_in_reset = 1'b1;
  logic                   sdram_in_reset = 1'b0;
  logic [7:0]             live_mask = 8'h81;
  logic [15:0]            port_speed = 16'h9AE4;
  logic                   shadow_wr_en;
  logic [6:0]             shadow_wr_addr;
  logic [31:0]            shadow_wr_data;
  logic                   shadow_rd_en;
  logic [6:0]             shadow_rd_addr;
  logic [31:0]            shadow_rd_data = '0;
  logic                   shadow_rd_valid = 1'b0;
  logic [11:0]            shadow_window;
  parse_config_t          shadow_parse_config;
  logic                   commit_req;
  logic [1:0]             commit_busy;
  logic [15:0]            generation;
  logic [23:0]            window_active = 24'h123456;
  logic                   bucket_wr_en;
  logic [10:0]            bucket_wr_addr;
  logic [23:0]            bucket_wr_data;
  logic                   bucket_busy;
  logic                   bucket_rd_en;
  logic [10:0]            bucket_rd_addr;
  logic [23:0]            bucket_rd_data = '0;
  logic                   bucket_rd_valid = 1'b0;
  logic [1:0]             trace_control;
  logic [21:0]            trace_base;
  logic [22:0]            trace_limit;
  logic [22:0]            trace_write_index = 23'h2B_CDEF;
  logic                   trace_status_wrapped = 1'b1;
  logic                   trace_status_full = 1'b0;
  logic [8:0]             trace_fifo_level = 9'h155;
  logic [22:0]            trace_read_index;
  logic                   trace_read_index_load;
  logic                   trace_read_valid = 1'b0;
  logic                   trace_read_ready;
  logic [31:0]            trace_read_data = '0;
  logic [COUNTERS-1:0]    count_inc = '0;
  logic [PORTS-1:0][10:0] rx_byte_count = '0;
  logic [PORTS-1:0][10:0] tx_byte_count = '0;

  npb_host #(.STAGE_COUNT(STAGE_COUNT)) dut (.*);

  always @(posedge clk) timestamp <= timestamp + 64'd1;

  // --------------------------------------------------------------------------
  // Request and response byte queues
  // --------------------------------------------------------------------------
  logic [7:0] request_queue [65536];
  int         request_head = 0;
  int         request_tail = 0;
  logic [7:0] response_queue [65536];
  int         response_head = 0;
  int         response_tail = 0;
  bit         stall_links = 1'b0;

  always @(posedge clk) begin
    if (req_valid && req_ready) request_head = request_head + 1;
    if (request_head != request_tail && (!stall_links || $urandom % 4 != 0)) begin
      req_valid <= 1'b1;
      req_data  <= request_queue[request_head % 65536];
    end else begin
      req_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (resp_valid && resp_ready) begin
      response_queue[response_tail % 65536] = resp_data;
      response_tail = response_tail + 1;
    end
    resp_ready <= !stall_links || $urandom % 3 != 0;
  end

  task automatic put(input logic [7:0] value);
    request_queue[request_tail % 65536] = value;
    request_tail++;
  endtask

  task automatic put_word(input logic [31:0] value);
    put(value[31:24]); put(value[23:16]); put(value[15:8]); put(value[7:0]);
  endtask

  task automatic put_header(input logic [7:0] opcode, input logic [23:0] address, input int words);
    put(opcode);
    put(address[23:16]); put(address[15:8]); put(address[7:0]);
    put(8'(words - 1));
  endtask

  task automatic get(output logic [7:0] value);
    int waited;
    waited = 0;
    while (response_head == response_tail) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        $display("FAIL: response timeout");
        failed++;
        $display("tb_host: %0d passed, %0d failed", passed, failed);
        $fatal(1, "tb_host: no response");
      end
    end
    value = response_queue[response_head % 65536];
    response_head++;
  endtask

  task automatic get_word(output logic [31:0] value);
    logic [7:0] b0, b1, b2, b3;
    get(b0); get(b1); get(b2); get(b3);
    value = {b0, b1, b2, b3};
  endtask

  task automatic get_header(input logic [7:0] opcode, output logic [7:0] status);
    logic [7:0] echo;
    get(status);
    get(echo);
    check(echo == opcode, $sformatf("echo %02h for opcode %02h", echo, opcode));
  endtask

  // single-word helpers
  task automatic write_word(input logic [23:0] address, input logic [31:0] value,
                            input logic [7:0] expect_status);
    logic [7:0] status;
    put_header(8'h01, address, 1);
    put_word(value);
    get_header(8'h01, status);
    check(status == expect_status,
          $sformatf("write %06h status %02h, expected %02h", address, status, expect_status));
  endtask

  task automatic read_word(input logic [23:0] address, output logic [31:0] value,
                           output logic [7:0] status);
    put_header(8'h02, address, 1);
    get_header(8'h02, status);
    get_word(value);
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [31:0] expect_value,
                             input logic [7:0] expect_status);
    logic [31:0] value;
    logic [7:0]  status;
    read_word(address, value, status);
    check(status == expect_status && value == expect_value,
          $sformatf("read %06h = %08h status %02h, expected %08h status %02h",
                    address, value, status, expect_value, expect_status));
  endtask

  // --------------------------------------------------------------------------
  // Lane, selector and trace models
  // --------------------------------------------------------------------------
  logic [31:0] shadow_table [128];
  logic [23:0] bucket_table [2048];

  initial begin
    for (int i = 0; i < 128; i++)  shadow_table[i] = '0;
    for (int i = 0; i < 2048; i++) bucket_table[i] = '0;
  end
  int          shadow_delay = 0;
  int          bucket_delay = 0;
  logic [6:0]  shadow_read_address;
  logic [10:0] bucket_read_address;
  longint      last_shadow_write = 0;
  longint      last_bucket_write = 0;
  int          shadow_writes = 0;

  always @(posedge clk) begin
    shadow_rd_valid <= 1'b0;
    bucket_rd_valid <= 1'b0;
    if (shadow_wr_en) begin
      shadow_table[shadow_wr_addr] = shadow_wr_data;
      last_shadow_write = cycle;
      shadow_writes++;
    end
    if (bucket_wr_en) begin
      bucket_table[bucket_wr_addr] = bucket_wr_data;
      last_bucket_write = cycle;
    end
    if (shadow_rd_en) begin
      shadow_delay = 2 + $urandom % 5;
      shadow_read_address = shadow_rd_addr;
    end else if (shadow_delay > 0) begin
      shadow_delay--;
      if (shadow_delay == 0) begin
        shadow_rd_valid <= 1'b1;
        shadow_rd_data  <= shadow_table[shadow_read_address];
      end
    end
    if (bucket_rd_en) begin
      bucket_delay = 1 + $urandom % 4;
      bucket_read_address = bucket_rd_addr;
    end else if (bucket_delay > 0) begin
      bucket_delay--;
      if (bucket_delay == 0) begin
        bucket_rd_valid <= 1'b1;
        bucket_rd_data  <= bucket_table[bucket_read_address];
      end
    end
  end

  // commit: lane 0 is quick, lane 1 drains a long frame first
  longint commit_times [4];
  int     commits_seen = 0;
  longint busy_fall = 0;

  always @(posedge clk)
    if (commit_req) begin
      if (commits_seen < 4) commit_times[commits_seen] = cycle;
      commits_seen++;
    end

  logic [1:0]  lane_flags;
  logic [15:0] lane_counts;
  int          lane0_wait, lane0_busy, lane1_wait, lane1_busy;

  // Both lanes clear their tables after every reset and report busy from
  // reset on. The clear is made much longer than the lane's own so that a
  // request can reach the host while it runs.
  localparam int CLEAR_CYCLES = 400;

  int     clear_left;
  longint clear_end = 0;
  longint last_commit = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_left <= CLEAR_CYCLES;
      clear_end  <= 0;
    end else if (clear_left > 0) begin
      clear_left <= clear_left - 1;
      if (clear_left == 1) clear_end <= cycle;
    end

  always @(posedge clk)
    if (commit_req) last_commit = cycle;

  assign commit_busy = lane_flags | {2{clear_left != 0}};

  // the selector clears its bucket table after reset in the same way
  assign bucket_busy = clear_left != 0;
  assign generation  = lane_counts;

  initial begin
    lane_flags   = '0;
    lane_counts  = 16'h0503;
    lane0_wait   = 0;
    lane0_busy   = 0;
    lane1_wait   = 0;
    lane1_busy   = 0;
  end

  always @(posedge clk) begin
    if (commit_req) begin
      lane0_wait = 2;
    end else if (lane0_wait > 0) begin
      lane0_wait = lane0_wait - 1;
      if (lane0_wait == 0) begin
        lane_flags[0] <= 1'b1;
        lane0_busy = 3;
      end
    end else if (lane0_busy > 0) begin
      lane0_busy = lane0_busy - 1;
      if (lane0_busy == 0) begin
        lane_flags[0]    <= 1'b0;
        lane_counts[7:0] <= lane_counts[7:0] + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (commit_req) begin
      lane1_wait = 3;
    end else if (lane1_wait > 0) begin
      lane1_wait = lane1_wait - 1;
      if (lane1_wait == 0) begin
        lane_flags[1] <= 1'b1;
        lane1_busy = 220;
      end
    end else if (lane1_busy > 0) begin
      lane1_busy = lane1_busy - 1;
      if (lane1_busy == 0) begin
        lane_flags[1]     <= 1'b0;
        lane_counts[15:8] <= lane_counts[15:8] + 8'd1;
        busy_fall = cycle;
      end
    end
  end

  // trace read-back stream, word w of record r reads as {r, w}
  logic [24:0] trace_word_index = '0;
  int          trace_gap = 0;

  always @(posedge clk) begin
    if (trace_read_index_load) begin
      trace_word_index = {trace_read_index, 2'b00};
      trace_read_valid <= 1'b0;
      trace_gap = 6;
    end else if (trace_read_valid && trace_read_ready) begin
      trace_word_index = trace_word_index + 25'd1;
      trace_read_valid <= 1'b0;
      trace_gap = 1 + $urandom % 3;
    end else if (trace_gap > 0) begin
      trace_gap--;
      if (trace_gap == 0) begin
        trace_read_valid <= 1'b1;
        trace_read_data  <= {7'h5A, trace_word_index};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  // Ports run at line rate, frames of 64 to 1996 bytes, with error events
  // at the highest rate each pre-counter is sized for. The reference counts
  // a pulse at the edge where the device takes it.
  longint      reference [COUNTERS];
  bit          events_on = 1'b0;
  int          rx_next [PORTS];
  int          tx_next [PORTS];
  int          event_next [COUNTERS];

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      reference[c]  = 0;
      event_next[c] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      rx_next[p] = 0;
      tx_next[p] = 0;
    end
  end

  function automatic int frame_cycles(int length);
    // wire time of the frame with preamble, FCS and gap, in 55 MHz cycles
    return ((length + 24) * 55 + 124) / 125;
  endfunction

  function automatic int event_spacing(int index);
    int event_index;
    event_index = index % PORT_COUNTERS;
    if (index >= CNT_GLOBAL) return 1;
    if (event_index == CNT_TX_DROP_FULL || event_index == CNT_TX_DROP_RST) return 4;
    return 6;
  endfunction

  always @(posedge clk) begin
    logic [COUNTERS-1:0]    pulses;
    logic [PORTS-1:0][10:0] rx_bytes;
    logic [PORTS-1:0][10:0] tx_bytes;
    int                     length;
    for (int c = 0; c < COUNTERS; c++) begin
      if (count_inc[c]) begin
        if (c < CNT_GLOBAL && c % PORT_COUNTERS == CNT_RX_BYTES)
          reference[c] += rx_byte_count[c / PORT_COUNTERS];
        else if (c < CNT_GLOBAL && c % PORT_COUNTERS == CNT_TX_BYTES)
          reference[c] += tx_byte_count[c / PORT_COUNTERS];
        else
          reference[c] += 1;
      end
    end
    pulses   = '0;
    rx_bytes = '0;
    tx_bytes = '0;
    if (events_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_next[p] == 0) begin
          length = ($urandom % 2 == 0) ? 60 : 60 + $urandom % 1937;
          pulses[PORT_COUNTERS*p + CNT_RX_FRAMES] = 1'b1;
          pulses[PORT_COUNTERS*p + CNT_RX_BYTES]  = 1'b1;
          rx_bytes[p] = 11'(length);
          rx_next[p]  = frame_cycles(length);
        end else begin
          rx_next[p]--;
        end
        if (tx_next[p] == 0) begin
          length = ($urandom % 2 == 0) ? 1996 : 60 + $urandom % 1937;
          pulses[PORT_COUNTERS*p + CNT_TX_FRAMES] = 1'b1;
          pulses[PORT_COUNTERS*p + CNT_TX_BYTES]  = 1'b1;
          tx_bytes[p] = 11'(length);
          tx_next[p]  = frame_cycles(length);
        end else begin
          tx_next[p]--;
        end
      end
      for (int c = 0; c < COUNTERS; c++) begin
        int event_index;
        event_index = c % PORT_COUNTERS;
        if (c < CNT_GLOBAL && (event_index == CNT_RX_FRAMES || event_index == CNT_RX_BYTES ||
                               event_index == CNT_TX_FRAMES || event_index == CNT_TX_BYTES ||
                               event_index > CNT_LINK_DOWN))
          continue;
        if (c > CNT_EGRESS_ERROR) continue;
        if (event_next[c] > 0) event_next[c]--;
        else if ($urandom % 4 != 0) begin
          pulses[c] = 1'b1;
          event_next[c] = event_spacing(c) - 1;
        end
      end
    end
    count_inc     <= pulses;
    rx_byte_count <= rx_bytes;
    tx_byte_count <= tx_bytes;
  end

  // A value read back lies between the reference when the request was
  // queued and the reference when it returned.
  task automatic read_counter(input int index, output logic [63:0] value, output longint low,
                              output longint high);
    logic [31:0] lo_word, hi_word;
    logic [7:0]  status;
    low = reference[index];
    put_header(8'h02, 24'h002000 + 24'(2 * index), 2);
    get_header(8'h02, status);
    get_word(lo_word);
    get_word(hi_word);
    high  = reference[index];
    value = {hi_word, lo_word};
    check(status == 8'h00, $sformatf("counter %0d status %02h", index, status));
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  logic [31:0] value;
  logic [7:0]  status;
  logic [63:0] counter_value;
  longint      low, high;
  longint      commit_time, write_time;

  task automatic test_reset_values;
    expect_read(24'h000000, 32'h4E504231, 8'h00);
    expect_read(24'h000001, {24'd0, 4'd2, 4'(STAGE_COUNT)}, 8'h00);
    expect_read(24'h000002, 32'h00000000, 8'h00);
    expect_read(24'h000003, {16'd0, generation}, 8'h00);
    expect_read(24'h000004, 32'h00000000, 8'h00);
    expect_read(24'h000005, 32'h000000FF, 8'h00);
    expect_read(24'h000006, 32'h00013CA5, 8'h00);
    expect_read(24'h000007, 32'h00000081, 8'h00);
    expect_read(24'h000008, 32'h00000000, 8'h00);
    expect_read(24'h000009, 32'h01230456, 8'h00);
    expect_read(24'h00000A, 32'h00000000, 8'h00);
    expect_read(24'h00000B, 32'h00000000, 8'h00);
    expect_read(24'h00000C, 32'd100, 8'h00);
    expect_read(24'h00000E, 32'h00000000, 8'h00);
    expect_read(24'h00000F, 32'h00009AE4, 8'h00);
    expect_read(24'h000010, 32'h00000000, 8'h00);
    expect_read(24'h000011, 32'h00000000, 8'h00);
    expect_read(24'h000012, 32'h00400000, 8'h00);
    expect_read(24'h000013, 32'h002BCDEF, 8'h00);
    expect_read(24'h000014, 32'h00001551, 8'h00);
    expect_read(24'h000015, 32'h00000000, 8'h00);
    check(port_mode == 8'h00 && health == 8'hFF && rejoin_us == 16'd100 &&
          domain_reset == '0 && shadow_window == '0 && shadow_parse_config == '0 &&
          trace_control == '0 && trace_base == '0 && trace_limit == 23'h400000 &&
          trace_read_index == '0, "output reset values");
  endtask

  task automatic test_read_write;
    // read and write, unlisted bits read as zero
    write_word(24'h000004, 32'hFFFF_FF5A, 8'h00);
    expect_read(24'h000004, 32'h0000005A, 8'h00);
    check(port_mode == 8'h5A, "PORT_MODE output");
    write_word(24'h000005, 32'hFFFF_FF0F, 8'h00);
    expect_read(24'h000005, 32'h0000000F, 8'h00);
    check(health == 8'h0F, "HEALTH output");
    write_word(24'h00000A, 32'hFFFF_F321, 8'h00);
    expect_read(24'h00000A, 32'h00000321, 8'h00);
    check(shadow_parse_config == 12'h321, "PARSE_CONFIG output");
    write_word(24'h00000B, 32'hFFFF_FE81, 8'h00);
    expect_read(24'h00000B, 32'h00000281, 8'h00);
    check(domain_reset == 10'h281, "DOMAIN_RESET output");
    write_word(24'h00000C, 32'hFFFF_1234, 8'h00);
    expect_read(24'h00000C, 32'h00001234, 8'h00);
    check(rejoin_us == 16'h1234, "REJOIN_US output");
    write_word(24'h000010, 32'hFFFF_FFFF, 8'h00);
    expect_read(24'h000010, 32'h00000003, 8'h00);
    check(trace_control == 2'b11, "TRACE_CONTROL output");
    write_word(24'h000011, 32'hFFFF_FFFF, 8'h00);
    expect_read(24'h000011, 32'h003FFFFF, 8'h00);
    check(trace_base == 22'h3FFFFF, "TRACE_BASE output");
    write_word(24'h000012, 32'hFFFF_FFFF, 8'h00);
    expect_read(24'h000012, 32'h007FFFFF, 8'h00);
    check(trace_limit == 23'h7FFFFF, "TRACE_LIMIT output");

    // window saturates at WINDOW_MAX
    write_word(24'h000008, 32'd100, 8'h00);
    expect_read(24'h000008, 32'd100, 8'h00);
    write_word(24'h000008, 32'd3437, 8'h00);
    expect_read(24'h000008, 32'd3437, 8'h00);
    write_word(24'h000008, 32'd3438, 8'h00);
    expect_read(24'h000008, 32'd3437, 8'h00);
    write_word(24'h000008, 32'hFFFF_0005, 8'h00);
    expect_read(24'h000008, 32'd3437, 8'h00);
    check(shadow_window == 12'd3437, "WINDOW output");
    write_word(24'h000008, 32'd500, 8'h00);

    // read-only registers ignore writes
    write_word(24'h000000, 32'h0, 8'h00);
    expect_read(24'h000000, 32'h4E504231, 8'h00);
    write_word(24'h000013, 32'h0, 8'h00);
    expect_read(24'h000013, 32'h002BCDEF, 8'h00);

    // time snapshot
    put_header(8'h02, 24'h00000D, 2);
    low = longint'(timestamp);
    get_header(8'h02, status);
    get_word(value);
    counter_value[31:0] = value;
    get_word(value);
    counter_value[63:32] = value;
    check(longint'(counter_value) >= low && longint'(counter_value) <= longint'(timestamp),
          $sformatf("TIME %0d outside %0d..%0d", counter_value, low, timestamp));
  endtask

  task automatic test_opcodes;
    logic [31:0] data [256];
    // 256-word incrementing write and read of the bucket table
    put_header(8'h01, 24'h001100, 256);
    for (int i = 0; i < 256; i++) begin
      data[i] = $urandom;
      put_word(data[i]);
    end
    get_header(8'h01, status);
    check(status == 8'h00, "256-word write status");
    put_header(8'h02, 24'h001100, 256);
    get_header(8'h02, status);
    check(status == 8'h00, "256-word read status");
    for (int i = 0; i < 256; i++) begin
      get_word(value);
      check(value == {8'd0, data[i][23:0]}, $sformatf("bucket %0d = %08h", i, value));
    end

    // descriptors, incrementing over two protocols skips word 7 only in reads
    put_header(8'h01, 24'h000120, 7);
    for (int i = 0; i < 7; i++) put_word(32'hD000_0000 + i);
    get_header(8'h01, status);
    check(status == 8'h00, "descriptor write status");
    put_header(8'h02, 24'h000120, 7);
    get_header(8'h02, status);
    check(status == 8'h00, "descriptor read status");
    for (int i = 0; i < 7; i++) begin
      get_word(value);
      check(value == 32'hD000_0000 + i, $sformatf("descriptor word %0d = %08h", i, value));
    end

    // write fixed repeats one address, the last word stays
    put_header(8'h03, 24'h001005, 3);
    put_word(32'h111111); put_word(32'h222222); put_word(32'h333333);
    get_header(8'h03, status);
    check(status == 8'h00, "write fixed status");
    check(bucket_table[5] == 24'h333333 && bucket_table[6] != 24'h222222, "write fixed target");
    expect_read(24'h001005, 32'h00333333, 8'h00);

    // read fixed on the trace data port steps through the records
    write_word(24'h000015, 32'h0000_0123, 8'h00);
    check(trace_read_index == 23'h123, "TRACE_READ_INDEX output");
    expect_read(24'h000015, 32'h00000123, 8'h00);
    put_header(8'h04, 24'h000016, 8);
    get_header(8'h04, status);
    check(status == 8'h00, "read fixed status");
    for (int i = 0; i < 8; i++) begin
      get_word(value);
      check(value == {7'h5A, 23'h123 + 23'(i / 4), 2'(i % 4)},
            $sformatf("trace word %0d = %08h", i, value));
    end

    // one word with every opcode
    put_header(8'h03, 24'h000004, 1);
    put_word(32'h33);
    get_header(8'h03, status);
    put_header(8'h04, 24'h000004, 1);
    get_header(8'h04, status);
    get_word(value);
    check(status == 8'h00 && value == 32'h33, "one word fixed");
  endtask

  task automatic test_errors;
    // back-to-back requests, errors among them, queued before any response
    put(8'h00);
    put(8'h05);
    put_header(8'h02, 24'h000000, 1);
    put(8'hFF);
    put_header(8'h01, 24'h000017, 1);
    put_word(32'h1234);
    put_header(8'h02, 24'h000017, 2);
    put_header(8'h02, 24'h000107, 1);
    put_header(8'h02, 24'h0017FE, 4);
    put_header(8'h02, 24'h00211F, 2);
    put_header(8'h01, 24'h800000, 2);
    put_word(32'h1); put_word(32'h2);
    put_header(8'h02, 24'h000000, 1);

    get_header(8'h00, status);
    check(status == 8'h01, "opcode 00 answers 01");
    get_header(8'h05, status);
    check(status == 8'h01, "opcode 05 answers 01");
    get_header(8'h02, status);
    get_word(value);
    check(status == 8'h00 && value == 32'h4E504231, "read after unknown opcodes");
    get_header(8'hFF, status);
    check(status == 8'h01, "opcode FF answers 01");
    get_header(8'h01, status);
    check(status == 8'h02, "write to unmapped 000017");
    get_header(8'h02, status);
    get_word(value);
    check(status == 8'h02 && value == 0, "read unmapped 000017");
    get_word(value);
    check(value == 0, "read unmapped 000018");
    get_header(8'h02, status);
    get_word(value);
    check(status == 8'h02 && value == 0, "descriptor word 7 unmapped");
    get_header(8'h02, status);
    check(status == 8'h02, "bucket range past the table");
    get_word(value);
    check(value == {8'd0, bucket_table[2046]}, "bucket 2046 in a failed range");
    get_word(value);
    check(value == {8'd0, bucket_table[2047]}, "bucket 2047 in a failed range");
    get_word(value);
    check(value == 0, "001800 reads zero");
    get_word(value);
    check(value == 0, "001801 reads zero");
    get_header(8'h02, status);
    check(status == 8'h02, "counter range past the end");
    get_word(value);
    get_word(value);
    check(value == 0, "002120 reads zero");
    get_header(8'h01, status);
    check(status == 8'h02, "write far out");
    get_header(8'h02, status);
    get_word(value);
    check(status == 8'h00 && value == 32'h4E504231, "read after the errors");

    // SDRAM domain in reset
    sdram_in_reset = 1'b1;
    expect_read(24'h000016, 32'h0, 8'h03);
    write_word(24'h000016, 32'h0, 8'h03);
    put_header(8'h02, 24'h000015, 3);
    get_header(8'h02, status);
    check(status == 8'h03, "first error of a range is the reset");
    get_word(value);
    check(value == 32'h00000123, "TRACE_READ_INDEX in a failed range");
    get_word(value);
    check(value == 0, "TRACE_READ_DATA in reset reads zero");
    get_word(value);
    check(value == 0, "unmapped after it");
    expect_read(24'h000015, 32'h00000123, 8'h00);
    sdram_in_reset = 1'b0;
    put_header(8'h04, 24'h000016, 1);
    get_header(8'h04, status);
    get_word(value);
    check(status == 8'h00 && value == {7'h5A, 23'h125, 2'd0}, "no word popped while in reset");
  endtask

  task automatic test_commit;
    int writes_before;
    // commit, then a shadow write right behind it
    check(commits_seen == 0, "no commit before the test");
    put_header(8'h01, 24'h000002, 1);
    put_word(32'h1);
    put_header(8'h01, 24'h000140, 1);
    put_word(32'hCAFE_0001);
    put_header(8'h01, 24'h000004, 1);
    put_word(32'h0000_0077);
    writes_before = shadow_writes;
    get_header(8'h01, status);
    check(status == 8'h00, "COMMIT write status");
    commit_time = cycle;
    check(busy_fall == 0, "COMMIT answered before the copy ends");
    get_header(8'h01, status);
    write_time = cycle;
    check(status == 8'h00, "held shadow write status");
    check(busy_fall != 0 && write_time > busy_fall,
          $sformatf("shadow write answered at %0d, busy fell at %0d", write_time, busy_fall));
    check(last_shadow_write > busy_fall && shadow_writes == writes_before + 1,
          "shadow write reached the lanes after the copy");
    check(shadow_table[7'h40] == 32'hCAFE_0001, "held shadow write data");
    get_header(8'h01, status);
    check(port_mode == 8'h77, "write behind the held one");
    expect_read(24'h000002, 32'h0, 8'h00);

    // second commit waits out the 50 us hold-off, WINDOW held meanwhile
    write_word(24'h000002, 32'h1, 8'h00);
    expect_read(24'h000002, 32'h1, 8'h00);
    check(commits_seen == 2 && commit_times[1] - commit_times[0] >= 2750,
          $sformatf("commit spacing %0d cycles", commit_times[1] - commit_times[0]));
    busy_fall = 0;
    write_word(24'h000008, 32'd1000, 8'h00);
    check(busy_fall != 0 && shadow_window == 12'd1000, "WINDOW held until the copy ends");
    write_word(24'h000002, 32'h0, 8'h00);
    check(commits_seen == 2, "COMMIT write of zero commits nothing");
  endtask

  task automatic test_counters;
    int          index;
    logic [63:0] values [COUNTERS];
    // reads racing the flush under full-rate events from every source
    stall_links = 1'b1;
    events_on   = 1'b1;
    repeat (300) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
      index = (i < 144) ? i : $urandom % COUNTERS;
      read_counter(index, counter_value, low, high);
      check(longint'(counter_value) >= low && longint'(counter_value) <= high,
            $sformatf("counter %0d = %0d outside %0d..%0d", index, counter_value, low, high));
    end

    // back-to-back reads of one counter, never falling
    put_header(8'h04, 24'h002000 + 24'(2 * CNT_COPIES), 64);
    get_header(8'h04, status);
    low = 0;
    for (int i = 0; i < 64; i++) begin
      get_word(value);
      check(longint'(value) >= low, "fixed read of a counter falls");
      low = longint'(value);
    end

    // exact after the events stop
    events_on = 1'b0;
    repeat (10) @(posedge clk);
    put_header(8'h02, 24'h002000, 256);
    put_header(8'h02, 24'h002100, 32);
    get_header(8'h02, status);
    for (int c = 0; c < 128; c++) begin
      get_word(value);
      values[c][31:0] = value;
      get_word(value);
      values[c][63:32] = value;
    end
    get_header(8'h02, status);
    for (int c = 128; c < COUNTERS; c++) begin
      get_word(value);
      values[c][31:0] = value;
      get_word(value);
      values[c][63:32] = value;
    end
    for (int c = 0; c < COUNTERS; c++)
      check(longint'(values[c]) == reference[c],
            $sformatf("counter %0d = %0d, reference %0d", c, values[c], reference[c]));
    stall_links = 1'b0;
  endtask

  // A RAM word is moved to just under 2^32 away from the scan, keeping its
  // low 12 bits, then events carry it over and the snapshot must keep both
  // halves together.
  task automatic test_carry;
    int          index;
    logic [63:0] offset;
    index = PORT_COUNTERS * 3 + CNT_RX_BYTES;
    wait (dut.u_stats.scan_index == 8'(index + 20));
    @(negedge clk);
    offset = 64'h1_0000_0000 - {dut.u_stats.u_counters.mem[index][63:12], 12'h000} - 64'h1000;
    dut.u_stats.u_counters.mem[index] = dut.u_stats.u_counters.mem[index] + offset;
    reference[index] += longint'(offset);
    read_counter(index, counter_value, low, high);
    check(longint'(counter_value) == reference[index], "counter before the carry");
    events_on = 1'b1;
    repeat (3000) @(posedge clk);
    events_on = 1'b0;
    repeat (10) @(posedge clk);
    read_counter(index, counter_value, low, high);
    check(counter_value[63:32] == 32'd1, $sformatf("carry into the high word, %016h", counter_value));
    check(longint'(counter_value) == reference[index],
          $sformatf("counter after the carry %016h, reference %016h", counter_value, reference[index]));
  endtask

  task automatic test_link_reset;
    // a request cut by a link reset is dropped, and the next one works
    put(8'h01); put(8'h00); put(8'h00);
    repeat (20) @(posedge clk);
    check(request_head == request_tail, "partial request taken");
    link_reset = 1'b1;
    repeat (3) @(posedge clk);
    check(!req_ready, "no request taken during link reset");
    link_reset = 1'b0;
    expect_read(24'h000000, 32'h4E504231, 8'h00);
    check(port_mode == 8'h33 || port_mode == 8'h77, "cut write changed nothing");
  endtask

  initial begin
    $display("tb_host: host built with %0d header stages", STAGE_COUNT);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // first access in the cycle the reset ends
    test_reset_values();
    test_read_write();
    test_opcodes();
    test_errors();
    test_commit();
    test_link_reset();
    test_counters();
    test_carry();

    // reset in mid-request, then the first access after it
    put_header(8'h01, 24'h000004, 2);
    put_word(32'h11);
    repeat (12) @(posedge clk);
    rst_n = 1'b0;
    request_head = request_tail;
    response_head = response_tail;
    repeat (2) @(posedge clk);
    check(!req_ready && !resp_valid && !commit_req && !shadow_wr_en && !bucket_wr_en &&
          !trace_read_ready && !trace_read_index_load, "outputs idle in reset");
    rst_n = 1'b1;
    expect_read(24'h000004, 32'h0, 8'h00);
    expect_read(24'h002000 + 24'(2 * CNT_COPIES), 32'h0, 8'h00);

    // shadow write during the table clear after reset
    check(clear_left > 0, "table clear still running for the held write");
    begin
      int writes_before;
      writes_before = shadow_writes;
      put_header(8'h01, 24'h000141, 1);
      put_word(32'hBEEF_0002);
      get_header(8'h01, status);
      write_time = cycle;
      check(status == 8'h00, "shadow write in the clear, status");
      check(clear_end != 0 && write_time > clear_end,
            $sformatf("shadow write answered at %0d, clear ended at %0d", write_time, clear_end));
      check(shadow_writes == writes_before + 1 && clear_end != 0 && last_shadow_write > clear_end,
            "shadow write reached the lanes after the clear");
      check(shadow_table[7'h41] == 32'hBEEF_0002, "shadow write in the clear landed");
    end

    // bucket write as the first request after another reset
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    check(clear_left > 0, "bucket clear still running for the held write");
    write_word(24'h001123, 32'h00ABCDEF, 8'h00);
    check(clear_end != 0 && last_bucket_write > clear_end,
          $sformatf("bucket write in the clear reached the table at %0d, clear ended at %0d",
                    last_bucket_write, clear_end));
    check(bucket_table[11'h123] == 24'hABCDEF, "bucket write in the clear landed");

    // COMMIT as the first request after another reset
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    write_word(24'h000002, 32'h1, 8'h00);
    check(clear_end != 0 && last_commit > clear_end,
          $sformatf("COMMIT in the clear accepted at %0d, clear ended at %0d", last_commit, clear_end));

    $display("tb_host: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_host failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $display("tb_host: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host: watchdog");
  end

endmodule
