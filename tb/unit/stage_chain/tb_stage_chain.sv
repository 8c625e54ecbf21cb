// ============================================================================
// tb_stage_chain.sv : header stages handing their beats on early, in lockstep
// with stages that hand them on whole
// ============================================================================
// Two chains of STAGES header stages take the same beats and table writes.
// In the reference chain every stage hands its beat on whole at tap 7 and
// every later stage delays it by LAG + 1 cycles. In the chain under test
// every stage but the last hands info, marks and data on at tap 2 and the
// chain at tap 7, and every later stage delays the beat HAND_LEAD cycles
// longer, as the lane builds it. The two last stages must agree on every
// beat in every cycle, every stage must hand on the same chain in the same
// cycle, and each early beat must equal the reference beat HAND_LEAD cycles
// later. LEAD_UNDER_TEST is the delay's lead in the chain under test; any
// value other than HAND_LEAD must fail.

module tb_stage_chain
  import npb_pkg::*;
  import npb_lane_pkg::*;
#(
  parameter int STAGES          = 4,
  parameter int FRAMES          = 3000,
  parameter int SEED            = 1,
  parameter int LEAD_UNDER_TEST = HAND_LEAD
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #9 clk = ~clk;

  logic          table_wr_en = 1'b0;
  logic [3:0]    table_wr_addr = '0;
  stage_entry_t  table_wr_data = '0;
  parse_config_t config_active = '0;
  beat_t         feed = '0;

  beat_t [STAGES:0] ref_beat, dut_beat;
  logic  [STAGES:0] ref_take, dut_take;

  assign ref_beat[0] = feed;
  assign dut_beat[0] = feed;
  assign ref_take[0] = 1'b0;
  assign dut_take[0] = 1'b0;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    npb_lane_stage #(.LAG(k == 0 ? 0 : 4)) u_ref (
      .clk, .rst_n, .table_wr_en, .table_wr_addr, .table_wr_data, .config_active,
      .in_beat        (ref_beat[k]),
      .in_chain_take  (ref_beat[k].info.valid && !ref_beat[k].info.sof),
      .out_beat       (ref_beat[k+1]),
      .out_chain_take (ref_take[k+1])
    );

    npb_lane_stage #(
      .LAG        (k == 0 ? 0 : 4),
      .LEAD       (k == 0 ? 0 : LEAD_UNDER_TEST),
      .HAND_EARLY (k < STAGES - 1)
    ) u_dut (
      .clk, .rst_n, .table_wr_en, .table_wr_addr, .table_wr_data, .config_active,
      .in_beat        (dut_beat[k]),
      .in_chain_take  (dut_take[k]),
      .out_beat       (dut_beat[k+1]),
      .out_chain_take (dut_take[k+1])
    );
  end

  // --------------------------------------------------------------------------
  // Random tables and frames
  // --------------------------------------------------------------------------
  // Bytes come from a small alphabet, so that next fields often match an
  // onward value and walks reach the later stages.
  function automatic logic [7:0] small_byte();
    return 8'($urandom_range(0, 3));
  endfunction

  function automatic logic [4:0] random_code();
    case ($urandom_range(0, 9))
      0:       return NEXT_TERMINAL;
      1:       return NEXT_NONE;
      2:       return NEXT_IP_BY_VERSION;
      default: return 5'($urandom_range(0, 15));
    endcase
  endfunction

  function automatic stage_entry_t random_entry();
    stage_entry_t e;
    e = '0;
    e.is_network         = 1'($urandom_range(0, 1));
    e.is_transport       = 1'($urandom_range(0, 1));
    e.parse.len_rule     = len_rule_t'($urandom_range(0, 3));
    e.parse.len_base     = 8'($urandom_range(0, 24));
    e.parse.len_offset   = 5'($urandom_range(0, 31));
    e.parse.len_mask     = 8'($urandom);
    e.parse.len_rshift   = 3'($urandom_range(0, 7));
    e.parse.len_lshift   = 3'($urandom_range(0, 3));
    e.parse.next_from_end = 1'($urandom_range(0, 1));
    e.parse.next_offset  = 6'($urandom_range(0, 63));
    e.parse.next_wide    = 1'($urandom_range(0, 1));
    e.parse.next_mask    = $urandom_range(0, 1) ? 8'h03 : 8'($urandom);
    e.parse.onward0.value = {small_byte(), small_byte()};
    e.parse.onward1.value = {small_byte(), small_byte()};
    e.parse.onward2.value = {small_byte(), small_byte()};
    e.parse.onward3.value = {small_byte(), small_byte()};
    e.parse.onward0.next = random_code();
    e.parse.onward1.next = random_code();
    e.parse.onward2.next = random_code();
    e.parse.onward3.next = random_code();
    e.parse.default_next = random_code();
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

  function automatic logic [127:0] small_bytes();
    logic [127:0] d;
    for (int i = 0; i < 16; i++) d[8*i +: 8] = small_byte();
    return d;
  endfunction

  task automatic send_frame(input int length);
    int beats;
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      feed = '0;
      feed.info.valid    = 1'b1;
      feed.info.sof      = b == 0;
      feed.info.eof      = b == beats - 1;
      feed.info.index    = 7'(b);
      feed.info.length   = 11'(length);
      feed.chain.decided = 1'b1;
      feed.chain.code    = {1'b0, config_active.first_protocol};
      feed.data          = small_bytes();
    end
    // three idle cycles or more between frames, as the aggregator gives
    for (int g = $urandom_range(3, 6); g > 0; g--) begin
      @(negedge clk);
      feed = '0;
      feed.data = small_bytes();
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison in every cycle
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int deep   = 0;
  int frames_out = 0;
  logic checking = 1'b0;

  typedef struct packed {
    beat_info_t   info;
    marks_t       marks;
    logic [127:0] data;
  } early_t;

  early_t early_q [STAGES][HAND_LEAD];

  always @(posedge clk) begin
    if (checking) begin
      if (dut_beat[STAGES] === ref_beat[STAGES]) passed++;
      else begin
        failed++;
        if (failed <= 10) $display("FAIL %0t: last stage beat differs", $time);
      end
      for (int k = 1; k < STAGES; k++) begin
        if (dut_beat[k].chain === ref_beat[k].chain && dut_take[k] === ref_take[k]) passed++;
        else begin
          failed++;
          if (failed <= 10) $display("FAIL %0t: chain of stage %0d differs", $time, k - 1);
        end
        if (early_q[k][HAND_LEAD-1] === {ref_beat[k].info, ref_beat[k].marks, ref_beat[k].data}) passed++;
        else begin
          failed++;
          if (failed <= 10) $display("FAIL %0t: early beat of stage %0d differs", $time, k - 1);
        end
      end
      if (ref_beat[STAGES].info.valid && ref_beat[STAGES].info.eof) begin
        frames_out++;
        if (ref_beat[STAGES].chain.count >= 4'(STAGES - 1)) deep++;
      end
    end
    for (int k = 1; k < STAGES; k++) begin
      for (int j = HAND_LEAD - 1; j > 0; j--) early_q[k][j] <= early_q[k][j-1];
      early_q[k][0] <= {dut_beat[k].info, dut_beat[k].marks, dut_beat[k].data};
    end
  end

  int seed = SEED;

  initial begin
    void'($urandom(seed));
    config_active = {4'($urandom_range(0, 15)), 4'($urandom_range(0, 15)), 4'($urandom_range(0, 15))};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < 16; p++) write_entry(p, random_entry());
    // the delays are filled and the first compared beats are idle
    repeat (40) @(negedge clk);
    checking = 1'b1;
    for (int f = 0; f < FRAMES; f++) begin
      // now and then one descriptor is rewritten between frames
      if (f % 50 == 49) begin
        repeat (60) @(negedge clk);
        write_entry($urandom_range(0, 15), random_entry());
      end
      send_frame($urandom_range(17, 200));
    end
    repeat (100) @(negedge clk);
    // A run whose walks never reach the last stage compares little, so it
    // fails.
    $display("tb_stage_chain: %0d frames out, %0d walked through every stage", frames_out, deep);
    if (frames_out != FRAMES || deep < FRAMES / 50) begin
      failed++;
      $display("FAIL: too few frames or too few deep walks");
    end
    $display("tb_stage_chain: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_stage_chain failed");
    $finish;
  end

endmodule
