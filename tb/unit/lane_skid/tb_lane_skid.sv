// ============================================================================
// tb_lane_skid.sv : lane register slice handshake, order and reset
// ============================================================================

`timescale 1ns/1ps

module tb_lane_skid;

  // the width of a port word in the lane
  localparam int WIDTH = 131;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  npb_lane_skid #(.WIDTH(WIDTH)) dut (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data
  );

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok === 1'b1) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [159:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    return bits[WIDTH-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] held [$];
  logic [WIDTH-1:0] fresh_word;
  logic [WIDTH-1:0] discard;
  bit               fresh = 1'b0;

  int fill_cycles [3];
  int passed_at_one = 0;
  int refused_at_two = 0;
  int words_taken = 0;
  int words_given = 0;
  int words_reset = 0;
  int resets_held = 0;

  // One clock cycle, entered at a rising edge. The inputs are first driven
  // to the opposite of their values for the cycle, then out_ready alone and
  // then in_valid and in_data are set, and the outputs are sampled after
  // each change. in_ready, out_valid and out_data come from flops, so none
  // of them may move within the cycle.
  task automatic step(input bit valid, input bit ready, output bit taken, output bit given);
    logic [WIDTH-1:0] data;
    logic             ready_seen [3];
    logic             valid_seen [3];
    logic [WIDTH-1:0] data_seen [3];
    int               fill;

    data = random_word();

    #2;
    in_valid  = !valid;
    out_ready = !ready;
    in_data   = ~data;
    #1;
    ready_seen[0] = in_ready;
    valid_seen[0] = out_valid;
    data_seen[0]  = out_data;

    out_ready = ready;
    #1;
    ready_seen[1] = in_ready;
    valid_seen[1] = out_valid;
    data_seen[1]  = out_data;

    in_valid = valid;
    in_data  = data;
    #1;
    ready_seen[2] = in_ready;
    valid_seen[2] = out_valid;
    data_seen[2]  = out_data;

    // outputs steady within the cycle
    check(ready_seen[0] === ready_seen[1] && ready_seen[1] === ready_seen[2],
          $sformatf("in_ready %b %b %b as out_ready then in_valid change",
                    ready_seen[0], ready_seen[1], ready_seen[2]));
    check(valid_seen[0] === valid_seen[1] && valid_seen[1] === valid_seen[2],
          $sformatf("out_valid %b %b %b as out_ready then in_valid change",
                    valid_seen[0], valid_seen[1], valid_seen[2]));
    if (valid_seen[0] === 1'b1 && valid_seen[2] === 1'b1)
      check(data_seen[0] === data_seen[1] && data_seen[1] === data_seen[2],
            "out_data moved with out_ready, in_valid or in_data within a cycle");

    // handshake at this fill
    fill = held.size();
    if (fill <= 2) fill_cycles[fill]++;
    check(in_ready === (fill < 2), $sformatf("in_ready %b at fill %0d", in_ready, fill));
    check(out_valid === (fill > 0), $sformatf("out_valid %b at fill %0d", out_valid, fill));
    if (out_valid === 1'b1 && fill > 0)
      check(out_data === held[0],
            $sformatf("out_data %h, oldest word held %h", out_data, held[0]));

    // a word taken into an empty slice is offered one cycle later
    if (fresh) begin
      check(out_valid === 1'b1 && out_data === fresh_word,
            "word taken into an empty slice not offered in the next cycle");
      fresh = 1'b0;
    end

    taken = valid && in_ready === 1'b1;
    given = ready && out_valid === 1'b1;
    if (taken && given && fill == 1) passed_at_one++;
    if (valid && !taken && fill == 2) refused_at_two++;

    @(posedge clk);
    if (given) begin
      words_given++;
      if (held.size() == 0) check(1'b0, "word given with none held");
      else discard = held.pop_front();
    end
    if (taken) begin
      words_taken++;
      held.push_back(data);
      if (fill == 0 && !given) begin
        fresh      = 1'b1;
        fresh_word = data;
      end
    end
  endtask

  task automatic steps(input int cycles, input int valid_percent, input int ready_percent);
    bit taken;
    bit given;
    repeat (cycles)
      step($urandom_range(99) < valid_percent, $urandom_range(99) < ready_percent, taken, given);
  endtask

  // Reset entered at a rising edge. rst_n falls and rises between edges
  // while words are offered and out_ready is set, and the slice must come
  // out of it empty.
  task automatic reset_slice(input int cycles);
    #6;
    rst_n     = 1'b0;
    in_valid  = 1'b1;
    out_ready = 1'b1;
    if (held.size() > 0) resets_held++;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      check(out_valid === 1'b0, "out_valid set in reset");
      in_data  = random_word();
      in_valid = $urandom_range(1);
    end
    #5;
    rst_n     = 1'b1;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    words_reset += held.size();
    held.delete();
    fresh = 1'b0;
    @(posedge clk);
    #1;
    check(out_valid === 1'b0, "out_valid set after reset");
    check(in_ready === 1'b1, "in_ready clear after reset");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin : stimulus
    bit taken;
    bit given;
    int valid_percent;
    int ready_percent;
    int phase_cycles;
    int reset_at;
    int throughput_taken;
    int throughput_given;

    // power-on reset
    repeat (3) @(posedge clk);
    #1;
    check(out_valid === 1'b0, "out_valid set in power-on reset");
    #5;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(out_valid === 1'b0, "out_valid set after power-on reset");
    check(in_ready === 1'b1, "in_ready clear after power-on reset");
    @(posedge clk);

    // fill 0 to 2 and back
    step(0, 0, taken, given);
    step(0, 1, taken, given);
    check(!given, "word given from an empty slice");
    step(1, 0, taken, given);
    check(taken, "word offered at fill 0 not taken");
    step(0, 0, taken, given);
    step(1, 0, taken, given);
    check(taken, "word offered at fill 1 not taken");
    repeat (4) begin
      step(1, 0, taken, given);
      check(!taken, "word taken at fill 2");
    end
    step(1, 1, taken, given);
    check(given && !taken, "fill 2 gives a word and takes none");
    repeat (6) begin
      step(1, 1, taken, given);
      check(taken && given, "fill 1 takes and gives in one cycle");
    end
    step(0, 1, taken, given);
    step(0, 1, taken, given);
    check(!given && held.size() == 0, "slice empty after the walk");

    // single words into an empty slice
    for (int probe = 0; probe < 16; probe++) begin
      step(1, $urandom_range(1), taken, given);
      check(taken, "single word refused by an empty slice");
      repeat ($urandom_range(3, 1)) step(0, 1, taken, given);
    end

    // random traffic, with mid-traffic resets
    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < 12; phase++) begin
        case (phase)
          0:       begin valid_percent = 100; ready_percent = 100; end
          1:       begin valid_percent = 100; ready_percent = 0;   end
          2:       begin valid_percent = 50;  ready_percent = 50;  end
          3:       begin valid_percent = 90;  ready_percent = 30;  end
          4:       begin valid_percent = 30;  ready_percent = 90;  end
          5:       begin valid_percent = 100; ready_percent = 50;  end
          6:       begin valid_percent = 0;   ready_percent = 100; end
          7:       begin valid_percent = 70;  ready_percent = 70;  end
          8:       begin valid_percent = 20;  ready_percent = 20;  end
          9:       begin valid_percent = 50;  ready_percent = 100; end
          10:      begin valid_percent = 100; ready_percent = 10;  end
          default: begin valid_percent = 60;  ready_percent = 60;  end
        endcase
        phase_cycles = $urandom_range(320, 160);
        reset_at     = ((phase + round) % 4 == 1) ? $urandom_range(phase_cycles - 10, 10) : phase_cycles;
        steps(reset_at, valid_percent, ready_percent);
        if (reset_at < phase_cycles) begin
          reset_slice($urandom_range(3, 1));
          step(1, $urandom_range(1), taken, given);
          check(taken, "word in the first cycle after reset refused");
          steps(phase_cycles - reset_at - 1, valid_percent, ready_percent);
        end
      end
    end

    // reset at fill 2 and at fill 1
    steps(4, 100, 0);
    check(held.size() == 2, "slice full before reset");
    reset_slice(2);
    step(1, 0, taken, given);
    check(taken, "word in the first cycle after reset refused");
    step(0, 0, taken, given);
    check(held.size() == 1, "slice holds one word before reset");
    reset_slice(1);
    steps(4, 0, 100);

    // back-to-back words sustain one a cycle
    steps(4, 100, 100);
    throughput_taken = 0;
    throughput_given = 0;
    repeat (500) begin
      step(1, 1, taken, given);
      throughput_taken += taken;
      throughput_given += given;
    end
    check(throughput_taken == 500 && throughput_given == 500,
          $sformatf("%0d words taken and %0d given in 500 back-to-back cycles",
                    throughput_taken, throughput_given));

    // drain and coverage
    steps(6, 0, 100);
    check(held.size() == 0 && out_valid === 1'b0, "slice drained");
    check(fill_cycles[0] > 100 && fill_cycles[1] > 100 && fill_cycles[2] > 100,
          $sformatf("cycles at fill 0, 1, 2: %0d %0d %0d", fill_cycles[0], fill_cycles[1], fill_cycles[2]));
    check(passed_at_one > 100, $sformatf("%0d words taken and given at fill 1", passed_at_one));
    check(refused_at_two > 100, $sformatf("%0d words refused at fill 2", refused_at_two));
    check(resets_held >= 4, $sformatf("%0d resets with words held", resets_held));
    check(words_given > 2000 && words_taken == words_given + words_reset,
          $sformatf("%0d words taken, %0d given, %0d cleared by reset", words_taken, words_given, words_reset));

    $display("tb_lane_skid: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_lane_skid failed");
    $finish;
  end

  initial begin
    #1_000_000;
    $display("tb_lane_skid: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_lane_skid timed out");
  end

endmodule
