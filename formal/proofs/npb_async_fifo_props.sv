// ============================================================================
// npb_async_fifo_props.sv : read pointer, empty flag and write level
// ============================================================================

// ----------------------------------------------------------------------------
// Checks, bound into the FIFO
// ----------------------------------------------------------------------------
// In every reachable state, at either read latency:
//   - A fetch never reads a word that has not been written.
//   - While in_flight is clear, ram_empty is set whenever the FIFO is empty.
//     At READ_LATENCY 1 in_flight is never set.
//   - rd_gray_r and wr_gray are the Gray codes of rd_bin and wr_bin.
//   - wr_level is at least the fill (wr_bin - rd_bin) and at most DEPTH.
// At READ_LATENCY 2 the flag is a register, and while in_flight is clear it
// equals the compare of rd_gray_r with wr_gray_sync as it stood before the
// last read edge. The flag loaded at a fetch is left unchecked, because the
// next fetch waits for in_flight to clear. At READ_LATENCY 1 the flag is the
// compare with the present wr_gray_sync.
//
// The induction rests on the order of the pointer copies in both domains,
// which is checked as well. Each copy lies between the oldest one
// (rd_gray_seen) and wr_bin, in the order in which it was taken, and wr_bin
// is at most DEPTH words ahead of rd_gray_seen.
//
// Every check sits in one always_comb block that names no generate scope.
// The latency is a plain if, because read_slang drops a block without a
// warning when it names a scope that the parameters do not build.
module npb_async_fifo_props #(
  parameter int DEPTH        = 4,
  parameter int READ_LATENCY = 2,
  parameter int AW           = 2
) (
  input logic [AW:0] wr_bin,
  input logic [AW:0] wr_gray,
  input logic [AW:0] rd_gray_meta,
  input logic [AW:0] rd_gray_wr,
  input logic [AW:0] rd_gray_seen,
  input logic [AW:0] rd_bin_seen,
  input logic [AW:0] wr_level,

  input logic        rd_clk,
  input logic        rd_rst_n,
  input logic [AW:0] wr_gray_meta,
  input logic [AW:0] wr_gray_rd,
  input logic [AW:0] wr_gray_sync,
  input logic [AW:0] rd_bin,
  input logic [AW:0] rd_gray_r,
  input logic        ram_empty,
  input logic        fetch,
  input logic        in_flight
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
  logic [AW:0] fill;

  assign oldest          = binary_of(rd_gray_seen);
  assign to_rd_gray_wr   = binary_of(rd_gray_wr)   - oldest;
  assign to_rd_gray_meta = binary_of(rd_gray_meta) - oldest;
  assign to_rd_bin       = rd_bin                  - oldest;
  assign to_sync_before  = binary_of(sync_before)  - oldest;
  assign to_wr_gray_rd   = binary_of(wr_gray_rd)   - oldest;
  assign to_wr_gray_meta = binary_of(wr_gray_meta) - oldest;
  assign to_wr_bin       = wr_bin                  - oldest;
  assign fill            = wr_bin                  - rd_bin;

  always_comb begin
    // reads at the ports
    if (fetch)
      assert (to_rd_bin < to_wr_bin);
    if (!in_flight && fill == '0)
      assert (ram_empty);

    // empty flag as used
    if (READ_LATENCY == 2) begin
      if (!in_flight)
        assert (ram_empty == (rd_gray_r == sync_before));
    end else begin
      assert (ram_empty == (rd_gray_r == wr_gray_sync));
    end

    // write level
    assert (wr_level >= fill);
    assert (wr_level <= (AW+1)'(DEPTH));

    // pointer encodings
    assert (rd_gray_r == gray_of(rd_bin));
    assert (wr_gray == gray_of(wr_bin));
    assert (rd_bin_seen == oldest);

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

bind npb_async_fifo npb_async_fifo_props #(
  .DEPTH        (DEPTH),
  .READ_LATENCY (READ_LATENCY),
  .AW           (AW)
) u_props (.*);

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Every input is free in every step of the global clock, so each clock has
// an edge or none in any step, independently of the other. Each proof sets
// READ_LATENCY on the command line of read_slang.
module npb_async_fifo_formal #(
  parameter int READ_LATENCY = 2
) (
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

  npb_async_fifo #(.WIDTH(1), .DEPTH(4), .READ_LATENCY(READ_LATENCY)) u_fifo (.*);

  // start in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge wr_clk or negedge wr_arst_n)
    if (!wr_arst_n) reset_seen <= 1'b1;
    else            reset_seen <= reset_seen;

  always_comb assume (reset_seen);

endmodule
