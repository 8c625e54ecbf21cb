// ============================================================================
// npb_async_fifo_props.sv : latency-two read pointers and empty flag
// ============================================================================

// ----------------------------------------------------------------------------
// Checks, bound into the FIFO
// ----------------------------------------------------------------------------
// At READ_LATENCY 2 the read side keeps a pointer one ahead of rd_bin, in
// binary and in Gray code, and loads ram_empty from a compare with either
// pointer as the fetch selects. In every reachable state:
//   - rd_bin_ahead is rd_bin + 1, and rd_gray_ahead, rd_gray_r and wr_gray
//     are the Gray codes of rd_bin_ahead, rd_bin and wr_bin.
//   - ram_empty equals the compare of rd_gray_r with wr_gray_sync as it
//     stood before the last read clock edge, so a new word is seen one read
//     cycle after the synchronizer shows it.
//   - ram_empty is set whenever rd_gray_r equals the present wr_gray_sync.
//   - A fetch never reads a word that has not been written.
// The last two rest on the order of the pointer copies in both domains,
// which is checked as well. Each copy lies between the oldest one
// (rd_gray_seen) and wr_bin, in the order in which it was taken, and wr_bin
// is at most DEPTH words ahead of rd_gray_seen.
module npb_async_fifo_props #(
  parameter int DEPTH = 4,
  parameter int AW    = 2
) (
  input logic [AW:0] wr_bin,
  input logic [AW:0] wr_gray,
  input logic [AW:0] rd_gray_meta,
  input logic [AW:0] rd_gray_wr,
  input logic [AW:0] rd_gray_seen,
  input logic [AW:0] rd_bin_seen,

  input logic        rd_clk,
  input logic        rd_rst_n,
  input logic [AW:0] wr_gray_meta,
  input logic [AW:0] wr_gray_rd,
  input logic [AW:0] wr_gray_sync,
  input logic [AW:0] rd_bin,
  input logic [AW:0] rd_gray_r,
  input logic        ram_empty,
  input logic        fetch,
  input logic [AW:0] rd_bin_ahead,
  input logic [AW:0] rd_gray_ahead
);

  function automatic logic [AW:0] gray_of(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] binary_of(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // synchronized write pointer before the last read edge
  logic [AW:0] sync_before;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) sync_before <= '0;
    else           sync_before <= wr_gray_sync;

  // pointer copies, oldest first, as distances from rd_gray_seen
  logic [AW:0] oldest;
  logic [AW:0] to_rd_gray_wr;
  logic [AW:0] to_rd_gray_meta;
  logic [AW:0] to_rd_bin;
  logic [AW:0] to_sync_before;
  logic [AW:0] to_wr_gray_rd;
  logic [AW:0] to_wr_gray_meta;
  logic [AW:0] to_wr_bin;

  assign oldest          = binary_of(rd_gray_seen);
  assign to_rd_gray_wr   = binary_of(rd_gray_wr)   - oldest;
  assign to_rd_gray_meta = binary_of(rd_gray_meta) - oldest;
  assign to_rd_bin       = rd_bin                  - oldest;
  assign to_sync_before  = binary_of(sync_before)  - oldest;
  assign to_wr_gray_rd   = binary_of(wr_gray_rd)   - oldest;
  assign to_wr_gray_meta = binary_of(wr_gray_meta) - oldest;
  assign to_wr_bin       = wr_bin                  - oldest;

  always_comb begin
    // pointer encodings
    assert (rd_bin_ahead == rd_bin + 1'b1);
    assert (rd_gray_ahead == gray_of(rd_bin_ahead));
    assert (rd_gray_r == gray_of(rd_bin));
    assert (wr_gray == gray_of(wr_bin));
    assert (rd_bin_seen == oldest);

    // registered empty flag
    assert (ram_empty == (rd_gray_r == sync_before));
    if (rd_gray_r == wr_gray_sync)
      assert (ram_empty);
    if (fetch)
      assert (rd_bin != wr_bin);

    // order of the pointer copies
    assert (to_rd_gray_wr   <= to_rd_gray_meta);
    assert (to_rd_gray_meta <= to_rd_bin);
    assert (to_rd_bin       <= to_sync_before);
    assert (to_sync_before  <= to_wr_gray_rd);
    assert (to_wr_gray_rd   <= to_wr_gray_meta);
    assert (to_wr_gray_meta <= to_wr_bin);
    assert (to_wr_bin       <= (AW+1)'(DEPTH));
  end

endmodule

bind npb_async_fifo npb_async_fifo_props #(.DEPTH(DEPTH), .AW(AW)) u_props (
  .*,
  .rd_bin_ahead  (g_fetch_late.rd_bin_ahead),
  .rd_gray_ahead (g_fetch_late.rd_gray_ahead)
);

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Every input is free in every step of the global clock, so each clock has
// an edge or none in any step, independently of the other.
module npb_async_fifo_formal (
  input logic wr_clk,
  input logic wr_arst_n,
  input logic wr_en,
  input logic wr_data,

  input logic rd_clk,
  input logic rd_arst_n,
  input logic rd_en
);

  logic       wr_full;
  logic [2:0] wr_level;
  logic       wr_in_reset;
  logic       rd_data;
  logic       rd_valid;
  logic       rd_in_reset;

  npb_async_fifo #(.WIDTH(1), .DEPTH(4), .READ_LATENCY(2)) u_fifo (.*);

  // start in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge wr_clk or negedge wr_arst_n)
    if (!wr_arst_n) reset_seen <= 1'b1;
    else            reset_seen <= reset_seen;

  always_comb assume (reset_seen);

endmodule
