// ============================================================================
// npb_lane_pkg.sv : parser lane internal types
// ============================================================================

package npb_lane_pkg;

  // --------------------------------------------------------------------------
  // Beat on the parser pipeline
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eof;
    logic [6:0]  index;
    logic [10:0] length;
  } beat_info_t;

  // chain state handed from one header stage to the next
  typedef struct packed {
    logic        decided;
    logic        ended;
    logic [10:0] offset;
    logic [4:0]  code;
    logic        prev_net;
    logic [3:0]  count;
    logic        truncated;
    logic        latest_tunnel;
    logic        net_seen;
  } chain_t;

  // Header starts seen in this beat, for the crossbar. The network mark
  // holds the beat's last network header, and the outer mark the frame's
  // first, which a later header in the same beat would otherwise hide.
  typedef struct packed {
    logic       net_valid;
    logic       net_first;
    logic [3:0] net_protocol;
    logic [3:0] net_byte;
    logic       outer_valid;
    logic [3:0] outer_protocol;
    logic [3:0] outer_byte;
    logic       transport_valid;
    logic [3:0] transport_protocol;
    logic [3:0] transport_byte;
  } marks_t;

  typedef struct packed {
    beat_info_t   info;
    chain_t       chain;
    marks_t       marks;
    logic [127:0] data;
  } beat_t;

  // A stage that hands its beat on early sends info, marks and data from tap
  // 2 and the chain from tap 7, this many cycles later.
  localparam int HAND_LEAD = 5;

  // --------------------------------------------------------------------------
  // Stage table word: class bits and parse part of a descriptor
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        is_transport;
    logic        is_network;
    npb_pkg::parse_desc_t parse;
  } stage_entry_t;

  // --------------------------------------------------------------------------
  // Crossbar tables
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       proto_valid;
    logic [8:0] proto_offset;
    logic [2:0] proto_width_m1;
    logic [8:0] src_offset;
    logic [7:0] src_width;
    logic [8:0] dst_offset;
    logic [7:0] dst_width;
  } net_entry_t;

  typedef struct packed {
    logic       src_valid;
    logic [8:0] src_offset;
    logic [3:0] src_width_m1;
    logic       dst_valid;
    logic [8:0] dst_offset;
    logic [3:0] dst_width_m1;
  } port_entry_t;

  // frame result leaving the crossbar
  typedef struct packed {
    npb_pkg::flow_fields_t fields;
    logic [3:0]            header_count;
    logic                  too_deep;
    logic                  truncated;
  } xbar_result_t;

endpackage
