// ============================================================================
// npb_frame_fifo.sv : dual-clock frame FIFO, committed-frame Gray count
// ============================================================================

module npb_frame_fifo #(
  parameter int WIDTH        = 128,
  parameter int DEPTH        = 512,    // power of two
  parameter bit WORD_PUBLISH = 1'b0,   // publish words, read latency 2
  parameter int AW           = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_arst_n,
  input  logic             wr_en,        // write at the tail
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_head_en,   // write the first word of the open frame
  input  logic [WIDTH-1:0] wr_head_data,
  input  logic             wr_commit,    // publish the open frame, after this cycle's write
  input  logic             wr_drop,      // rewind the tail to the open frame's start
  output logic [AW:0]      wr_free,
  output logic             wr_room,      // a write is safe this cycle
  output logic             wr_rst_n,

  input  logic             rd_clk,
  input  logic             rd_arst_n,
  input  logic             rd_en,        // pop when rd_valid
  input  logic             rd_frame_end, // word shown ends its frame, unused with WORD_PUBLISH
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_rst_n
);

  // --------------------------------------------------------------------------
  // Joint reset
  // --------------------------------------------------------------------------
  // Either side's reset clears both sides at once. Each side is released by its
  // own synchronizer, so both pointer sets are zero before either side moves.
  logic joint_arst_n;

  assign joint_arst_n = wr_arst_n & rd_arst_n;

  npb_reset_sync u_wr_reset (.clk(wr_clk), .arst_n(joint_arst_n), .rst_n(wr_rst_n));
  npb_reset_sync u_rd_reset (.clk(rd_clk), .arst_n(joint_arst_n), .rst_n(rd_rst_n));

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [AW:0]      tail;
  logic [AW:0]      head;
  logic [AW:0]      tail_next;
  logic [AW:0]      frames_bin;
  logic [AW:0]      frames_gray;
  logic [AW:0]      publish_bin;
  logic [AW:0]      publish_gray;
  logic [AW:0]      fetch_gray;
  logic [AW:0]      fetch_bin_wr;
  logic             wr_write;
  logic [AW-1:0]    wr_addr;
  logic [WIDTH-1:0] wr_word;

  (* async_reg = "true" *) logic [AW:0] fetch_gray_meta, fetch_gray_wr;

  // The increment is formed before the write decision arrives, which then
  // only selects.
  assign tail_next = wr_en ? tail + 1'b1 : tail;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      tail        <= '0;
      head        <= '0;
      frames_bin  <= '0;
      frames_gray <= '0;
    end else if (wr_drop) begin
      tail <= head;
    end else if (wr_commit) begin
      tail        <= tail_next;
      head        <= tail_next;
      frames_bin  <= frames_bin + 1'b1;
      frames_gray <= (frames_bin + 1'b1) ^ ((frames_bin + 1'b1) >> 1);
    end else begin
      tail <= tail_next;
    end

  // Committed words are published one a cycle, so that the Gray pointer never
  // moves by more than one step.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      publish_bin  <= '0;
      publish_gray <= '0;
    end else if (publish_bin != head) begin
      publish_bin  <= publish_bin + 1'b1;
      publish_gray <= (publish_bin + 1'b1) ^ ((publish_bin + 1'b1) >> 1);
    end

  // The converted fetch pointer is registered, one cycle later and so still
  // conservative, to keep the Gray ripple out of the write decision.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      {fetch_gray_wr, fetch_gray_meta} <= '0;
      fetch_bin_wr                     <= '0;
    end else begin
      {fetch_gray_wr, fetch_gray_meta} <= {fetch_gray_meta, fetch_gray};
      fetch_bin_wr[AW] <= fetch_gray_wr[AW];
      for (int i = AW - 1; i >= 0; i--)
        fetch_bin_wr[i] <= ^(fetch_gray_wr >> i);
    end

  assign wr_free = (AW+1)'(DEPTH) - (tail - fetch_bin_wr);

  // At most one word is written a cycle, so two free words in the previous
  // cycle leave at least one now.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_room <= 1'b0;
    else           wr_room <= (wr_free > (AW+1)'(1));

  assign wr_write = (wr_en || wr_head_en) && wr_rst_n;
  assign wr_addr  = wr_head_en ? head[AW-1:0] : tail[AW-1:0];
  assign wr_word  = wr_head_en ? wr_head_data : wr_data;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [AW:0]      fetch_bin;
  logic [AW:0]      fetch_bin_after;
  logic             fetch;
  logic             pop;
  logic [WIDTH-1:0] ram_data;

  assign pop             = rd_en && rd_valid;
  assign fetch_bin_after = fetch_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      fetch_bin  <= '0;
      fetch_gray <= '0;
    end else if (fetch) begin
      fetch_bin  <= fetch_bin_after;
      fetch_gray <= fetch_bin_after ^ (fetch_bin_after >> 1);
    end

  generate
    if (WORD_PUBLISH) begin : g_words

      // Words, shown from the second read register of the RAM. A word is
      // fetched only when none is shown or in flight, so neither the pop nor
      // any logic of the reader reaches the RAM in the cycle it arrives. This
      // gives one word in three cycles at most. The empty flag is a register,
      // so the RAM enable is one LUT after flops and a new word is seen one
      // cycle later. The flag loaded at a fetch compares the old pointer and
      // is wrong, but fetch_q blocks the next cycle's fetch, so it is never
      // used.
      logic fetch_q;
      logic empty;

      (* async_reg = "true" *) logic [AW:0] publish_gray_meta, publish_gray_rd;

      always_ff @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)      {publish_gray_rd, publish_gray_meta} <= '0;
        else                {publish_gray_rd, publish_gray_meta} <= {publish_gray_meta, publish_gray};

      assign fetch   = !empty && !fetch_q && !rd_valid;
      assign rd_data = ram_data;

      always_ff @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
          empty    <= 1'b1;
          fetch_q  <= 1'b0;
          rd_valid <= 1'b0;
        end else begin
          empty   <= (fetch_gray == publish_gray_rd);
          fetch_q <= fetch;
          if (fetch_q)  rd_valid <= 1'b1;
          else if (pop) rd_valid <= 1'b0;
        end

      logic unused;
      assign unused = ^{frames_gray, rd_frame_end};

    end else begin : g_frames

      // whole frames, first word shown ahead from the RAM
      logic [AW:0] started;
      logic [AW:0] frames_rd;
      logic        boundary;
      logic        frame_waiting;
      logic        next_starts_frame;

      (* async_reg = "true" *) logic [AW:0] frames_gray_meta, frames_gray_rd;

      // The frame count is decoded into a register, a cycle later and so
      // still conservative, to keep the Gray ripple out of the fetch.
      always_ff @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
          {frames_gray_rd, frames_gray_meta} <= '0;
          frames_rd                          <= '0;
        end else begin
          {frames_gray_rd, frames_gray_meta} <= {frames_gray_meta, frames_gray};
          for (int i = 0; i <= AW; i++) frames_rd[i] <= ^(frames_gray_rd >> i);
        end

      // A word may be fetched ahead only inside a committed frame. The first
      // word of the next frame waits for that frame's commit to arrive.
      assign next_starts_frame = rd_valid ? rd_frame_end : boundary;
      assign frame_waiting     = (frames_rd != started);
      assign fetch             = (!rd_valid || pop) && (!next_starts_frame || frame_waiting);
      assign rd_data           = ram_data;

      always_ff @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
          started  <= '0;
          boundary <= 1'b1;
          rd_valid <= 1'b0;
        end else begin
          if (fetch && next_starts_frame) started <= started + 1'b1;
          if (pop)      boundary <= rd_frame_end;
          if (fetch)    rd_valid <= 1'b1;
          else if (pop) rd_valid <= 1'b0;
        end

      logic unused;
      assign unused = ^publish_gray;

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  npb_sram_2p #(.WIDTH(WIDTH), .DEPTH(DEPTH), .READ_LATENCY(WORD_PUBLISH ? 2 : 1)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_write),
    .wr_addr (wr_addr),
    .wr_data (wr_word),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (fetch_bin[AW-1:0]),
    .rd_data (ram_data)
  );

endmodule
