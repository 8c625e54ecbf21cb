// ============================================================================
// npb_pkg.sv : shared constants and record types
// ============================================================================

package npb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS          = 8;
  localparam int LANES          = 2;
  localparam int PORTS_PER_LANE = 4;
  localparam int STAGES         = 11;
  localparam int PROTOCOLS      = 16;
  localparam int BEAT_BYTES     = 16;
  localparam int BEAT_BITS      = 128;
  localparam int FRAME_MIN      = 60;     // bytes, FCS excluded
  localparam int FRAME_MAX      = 1996;
  localparam int BUCKETS        = 2048;

  // --------------------------------------------------------------------------
  // Time
  // --------------------------------------------------------------------------
  localparam int STAMP_SHIFT    = 5;
  localparam int STAMP_BITS     = 13;
  localparam int WINDOW_MAX     = 3437;
  localparam int Q_UNITS        = 172;
  localparam int SCRUB_AGE      = WINDOW_MAX + 2 * Q_UNITS;
  localparam int Q_CYCLES       = 5500;   // 100 us of clk_core

  // --------------------------------------------------------------------------
  // Digest table
  // --------------------------------------------------------------------------
  localparam int BANKS          = 8;
  localparam int BANK_BUCKETS   = 512;
  localparam int WAYS           = 4;
  localparam int TAG_BITS       = 23;

  // --------------------------------------------------------------------------
  // Next codes
  // --------------------------------------------------------------------------
  localparam logic [4:0] NEXT_TERMINAL      = 5'd16;
  localparam logic [4:0] NEXT_IP_BY_VERSION = 5'd17;
  localparam logic [4:0] NEXT_NONE          = 5'd31;

  typedef enum logic [1:0] {
    LEN_FIXED      = 2'd0,
    LEN_SCALED     = 2'd1,
    LEN_FLAG_COUNT = 2'd2,
    LEN_FLAG_ANY   = 2'd3
  } len_rule_t;

  // --------------------------------------------------------------------------
  // Protocol descriptor, 216 bits
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  next;
    logic [15:0] value;
  } onward_t;

  typedef struct packed {
    logic [4:0]  default_next;
    onward_t     onward3;
    onward_t     onward2;
    onward_t     onward1;
    onward_t     onward0;
    logic [7:0]  next_mask;
    logic        next_wide;
    logic [5:0]  next_offset;
    logic        next_from_end;
    logic [2:0]  len_lshift;
    logic [2:0]  len_rshift;
    logic [7:0]  len_mask;
    logic [4:0]  len_offset;
    logic [7:0]  len_base;
    len_rule_t   len_rule;
  } parse_desc_t;                         // 134 bits

  typedef struct packed {
    logic [4:0]  reserved;
    logic [3:0]  dst_port_width_m1;
    logic [8:0]  dst_port_offset;
    logic        dst_port_valid;
    logic [3:0]  src_port_width_m1;
    logic [8:0]  src_port_offset;
    logic        src_port_valid;
    logic [2:0]  proto_width_m1;
    logic [8:0]  proto_offset;
    logic        proto_valid;
    logic [7:0]  dst_addr_width;
    logic [8:0]  dst_addr_offset;
    logic        dst_addr_valid;
    logic [7:0]  src_addr_width;
    logic [8:0]  src_addr_offset;
    logic        src_addr_valid;
  } extract_desc_t;                       // 82 bits

  typedef struct packed {
    extract_desc_t extract;
    parse_desc_t   parse;
  } descriptor_t;                         // 216 bits

  typedef struct packed {
    logic [3:0] ipv6_protocol;
    logic [3:0] ipv4_protocol;
    logic [3:0] first_protocol;
  } parse_config_t;

  // --------------------------------------------------------------------------
  // Receive status word
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] digest;
    logic [15:0] reserved_hi;
    logic [31:0] timestamp;
    logic [2:0]  reserved_lo;
    logic        aborted;
    logic        fcs_error;
    logic [10:0] length;
  } rx_status_t;                          // 128 bits

  // --------------------------------------------------------------------------
  // Flow key
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [7:0]   proto;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
  } flow_fields_t;

  // --------------------------------------------------------------------------
  // Lookup request, lane to digest table
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  port;
    logic [31:0] timestamp;
    logic [63:0] digest;
    logic        error;
    logic [10:0] length;
    logic [3:0]  header_count;
    logic        too_deep;
    logic        truncated;
    logic [7:0]  generation;
    logic [11:0] window;
    logic [31:0] hash;
    logic [8:0]  buffer_addr;
  } lookup_t;

  typedef struct packed {
    lookup_t     lookup;
    logic        copy;
    logic        evicted;
  } verdict_t;

  // --------------------------------------------------------------------------
  // Trace record, 128 bits
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] digest_low;
    logic [2:0]  reserved;
    logic        lane;
    logic        forwarded;
    logic        evicted;
    logic        no_live;
    logic        copy;
    logic        error;
    logic        truncated;
    logic        too_deep;
    logic [3:0]  header_count;
    logic [10:0] length;
    logic [7:0]  generation;
    logic [7:0]  live_mask;
    logic [2:0]  tool_port;
    logic [2:0]  ingress_port;
    logic [31:0] hash;
    logic [31:0] timestamp;
  } trace_record_t;

  // --------------------------------------------------------------------------
  // Egress command, selector to lane egress
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        forward;
    logic [2:0]  tool_port;
    logic [8:0]  buffer_addr;
    logic [10:0] length;
  } egress_cmd_t;

  // --------------------------------------------------------------------------
  // Statistics counters, index = PORT_COUNTERS * port + event for ports
  // --------------------------------------------------------------------------
  localparam int PORT_COUNTERS    = 16;
  localparam int CNT_RX_FRAMES    = 0;
  localparam int CNT_RX_BYTES     = 1;
  localparam int CNT_RX_FCS_ERROR = 2;
  localparam int CNT_RX_RUNT      = 3;
  localparam int CNT_RX_OVERSIZE  = 4;
  localparam int CNT_RX_OVERFLOW  = 5;
  localparam int CNT_RX_ABORTED   = 6;
  localparam int CNT_RX_TOOL_DROP = 7;
  localparam int CNT_TX_FRAMES    = 8;
  localparam int CNT_TX_BYTES     = 9;
  localparam int CNT_TX_DROP_FULL = 10;
  localparam int CNT_TX_DROP_RST  = 11;
  localparam int CNT_LINK_DOWN    = 12;

  localparam int CNT_GLOBAL       = PORT_COUNTERS * PORTS;   // 128
  localparam int CNT_LANE_FRAMES  = CNT_GLOBAL + 0;          // + lane
  localparam int CNT_TOO_DEEP     = CNT_GLOBAL + 2;          // + lane
  localparam int CNT_TRUNCATED    = CNT_GLOBAL + 4;          // + lane
  localparam int CNT_COMMITS      = CNT_GLOBAL + 6;          // + lane
  localparam int CNT_COPIES       = CNT_GLOBAL + 8;
  localparam int CNT_EVICTIONS    = CNT_GLOBAL + 9;
  localparam int CNT_NO_LIVE      = CNT_GLOBAL + 10;
  localparam int CNT_TRACE_DROP   = CNT_GLOBAL + 11;
  localparam int CNT_Q_LATE       = CNT_GLOBAL + 12;
  localparam int CNT_SCRUB_CLEAR  = CNT_GLOBAL + 13;
  localparam int CNT_EGRESS_ERROR = CNT_GLOBAL + 14;
  localparam int COUNTERS         = CNT_GLOBAL + 16;         // 144

endpackage
