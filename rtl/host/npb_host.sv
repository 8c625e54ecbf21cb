// ============================================================================
// npb_host.sv : host request engine, register map, statistics
// ============================================================================

module npb_host
  import npb_pkg::*;
#(
  parameter int STAGE_COUNT = STAGES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // request and response bytes
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [7:0]             req_data,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [7:0]             resp_data,
  input  logic                   link_reset,

  // time and ports
  input  logic [63:0]            timestamp,
  output logic [7:0]             port_mode,
  output logic [7:0]             health,
  output logic [15:0]            rejoin_us,
  output logic [9:0]             domain_reset,
  input  logic [7:0]             link_up,
  input  logic [7:0]             rx_in_reset,
  input  logic                   tx_in_reset,
  input  logic                   sdram_in_reset,
  input  logic [7:0]             live_mask,
  input  logic [15:0]            port_speed,

  // descriptor shadow
  output logic                   shadow_wr_en,
  output logic [6:0]             shadow_wr_addr,
  output logic [31:0]            shadow_wr_data,
  output logic                   shadow_rd_en,
  output logic [6:0]             shadow_rd_addr,
  input  logic [31:0]            shadow_rd_data,
  input  logic                   shadow_rd_valid,
  output logic [11:0]            shadow_window,
  output parse_config_t          shadow_parse_config,

  // commit
  output logic                   commit_req,
  input  logic [1:0]             commit_busy,
  input  logic [15:0]            generation,
  input  logic [23:0]            window_active,

  // bucket table
  output logic                   bucket_wr_en,
  output logic [10:0]            bucket_wr_addr,
  output logic [23:0]            bucket_wr_data,
  input  logic                   bucket_busy,
  output logic                   bucket_rd_en,
  output logic [10:0]            bucket_rd_addr,
  input  logic [23:0]            bucket_rd_data,
  input  logic                   bucket_rd_valid,

  // trace
  output logic [1:0]             trace_control,
  output logic [21:0]            trace_base,
  output logic [22:0]            trace_limit,
  input  logic [22:0]            trace_write_index,
  input  logic                   trace_status_wrapped,
  input  logic                   trace_status_full,
  input  logic [8:0]             trace_fifo_level,
  output logic [22:0]            trace_read_index,
  output logic                   trace_read_index_load,
  input  logic                   trace_read_valid,
  output logic                   trace_read_ready,
  input  logic [31:0]            trace_read_data,

  // counter events
  input  logic [COUNTERS-1:0]    count_inc,
  input  logic [PORTS-1:0][10:0] rx_byte_count,
  input  logic [PORTS-1:0][10:0] tx_byte_count
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [4:0] REG_ID                = 5'h00;
  localparam logic [4:0] REG_BUILD             = 5'h01;
  localparam logic [4:0] REG_COMMIT            = 5'h02;
  localparam logic [4:0] REG_GENERATION        = 5'h03;
  localparam logic [4:0] REG_PORT_MODE         = 5'h04;
  localparam logic [4:0] REG_HEALTH            = 5'h05;
  localparam logic [4:0] REG_LINK              = 5'h06;
  localparam logic [4:0] REG_LIVE              = 5'h07;
  localparam logic [4:0] REG_WINDOW            = 5'h08;
  localparam logic [4:0] REG_WINDOW_ACTIVE     = 5'h09;
  localparam logic [4:0] REG_PARSE_CONFIG      = 5'h0A;
  localparam logic [4:0] REG_DOMAIN_RESET      = 5'h0B;
  localparam logic [4:0] REG_REJOIN_US         = 5'h0C;
  localparam logic [4:0] REG_TIME_LO           = 5'h0D;
  localparam logic [4:0] REG_TIME_HI           = 5'h0E;
  localparam logic [4:0] REG_PORT_SPEED        = 5'h0F;
  localparam logic [4:0] REG_TRACE_CONTROL     = 5'h10;
  localparam logic [4:0] REG_TRACE_BASE        = 5'h11;
  localparam logic [4:0] REG_TRACE_LIMIT       = 5'h12;
  localparam logic [4:0] REG_TRACE_WRITE_INDEX = 5'h13;
  localparam logic [4:0] REG_TRACE_STATUS      = 5'h14;
  localparam logic [4:0] REG_TRACE_READ_INDEX  = 5'h15;
  localparam logic [4:0] REG_TRACE_READ_DATA   = 5'h16;

  localparam logic [31:0] ID_VALUE       = 32'h4E50_4231;
  localparam int          HOLDOFF_CYCLES = 2750;      // 50 us of clk_core

  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_WRITE_FIXED = 8'h03;
  localparam logic [7:0] OP_READ_FIXED  = 8'h04;

  localparam logic [7:0] ST_OK       = 8'h00;
  localparam logic [7:0] ST_OPCODE   = 8'h01;
  localparam logic [7:0] ST_UNMAPPED = 8'h02;
  localparam logic [7:0] ST_RESET    = 8'h03;

  typedef enum logic [2:0] {
    AREA_NONE,
    AREA_CONTROL,
    AREA_DESCRIPTOR,
    AREA_BUCKET,
    AREA_COUNTER
  } area_t;

  function automatic area_t area_of(logic [23:0] address);
    if (address[23:5] == '0 && address[4:0] <= REG_TRACE_READ_DATA) return AREA_CONTROL;
    if (address[23:7] == 17'h2 && address[2:0] != 3'd7)             return AREA_DESCRIPTOR;
    if (address[23:11] == 13'h2)                                    return AREA_BUCKET;
    if (address[23:9] == 15'h10 && address[8:1] < 8'(COUNTERS))     return AREA_COUNTER;
    return AREA_NONE;
  endfunction

  function automatic logic [7:0] status_of(area_t area, logic [4:0] register, logic sdram_reset);
    if (area == AREA_NONE)                                                return ST_UNMAPPED;
    if (area == AREA_CONTROL && register == REG_TRACE_READ_DATA && sdram_reset) return ST_RESET;
    return ST_OK;
  endfunction

  // --------------------------------------------------------------------------
  // Inputs from other units
  // --------------------------------------------------------------------------
  // Read returns and the flags that hold requests come from across the die,
  // so they are registered here. The busy flags leave reset set, which holds
  // a table write in the first cycle until the lanes and selector are seen.
  logic        sdram_reset_q;
  logic [1:0]  busy_q;
  logic        bucket_busy_q;
  logic [15:0] generation_q;
  logic        shadow_valid_q;
  logic        bucket_valid_q;
  logic        trace_valid_q;
  logic [31:0] shadow_data_q;
  logic [23:0] bucket_data_q;
  logic [31:0] trace_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sdram_reset_q  <= 1'b1;
      busy_q         <= 2'b11;
      bucket_busy_q  <= 1'b1;
      shadow_valid_q <= 1'b0;
      bucket_valid_q <= 1'b0;
      trace_valid_q  <= 1'b0;
    end else begin
      sdram_reset_q  <= sdram_in_reset;
      busy_q         <= commit_busy;
      bucket_busy_q  <= bucket_busy;
      shadow_valid_q <= shadow_rd_valid;
      bucket_valid_q <= bucket_rd_valid;
      trace_valid_q  <= trace_read_valid && !trace_read_ready;
    end

  always_ff @(posedge clk) begin
    generation_q  <= generation;
    shadow_data_q <= shadow_rd_data;
    bucket_data_q <= bucket_rd_data;
    trace_data_q  <= trace_read_data;
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic [31:0] time_high;
  logic [31:0] counter_high;
  logic        commit_pending;

  logic [31:0] control_value;
  logic [4:0]  control_select;

  always_comb begin
    control_value = '0;
    case (control_select)
      REG_ID:                control_value = ID_VALUE;
      REG_BUILD:             control_value = {24'd0, 4'(LANES), 4'(STAGE_COUNT)};
      REG_COMMIT:            control_value = {31'd0, commit_pending};
      REG_GENERATION:        control_value = {16'd0, generation_q};
      REG_PORT_MODE:         control_value = {24'd0, port_mode};
      REG_HEALTH:            control_value = {24'd0, health};
      REG_LINK:              control_value = {14'd0, sdram_in_reset, tx_in_reset, rx_in_reset, link_up};
      REG_LIVE:              control_value = {24'd0, live_mask};
      REG_WINDOW:            control_value = {20'd0, shadow_window};
      REG_WINDOW_ACTIVE:     control_value = {4'd0, window_active[23:12], 4'd0, window_active[11:0]};
      REG_PARSE_CONFIG:      control_value = {20'd0, shadow_parse_config};
      REG_DOMAIN_RESET:      control_value = {22'd0, domain_reset};
      REG_REJOIN_US:         control_value = {16'd0, rejoin_us};
      REG_TIME_LO:           control_value = timestamp[31:0];
      REG_TIME_HI:           control_value = time_high;
      REG_PORT_SPEED:        control_value = {16'd0, port_speed};
      REG_TRACE_CONTROL:     control_value = {30'd0, trace_control};
      REG_TRACE_BASE:        control_value = {10'd0, trace_base};
      REG_TRACE_LIMIT:       control_value = {9'd0, trace_limit};
      REG_TRACE_WRITE_INDEX: control_value = {9'd0, trace_write_index};
      REG_TRACE_STATUS:      control_value = {19'd0, trace_fifo_level, 2'd0,
                                              trace_status_full, trace_status_wrapped};
      REG_TRACE_READ_INDEX:  control_value = {9'd0, trace_read_index};
      default:               control_value = '0;
    endcase
  end

  // The register read is taken one cycle after the address settles, with the
  // upper time word of the same cycle.
  logic [31:0] control_q;
  logic [31:0] time_high_q;

  always_ff @(posedge clk) begin
    control_q   <= control_value;
    time_high_q <= timestamp[63:32];
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  logic        stats_req;
  logic [7:0]  stats_index;
  logic        stats_ack;
  logic [63:0] stats_value;

  npb_host_stats u_stats (
    .clk           (clk),
    .rst_n         (rst_n),
    .count_inc     (count_inc),
    .rx_byte_count (rx_byte_count),
    .tx_byte_count (tx_byte_count),
    .read_req      (stats_req),
    .read_index    (stats_index),
    .read_ack      (stats_ack),
    .read_value    (stats_value)
  );

  // --------------------------------------------------------------------------
  // Commit tracking
  // --------------------------------------------------------------------------
  // A lane counts as done once its busy flag has been seen, or its generation
  // has moved, and busy is low again. A lane may finish a commit within a
  // cycle or two when it is idle, so its busy pulse alone can be missed.
  logic [11:0] holdoff;
  logic [1:0]  lane_seen;
  logic [15:0] commit_generation;
  logic [1:0]  lane_moved;
  logic        commit_accept;

  assign lane_moved[0] = generation_q[7:0]  != commit_generation[7:0];
  assign lane_moved[1] = generation_q[15:8] != commit_generation[15:8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_req        <= 1'b0;
      commit_pending    <= 1'b0;
      holdoff           <= '0;
      lane_seen         <= '0;
      commit_generation <= '0;
    end else begin
      commit_req <= commit_accept;

      if (commit_accept)         holdoff <= 12'(HOLDOFF_CYCLES - 1);
      else if (holdoff != '0)    holdoff <= holdoff - 12'd1;

      if (commit_accept) begin
        commit_pending    <= 1'b1;
        lane_seen         <= '0;
        commit_generation <= generation_q;
      end else if (commit_pending) begin
        lane_seen <= lane_seen | busy_q;
        if (&(lane_seen | lane_moved) && busy_q == 2'b00)
          commit_pending <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Request engine
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_OPCODE,
    S_ADDRESS,
    S_COUNT,
    S_DATA,
    S_WRITE,
    S_SCAN,
    S_STATUS,
    S_ECHO,
    S_READ,
    S_WAIT,
    S_SEND,
    S_ABORT
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [7:0]  status;
  logic [23:0] address;
  logic [8:0]  words_left;
  logic [1:0]  byte_index;
  logic [31:0] word;
  logic        is_read;
  logic        fixed;
  logic [23:0] scan_address;
  logic [8:0]  scan_left;
  logic        scan_wait;
  logic [7:0]  scan_status;
  logic [10:0] table_address;
  logic [31:0] table_data;
  logic        shadow_outstanding;
  logic        bucket_outstanding;
  logic        stats_outstanding;

  logic        accept;
  logic        can_send;
  area_t       area;
  logic        address_moved;
  logic [7:0]  word_status;
  logic        held;
  logic [23:0] address_next;

  assign accept         = req_valid && req_ready;
  assign can_send       = !resp_valid || resp_ready;
  assign word_status    = status_of(area, address[4:0], sdram_reset_q);
  assign address_next   = fixed ? address : address + 24'd1;
  assign control_select = address[4:0];

  // address decode, registered, valid once the address has held for a cycle
  always_ff @(posedge clk) begin
    area        <= area_of(address);
    scan_status <= status_of(area_of(scan_address), scan_address[4:0], sdram_reset_q);
  end

  // one address and data register serves both tables
  assign shadow_wr_addr = table_address[6:0];
  assign shadow_rd_addr = table_address[6:0];
  assign shadow_wr_data = table_data;
  assign bucket_wr_addr = table_address;
  assign bucket_rd_addr = table_address;
  assign bucket_wr_data = table_data[23:0];

  // Shadow writes and commits wait while a commit is pending or either lane
  // reports busy, which includes the table clear that each lane runs after
  // reset. A commit also waits for the hold-off, so the table being copied
  // never changes under the lanes.
  logic lanes_busy;
  logic write_go;
  logic read_go;

  assign lanes_busy = commit_pending || busy_q != 2'b00;
  assign write_go   = state == S_WRITE && !address_moved && !held;
  assign read_go    = state == S_READ && !address_moved;

  always_comb begin
    held          = 1'b0;
    commit_accept = 1'b0;
    if (state == S_WRITE && word_status == ST_OK) begin
      if (area == AREA_DESCRIPTOR ||
          (area == AREA_CONTROL && (address[4:0] == REG_WINDOW ||
                                    address[4:0] == REG_PARSE_CONFIG)))
        held = lanes_busy;
      if (area == AREA_BUCKET)
        held = bucket_busy_q;
      if (area == AREA_CONTROL && address[4:0] == REG_COMMIT) begin
        held          = lanes_busy || (word[0] && holdoff != '0);
        commit_accept = !held && !address_moved && word[0];
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state                 <= S_ABORT;
      req_ready             <= 1'b0;
      resp_valid            <= 1'b0;
      status                <= '0;
      byte_index            <= '0;
      is_read               <= 1'b0;
      fixed                 <= 1'b0;
      scan_wait             <= 1'b0;
      address_moved         <= 1'b0;
      shadow_outstanding    <= 1'b0;
      bucket_outstanding    <= 1'b0;
      stats_outstanding     <= 1'b0;

      port_mode             <= 8'h00;
      health                <= 8'hFF;
      rejoin_us             <= 16'd100;
      domain_reset          <= '0;
      shadow_window         <= '0;
      shadow_parse_config   <= '0;
      trace_control         <= '0;
      trace_base            <= '0;
      trace_limit           <= 23'h40_0000;
      trace_read_index      <= '0;

      shadow_wr_en          <= 1'b0;
      shadow_rd_en          <= 1'b0;
      bucket_wr_en          <= 1'b0;
      bucket_rd_en          <= 1'b0;
      trace_read_index_load <= 1'b0;
      trace_read_ready      <= 1'b0;
      stats_req             <= 1'b0;
    end else begin
      // one-cycle strobes
      shadow_wr_en          <= 1'b0;
      shadow_rd_en          <= 1'b0;
      bucket_wr_en          <= 1'b0;
      bucket_rd_en          <= 1'b0;
      trace_read_index_load <= 1'b0;
      trace_read_ready      <= 1'b0;
      stats_req             <= 1'b0;
      address_moved         <= 1'b0;

      if (resp_valid && resp_ready) resp_valid <= 1'b0;

      // outstanding reads
      if (shadow_valid_q) shadow_outstanding <= 1'b0;
      if (bucket_valid_q) bucket_outstanding <= 1'b0;
      if (stats_ack)      stats_outstanding  <= 1'b0;

      if (link_reset) begin
        state      <= S_ABORT;
        req_ready  <= 1'b0;
        resp_valid <= 1'b0;
      end else begin
        case (state)

          // request header
          S_OPCODE:
            if (accept) begin
              status     <= ST_OK;
              byte_index <= '0;
              is_read    <= req_data == OP_READ || req_data == OP_READ_FIXED;
              fixed      <= req_data == OP_WRITE_FIXED || req_data == OP_READ_FIXED;
              if (req_data == OP_WRITE || req_data == OP_READ ||
                  req_data == OP_WRITE_FIXED || req_data == OP_READ_FIXED) begin
                state <= S_ADDRESS;
              end else begin
                status    <= ST_OPCODE;
                is_read   <= 1'b0;
                req_ready <= 1'b0;
                state     <= S_STATUS;
              end
            end

          S_ADDRESS:
            if (accept) begin
              address_moved <= 1'b1;
              byte_index    <= byte_index + 2'd1;
              if (byte_index == 2'd2) state <= S_COUNT;
            end

          S_COUNT:
            if (accept) begin
              byte_index <= '0;
              scan_wait  <= 1'b1;
              if (is_read) begin
                req_ready <= 1'b0;
                state     <= S_SCAN;
              end else begin
                state <= S_DATA;
              end
            end

          // write words
          S_DATA:
            if (accept) begin
              byte_index <= byte_index + 2'd1;
              if (byte_index == 2'd3) begin
                req_ready <= 1'b0;
                state     <= S_WRITE;
              end
            end

          S_WRITE:
            if (write_go) begin
              if (status == ST_OK) status <= word_status;

              if (word_status == ST_OK) begin
                case (area)
                  AREA_CONTROL:
                    case (address[4:0])
                      REG_PORT_MODE:     port_mode           <= word[7:0];
                      REG_HEALTH:        health              <= word[7:0];
                      REG_WINDOW:        shadow_window       <= (word > 32'(WINDOW_MAX)) ? 12'(WINDOW_MAX)
                                                                                          : word[11:0];
                      REG_PARSE_CONFIG:  shadow_parse_config <= word[11:0];
                      REG_DOMAIN_RESET:  domain_reset        <= word[9:0];
                      REG_REJOIN_US:     rejoin_us           <= word[15:0];
                      REG_TRACE_CONTROL: trace_control       <= word[1:0];
                      REG_TRACE_BASE:    trace_base          <= word[21:0];
                      REG_TRACE_LIMIT:   trace_limit         <= word[22:0];
                      REG_TRACE_READ_INDEX: begin
                        trace_read_index      <= word[22:0];
                        trace_read_index_load <= 1'b1;
                      end
                      default: ;
                    endcase
                  AREA_DESCRIPTOR: shadow_wr_en <= 1'b1;
                  AREA_BUCKET:     bucket_wr_en <= 1'b1;
                  default: ;
                endcase
              end

              address_moved <= 1'b1;
              if (words_left == 9'd1) begin
                state <= S_STATUS;
              end else begin
                req_ready <= 1'b1;
                state     <= S_DATA;
              end
            end

          // Read status, found before any data is sent. Each address takes two
          // cycles, one to decode it into a register and one to act on it.
          S_SCAN:
            if (scan_wait) begin
              scan_wait <= 1'b0;
            end else if (scan_status != ST_OK) begin
              status <= scan_status;
              state  <= S_STATUS;
            end else if (scan_left == 9'd1 || fixed) begin
              state <= S_STATUS;
            end else begin
              scan_wait <= 1'b1;
            end

          // response header
          S_STATUS:
            if (can_send) begin
              resp_valid <= 1'b1;
              state      <= S_ECHO;
            end

          S_ECHO:
            if (can_send) begin
              resp_valid <= 1'b1;
              if (is_read) begin
                state <= S_READ;
              end else begin
                req_ready <= 1'b1;
                state     <= S_OPCODE;
              end
            end

          // read words
          S_READ:
            if (read_go) begin
              byte_index <= '0;
              case (area)
                AREA_CONTROL:
                  if (address[4:0] == REG_TRACE_READ_DATA) begin
                    if (sdram_reset_q) state <= S_SEND;
                    else               state <= S_WAIT;
                  end else begin
                    state <= S_SEND;
                  end
                AREA_DESCRIPTOR:
                  if (!shadow_outstanding) begin
                    shadow_rd_en       <= 1'b1;
                    shadow_outstanding <= 1'b1;
                    state              <= S_WAIT;
                  end
                AREA_BUCKET:
                  if (!bucket_outstanding) begin
                    bucket_rd_en       <= 1'b1;
                    bucket_outstanding <= 1'b1;
                    state              <= S_WAIT;
                  end
                AREA_COUNTER:
                  if (address[0]) begin
                    state <= S_SEND;
                  end else if (!stats_outstanding) begin
                    stats_req         <= 1'b1;
                    stats_outstanding <= 1'b1;
                    state             <= S_WAIT;
                  end
                default:
                  state <= S_SEND;
              endcase
            end

          S_WAIT:
            case (area)
              AREA_CONTROL:
                if (sdram_reset_q) begin
                  state <= S_SEND;
                end else if (trace_valid_q) begin
                  trace_read_ready <= 1'b1;
                  state            <= S_SEND;
                end
              AREA_DESCRIPTOR:
                if (shadow_valid_q) state <= S_SEND;
              AREA_BUCKET:
                if (bucket_valid_q) state <= S_SEND;
              default:
                if (stats_ack) state <= S_SEND;
            endcase

          S_SEND:
            if (can_send) begin
              resp_valid <= 1'b1;
              byte_index <= byte_index + 2'd1;
              if (byte_index == 2'd3) begin
                address_moved <= 1'b1;
                if (words_left == 9'd1) begin
                  req_ready <= 1'b1;
                  state     <= S_OPCODE;
                end else begin
                  state <= S_READ;
                end
              end
            end

          // link reset, wait for reads already issued
          S_ABORT:
            if (!shadow_outstanding && !bucket_outstanding && !stats_outstanding) begin
              req_ready <= 1'b1;
              state     <= S_OPCODE;
            end

          default:
            state <= S_ABORT;
        endcase
      end
    end

  // latched upper halves, visible as registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_high    <= '0;
      counter_high <= '0;
    end else if (!link_reset) begin
      if (read_go && area == AREA_CONTROL && address[4:0] == REG_TIME_LO)
        time_high <= time_high_q;
      if (state == S_WAIT && area == AREA_COUNTER && stats_ack)
        counter_high <= stats_value[63:32];
    end

  // Data registers, qualified by the state and strobes above. They take the
  // same branches as the control block, without a reset.
  always_ff @(posedge clk)
    if (!link_reset) begin
      case (state)
        S_OPCODE:
          if (accept) opcode <= req_data;

        S_ADDRESS:
          if (accept) address <= {address[15:0], req_data};

        S_COUNT:
          if (accept) begin
            words_left   <= {1'b0, req_data} + 9'd1;
            scan_left    <= {1'b0, req_data} + 9'd1;
            scan_address <= address;
          end

        S_DATA:
          if (accept) word <= {word[23:0], req_data};

        S_WRITE:
          if (write_go) begin
            if (word_status == ST_OK && (area == AREA_DESCRIPTOR || area == AREA_BUCKET)) begin
              table_address <= address[10:0];
              table_data    <= word;
            end
            address    <= address_next;
            words_left <= words_left - 9'd1;
          end

        S_SCAN:
          if (!scan_wait && scan_status == ST_OK && scan_left != 9'd1 && !fixed) begin
            scan_address <= scan_address + 24'd1;
            scan_left    <= scan_left - 9'd1;
          end

        S_STATUS:
          if (can_send) resp_data <= status;

        S_ECHO:
          if (can_send) resp_data <= opcode;

        S_READ:
          if (read_go) begin
            word <= '0;
            case (area)
              AREA_CONTROL:
                if (address[4:0] != REG_TRACE_READ_DATA) begin
                  word <= control_q;
                end
              AREA_DESCRIPTOR, AREA_BUCKET:
                table_address <= address[10:0];
              AREA_COUNTER:
                if (address[0]) word <= counter_high;
                else            stats_index <= address[8:1];
              default: ;
            endcase
          end

        S_WAIT:
          case (area)
            AREA_CONTROL:
              if (!sdram_reset_q && trace_valid_q) word <= trace_data_q;
            AREA_DESCRIPTOR:
              if (shadow_valid_q) word <= shadow_data_q;
            AREA_BUCKET:
              if (bucket_valid_q) word <= {8'd0, bucket_data_q};
            default:
              if (stats_ack) word <= stats_value[31:0];
          endcase

        S_SEND:
          if (can_send) begin
            resp_data <= word[31:24];
            word      <= {word[23:0], 8'd0};
            if (byte_index == 2'd3) begin
              address    <= address_next;
              words_left <= words_left - 9'd1;
            end
          end

        default: ;
      endcase
    end

endmodule
