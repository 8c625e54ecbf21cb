// ============================================================================
// npb_lane_capture.sv : byte field capture for the crossbar
// ============================================================================

module npb_lane_capture #(
  parameter int BYTES = 16,
  // keep the outer level's field beside the latest level's
  parameter bit OUTER = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // latest level's arm, which is the outer level's own when arm_same is set
  input  logic                    arm_valid,
  input  logic signed [12:0]      arm_base,
  input  logic [4:0]              arm_bytes,
  input  logic [2:0]              arm_shift,
  input  logic [4:0]              arm_bits,
  input  logic                    arm_same,

  // outer level's arm
  input  logic                    outer_valid,
  input  logic signed [12:0]      outer_base,
  input  logic [4:0]              outer_bytes,
  input  logic [2:0]              outer_arm_shift,
  input  logic [4:0]              outer_arm_bits,

  input  logic                    next_valid,
  input  logic                    next_sof,
  input  logic [6:0]              next_index,

  input  logic [127:0]            next_data,

  input  logic                    beat_valid,
  input  logic [6:0]              beat_index,
  input  logic [127:0]            beat_data,
  input  logic [127:0]            prev_data,

  output logic [8*BYTES-1:0]      latest,
  output logic [8*BYTES-1:0]      outer,
  output logic [2:0]              latest_shift,
  output logic [2:0]              outer_shift,
  output logic [4:0]              latest_bits,
  output logic [4:0]              outer_bits
);

  typedef struct packed {
    logic               valid;
    logic               same;
    logic signed [8:0]  first_beat;
    logic [3:0]         rotation;
    logic [BYTES-1:0]   keep;
    logic [2:0]         shift;
    logic [4:0]         bits;
  } arm_t;

  // byte r of the field is frame byte base + r, kept when r >= BYTES - bytes
  function automatic arm_t make_arm(input logic valid, input logic same,
                                    input logic signed [12:0] base, input logic [4:0] count,
                                    input logic [2:0] shift, input logic [4:0] bits);
    arm_t             arm;
    logic [BYTES-1:0] keep;
    for (int r = 0; r < BYTES; r++) keep[r] = 5'(BYTES - r) <= count;
    arm.valid      = valid;
    arm.same       = same;
    arm.first_beat = base[12:4];
    arm.rotation   = base[3:0];
    arm.shift      = shift;
    arm.bits       = bits;
    arm.keep       = keep;
    return arm;
  endfunction

  arm_t latest_in, outer_in, latest_q, outer_q;

  assign latest_in = make_arm(arm_valid, OUTER && arm_same, arm_base, arm_bytes, arm_shift, arm_bits);
  assign outer_in  = make_arm(OUTER && outer_valid, 1'b0, outer_base, outer_bytes,
                              outer_arm_shift, outer_arm_bits);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // The outer slot holds the frame's first level and the latest slot the
  // newest, which replaces any older arm not yet written. A field lies in its
  // first beat and the one after, and is written whole once both are in. An
  // arm is due when the beat in hand is past its first beat, or in the gap
  // after the frame. Every decision is taken a cycle ahead from the next
  // beat, so that the funnel and the write enables start from flops.
  arm_t latest_slot, outer_slot, latest_after, outer_after;
  logic latest_due, outer_due;

  always_comb begin
    outer_after = outer_slot;
    if (outer_due) outer_after.valid = 1'b0;
    if (outer_q.valid) outer_after = outer_q;

    latest_after = latest_slot;
    if (latest_due || (outer_due && latest_slot.same)) latest_after.valid = 1'b0;
    if (latest_q.valid) latest_after = latest_q;
  end

  logic outer_due_next, latest_due_next, same_due_next;
  logic outer_data, latest_data;

  assign outer_due_next  = outer_after.valid
                           && (!next_valid || $signed({2'b00, next_index}) > outer_after.first_beat);
  assign latest_due_next = latest_after.valid && !latest_after.same
                           && (!next_valid || $signed({2'b00, next_index}) > latest_after.first_beat);
  assign same_due_next   = outer_due_next && latest_after.valid && latest_after.same;
  assign outer_data      = outer_after.keep != '0;
  assign latest_data     = latest_after.keep != '0;

  // --------------------------------------------------------------------------
  // Funnel schedule
  // --------------------------------------------------------------------------
  // The funnel serves one field a cycle. When the outer and the latest field
  // fall due together, the outer one takes it, and the latest one follows a
  // cycle later from the same two beats, which the funnel's own window
  // registers hold for that cycle. A newer latest write in that cycle
  // supersedes it. The outer level is written once a frame and the frames
  // are three cycles apart, so no outer write meets a deferred one.
  logic outer_fill_next, latest_fill_next, defer_next, latest_clear_next, deferred_use_next;
  logic deferred;

  assign outer_fill_next   = outer_due_next && outer_data;
  assign latest_fill_next  = latest_due_next && latest_data && !outer_fill_next;
  assign defer_next        = latest_due_next && latest_data && outer_fill_next;
  assign latest_clear_next = (same_due_next && !outer_data) || (latest_due_next && !latest_data);
  assign deferred_use_next = deferred && !outer_fill_next && !latest_fill_next && !latest_clear_next
                             && !same_due_next;

  // Bytes of a beat that is not the field's own read as zero. The beats of a
  // frame are back to back, so the next beat follows the field's first beat
  // when the beat in hand is that first beat.
  function automatic logic [BYTES-1:0] own_bytes(input arm_t arm);
    logic             prev_own, beat_own;
    logic [BYTES-1:0] keep, own;
    keep     = arm.keep;
    prev_own = beat_valid && $signed({2'b00, beat_index}) == arm.first_beat;
    beat_own = next_valid && (next_sof ? arm.first_beat == -9'sd1
                                       : $signed({2'b00, beat_index}) == arm.first_beat);
    for (int r = 0; r < BYTES; r++)
      own[r] = keep[r] && ((32'(arm.rotation) + r < 16) ? prev_own : beat_own);
    return own;
  endfunction

  logic             latest_write, latest_clear, outer_write, outer_clear;
  logic [BYTES-1:0] write_keep, deferred_keep;
  logic [3:0]       rotation, deferred_rotation;
  logic [2:0]       latest_shift_next, outer_shift_next, deferred_shift;
  logic [4:0]       latest_bits_next, outer_bits_next, deferred_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      latest_q     <= '0;
      outer_q      <= '0;
      latest_slot  <= '0;
      outer_slot   <= '0;
      latest_due   <= 1'b0;
      outer_due    <= 1'b0;
      deferred     <= 1'b0;
      latest_write <= 1'b0;
      latest_clear <= 1'b0;
      outer_write  <= 1'b0;
      outer_clear  <= 1'b0;
    end else begin
      latest_q     <= latest_in;
      outer_q      <= outer_in;
      latest_slot  <= latest_after;
      outer_slot   <= outer_after;
      latest_due   <= latest_due_next;
      outer_due    <= outer_due_next;
      deferred     <= defer_next;
      latest_write <= (outer_fill_next && same_due_next) || latest_fill_next || deferred_use_next;
      latest_clear <= latest_clear_next;
      outer_write  <= outer_fill_next;
      outer_clear  <= outer_due_next && !outer_data;
    end

  always_ff @(posedge clk) begin
    if (outer_fill_next) begin
      rotation   <= outer_after.rotation;
      write_keep <= own_bytes(outer_after);
    end else if (latest_fill_next) begin
      rotation   <= latest_after.rotation;
      write_keep <= own_bytes(latest_after);
    end else begin
      rotation   <= deferred_rotation;
      write_keep <= deferred_keep;
    end

    deferred_rotation <= latest_after.rotation;
    deferred_keep     <= own_bytes(latest_after);
    deferred_shift    <= latest_after.shift;
    deferred_bits     <= latest_after.bits;

    outer_shift_next <= outer_after.shift;
    outer_bits_next  <= outer_after.bits;
    if (same_due_next) begin
      latest_shift_next <= outer_after.shift;
      latest_bits_next  <= outer_after.bits;
    end else if (latest_due_next) begin
      latest_shift_next <= latest_after.shift;
      latest_bits_next  <= latest_after.bits;
    end else begin
      latest_shift_next <= deferred_shift;
      latest_bits_next  <= deferred_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Byte funnel over two beats
  // --------------------------------------------------------------------------
  // Field byte r is byte rotation + r of the previous beat and the beat in
  // hand. The largest step is taken first, so that a narrow unit keeps few
  // bytes at each level.
  logic [127:0] window_prev, window_beat;

  if (OUTER) begin : g_window_hold
    // the window registers track the beats and hold for a deferred write
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] unused_window;
    assign unused_window = prev_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk)
      if (!deferred_use_next) begin
        window_prev <= beat_data;
        window_beat <= next_data;
      end
  end else begin : g_window_direct
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] unused_window;
    assign unused_window = next_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign window_prev = prev_data;
    assign window_beat = beat_data;
  end

  logic [7:0] window [32];
  logic [7:0] step8 [BYTES+7];
  logic [7:0] step4 [BYTES+3];
  logic [7:0] step2 [BYTES+1];
  logic [7:0] step1 [BYTES];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window[i]      = window_prev[8*(15-i) +: 8];
      window[16 + i] = window_beat[8*(15-i) +: 8];
    end
    for (int i = 0; i < BYTES + 7; i++) step8[i] = rotation[3] ? window[i + 8] : window[i];
    for (int i = 0; i < BYTES + 3; i++) step4[i] = rotation[2] ? step8[i + 4]  : step8[i];
    for (int i = 0; i < BYTES + 1; i++) step2[i] = rotation[1] ? step4[i + 2]  : step4[i];
    for (int i = 0; i < BYTES; i++)     step1[i] = rotation[0] ? step2[i + 1]  : step2[i];
  end

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------
  logic [7:0] field_bytes [BYTES];

  always_comb
    for (int r = 0; r < BYTES; r++) field_bytes[r] = write_keep[r] ? step1[r] : 8'd0;

  // Field bytes carry no reset. Every frame with a network header writes an
  // arm of each unit, which sets every byte it owns, and a frame without one
  // returns zero fields.
  always_ff @(posedge clk) begin
    if (latest_clear)
      latest <= '0;
    else if (latest_write)
      for (int r = 0; r < BYTES; r++) latest[8*(BYTES-1-r) +: 8] <= field_bytes[r];
    if (latest_clear || latest_write) begin
      latest_shift <= latest_shift_next;
      latest_bits  <= latest_bits_next;
    end

    if (outer_clear)
      outer <= '0;
    else if (outer_write)
      for (int r = 0; r < BYTES; r++) outer[8*(BYTES-1-r) +: 8] <= field_bytes[r];
    if (outer_clear || outer_write) begin
      outer_shift <= outer_shift_next;
      outer_bits  <= outer_bits_next;
    end
  end

endmodule
