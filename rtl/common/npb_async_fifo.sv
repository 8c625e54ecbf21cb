// ============================================================================
// npb_async_fifo.sv : dual-clock FIFO, Gray pointers, joint reset
// ============================================================================

module npb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH        = 16,     // power of two
  parameter int READ_LATENCY = 1,      // RAM read latency, 1 or 2
  parameter int AW           = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_arst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [AW:0]      wr_level,
  output logic             wr_in_reset,

  input  logic             rd_clk,
  input  logic             rd_arst_n,
  input  logic             rd_en,      // pop when rd_valid
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_in_reset
);

  // --------------------------------------------------------------------------
  // Joint reset
  // --------------------------------------------------------------------------
  // A reset of either side resets both, asserted at once and released in each
  // domain by its own synchronizer, so both pointers are clear before either
  // side moves again and no stale word is read after a one-sided reset.
  logic joint_arst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign joint_arst_n = wr_arst_n & rd_arst_n;

  npb_reset_sync u_wr_reset (.clk(wr_clk), .arst_n(joint_arst_n), .rst_n(wr_rst_n));
  npb_reset_sync u_rd_reset (.clk(rd_clk), .arst_n(joint_arst_n), .rst_n(rd_rst_n));

  assign wr_in_reset = !wr_rst_n;
  assign rd_in_reset = !rd_rst_n;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_r;
  logic [AW:0] rd_gray_sync;
  logic [AW:0] rd_bin_sync;
  logic        wr_push;

  assign wr_push = wr_en && !wr_full && wr_rst_n;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end

  (* async_reg = "true" *) logic [AW:0] rd_gray_meta, rd_gray_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) {rd_gray_wr, rd_gray_meta} <= '0;
    else           {rd_gray_wr, rd_gray_meta} <= {rd_gray_meta, rd_gray_r};

  assign rd_gray_sync = rd_gray_wr;

  always_comb begin
    rd_bin_sync[AW] = rd_gray_sync[AW];
    for (int i = AW - 1; i >= 0; i--)
      rd_bin_sync[i] = rd_bin_sync[i+1] ^ rd_gray_sync[i];
  end

  // The synchronized read pointer is held once more, as Gray for the full
  // compare and decoded for the level, so the decode stays out of the add and
  // both see the same pointer. The extra cycle of lag only makes the FIFO look
  // fuller. Full is a Gray compare of two registers, to keep the decode and
  // the subtraction out of the RAM write path at 125 MHz.
  logic [AW:0] rd_gray_seen;
  logic [AW:0] rd_bin_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
      rd_bin_seen  <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
      rd_bin_seen  <= rd_bin_sync;
    end

  assign wr_full = (wr_gray == {~rd_gray_seen[AW:AW-1], rd_gray_seen[AW-2:0]}) || !wr_rst_n;

  // level, registered, never below the true fill
  logic [AW:0] wr_used;
  logic [AW:0] wr_used_after;

  assign wr_used       = wr_bin - rd_bin_seen;
  assign wr_used_after = wr_used + 1'b1;

  // The push only selects, so its full test stays out of the subtraction.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_level <= '0;
    else           wr_level <= wr_push ? wr_used_after : wr_used;

  // --------------------------------------------------------------------------
  // Read side, first word shown ahead
  // --------------------------------------------------------------------------
  logic [AW:0] rd_bin;
  logic [AW:0] rd_bin_after;
  logic [AW:0] wr_gray_sync;
  logic        ram_empty;
  logic        fetch;
  logic        pop;
  logic        in_flight;

  (* async_reg = "true" *) logic [AW:0] wr_gray_meta, wr_gray_rd;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) {wr_gray_rd, wr_gray_meta} <= '0;
    else           {wr_gray_rd, wr_gray_meta} <= {wr_gray_meta, wr_gray};

  assign wr_gray_sync = wr_gray_rd;
  assign pop          = rd_en && rd_valid;
  assign rd_bin_after = rd_bin + 1'b1;

  // At read latency 2 the RAM enable comes from this side's own flops only,
  // so a reader far from the RAM never drives it. The price is one word in
  // three cycles, because the output register of the wrapper loads one cycle
  // after every read and must be empty by then. The empty flag is a register
  // too, so it sees a new word one cycle later than a compare behind the
  // synchronizer. The flag loaded at a fetch compares the old pointer and is
  // wrong, but in_flight blocks the next cycle's fetch, so it is never used.
  if (READ_LATENCY == 2) begin : g_fetch_late
    assign fetch = !ram_empty && !rd_valid && !in_flight;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n) begin
        in_flight <= 1'b0;
        ram_empty <= 1'b1;
      end else begin
        in_flight <= fetch;
        ram_empty <= (rd_gray_r == wr_gray_sync);
      end
  end else begin : g_fetch_now
    assign ram_empty = (rd_gray_r == wr_gray_sync);
    assign fetch     = !ram_empty && (!rd_valid || pop);
    assign in_flight = 1'b0;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin    <= '0;
      rd_gray_r <= '0;
      rd_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin    <= rd_bin_after;
        rd_gray_r <= rd_bin_after ^ (rd_bin_after >> 1);
      end

      // at latency 2 the word shows one cycle after its fetch
      if (READ_LATENCY == 2 ? in_flight : fetch) rd_valid <= 1'b1;
      else if (pop)                              rd_valid <= 1'b0;
    end

  npb_sram_2p #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READ_LATENCY(READ_LATENCY)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_push),
    .wr_addr (wr_bin[AW-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_bin[AW-1:0]),
    .rd_data (rd_data)
  );

endmodule
