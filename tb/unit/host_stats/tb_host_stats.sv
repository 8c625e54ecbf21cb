// ============================================================================
// tb_host_stats.sv : counter flush against host reads
// ============================================================================

`timescale 1ns / 1ps

module tb_host_stats;
  import npb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #9 clk = !clk;

  initial begin
    #1 rst_n = 1'b0;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0]    count_inc = '0;
  logic [PORTS-1:0][10:0] rx_byte_count = '0;
  logic [PORTS-1:0][10:0] tx_byte_count = '0;
  logic                   read_req = 1'b0;
  logic [7:0]             read_index = '0;
  logic                   read_ack;
  logic [63:0]            read_value;

  npb_host_stats dut (.*);

  // --------------------------------------------------------------------------
  // Events at the highest rate each pre-counter is sized for
  // --------------------------------------------------------------------------
  longint reference [COUNTERS];
  int     rx_next [PORTS];
  int     tx_next [PORTS];
  int     event_next [COUNTERS];
  bit     events_on = 1'b0;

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
    return ((length + 24) * 55 + 124) / 125;
  endfunction

  function automatic bit framed(int index);
    int event_index;
    event_index = index % PORT_COUNTERS;
    return index < CNT_GLOBAL && (event_index == CNT_RX_FRAMES || event_index == CNT_RX_BYTES ||
                                  event_index == CNT_TX_FRAMES || event_index == CNT_TX_BYTES);
  endfunction

  function automatic int spacing(int index);
    int event_index;
    event_index = index % PORT_COUNTERS;
    if (index > CNT_EGRESS_ERROR) return 0;
    if (index >= CNT_GLOBAL) return 1;
    if (event_index > CNT_LINK_DOWN) return 0;
    if (event_index == CNT_TX_DROP_FULL || event_index == CNT_TX_DROP_RST) return 4;
    return 6;
  endfunction

  always @(posedge clk) begin
    logic [COUNTERS-1:0]    pulses;
    logic [PORTS-1:0][10:0] rx_bytes;
    logic [PORTS-1:0][10:0] tx_bytes;
    int                     length;

    // the device takes the pulses now on the wires at this edge
    for (int c = 0; c < COUNTERS; c++)
      if (count_inc[c]) begin
        if (c < CNT_GLOBAL && c % PORT_COUNTERS == CNT_RX_BYTES)
          reference[c] += rx_byte_count[c / PORT_COUNTERS];
        else if (c < CNT_GLOBAL && c % PORT_COUNTERS == CNT_TX_BYTES)
          reference[c] += tx_byte_count[c / PORT_COUNTERS];
        else
          reference[c] += 1;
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
      for (int c = 0; c < COUNTERS; c++)
        if (!framed(c) && spacing(c) > 0) begin
          if (event_next[c] > 0) event_next[c]--;
          else if ($urandom % 4 != 0) begin
            pulses[c]     = 1'b1;
            event_next[c] = spacing(c) - 1;
          end
        end
    end
    count_inc     <= pulses;
    rx_byte_count <= rx_bytes;
    tx_byte_count <= tx_bytes;
  end

  // --------------------------------------------------------------------------
  // Host reads
  // --------------------------------------------------------------------------
  longint last_value [COUNTERS];

  initial for (int c = 0; c < COUNTERS; c++) last_value[c] = 0;

  task automatic host_read(input int index, output logic [63:0] value);
    longint low;
    int     waited;
    @(posedge clk);
    low = reference[index];
    read_req   <= 1'b1;
    read_index <= 8'(index);
    @(posedge clk);
    read_req <= 1'b0;
    waited = 0;
    while (!read_ack && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    value = read_value;
    check(waited < 1000, $sformatf("counter %0d read never answered", index));
    check(!$isunknown(value) && longint'(value) >= low && longint'(value) <= reference[index],
          $sformatf("counter %0d = %0d outside %0d..%0d", index, value, low, reference[index]));
    check(longint'(value) >= last_value[index], $sformatf("counter %0d fell", index));
    last_value[index] = longint'(value);
  endtask

  logic [63:0] value;
  int          index;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // first read right after reset waits for the clearing sweep
    host_read(CNT_COPIES, value);
    check(value == 0, "first read after reset");

    // reads at every offset from the scan slot of their counter
    events_on = 1'b1;
    repeat (500) @(posedge clk);
    for (int round = 0; round < 40; round++) begin
      index = (round % 2 == 0) ? PORT_COUNTERS * (round % 8) + CNT_RX_BYTES : CNT_GLOBAL + round % 15;
      for (int offset = -3; offset <= 4; offset++) begin
        wait (dut.scan_index == 8'(index));
        repeat (offset + 3) @(posedge clk);
        host_read(index, value);
      end
    end

    // back-to-back reads of random counters
    for (int i = 0; i < 2000; i++) host_read($urandom % COUNTERS, value);

    // exact once the events stop
    events_on = 1'b0;
    repeat (5) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++) begin
      host_read(c, value);
      check(longint'(value) == reference[c],
            $sformatf("counter %0d = %0d, reference %0d", c, value, reference[c]));
    end

    $display("tb_host_stats: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_host_stats failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("tb_host_stats: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host_stats: watchdog");
  end

endmodule
