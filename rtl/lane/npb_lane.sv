// ============================================================================
// npb_lane.sv : parser lane with aggregator, buffer and commit
// ============================================================================

module npb_lane #(
  parameter int LANE   = 0,
  parameter int STAGES = npb_pkg::STAGES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // receive streams
  input  logic [3:0]           rx_frame_ready,
  input  logic [3:0]           rx_valid,
  output logic [3:0]           rx_ready,
  input  logic [3:0][127:0]    rx_data,
  input  logic [3:0]           rx_sof,
  input  logic [3:0]           rx_eof,
  input  logic [3:0]           rx_abort,
  input  logic [3:0]           port_is_tool,

  // shadow table
  input  logic                 shadow_wr_en,
  input  logic [6:0]           shadow_wr_addr,
  input  logic [31:0]          shadow_wr_data,
  input  logic                 shadow_rd_en,
  input  logic [6:0]           shadow_rd_addr,
  output logic [31:0]          shadow_rd_data,
  output logic                 shadow_rd_valid,
  input  logic [11:0]          shadow_window,
  input  npb_pkg::parse_config_t shadow_parse_config,
  input  logic                 commit_req,
  output logic                 commit_busy,
  output logic [7:0]           generation,
  output logic [11:0]          window_active,

  // lookup requests
  output logic                 lookup_valid,
  input  logic                 lookup_ready,
  output npb_pkg::lookup_t     lookup,

  // packet buffer, egress side
  input  logic                 pb_rd_en,
  input  logic [8:0]           pb_rd_addr,
  output logic [127:0]         pb_rd_data,
  input  logic                 pb_release,
  input  logic [7:0]           pb_release_words,

  // counter events
  output logic [3:0]           count_tool_drop,
  output logic                 count_frame,
  output logic                 count_too_deep,
  output logic                 count_truncated,
  output logic                 count_commit
);

  import npb_pkg::*;
  import npb_lane_pkg::*;

  localparam int FRAMES_MAX   = 32;
  localparam int SLOT_BITS    = $clog2(FRAMES_MAX);
  localparam int LEVEL_BITS   = SLOT_BITS + 1;
  localparam int BUFFER_WORDS = 512;
  localparam int SLOT_CYCLES  = 8;
  localparam int BEATS_MIN    = 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // Writes, the window, the parse configuration and the commit request are
  // all delayed by one cycle, so their order is kept.
  logic          shadow_wr_en_q;
  logic [6:0]    shadow_wr_addr_q;
  logic [31:0]   shadow_wr_data_q;
  logic [11:0]   shadow_window_q;
  parse_config_t shadow_parse_config_q;
  logic          commit_req_q;
  logic          pb_release_q;
  logic [7:0]    pb_release_words_q;
  logic [3:0]    frame_ready_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow_wr_en_q <= 1'b0;
      commit_req_q   <= 1'b0;
      pb_release_q   <= 1'b0;
      frame_ready_q  <= '0;
    end else begin
      shadow_wr_en_q <= shadow_wr_en;
      commit_req_q   <= commit_req;
      pb_release_q   <= pb_release;
      frame_ready_q  <= rx_frame_ready;
    end

  always_ff @(posedge clk) begin
    shadow_wr_addr_q      <= shadow_wr_addr;
    shadow_wr_data_q      <= shadow_wr_data;
    shadow_window_q       <= shadow_window;
    shadow_parse_config_q <= shadow_parse_config;
    pb_release_words_q    <= pb_release_words;
  end

  // --------------------------------------------------------------------------
  // Receive slices
  // --------------------------------------------------------------------------
  // Every port stream passes a two-entry slice, so rx_ready is a flop and no
  // path runs from a port through the aggregator back to the same port.
  // The slice output is kept as a net so that synthesis leaves its read
  // multiplexer apart from the port multiplexer. The floorplan then holds
  // the slice beside its port, and one net a bit crosses into the lane.
  logic [3:0]         port_valid, port_take, port_sof, port_eof, port_abort;
  logic [3:0][127:0]  port_data;
  (* keep *)
  logic [3:0][130:0]  port_word;


  for (genvar p = 0; p < 4; p++) begin : g_rx
    npb_lane_skid #(.WIDTH(131)) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (rx_valid[p]),
      .in_ready  (rx_ready[p]),
      .in_data   ({rx_sof[p], rx_eof[p], rx_abort[p], rx_data[p]}),
      .out_valid (port_valid[p]),
      .out_ready (port_take[p]),
      .out_data  (port_word[p])
    );

    assign port_sof[p]   = port_word[p][130];
    assign port_eof[p]   = port_word[p][129];
    assign port_abort[p] = port_word[p][128];
    assign port_data[p]  = port_word[p][127:0];
  end

  // --------------------------------------------------------------------------
  // Commit state
  // --------------------------------------------------------------------------
  logic          commit_pending, copying, clearing, hold;
  logic [11:0]   window_next;
  parse_config_t config_next, config_active;

  // --------------------------------------------------------------------------
  // Aggregator
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    AGG_SELECT,
    AGG_STATUS,
    AGG_ADMIT,
    AGG_DATA,
    AGG_DRAIN,
    AGG_TOOL
  } agg_state_t;

  typedef struct packed {
    logic [2:0]  port;
    logic [31:0] timestamp;
    logic [63:0] digest;
    logic        error;
    logic [10:0] length;
    logic [7:0]  generation;
    logic [11:0] window;
    logic [8:0]  buffer_addr;
  } frame_info_t;

  agg_state_t  state;
  logic [1:0]  port, port_last;
  logic [3:0]  slot_count;
  logic [6:0]  beat, beat_last;
  logic [7:0]  frame_words;
  logic        cut, port_done;
  logic [15:0] last_mask;
  frame_info_t info;

  logic [9:0]  used_words;
  logic [8:0]  head;
  logic [LEVEL_BITS-1:0] outstanding;
  logic [LEVEL_BITS-1:0] in_flight;

  // The status word is registered a cycle before the admission check, so
  // that the check runs from registers and not from the port outputs. Its
  // reserved bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  rx_status_t  status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        port_tool;
  logic [7:0]  status_words;
  logic [6:0]  status_beats;
  logic        room, slot_open, admit, stray_word, tool_take;
  logic        data_take, data_abort, data_early;
  logic        frame_end, info_push, info_pop, result_push;
  logic [1:0]  next_port;
  logic        any_ready;

  assign status_words = 8'((12'(status.length) + 12'd15) >> 4);
  assign status_beats = (status_words < 8'(BEATS_MIN)) ? 7'(BEATS_MIN) : status_words[6:0];
  assign room         = 10'(status_words) <= 10'(BUFFER_WORDS) - used_words;
  assign slot_open    = slot_count >= 4'(SLOT_CYCLES);

  // The selected port's tool flag is registered in the lane from the host's
  // flags, so admission does not reach back to the host. The port is fixed
  // from the status cycle through admission, so the flag is the one the port
  // had a cycle earlier, as before.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) port_tool <= 1'b0;
    else        port_tool <= port_is_tool[port];

  // a word other than a status word at the head of a port is dropped
  assign stray_word = state == AGG_ADMIT && port_valid[port] && !port_sof[port];
  assign tool_take   = state == AGG_ADMIT && port_valid[port] && port_sof[port] && !stray_word
                       && port_tool && slot_open && !hold;
  assign admit       = state == AGG_ADMIT && port_valid[port] && port_sof[port] && !stray_word
                       && !port_tool && slot_open && !hold && room
                       && outstanding < LEVEL_BITS'(FRAMES_MAX);

  // data beats: a missing or aborted beat cuts the frame, the rest reads as zero
  assign data_take  = state == AGG_DATA && !cut && !port_done && port_valid[port];
  assign data_abort = data_take && port_eof[port] && port_abort[port];
  assign data_early = data_take && port_eof[port] && beat != beat_last;

  // round robin over ports holding a frame
  always_comb begin
    next_port = port_last;
    any_ready = 1'b0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] candidate;
      candidate = port_last + 2'(i);
      // A status word at the slice head starts a frame. A stray word is
      // selected only while its port reports a frame behind it, and is then
      // dropped in AGG_ADMIT.
      if (port_valid[candidate] && (port_sof[candidate] || frame_ready_q[candidate])) begin
        next_port = candidate;
        any_ready = 1'b1;
      end
    end
  end

  always_comb begin
    port_take = '0;
    case (state)
      AGG_ADMIT:           port_take[port] = stray_word || tool_take || admit;
      AGG_DATA:            port_take[port] = data_take;
      AGG_DRAIN, AGG_TOOL: port_take[port] = port_valid[port];
      default:             port_take       = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= AGG_SELECT;
      port        <= '0;
      port_last   <= 2'd3;
      slot_count  <= 4'(SLOT_CYCLES);
      beat        <= '0;
      beat_last   <= '0;
      frame_words <= '0;
      cut         <= 1'b0;
      port_done   <= 1'b0;
      last_mask   <= '0;
      head        <= '0;
    end else begin
      if (!slot_open) slot_count <= slot_count + 4'd1;

      case (state)
        AGG_SELECT:
          if (any_ready && !hold) begin
            port  <= next_port;
            state <= AGG_STATUS;
          end

        AGG_STATUS: begin
          if (port_valid[port]) state <= AGG_ADMIT;
          else                state <= AGG_SELECT;
        end

        AGG_ADMIT:
          if (stray_word || !port_valid[port] || hold) begin
            state <= AGG_SELECT;
          end else if (tool_take) begin
            port_last  <= port;
            slot_count <= 4'd1;
            state      <= AGG_TOOL;
          end else if (admit) begin
            port_last   <= port;
            slot_count  <= 4'd1;
            beat        <= '0;
            beat_last   <= status_beats - 7'd1;
            frame_words <= status_words;
            cut         <= 1'b0;
            port_done   <= 1'b0;
            for (int i = 0; i < 16; i++)
              last_mask[15-i] <= (status.length[3:0] == 4'd0) || (4'(i) < status.length[3:0]);
            head        <= head + 9'(status_words);
            state            <= AGG_DATA;
          end

        AGG_DATA: begin
          if (data_take && port_eof[port]) port_done <= 1'b1;
          if (!cut && (!data_take || data_abort || data_early)) cut <= 1'b1;
          beat <= beat + 7'd1;
          if (beat == beat_last) begin
            if (!port_done && !(data_take && port_eof[port])) begin
              state <= AGG_DRAIN;
            end else begin
              state <= AGG_SELECT;
            end
          end
        end

        AGG_DRAIN, AGG_TOOL:
          if (port_valid[port] && port_eof[port]) state <= AGG_SELECT;

        default: state <= AGG_SELECT;
      endcase
    end

  // frame record, written at admission before any use
  always_ff @(posedge clk) begin
    if (state == AGG_STATUS) status <= port_data[port];

    if (admit) begin
      info.port        <= 3'(4 * LANE) + 3'(port);
      info.timestamp   <= status.timestamp;
      info.digest      <= status.digest;
      info.error       <= status.fcs_error || status.aborted;
      info.length      <= status.length;
      info.generation  <= generation;
      info.window      <= window_active;
      info.buffer_addr <= head;
    end else if (state == AGG_DATA) begin
      if (!cut && (!data_take || data_abort || data_early)) info.error <= 1'b1;
      if (beat == beat_last && !port_done && !(data_take && port_eof[port])) info.error <= 1'b1;
    end
  end

  assign frame_end = (state == AGG_DATA && beat == beat_last && (port_done || (data_take && port_eof[port])))
                     || (state == AGG_DRAIN && port_valid[port] && port_eof[port]);

  // The record is queued from its register a cycle after the frame ends,
  // because the end beat can still set its error flag. The next admission
  // loads the register two cycles after that write at the earliest.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) info_push <= 1'b0;
    else        info_push <= frame_end;

  // --------------------------------------------------------------------------
  // Beat into the buffer and the first stage
  // --------------------------------------------------------------------------
  beat_t        feed, feed_beat;
  logic [127:0] feed_data;
  logic         feed_write;
  logic [8:0]   feed_addr;
  logic [127:0] beat_data;

  always_comb begin
    beat_data = data_take && !data_abort ? port_data[port] : '0;
    if (beat == beat_last)
      for (int i = 0; i < 16; i++)
        if (!last_mask[15-i]) beat_data[8*(15-i) +: 8] = 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      feed       <= '0;
      feed_write <= 1'b0;
      feed_addr  <= '0;
    end else begin
      feed                  <= '0;
      feed_write            <= 1'b0;
      if (state == AGG_DATA) begin
        feed.info.valid     <= 1'b1;
        feed.info.sof       <= beat == 7'd0;
        feed.info.eof       <= beat == beat_last;
        feed.info.index     <= beat;
        feed.info.length    <= info.length;
        feed.chain.decided  <= 1'b1;
        feed.chain.code     <= {1'b0, config_active.first_protocol};
        feed_write          <= 8'(beat) < frame_words;
        feed_addr           <= info.buffer_addr + 9'(beat);
      end
    end

  always_ff @(posedge clk)
    if (state == AGG_DATA) feed_data <= beat_data;

  always_comb begin
    feed_beat      = feed;
    feed_beat.data = feed_data;
  end

  npb_sram_2p #(.WIDTH(128), .DEPTH(BUFFER_WORDS)) u_buffer (
    .wr_clk  (clk),
    .wr_en   (feed_write),
    .wr_addr (feed_addr),
    .wr_data (feed_data),
    .rd_clk  (clk),
    .rd_en   (pb_rd_en),
    .rd_addr (pb_rd_addr),
    .rd_data (pb_rd_data)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) used_words <= '0;
    else        used_words <= used_words + (admit ? 10'(status_words) : 10'd0)
                                         - (pb_release_q ? 10'(pb_release_words_q) : 10'd0);

  // --------------------------------------------------------------------------
  // Header stages, crossbar, key
  // --------------------------------------------------------------------------
  logic         table_wr_en;
  logic [3:0]   table_wr_addr;
  descriptor_t  table_desc;
  stage_entry_t stage_entry;
  net_entry_t   net_entry;
  port_entry_t  port_entry;

  assign stage_entry.parse        = table_desc.parse;
  assign stage_entry.is_network   = table_desc.extract.src_addr_valid && table_desc.extract.dst_addr_valid;
  assign stage_entry.is_transport = table_desc.extract.src_port_valid || table_desc.extract.dst_port_valid;

  always_comb begin
    net_entry.proto_valid    = table_desc.extract.proto_valid;
    net_entry.proto_offset   = table_desc.extract.proto_offset;
    net_entry.proto_width_m1 = table_desc.extract.proto_width_m1;
    net_entry.src_offset     = table_desc.extract.src_addr_offset;
    net_entry.src_width      = table_desc.extract.src_addr_width;
    net_entry.dst_offset     = table_desc.extract.dst_addr_offset;
    net_entry.dst_width      = table_desc.extract.dst_addr_width;
  end

  always_comb begin
    port_entry.src_valid    = table_desc.extract.src_port_valid;
    port_entry.src_offset   = table_desc.extract.src_port_offset;
    port_entry.src_width_m1 = table_desc.extract.src_port_width_m1;
    port_entry.dst_valid    = table_desc.extract.dst_port_valid;
    port_entry.dst_offset   = table_desc.extract.dst_port_offset;
    port_entry.dst_width_m1 = table_desc.extract.dst_port_width_m1;
  end

  beat_t [STAGES:0] stage_beat;
  logic  [STAGES:0] stage_take;

  assign stage_beat[0] = feed_beat;
  assign stage_take[0] = 1'b0;

  // the crossbar takes the last stage's beat whole
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_take;
  assign unused_take = stage_take[STAGES];
  /* verilator lint_on UNUSEDSIGNAL */

  // The table write bus is registered once before it fans out to every stage
  // and the crossbar, which are spread over the lane.
  logic         table_wr_en_q;
  logic [3:0]   table_wr_addr_q;
  stage_entry_t stage_entry_q;
  net_entry_t   net_entry_q;
  port_entry_t  port_entry_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) table_wr_en_q <= 1'b0;
    else        table_wr_en_q <= table_wr_en;

  always_ff @(posedge clk) begin
    table_wr_addr_q <= table_wr_addr;
    stage_entry_q   <= stage_entry;
    net_entry_q     <= net_entry;
    port_entry_q    <= port_entry;
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    // Every stage but the last hands its beat on at tap 2 and its chain at
    // tap 7, and the next stage's delay holds the beat five cycles longer.
    npb_lane_stage #(
      .LAG        (k == 0 ? 0 : 4),
      .LEAD       (k == 0 ? 0 : HAND_LEAD),
      .HAND_EARLY (k < STAGES - 1)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .table_wr_en   (table_wr_en_q),
      .table_wr_addr (table_wr_addr_q),
      .table_wr_data (stage_entry_q),
      .config_active (config_active),
      .in_beat        (stage_beat[k]),
      .in_chain_take  (stage_take[k]),
      .out_beat       (stage_beat[k+1]),
      .out_chain_take (stage_take[k+1])
    );
  end

  logic         xbar_valid, key_valid;
  xbar_result_t xbar_result;

  // the key unit returns the fields with the hash, only the flags are kept
  /* verilator lint_off UNUSEDSIGNAL */
  xbar_result_t key_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  key_hash;

  npb_lane_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .table_wr_en   (table_wr_en_q),
    .table_wr_addr (table_wr_addr_q),
    .net_wr_data   (net_entry_q),
    .port_wr_data  (port_entry_q),
    .in_beat       (stage_beat[STAGES]),
    .result_valid  (xbar_valid),
    .result        (xbar_result)
  );

  npb_lane_key u_key (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (xbar_valid),
    .in_result  (xbar_result),
    .out_valid  (key_valid),
    .out_result (key_result),
    .out_hash   (key_hash)
  );

  // --------------------------------------------------------------------------
  // Frame and result queues, lookup
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  header_count;
    logic        too_deep;
    logic        truncated;
    logic [31:0] hash;
  } frame_result_t;

  frame_info_t   info_head;
  frame_result_t result_in, result_head;
  logic [SLOT_BITS-1:0] info_wr, info_rd, result_wr, result_rd;
  logic [LEVEL_BITS-1:0] info_level, result_level;

  assign result_push = key_valid;
  always_comb begin
    result_in.header_count = key_result.header_count;
    result_in.too_deep     = key_result.too_deep;
    result_in.truncated    = key_result.truncated;
    result_in.hash         = key_hash;
  end

  npb_lutram #(.WIDTH($bits(frame_info_t)), .DEPTH(FRAMES_MAX)) u_info_queue (
    .clk     (clk),
    .wr_en   (info_push),
    .wr_addr (info_wr),
    .wr_data (info),
    .rd_addr (info_rd),
    .rd_data (info_head)
  );

  npb_lutram #(.WIDTH($bits(frame_result_t)), .DEPTH(FRAMES_MAX)) u_result_queue (
    .clk     (clk),
    .wr_en   (result_push),
    .wr_addr (result_wr),
    .wr_data (result_in),
    .rd_addr (result_rd),
    .rd_data (result_head)
  );

  lookup_t head_lookup;
  logic    head_valid, head_ready;

  assign head_valid = info_level != '0 && result_level != '0;
  assign info_pop   = head_valid && head_ready;

  always_comb begin
    head_lookup.port         = info_head.port;
    head_lookup.timestamp    = info_head.timestamp;
    head_lookup.digest       = info_head.digest;
    head_lookup.error        = info_head.error;
    head_lookup.length       = info_head.length;
    head_lookup.header_count = result_head.header_count;
    head_lookup.too_deep     = result_head.too_deep;
    head_lookup.truncated    = result_head.truncated;
    head_lookup.generation   = info_head.generation;
    head_lookup.window       = info_head.window;
    head_lookup.hash         = result_head.hash;
    head_lookup.buffer_addr  = info_head.buffer_addr;
  end

  // the digest table sits across the die, so lookup_ready only reaches the
  // slice and the request leaves from flops
  npb_lane_skid #(.WIDTH($bits(lookup_t))) u_lookup_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_data   (head_lookup),
    .out_valid (lookup_valid),
    .out_ready (lookup_ready),
    .out_data  (lookup)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      info_wr      <= '0;
      info_rd      <= '0;
      result_wr    <= '0;
      result_rd    <= '0;
      info_level   <= '0;
      result_level <= '0;
      outstanding  <= '0;
      in_flight    <= '0;
    end else begin
      if (info_push)   info_wr   <= info_wr + SLOT_BITS'(1);
      if (result_push) result_wr <= result_wr + SLOT_BITS'(1);
      if (info_pop) begin
        info_rd   <= info_rd + SLOT_BITS'(1);
        result_rd <= result_rd + SLOT_BITS'(1);
      end
      info_level   <= info_level + LEVEL_BITS'(info_push) - LEVEL_BITS'(info_pop);
      result_level <= result_level + LEVEL_BITS'(result_push) - LEVEL_BITS'(info_pop);
      outstanding  <= outstanding + LEVEL_BITS'(admit) - LEVEL_BITS'(info_pop);
      in_flight    <= in_flight + LEVEL_BITS'(admit) - LEVEL_BITS'(result_push);
    end

  // --------------------------------------------------------------------------
  // Shadow table and commit copy
  // --------------------------------------------------------------------------
  logic         shadow_read;
  logic [6:0]   shadow_read_addr;
  logic         host_pending, host_issue, host_issue_d;
  logic [6:0]   host_addr;
  logic [6:0]   copy_slot;
  logic         copy_tail;
  logic [1:0]   copy_read_d;
  logic [2:0]   copy_word_d [2];
  logic [3:0]   copy_protocol_d [2];
  logic [191:0] copy_words;
  logic         copy_start;
  logic [31:0]  shadow_word;
  logic [127:0] shadow_written;
  logic [1:0]   shadow_known;

  assign hold       = commit_pending || clearing;
  assign copy_start = commit_pending && !copying && !copy_tail && !clearing
                      && state == AGG_SELECT && in_flight == '0;

  // A read of the word being written in the same cycle is held one cycle,
  // because the SRAM macro returns X for it.
  assign host_issue = host_pending && !copying
                      && !(shadow_wr_en_q && shadow_wr_addr_q == host_addr);

  assign shadow_read      = copying ? copy_slot[2:0] != 3'd7 : host_issue;
  assign shadow_read_addr = copying ? copy_slot : host_addr;

  // The second read register starts the paths to the host and to the table
  // write bus at a flop rather than at the block RAM output.
  npb_sram_2p #(.WIDTH(32), .DEPTH(128), .READ_LATENCY(2)) u_shadow (
    .wr_clk  (clk),
    .wr_en   (shadow_wr_en_q),
    .wr_addr (shadow_wr_addr_q),
    .wr_data (shadow_wr_data_q),
    .rd_clk  (clk),
    .rd_en   (shadow_read),
    .rd_addr (shadow_read_addr),
    .rd_data (shadow_word)
  );

  // A word not written since reset reads as zero. The SRAM is not cleared,
  // so that a host write in the first cycles after reset is never lost.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow_written <= '0;
      shadow_known   <= '0;
    end else begin
      if (shadow_wr_en_q) shadow_written[shadow_wr_addr_q] <= 1'b1;
      if (shadow_read)    shadow_known[0] <= shadow_written[shadow_read_addr];
      if (copy_read_d[0] || host_issue_d) shadow_known[1] <= shadow_known[0];
    end

  assign shadow_rd_data = shadow_known[1] ? shadow_word : 32'd0;

  // after reset the stage and crossbar tables are cleared to zero
  assign table_wr_en   = clearing || (copy_read_d[1] && copy_word_d[1] == 3'd6);
  assign table_wr_addr = clearing ? copy_slot[3:0] : copy_protocol_d[1];
  assign table_desc    = clearing ? '0 : descriptor_t'({shadow_rd_data[23:0], copy_words});

  always_ff @(posedge clk) begin
    copy_word_d[0]     <= copy_slot[2:0];
    copy_word_d[1]     <= copy_word_d[0];
    copy_protocol_d[0] <= copy_slot[6:3];
    copy_protocol_d[1] <= copy_protocol_d[0];
    if (copy_read_d[1] && copy_word_d[1] != 3'd6)
      copy_words[32*copy_word_d[1] +: 32] <= shadow_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_pending    <= 1'b0;
      host_addr       <= '0;
      host_issue_d    <= 1'b0;
      shadow_rd_valid <= 1'b0;
      commit_pending  <= 1'b0;
      copying         <= 1'b0;
      copy_tail       <= 1'b0;
      clearing        <= 1'b1;
      copy_slot       <= '0;
      copy_read_d     <= '0;
      window_next     <= '0;
      config_next     <= '0;
      window_active   <= '0;
      config_active   <= '0;
      generation      <= '0;
      count_commit    <= 1'b0;
      commit_busy     <= 1'b1;
    end else begin
      // host read-back
      if (shadow_rd_en) begin
        host_pending <= 1'b1;
        host_addr    <= shadow_rd_addr;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_issue_d    <= host_issue;
      shadow_rd_valid <= host_issue_d;

      // commit request
      if (commit_req_q && !commit_pending) begin
        commit_pending <= 1'b1;
        window_next    <= shadow_window_q;
        config_next    <= shadow_parse_config_q;
      end

      // copy: seven reads a protocol, the eighth slot writes every table
      copy_read_d <= {copy_read_d[0], copying && copy_slot[2:0] != 3'd7};

      // The last protocol is written in the cycle after the final slot,
      // because the shadow read takes two cycles.
      count_commit <= 1'b0;
      copy_tail    <= 1'b0;
      if (clearing) begin
        copy_slot <= copy_slot + 7'd1;
        if (copy_slot == 7'd15) begin
          clearing  <= 1'b0;
          copy_slot <= '0;
        end
      end else if (copy_start) begin
        copying   <= 1'b1;
        copy_slot <= '0;
      end else if (copying) begin
        copy_slot <= copy_slot + 7'd1;
        if (copy_slot == 7'd127) begin
          copying   <= 1'b0;
          copy_tail <= 1'b1;
        end
      end else if (copy_tail) begin
        commit_pending <= 1'b0;
        window_active  <= window_next;
        config_active  <= config_next;
        generation     <= generation + 8'd1;
        count_commit   <= 1'b1;
      end

      // Busy is a flop, a cycle behind its sources. The host waits for it to
      // rise, or for the generation to move, before it trusts a low value.
      commit_busy <= commit_req || commit_req_q || commit_pending || clearing;
    end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_tool_drop <= '0;
      count_frame     <= 1'b0;
      count_too_deep  <= 1'b0;
      count_truncated <= 1'b0;
    end else begin
      count_tool_drop       <= '0;
      count_tool_drop[port] <= tool_take;
      count_frame           <= lookup_valid && lookup_ready;
      count_too_deep        <= lookup_valid && lookup_ready && lookup.too_deep;
      count_truncated       <= lookup_valid && lookup_ready && lookup.truncated;
    end

endmodule
