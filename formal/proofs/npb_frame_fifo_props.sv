// ============================================================================
// npb_frame_fifo_props.sv : word-publish fetch pointers and empty flag
// ============================================================================

// ----------------------------------------------------------------------------
// Checks, bound into the FIFO
// ----------------------------------------------------------------------------
// With WORD_PUBLISH set, in every reachable state:
//   - A fetch never reads a word that has not been published.
//   - While fetch_q is clear, empty is set whenever every published word has
//     been fetched, and it equals the compare of fetch_gray with
//     publish_gray_rd as it stood before the last read edge. The flag loaded
//     at a fetch is left unchecked, because the next fetch waits for fetch_q
//     to clear.
//   - fetch_gray and publish_gray are the Gray codes of fetch_bin and
//     publish_bin.
// The induction rests on the order of the pointer copies in both domains,
// which is checked as well. Each copy lies between the oldest one
// (fetch_bin_wr) and tail, in the order in which it was taken, and tail is
// at most DEPTH words ahead of fetch_bin_wr, or DEPTH - 1 while wr_room is
// set.
//
// Every check sits in one always_comb block. The signals of g_words reach it
// through the bind, because read_slang drops a block without a warning when
// it names a scope that the parameters do not build.
module npb_frame_fifo_props #(
  parameter int DEPTH = 4,
  parameter int AW    = 2
) (
  input logic        wr_room,
  input logic [AW:0] tail,
  input logic [AW:0] head,
  input logic [AW:0] publish_bin,
  input logic [AW:0] publish_gray,
  input logic [AW:0] fetch_gray_meta,
  input logic [AW:0] fetch_gray_wr,
  input logic [AW:0] fetch_bin_wr,

  input logic        rd_clk,
  input logic        rd_rst_n,
  input logic [AW:0] publish_gray_meta,
  input logic [AW:0] publish_gray_rd,
  input logic [AW:0] fetch_bin,
  input logic [AW:0] fetch_gray,
  input logic        empty,
  input logic        fetch,
  input logic        fetch_q
);

  function automatic logic [AW:0] gray_of(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] binary_of(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // synchronized published pointer before the last read edge
  logic [AW:0] publish_before;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) publish_before <= '0;
    else           publish_before <= publish_gray_rd;

  // pointer copies, oldest first, as distances from fetch_bin_wr
  logic [AW:0] to_fetch_gray_wr;
  logic [AW:0] to_fetch_gray_meta;
  logic [AW:0] to_fetch_bin;
  logic [AW:0] to_publish_before;
  logic [AW:0] to_publish_gray_rd;
  logic [AW:0] to_publish_gray_meta;
  logic [AW:0] to_publish_bin;
  logic [AW:0] to_head;
  logic [AW:0] to_tail;

  assign to_fetch_gray_wr     = binary_of(fetch_gray_wr)     - fetch_bin_wr;
  assign to_fetch_gray_meta   = binary_of(fetch_gray_meta)   - fetch_bin_wr;
  assign to_fetch_bin         = fetch_bin                    - fetch_bin_wr;
  assign to_publish_before    = binary_of(publish_before)    - fetch_bin_wr;
  assign to_publish_gray_rd   = binary_of(publish_gray_rd)   - fetch_bin_wr;
  assign to_publish_gray_meta = binary_of(publish_gray_meta) - fetch_bin_wr;
  assign to_publish_bin       = publish_bin                  - fetch_bin_wr;
  assign to_head              = head                         - fetch_bin_wr;
  assign to_tail              = tail                         - fetch_bin_wr;

  always_comb begin
    // reads at the ports
    if (fetch)
      assert (to_fetch_bin < to_publish_bin);
    if (!fetch_q && fetch_bin == publish_bin)
      assert (empty);

    // empty flag as used
    if (!fetch_q)
      assert (empty == (fetch_gray == publish_before));

    // pointer encodings
    assert (fetch_gray == gray_of(fetch_bin));
    assert (publish_gray == gray_of(publish_bin));

    // order of the pointer copies
    assert (to_fetch_gray_wr     <= to_fetch_gray_meta);
    assert (to_fetch_gray_meta   <= to_fetch_bin);
    assert (to_fetch_bin         <= to_publish_before);
    assert (to_publish_before    <= to_publish_gray_rd);
    assert (to_publish_gray_rd   <= to_publish_gray_meta);
    assert (to_publish_gray_meta <= to_publish_bin);
    assert (to_publish_bin       <= to_head);
    assert (to_head              <= to_tail);
    assert (to_tail              <= (AW+1)'(DEPTH));
    if (wr_room)
      assert (to_tail <= (AW+1)'(DEPTH - 1));
  end

endmodule

bind npb_frame_fifo npb_frame_fifo_props #(.DEPTH(DEPTH), .AW(AW)) u_props (
  .*,
  .publish_gray_meta (g_words.publish_gray_meta),
  .publish_gray_rd   (g_words.publish_gray_rd),
  .empty             (g_words.empty),
  .fetch_q           (g_words.fetch_q)
);

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Every input is free in every step of the global clock, so each clock has
// an edge or none in any step, independently of the other. The writer only
// writes while wr_room is set, as the transmit path into the port does.
module npb_frame_fifo_formal (
  input logic wr_clk,
  input logic wr_arst_n,
  input logic wr_en,
  input logic wr_data,
  input logic wr_head_en,
  input logic wr_head_data,
  input logic wr_commit,
  input logic wr_drop,

  input logic rd_clk,
  input logic rd_arst_n,
  input logic rd_en,
  input logic rd_frame_end
);

  logic [2:0] wr_free;
  logic       wr_room;
  logic       wr_rst_n;
  logic       rd_data;
  logic       rd_valid;
  logic       rd_rst_n;

  npb_frame_fifo #(.WIDTH(1), .DEPTH(4), .WORD_PUBLISH(1'b1)) u_fifo (.*);

  always_comb
    if (wr_en) assume (wr_room);

  // start in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge wr_clk or negedge wr_arst_n)
    if (!wr_arst_n) reset_seen <= 1'b1;
    else            reset_seen <= reset_seen;

  always_comb assume (reset_seen);

endmodule
