// ============================================================================
// npb_port.sv : RGMII port, frame FIFOs and port events
// ============================================================================

module npb_port
  import npb_pkg::*;
#(
  // Not used inside. The top level sets it to tell the eight instances apart.
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     clk_tx,
  input  logic                     tx_rst_n,
  input  logic                     clk_rx,
  input  logic                     rx_host_reset,

  input  logic [3:0]               rxd_rise,
  input  logic [3:0]               rxd_fall,
  input  logic                     rxctl_rise,
  input  logic                     rxctl_fall,

  output logic [3:0]               txd_rise,
  output logic [3:0]               txd_fall,
  output logic                     txctl_rise,
  output logic                     txctl_fall,
  output logic                     txc_rise,
  output logic                     txc_fall,

  input  logic [31:0]              ts_gray,
  input  logic [15:0]              rejoin_us,

  output logic                     rx_frame_ready,
  output logic                     rx_valid,
  input  logic                     rx_ready,
  output logic [127:0]             rx_data,
  output logic                     rx_sof,
  output logic                     rx_eof,
  output logic                     rx_abort,

  output logic [9:0]               tx_free_words,
  output logic                     tx_accept,
  input  logic                     tx_valid,
  input  logic [127:0]             tx_data,
  input  logic                     tx_eof,
  input  logic [3:0]               tx_last_bytes,

  output logic                     link_up,
  output logic [1:0]               speed,
  output logic                     rx_in_reset,
  output logic                     tx_in_reset,

  output logic [PORT_COUNTERS-1:0] count_inc,
  output logic [10:0]              rx_byte_count,
  output logic [10:0]              tx_byte_count
);

  // ==========================================================================
  // Receive clock monitor domain
  // ==========================================================================
  // These registers are kept out of the held receive reset, because the
  // presence detector and the link status must see the clock while the
  // receive path is held.
  logic       rx_monitor_rst_n;
  logic [3:0] activity_count;
  logic       inband_link;
  logic [1:0] inband_speed;

  npb_reset_sync u_rx_monitor_reset (.clk(clk_rx), .arst_n(core_rst_n), .rst_n(rx_monitor_rst_n));

  always_ff @(posedge clk_rx or negedge rx_monitor_rst_n)
    if (!rx_monitor_rst_n) begin
      activity_count <= '0;
      inband_link    <= 1'b0;
      inband_speed   <= 2'd2;
    end else begin
      activity_count <= activity_count + 1'b1;

      // in-band status while RX_CTL is low on both edges
      if (!rxctl_rise && !rxctl_fall) begin
        inband_link  <= rxd_rise[0];
        inband_speed <= rxd_rise[2:1];
      end
    end

  // timestamp, Gray to binary in two steps
  (* async_reg = "true" *) logic [31:0] ts_meta, ts_sync;
  logic [31:0] ts_group;
  logic [31:0] ts_binary;
  logic [3:0]  ts_upper;

  assign ts_upper = {1'b0, ts_group[24], ts_group[24] ^ ts_group[16],
                     ts_group[24] ^ ts_group[16] ^ ts_group[8]};

  always_ff @(posedge clk_rx or negedge rx_monitor_rst_n)
    if (!rx_monitor_rst_n) begin
      {ts_sync, ts_meta} <= '0;
      ts_group           <= '0;
      ts_binary          <= '0;
    end else begin
      {ts_sync, ts_meta} <= {ts_meta, ts_gray};
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < 8; i++) begin
          ts_group[8*g + i]  <= ^(ts_sync[8*g +: 8] >> i);
          ts_binary[8*g + i] <= ts_group[8*g + i] ^ ts_upper[g];
        end
    end

  // ==========================================================================
  // Presence, hold and link status (clk_core)
  // ==========================================================================
  logic hold;
  logic clock_lost;
  logic link_core;
  logic [1:0] speed_core;
  logic link_up_last;

  npb_rx_presence u_presence (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .activity   (activity_count[3]),
    .host_reset (rx_host_reset),
    .rejoin_us  (rejoin_us),
    .hold       (hold),
    .clock_lost (clock_lost)
  );

  npb_sync_bus #(.WIDTH(3), .RESET_VALUE(3'b100)) u_status_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({inband_speed, inband_link}),
    .q     ({speed_core, link_core})
  );

  assign link_up = link_core && !hold && !clock_lost;
  assign speed   = speed_core;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) link_up_last <= 1'b0;
    else             link_up_last <= link_up;

  // ==========================================================================
  // Receive path
  // ==========================================================================
  // The synchronized reset of the read side also serves as its status.
  /* verilator lint_off SYNCASYNCNET */
  logic         rx_rst_n;
  logic         rx_read_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         rx_fifo_wr_en;
  logic [127:0] rx_fifo_wr_data;
  logic         rx_fifo_head_en;
  logic [127:0] rx_fifo_head_data;
  logic         rx_fifo_commit;
  logic         rx_fifo_drop;
  logic         rx_fifo_room;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   rx_fifo_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] rx_fifo_data;
  logic         rx_fifo_valid;
  logic         rx_fifo_pop;
  logic         rx_last_word;
  logic         rx_event_valid;
  logic [16:0]  rx_event_data;

  npb_frame_fifo #(.WIDTH(128), .DEPTH(512)) u_rx_fifo (
    .wr_clk       (clk_rx),
    .wr_arst_n    (!hold),
    .wr_en        (rx_fifo_wr_en),
    .wr_data      (rx_fifo_wr_data),
    .wr_head_en   (rx_fifo_head_en),
    .wr_head_data (rx_fifo_head_data),
    .wr_commit    (rx_fifo_commit),
    .wr_drop      (rx_fifo_drop),
    .wr_free      (rx_fifo_free),
    .wr_room      (rx_fifo_room),
    .wr_rst_n     (rx_rst_n),
    .rd_clk       (clk_core),
    .rd_arst_n    (!hold),
    .rd_en        (rx_fifo_pop),
    .rd_frame_end (rx_last_word),
    .rd_data      (rx_fifo_data),
    .rd_valid     (rx_fifo_valid),
    .rd_rst_n     (rx_read_rst_n)
  );

  npb_rx_mac u_rx_mac (
    .clk            (clk_rx),
    .rst_n          (rx_rst_n),
    .speed          (inband_speed),
    .rxd_rise       (rxd_rise),
    .rxd_fall       (rxd_fall),
    .rxctl_rise     (rxctl_rise),
    .rxctl_fall     (rxctl_fall),
    .timestamp      (ts_binary),
    .fifo_wr_en     (rx_fifo_wr_en),
    .fifo_wr_data   (rx_fifo_wr_data),
    .fifo_head_en   (rx_fifo_head_en),
    .fifo_head_data (rx_fifo_head_data),
    .fifo_commit    (rx_fifo_commit),
    .fifo_drop      (rx_fifo_drop),
    .fifo_room      (rx_fifo_room),
    .event_valid    (rx_event_valid),
    .event_data     (rx_event_data)
  );

  // frame events to clk_core
  logic        rx_count_valid;
  logic [16:0] rx_count_data;
  // A frame event is lost if the previous one is still in flight, which
  // takes an interframe gap of under 100 ns.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rx_event_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  npb_handshake_sync #(.WIDTH(17)) u_rx_events (
    .src_clk   (clk_rx),
    .src_rst_n (rx_rst_n),
    .src_valid (rx_event_valid),
    .src_data  (rx_event_data),
    .src_busy  (rx_event_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (rx_read_rst_n),
    .dst_valid (rx_count_valid),
    .dst_data  (rx_count_data)
  );

  // --------------------------------------------------------------------------
  // Read side stream
  // --------------------------------------------------------------------------
  // A hold that meets a half-read frame ends it with one abort beat, which is
  // kept until taken even if the hold is released first.
  logic       in_frame;
  logic       abort_pending;
  logic [7:0] words_left;
  logic       rx_blocked;
  logic [10:0] head_length;

  assign head_length  = rx_fifo_data[10:0];
  assign rx_blocked   = hold || !rx_read_rst_n || abort_pending;
  assign rx_last_word = in_frame && (words_left == 8'd1);

  assign rx_valid       = abort_pending || (!rx_blocked && rx_fifo_valid);
  assign rx_data        = rx_fifo_data;
  assign rx_sof         = !abort_pending && !in_frame;
  assign rx_eof         = abort_pending || rx_last_word;
  assign rx_abort       = abort_pending;
  assign rx_frame_ready = !rx_blocked && rx_fifo_valid && !in_frame;
  assign rx_fifo_pop    = !rx_blocked && rx_ready;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
      words_left    <= '0;
    end else if ((hold || !rx_read_rst_n) && in_frame) begin
      in_frame      <= 1'b0;
      abort_pending <= 1'b1;
    end else if (abort_pending) begin
      if (rx_ready) abort_pending <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      if (!in_frame) begin
        in_frame   <= 1'b1;
        words_left <= 8'((head_length + 11'd15) >> 4);
      end else begin
        words_left <= words_left - 1'b1;
        if (words_left == 8'd1) in_frame <= 1'b0;
      end
    end

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  logic [1:0]   speed_tx;
  /* verilator lint_off SYNCASYNCNET */
  logic         tx_fifo_wr_rst_n;
  logic         tx_mac_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         tx_running;
  logic [9:0]   tx_fifo_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         tx_fifo_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [132:0] tx_fifo_data;
  logic         tx_fifo_valid;
  logic         tx_fifo_pop;
  logic         tx_write;
  logic         tx_commit;
  logic         tx_drop;
  logic         tx_sent;
  logic [10:0]  tx_sent_length;

  npb_sync_bus #(.WIDTH(2), .RESET_VALUE(2'd2)) u_speed_tx (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .d     (speed_core),
    .q     (speed_tx)
  );

  npb_sync u_tx_running (.clk(clk_core), .rst_n(core_rst_n), .d(tx_mac_rst_n), .q(tx_running));

  npb_frame_fifo #(.WIDTH(133), .DEPTH(512), .WORD_PUBLISH(1'b1)) u_tx_fifo (
    .wr_clk       (clk_core),
    .wr_arst_n    (core_rst_n),
    .wr_en        (tx_write),
    .wr_data      ({tx_eof, tx_last_bytes, tx_data}),
    .wr_head_en   (1'b0),
    .wr_head_data ('0),
    .wr_commit    (tx_commit),
    .wr_drop      (tx_drop),
    .wr_free      (tx_fifo_free),
    .wr_room      (tx_fifo_room),
    .wr_rst_n     (tx_fifo_wr_rst_n),
    .rd_clk       (clk_tx),
    .rd_arst_n    (tx_rst_n),
    .rd_en        (tx_fifo_pop),
    .rd_frame_end (1'b0),
    .rd_data      (tx_fifo_data),
    .rd_valid     (tx_fifo_valid),
    .rd_rst_n     (tx_mac_rst_n)
  );

  npb_tx_mac u_tx_mac (
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .speed         (speed_tx),
    .mac_rst_n     (tx_mac_rst_n),
    .fifo_rd_data  (tx_fifo_data),
    .fifo_rd_valid (tx_fifo_valid),
    .fifo_rd_en    (tx_fifo_pop),
    .sent          (tx_sent),
    .sent_length   (tx_sent_length),
    .txd_rise      (txd_rise),
    .txd_fall      (txd_fall),
    .txctl_rise    (txctl_rise),
    .txctl_fall    (txctl_fall),
    .txc_rise      (txc_rise),
    .txc_fall      (txc_fall)
  );

  assign tx_accept     = tx_fifo_wr_rst_n && tx_running;
  assign tx_in_reset   = !tx_accept;
  assign tx_free_words = tx_accept ? tx_fifo_free : 10'd0;
  assign rx_in_reset   = hold || !rx_read_rst_n;

  // --------------------------------------------------------------------------
  // Egress writes
  // --------------------------------------------------------------------------
  // A frame is taken only if it starts while the port accepts. A transmit
  // reset in mid-frame clears the FIFO, and the rest of that frame is dropped
  // here as it arrives.
  logic tx_open;
  logic tx_taking;
  logic tx_take;
  logic tx_overrun;

  assign tx_take   = tx_valid && (tx_open ? tx_taking : tx_accept) && tx_fifo_wr_rst_n;
  assign tx_write  = tx_take && (tx_fifo_free != '0) && !tx_overrun;
  assign tx_commit = tx_take && tx_eof && !tx_overrun && (tx_fifo_free != '0);
  assign tx_drop   = tx_take && tx_eof && (tx_overrun || tx_fifo_free == '0);

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      tx_open    <= 1'b0;
      tx_taking  <= 1'b0;
      tx_overrun <= 1'b0;
    end else begin
      if (tx_valid) begin
        tx_open <= !tx_eof;
        if (!tx_open) begin
          tx_taking  <= tx_take;
          tx_overrun <= 1'b0;
        end
        if (tx_take && tx_fifo_free == '0) tx_overrun <= 1'b1;
      end
      if (!tx_fifo_wr_rst_n) tx_taking <= 1'b0;
    end

  // frames sent, to clk_core
  logic        tx_count_valid;
  logic [10:0] tx_count_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tx_event_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  npb_handshake_sync #(.WIDTH(11)) u_tx_events (
    .src_clk   (clk_tx),
    .src_rst_n (tx_mac_rst_n),
    .src_valid (tx_sent),
    .src_data  (tx_sent_length),
    .src_busy  (tx_event_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (tx_fifo_wr_rst_n),
    .dst_valid (tx_count_valid),
    .dst_data  (tx_count_length)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  always_comb begin
    count_inc                   = '0;
    count_inc[CNT_RX_FRAMES]    = rx_count_valid && rx_count_data[16];
    count_inc[CNT_RX_BYTES]     = rx_count_valid && rx_count_data[16];
    count_inc[CNT_RX_FCS_ERROR] = rx_count_valid && rx_count_data[15];
    count_inc[CNT_RX_RUNT]      = rx_count_valid && rx_count_data[14];
    count_inc[CNT_RX_OVERSIZE]  = rx_count_valid && rx_count_data[13];
    count_inc[CNT_RX_OVERFLOW]  = rx_count_valid && rx_count_data[12];
    count_inc[CNT_RX_ABORTED]   = (rx_count_valid && rx_count_data[11]) || (abort_pending && rx_ready);
    count_inc[CNT_TX_FRAMES]    = tx_count_valid;
    count_inc[CNT_TX_BYTES]     = tx_count_valid;
    count_inc[CNT_LINK_DOWN]    = link_up_last && !link_up;
  end

  assign rx_byte_count = rx_count_data[10:0];
  assign tx_byte_count = tx_count_length;

endmodule
