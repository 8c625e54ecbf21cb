// ============================================================================
// tb_async_fifo.sv : async FIFO stalls, resets, ordering, rate and latency
// ============================================================================

`timescale 1ns/1ps

module async_fifo_bench #(
  parameter int READ_LATENCY = 1
) (
  output int passed,
  output int failed,
  output bit done
);

  localparam int WIDTH = 16;
  localparam int DEPTH = 16;
  localparam int AW    = 4;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_arst_n = 1'b0;
  logic             rd_arst_n = 1'b0;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic [AW:0]      wr_level;
  logic             wr_in_reset;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_valid;
  logic             rd_in_reset;

  npb_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READ_LATENCY(READ_LATENCY)) dut (
    .wr_clk, .wr_arst_n, .wr_en, .wr_data, .wr_full, .wr_level, .wr_in_reset,
    .rd_clk, .rd_arst_n, .rd_en, .rd_data, .rd_valid, .rd_in_reset
  );

  always #5.0  wr_clk = !wr_clk;
  always #7.3  rd_clk = !rd_clk;

  initial begin
    passed = 0;
    failed = 0;
    done   = 1'b0;
  end

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t latency %0d: %s", $time, READ_LATENCY, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_value = '0;
  int               write_percent = 60;
  int               read_percent = 50;
  bit               wr_first = 1'b0;
  bit               rd_first = 1'b0;
  int               reads = 0;

  // a reset of either side empties the FIFO at once
  always @(negedge wr_arst_n or negedge rd_arst_n) expected.delete();

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full && !wr_in_reset && wr_arst_n && rd_arst_n) begin
      expected.push_back(wr_data);
      if (wr_first) check(1'b1, "first write after reset accepted");
    end else if (wr_first) begin
      check(1'b0, "first write after reset refused");
    end
  end

  always @(posedge rd_clk) begin
    if (rd_en && rd_valid && rd_arst_n && wr_arst_n) begin
      reads++;
      if (expected.size() == 0) check(1'b0, "read with nothing written");
      else check(rd_data == expected.pop_front(), "read data order");
    end
  end

  // pointers: the distance is never negative or above DEPTH
  always @(posedge rd_clk) begin
    if (!wr_in_reset && !rd_in_reset) begin
      logic [AW:0] distance;
      distance = dut.wr_bin - dut.rd_bin;
      check(distance <= (AW+1)'(DEPTH), "pointer distance");
      check(wr_level <= (AW+1)'(DEPTH), "write level");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic wr_in_reset_last = 1'b1;
  logic rd_in_reset_last = 1'b1;
  bit   write_once = 1'b0;

  always @(negedge wr_clk) begin
    wr_first         = wr_in_reset_last && !wr_in_reset;
    wr_in_reset_last = wr_in_reset;
    wr_en            = wr_first || write_once || ($urandom_range(99) < write_percent);
    write_once       = 1'b0;
    if (wr_en && !wr_full && !wr_in_reset) next_value = next_value + 1'b1;
    wr_data = next_value;
  end

  always @(negedge rd_clk) begin
    rd_first         = rd_in_reset_last && !rd_in_reset;
    rd_in_reset_last = rd_in_reset;
    rd_en            = rd_first || ($urandom_range(99) < read_percent);
  end

  task automatic reset_side(input bit write_side, input int cycles);
    if (write_side) begin
      @(negedge wr_clk); #1 wr_arst_n = 1'b0;
      repeat (cycles) @(negedge wr_clk);
      #1 wr_arst_n = 1'b1;
    end else begin
      @(negedge rd_clk); #1 rd_arst_n = 1'b0;
      repeat (cycles) @(negedge rd_clk);
      #1 rd_arst_n = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Rate and latency at the ports
  // --------------------------------------------------------------------------
  // A word shows at the third read edge after its write at latency 1 (two
  // synchronizer stages, then the read). Latency 2 adds the registered empty
  // flag and the second read register, so five (specification sections 2.1,
  // 11.2 and 13).
  localparam int WRITE_TO_VALID = (READ_LATENCY == 2) ? 5 : 3;
  localparam int POP_SPACING    = (READ_LATENCY == 2) ? 3 : 1;
  localparam int RATE_WINDOW    = 450;

  int rd_edges = 0;
  int write_edge = -1;
  int latency_seen = -1;
  int last_pop_edge = -1;
  bit measuring = 1'b0;
  int window_pops = 0;
  int spacing_wrong = 0;

  always @(posedge rd_clk) begin
    rd_edges++;
    if (measuring && rd_en && rd_valid) begin
      window_pops++;
      if (last_pop_edge >= 0 && rd_edges - last_pop_edge != POP_SPACING) spacing_wrong++;
      last_pop_edge = rd_edges;
    end
  end

  always @(posedge wr_clk)
    if (write_edge < 0 && wr_en && !wr_full && !wr_in_reset && wr_arst_n && rd_arst_n) write_edge = rd_edges;

  always @(negedge rd_clk)
    if (write_edge >= 0 && latency_seen < 0 && rd_valid) latency_seen = rd_edges - write_edge;

  task automatic latency_probe(input int number);
    write_edge   = -1;
    latency_seen = -1;
    write_once   = 1'b1;
    repeat (4 * WRITE_TO_VALID) @(posedge rd_clk);
    check(latency_seen == WRITE_TO_VALID,
          $sformatf("write %0d shown at read edge %0d, expected %0d", number, latency_seen, WRITE_TO_VALID));
    repeat ($urandom_range(5, 1)) @(posedge wr_clk);
  endtask

  int write_resets = 0;
  int read_resets  = 0;

  initial begin
    #40 wr_arst_n = 1'b1;
    #13 rd_arst_n = 1'b1;

    for (int phase = 0; phase < 24; phase++) begin
      // stall mix: writer fast, reader fast, both bursty
      case (phase % 4)
        0: begin write_percent = 90; read_percent = 20; end
        1: begin write_percent = 20; read_percent = 90; end
        2: begin write_percent = 50; read_percent = 50; end
        default: begin write_percent = 100; read_percent = 100; end
      endcase
      repeat ($urandom_range(300, 80)) @(posedge wr_clk);
      if (phase % 3 == 1) begin
        reset_side(1'b1, $urandom_range(6, 1));
        write_resets++;
      end else if (phase % 3 == 2) begin
        reset_side(1'b0, $urandom_range(6, 1));
        read_resets++;
      end
    end

    // drain
    write_percent = 0;
    read_percent  = 100;
    repeat (200) @(posedge rd_clk);
    check(expected.size() == 0, "FIFO drained");
    check(reads > (READ_LATENCY == 2 ? 500 : 1000), $sformatf("enough reads (%0d)", reads));
    check(write_resets == 8 && read_resets == 8, "both sides were reset");

    // write to rd_valid, one word at a time into an empty FIFO
    check(!rd_valid, "nothing shown before the latency probes");
    for (int probe = 0; probe < 16; probe++) latency_probe(probe);

    // words always waiting and every word popped at once
    write_percent = 100;
    repeat (60) @(posedge rd_clk);
    @(negedge rd_clk);
    window_pops   = 0;
    last_pop_edge = -1;
    measuring     = 1'b1;
    repeat (RATE_WINDOW) @(negedge rd_clk);
    measuring = 1'b0;
    check(window_pops == RATE_WINDOW / POP_SPACING,
          $sformatf("%0d words in %0d read cycles, expected %0d", window_pops, RATE_WINDOW,
                    RATE_WINDOW / POP_SPACING));
    check(spacing_wrong == 0, $sformatf("%0d pops not %0d read cycles apart", spacing_wrong, POP_SPACING));

    write_percent = 0;
    repeat (150) @(posedge rd_clk);
    check(expected.size() == 0, "FIFO drained after the rate burst");
    done = 1'b1;
  end

endmodule

// both read latencies side by side
module tb_async_fifo;

  int passed [2];
  int failed [2];
  bit done [2];

  async_fifo_bench #(.READ_LATENCY(1)) u_latency1 (.passed(passed[0]), .failed(failed[0]), .done(done[0]));
  async_fifo_bench #(.READ_LATENCY(2)) u_latency2 (.passed(passed[1]), .failed(failed[1]), .done(done[1]));

  initial begin
    wait (done[0] && done[1]);
    $display("tb_async_fifo: %0d passed, %0d failed", passed[0] + passed[1], failed[0] + failed[1]);
    if (failed[0] + failed[1] > 0) $fatal(1, "tb_async_fifo failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("tb_async_fifo: %0d passed, %0d failed", passed[0] + passed[1], failed[0] + failed[1] + 1);
    $fatal(1, "tb_async_fifo timed out");
  end

endmodule
