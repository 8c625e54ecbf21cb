// ============================================================================
// npb_core.sv : flow distribution and deduplication core
// ============================================================================

module npb_core
  import npb_pkg::*;
#(
  parameter int STAGE_COUNT = STAGES
) (
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               clk_tx,
  input  logic               tx_arst_n,
  input  logic [PORTS-1:0]   clk_rx,
  input  logic               clk_sdram,
  input  logic               sdram_rst_n,
  input  logic               clk_usb,
  input  logic               usb_rst_n,

  // RGMII after the DDR cells
  input  logic [PORTS-1:0][3:0] rxd_rise,
  input  logic [PORTS-1:0][3:0] rxd_fall,
  input  logic [PORTS-1:0]      rxctl_rise,
  input  logic [PORTS-1:0]      rxctl_fall,
  output logic [PORTS-1:0][3:0] txd_rise,
  output logic [PORTS-1:0][3:0] txd_fall,
  output logic [PORTS-1:0]      txctl_rise,
  output logic [PORTS-1:0]      txctl_fall,
  output logic [PORTS-1:0]      txc_rise,
  output logic [PORTS-1:0]      txc_fall,

  // SDRAM, registered at the I/O cells
  output logic [12:0]        sdram_a,
  output logic [1:0]         sdram_ba,
  output logic               sdram_cs_n,
  output logic               sdram_ras_n,
  output logic               sdram_cas_n,
  output logic               sdram_we_n,
  output logic               sdram_cke,
  output logic [3:0]         sdram_dqm,
  output logic [31:0]        sdram_dq_out,
  output logic               sdram_dq_oe,
  input  logic [31:0]        sdram_dq_in,

  // USB FIFO bridge
  input  logic [7:0]         usb_data_in,
  output logic [7:0]         usb_data_out,
  output logic               usb_data_oe,
  input  logic               usb_rxf_n,
  input  logic               usb_txe_n,
  output logic               usb_rd_n,
  output logic               usb_wr_n,
  output logic               usb_oe_n,
  output logic               usb_siwu_n,

  // board
  output logic [PORTS-1:0]   link_up,
  output logic               tx_host_reset,
  output logic               sdram_host_reset
);

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------
  logic [63:0] timestamp;
  logic [31:0] timestamp_gray;

  npb_timestamp u_timestamp (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .timestamp      (timestamp),
    .timestamp_gray (timestamp_gray)
  );

  // --------------------------------------------------------------------------
  // Host registers
  // --------------------------------------------------------------------------
  logic [7:0]          port_mode;
  logic [7:0]          health;
  logic [15:0]         rejoin_us;
  logic [9:0]          domain_reset;
  logic [7:0]          live_mask;
  logic [15:0]         port_speed;
  logic [PORTS-1:0]    rx_in_reset;
  logic [PORTS-1:0]    tx_in_reset;
  logic                sdram_in_reset;

  logic                shadow_wr_en;
  logic [6:0]          shadow_wr_addr;
  logic [31:0]         shadow_wr_data;
  logic                shadow_rd_en;
  logic [6:0]          shadow_rd_addr;
  logic [31:0]         shadow_rd_data;
  logic                shadow_rd_valid;
  logic [11:0]         shadow_window;
  parse_config_t       shadow_parse_config;
  logic                commit_req;
  logic [LANES-1:0]    commit_busy;
  logic [LANES-1:0][7:0] generation;
  logic [LANES-1:0][11:0] window_active;

  logic                bucket_wr_en;
  logic [10:0]         bucket_wr_addr;
  logic [23:0]         bucket_wr_data;
  logic                bucket_rd_en;
  logic [10:0]         bucket_rd_addr;
  logic [23:0]         bucket_rd_data;
  logic                bucket_rd_valid;
  logic                bucket_busy;

  logic [1:0]          trace_control;
  logic [21:0]         trace_base;
  logic [22:0]         trace_limit;
  logic [22:0]         trace_write_index;
  logic                trace_status_wrapped;
  logic                trace_status_full;
  logic [8:0]          trace_fifo_level;
  logic [22:0]         trace_read_index;
  logic                trace_read_index_load;
  logic                trace_read_valid;
  logic                trace_read_ready;
  logic [31:0]         trace_read_data;

  logic [COUNTERS-1:0]     count_inc;
  logic [PORTS-1:0][10:0]  rx_byte_count;
  logic [PORTS-1:0][10:0]  tx_byte_count;

  logic                req_valid;
  logic                req_ready;
  logic [7:0]          req_data;
  logic                resp_valid;
  logic                resp_ready;
  logic [7:0]          resp_data;
  logic                usb_link_reset;

  assign live_mask = port_mode & link_up & health;

  assign tx_host_reset    = domain_reset[8];
  assign sdram_host_reset = domain_reset[9];

  npb_usb_bridge u_usb_bridge (
    .clk_usb      (clk_usb),
    .usb_rst_n    (usb_rst_n),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe  (usb_data_oe),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .resp_valid   (resp_valid),
    .resp_ready   (resp_ready),
    .resp_data    (resp_data),
    .link_reset   (usb_link_reset)
  );

  npb_host #(.STAGE_COUNT(STAGE_COUNT)) u_host (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_data              (req_data),
    .resp_valid            (resp_valid),
    .resp_ready            (resp_ready),
    .resp_data             (resp_data),
    .link_reset            (usb_link_reset),
    .timestamp             (timestamp),
    .port_mode             (port_mode),
    .health                (health),
    .rejoin_us             (rejoin_us),
    .domain_reset          (domain_reset),
    .link_up               (link_up),
    .rx_in_reset           (rx_in_reset),
    .tx_in_reset           (|tx_in_reset),
    .sdram_in_reset        (sdram_in_reset),
    .live_mask             (live_mask),
    .port_speed            (port_speed),
    .shadow_wr_en          (shadow_wr_en),
    .shadow_wr_addr        (shadow_wr_addr),
    .shadow_wr_data        (shadow_wr_data),
    .shadow_rd_en          (shadow_rd_en),
    .shadow_rd_addr        (shadow_rd_addr),
    .shadow_rd_data        (shadow_rd_data),
    .shadow_rd_valid       (shadow_rd_valid),
    .shadow_window         (shadow_window),
    .shadow_parse_config   (shadow_parse_config),
    .commit_req            (commit_req),
    .commit_busy           (commit_busy),
    .generation            ({generation[1], generation[0]}),
    .window_active         ({window_active[1], window_active[0]}),
    .bucket_wr_en          (bucket_wr_en),
    .bucket_wr_addr        (bucket_wr_addr),
    .bucket_wr_data        (bucket_wr_data),
    .bucket_busy           (bucket_busy),
    .bucket_rd_en          (bucket_rd_en),
    .bucket_rd_addr        (bucket_rd_addr),
    .bucket_rd_data        (bucket_rd_data),
    .bucket_rd_valid       (bucket_rd_valid),
    .trace_control         (trace_control),
    .trace_base            (trace_base),
    .trace_limit           (trace_limit),
    .trace_write_index     (trace_write_index),
    .trace_status_wrapped  (trace_status_wrapped),
    .trace_status_full     (trace_status_full),
    .trace_fifo_level      (trace_fifo_level),
    .trace_read_index      (trace_read_index),
    .trace_read_index_load (trace_read_index_load),
    .trace_read_valid      (trace_read_valid),
    .trace_read_ready      (trace_read_ready),
    .trace_read_data       (trace_read_data),
    .count_inc             (count_inc),
    .rx_byte_count         (rx_byte_count),
    .tx_byte_count         (tx_byte_count)
  );

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]        rx_frame_ready;
  logic [PORTS-1:0]        rx_valid;
  logic [PORTS-1:0]        rx_ready;
  logic [PORTS-1:0][127:0] rx_data;
  logic [PORTS-1:0]        rx_sof;
  logic [PORTS-1:0]        rx_eof;
  logic [PORTS-1:0]        rx_abort;

  logic [PORTS-1:0][9:0]   tx_free_words;
  logic [PORTS-1:0]        tx_accept;
  logic [PORTS-1:0]        tx_valid;
  logic [PORTS-1:0][127:0] tx_data;
  logic [PORTS-1:0]        tx_eof;
  logic [PORTS-1:0][3:0]   tx_last_bytes;

  logic [PORTS-1:0][PORT_COUNTERS-1:0] port_count_inc;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0] speed;

    npb_port #(.PORT(p)) u_port (
      .clk_core       (clk_core),
      .core_rst_n     (core_rst_n),
      .clk_tx         (clk_tx),
      .tx_arst_n      (tx_arst_n),
      .clk_rx         (clk_rx[p]),
      .rx_host_reset  (domain_reset[p]),
      .rxd_rise       (rxd_rise[p]),
      .rxd_fall       (rxd_fall[p]),
      .rxctl_rise     (rxctl_rise[p]),
      .rxctl_fall     (rxctl_fall[p]),
      .txd_rise       (txd_rise[p]),
      .txd_fall       (txd_fall[p]),
      .txctl_rise     (txctl_rise[p]),
      .txctl_fall     (txctl_fall[p]),
      .txc_rise       (txc_rise[p]),
      .txc_fall       (txc_fall[p]),
      .ts_gray        (timestamp_gray),
      .rejoin_us      (rejoin_us),
      .rx_frame_ready (rx_frame_ready[p]),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (rx_ready[p]),
      .rx_data        (rx_data[p]),
      .rx_sof         (rx_sof[p]),
      .rx_eof         (rx_eof[p]),
      .rx_abort       (rx_abort[p]),
      .tx_free_words  (tx_free_words[p]),
      .tx_accept      (tx_accept[p]),
      .tx_valid       (tx_valid[p]),
      .tx_data        (tx_data[p]),
      .tx_eof         (tx_eof[p]),
      .tx_last_bytes  (tx_last_bytes[p]),
      .link_up        (link_up[p]),
      .speed          (speed),
      .rx_in_reset    (rx_in_reset[p]),
      .tx_in_reset    (tx_in_reset[p]),
      .count_inc      (port_count_inc[p]),
      .rx_byte_count  (rx_byte_count[p]),
      .tx_byte_count  (tx_byte_count[p])
    );

    assign port_speed[2*p +: 2] = speed;
  end

  // --------------------------------------------------------------------------
  // Parser lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]        lookup_valid;
  logic [LANES-1:0]        lookup_ready;
  lookup_t                 lookup [LANES];

  logic [LANES-1:0]        pb_rd_en;
  logic [LANES-1:0][8:0]   pb_rd_addr;
  logic [LANES-1:0][127:0] pb_rd_data;
  logic [LANES-1:0]        pb_release;
  logic [LANES-1:0][7:0]   pb_release_words;

  logic [LANES-1:0][3:0]   lane_tool_drop;
  logic [LANES-1:0]        lane_frame;
  logic [LANES-1:0]        lane_too_deep;
  logic [LANES-1:0]        lane_truncated;
  logic [LANES-1:0]        lane_commit;
  // Lane 1 holds the same shadow table, so its read port is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][31:0]  lane_shadow_rd_data;
  logic [LANES-1:0]        lane_shadow_rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic shadow_read;

    // Only lane 0 answers host reads of the shadow table. The select is made
    // here and not in the port list, because Icarus then fails to elaborate
    // every genvar-indexed output of the instance.
    assign shadow_read = (lane == 0) && shadow_rd_en;

    npb_lane #(.LANE(lane), .STAGES(STAGE_COUNT)) u_lane (
      .clk                 (clk_core),
      .rst_n               (core_rst_n),
      .rx_frame_ready      (rx_frame_ready[4*lane +: 4]),
      .rx_valid            (rx_valid[4*lane +: 4]),
      .rx_ready            (rx_ready[4*lane +: 4]),
      .rx_data             (rx_data[4*lane +: 4]),
      .rx_sof              (rx_sof[4*lane +: 4]),
      .rx_eof              (rx_eof[4*lane +: 4]),
      .rx_abort            (rx_abort[4*lane +: 4]),
      .port_is_tool        (port_mode[4*lane +: 4]),
      .shadow_wr_en        (shadow_wr_en),
      .shadow_wr_addr      (shadow_wr_addr),
      .shadow_wr_data      (shadow_wr_data),
      .shadow_rd_en        (shadow_read),
      .shadow_rd_addr      (shadow_rd_addr),
      .shadow_rd_data      (lane_shadow_rd_data[lane]),
      .shadow_rd_valid     (lane_shadow_rd_valid[lane]),
      .shadow_window       (shadow_window),
      .shadow_parse_config (shadow_parse_config),
      .commit_req          (commit_req),
      .commit_busy         (commit_busy[lane]),
      .generation          (generation[lane]),
      .window_active       (window_active[lane]),
      .lookup_valid        (lookup_valid[lane]),
      .lookup_ready        (lookup_ready[lane]),
      .lookup              (lookup[lane]),
      .pb_rd_en            (pb_rd_en[lane]),
      .pb_rd_addr          (pb_rd_addr[lane]),
      .pb_rd_data          (pb_rd_data[lane]),
      .pb_release          (pb_release[lane]),
      .pb_release_words    (pb_release_words[lane]),
      .count_tool_drop     (lane_tool_drop[lane]),
      .count_frame         (lane_frame[lane]),
      .count_too_deep      (lane_too_deep[lane]),
      .count_truncated     (lane_truncated[lane]),
      .count_commit        (lane_commit[lane])
    );
  end

  assign shadow_rd_data  = lane_shadow_rd_data[0];
  assign shadow_rd_valid = lane_shadow_rd_valid[0];

  // --------------------------------------------------------------------------
  // Digest table, selector, egress
  // --------------------------------------------------------------------------
  logic        verdict_valid;
  logic        verdict_ready;
  verdict_t    verdict;
  logic        count_copy;
  logic        count_evict;
  logic        count_q_late;
  logic        count_scrub_clear;

  npb_digest_table u_digest_table (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .lookup0_valid     (lookup_valid[0]),
    .lookup0_ready     (lookup_ready[0]),
    .lookup0           (lookup[0]),
    .lookup1_valid     (lookup_valid[1]),
    .lookup1_ready     (lookup_ready[1]),
    .lookup1           (lookup[1]),
    .timestamp         (timestamp),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .verdict           (verdict),
    .count_copy        (count_copy),
    .count_evict       (count_evict),
    .count_q_late      (count_q_late),
    .count_scrub_clear (count_scrub_clear)
  );

  logic          trace_valid;
  trace_record_t trace;
  logic          egress_valid;
  logic          egress_ready;
  logic          egress_lane;
  egress_cmd_t   egress_cmd;
  logic          count_no_live;

  npb_selector u_selector (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .verdict_valid   (verdict_valid),
    .verdict_ready   (verdict_ready),
    .verdict         (verdict),
    .live_mask       (live_mask),
    .bucket_wr_en    (bucket_wr_en),
    .bucket_wr_addr  (bucket_wr_addr),
    .bucket_wr_data  (bucket_wr_data),
    .bucket_busy     (bucket_busy),
    .bucket_rd_en    (bucket_rd_en),
    .bucket_rd_addr  (bucket_rd_addr),
    .bucket_rd_data  (bucket_rd_data),
    .bucket_rd_valid (bucket_rd_valid),
    .trace_valid     (trace_valid),
    .trace           (trace),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_lane     (egress_lane),
    .egress_cmd      (egress_cmd),
    .count_no_live   (count_no_live)
  );

  logic [PORTS-1:0] count_tx_drop_full;
  logic [PORTS-1:0] count_tx_drop_reset;

  npb_egress u_egress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .egress_lane         (egress_lane),
    .egress_cmd          (egress_cmd),
    .pb_rd_en            (pb_rd_en),
    .pb_rd_addr          (pb_rd_addr),
    .pb_rd_data          (pb_rd_data),
    .pb_release          (pb_release),
    .pb_release_words    (pb_release_words),
    .tx_free_words       (tx_free_words),
    .tx_accept           (tx_accept),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_eof              (tx_eof),
    .tx_last_bytes       (tx_last_bytes),
    .count_tx_drop_full  (count_tx_drop_full),
    .count_tx_drop_reset (count_tx_drop_reset)
  );

  // --------------------------------------------------------------------------
  // Trace and SDRAM
  // --------------------------------------------------------------------------
  logic count_trace_drop;

  npb_trace u_trace (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .trace_valid           (trace_valid),
    .trace                 (trace),
    .count_trace_drop      (count_trace_drop),
    .trace_control         (trace_control),
    .trace_base            (trace_base),
    .trace_limit           (trace_limit),
    .trace_write_index     (trace_write_index),
    .trace_status_wrapped  (trace_status_wrapped),
    .trace_status_full     (trace_status_full),
    .trace_fifo_level      (trace_fifo_level),
    .trace_read_index      (trace_read_index),
    .trace_read_index_load (trace_read_index_load),
    .trace_read_valid      (trace_read_valid),
    .trace_read_ready      (trace_read_ready),
    .trace_read_data       (trace_read_data),
    .sdram_in_reset        (sdram_in_reset),
    .clk_sdram             (clk_sdram),
    .sdram_rst_n           (sdram_rst_n),
    .sdram_a               (sdram_a),
    .sdram_ba              (sdram_ba),
    .sdram_cs_n            (sdram_cs_n),
    .sdram_ras_n           (sdram_ras_n),
    .sdram_cas_n           (sdram_cas_n),
    .sdram_we_n            (sdram_we_n),
    .sdram_cke             (sdram_cke),
    .sdram_dqm             (sdram_dqm),
    .sdram_dq_out          (sdram_dq_out),
    .sdram_dq_oe           (sdram_dq_oe),
    .sdram_dq_in           (sdram_dq_in)
  );

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] tool_drop;

  assign tool_drop = lane_tool_drop;

  for (genvar port = 0; port < PORTS; port++) begin : g_port_count
    logic [PORT_COUNTERS-1:0] events;

    always_comb begin
      events                   = port_count_inc[port];
      events[CNT_RX_TOOL_DROP] = tool_drop[port];
      events[CNT_TX_DROP_FULL] = count_tx_drop_full[port];
      events[CNT_TX_DROP_RST]  = count_tx_drop_reset[port];
    end

    assign count_inc[PORT_COUNTERS*port +: PORT_COUNTERS] = events;
  end

  assign count_inc[CNT_LANE_FRAMES +: LANES] = lane_frame;
  assign count_inc[CNT_TOO_DEEP +: LANES]    = lane_too_deep;
  assign count_inc[CNT_TRUNCATED +: LANES]   = lane_truncated;
  assign count_inc[CNT_COMMITS +: LANES]     = lane_commit;
  assign count_inc[CNT_COPIES]               = count_copy;
  assign count_inc[CNT_EVICTIONS]            = count_evict;
  assign count_inc[CNT_NO_LIVE]              = count_no_live;
  assign count_inc[CNT_TRACE_DROP]           = count_trace_drop;
  assign count_inc[CNT_Q_LATE]               = count_q_late;
  assign count_inc[CNT_SCRUB_CLEAR]          = count_scrub_clear;
  assign count_inc[COUNTERS-2 +: 2]          = '0;

endmodule
