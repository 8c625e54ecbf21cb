// ============================================================================
// npb_egress.sv : ordered frame copy from lane buffers to TX FIFOs
// ============================================================================

module npb_egress
  import npb_pkg::*;
#(
  parameter int CMD_DEPTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  egress_valid,
  output logic                  egress_ready,
  input  logic                  egress_lane,
  input  egress_cmd_t           egress_cmd,

  output logic [1:0]            pb_rd_en,
  output logic [1:0][8:0]       pb_rd_addr,
  input  logic [1:0][127:0]     pb_rd_data,
  output logic [1:0]            pb_release,
  output logic [1:0][7:0]       pb_release_words,

  input  logic [7:0][9:0]       tx_free_words,
  input  logic [7:0]            tx_accept,
  output logic [7:0]            tx_valid,
  output logic [7:0][127:0]     tx_data,
  output logic [7:0]            tx_eof,
  output logic [7:0][3:0]       tx_last_bytes,

  output logic [7:0]            count_tx_drop_full,
  output logic [7:0]            count_tx_drop_reset
);

  // Tickets stand in for the per-port FIFOs of lane identifiers. A forwarded
  // frame takes the next ticket of its port in table order, and a lane may
  // write that port only when its head frame holds the ticket being served.
  // At most 2 * (CMD_DEPTH + 2) frames wait for one port, well inside the
  // ticket range.
  localparam int TICKET_BITS = 9;
  localparam int ENTRY_BITS  = TICKET_BITS + $bits(egress_cmd_t);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    DRAIN
  } engine_state_t;

  // --------------------------------------------------------------------------
  // Tickets
  // --------------------------------------------------------------------------
  logic [7:0][TICKET_BITS-1:0] issued;
  logic [7:0][TICKET_BITS-1:0] served;
  logic [1:0]                  done;
  logic [1:0]                  dropped;
  logic [1:0][2:0]             done_port;
  logic [1:0]                  fifo_full;
  logic                        accept;

  assign egress_ready = !fifo_full[0] && !fifo_full[1];
  assign accept       = egress_valid && egress_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issued <= '0;
      served <= '0;
    end else begin
      if (accept && egress_cmd.forward)
        issued[egress_cmd.tool_port] <= issued[egress_cmd.tool_port] + 1'b1;
      for (int p = 0; p < 8; p++)
        if ((done[0] && done_port[0] == 3'(p)) || (done[1] && done_port[1] == 3'(p)))
          served[p] <= served[p] + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Lane engines
  // --------------------------------------------------------------------------
  logic [1:0]       stage_valid;
  logic [1:0]       stage_eof;
  logic [1:0][2:0]  stage_port;
  logic [1:0][3:0]  stage_last_bytes;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane

    logic [ENTRY_BITS-1:0]  push_entry;
    logic [ENTRY_BITS-1:0]  head_entry;
    logic                   head_valid;
    logic                   pop;
    egress_cmd_t            cmd;
    logic [TICKET_BITS-1:0] ticket;
    logic [6:0]             words;
    logic                   my_turn;
    logic                   room;

    engine_state_t          state;
    logic [2:0]             port;
    logic [8:0]             read_addr;
    logic [6:0]             reads_left;
    logic [3:0]             last_bytes;
    logic [6:0]             frame_words;
    logic                   drain_wait;

    assign push_entry = {issued[egress_cmd.tool_port], egress_cmd};

    npb_cmd_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(CMD_DEPTH)) u_cmd_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (accept && egress_lane == 1'(lane)),
      .push_data  (push_entry),
      .full       (fifo_full[lane]),
      .head_valid (head_valid),
      .head       (head_entry),
      .pop        (pop)
    );

    assign {ticket, cmd} = head_entry;
    assign words   = 7'((cmd.length + 11'd15) >> 4);
    assign my_turn = served[cmd.tool_port] == ticket;
    assign room    = tx_accept[cmd.tool_port] && tx_free_words[cmd.tool_port] >= 10'(words);

    // decision at the head
    logic start;
    logic drop;
    logic release_now;

    always_comb begin
      start       = 1'b0;
      drop        = 1'b0;
      release_now = 1'b0;
      if (state == IDLE && head_valid) begin
        if (!cmd.forward)  release_now = 1'b1;
        else if (my_turn) begin
          if (room)        start       = 1'b1;
          else             drop        = 1'b1;
        end
      end
    end

    // The frame is finished once its last word is on the TX write port. The
    // next decision on that port comes a cycle later, so tx_free_words must
    // count a write by the following cycle.
    logic finish;

    assign finish = state == DRAIN && !drain_wait;
    assign pop    = release_now || drop || finish;

    assign dropped[lane]   = drop;
    assign done[lane]      = drop || finish;
    assign done_port[lane] = drop ? cmd.tool_port : port;

    // copy state
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        state       <= IDLE;
        port        <= '0;
        read_addr   <= '0;
        reads_left  <= '0;
        last_bytes  <= '0;
        frame_words <= '0;
        drain_wait  <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (start) begin
              port        <= cmd.tool_port;
              read_addr   <= cmd.buffer_addr + 1'b1;
              reads_left  <= words - 1'b1;
              last_bytes  <= cmd.length[3:0];
              frame_words <= words;
              drain_wait  <= 1'b1;
              if (words == 7'd1) state <= DRAIN;
              else               state <= COPY;
            end
          COPY: begin
            read_addr  <= read_addr + 1'b1;
            reads_left <= reads_left - 1'b1;
            if (reads_left == 7'd1) state <= DRAIN;
          end
          DRAIN: begin
            drain_wait <= 1'b0;
            if (!drain_wait) state <= IDLE;
          end
          default: state <= IDLE;
        endcase
      end

    // buffer read
    logic read_last;

    assign pb_rd_en[lane]   = start || state == COPY;
    assign pb_rd_addr[lane] = start ? cmd.buffer_addr : read_addr;
    assign read_last        = start ? words == 7'd1 : reads_left == 7'd1;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        stage_valid[lane]      <= 1'b0;
        stage_eof[lane]        <= 1'b0;
        stage_port[lane]       <= '0;
        stage_last_bytes[lane] <= '0;
      end else begin
        stage_valid[lane]      <= pb_rd_en[lane];
        stage_eof[lane]        <= pb_rd_en[lane] && read_last;
        stage_port[lane]       <= start ? cmd.tool_port : port;
        stage_last_bytes[lane] <= start ? cmd.length[3:0] : last_bytes;
      end

    // release and drop counts
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pb_release[lane]       <= 1'b0;
        pb_release_words[lane] <= '0;
      end else begin
        pb_release[lane] <= release_now || drop || finish;
        if (release_now || drop) pb_release_words[lane] <= 8'(words);
        else if (finish)         pb_release_words[lane] <= 8'(frame_words);
      end

  end

  // --------------------------------------------------------------------------
  // TX write registers
  // --------------------------------------------------------------------------
  logic [7:0] from_lane0;
  logic [7:0] from_lane1;
  logic [7:0] drop_full;
  logic [7:0] drop_reset;

  always_comb
    for (int p = 0; p < 8; p++) begin
      from_lane0[p] = stage_valid[0] && stage_port[0] == 3'(p);
      from_lane1[p] = stage_valid[1] && stage_port[1] == 3'(p);
      drop_full[p]  = 1'b0;
      drop_reset[p] = 1'b0;
      for (int lane = 0; lane < 2; lane++)
        if (dropped[lane] && done_port[lane] == 3'(p)) begin
          drop_full[p]  = drop_full[p]  ||  tx_accept[p];
          drop_reset[p] = drop_reset[p] || !tx_accept[p];
        end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_valid      <= '0;
      tx_data       <= '0;
      tx_eof        <= '0;
      tx_last_bytes <= '0;
    end else begin
      tx_valid <= from_lane0 | from_lane1;
      for (int p = 0; p < 8; p++)
        if (from_lane1[p]) begin
          tx_data[p]       <= pb_rd_data[1];
          tx_eof[p]        <= stage_eof[1];
          tx_last_bytes[p] <= stage_last_bytes[1];
        end else if (from_lane0[p]) begin
          tx_data[p]       <= pb_rd_data[0];
          tx_eof[p]        <= stage_eof[0];
          tx_last_bytes[p] <= stage_last_bytes[0];
        end
    end

  // --------------------------------------------------------------------------
  // Drop counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_tx_drop_full  <= '0;
      count_tx_drop_reset <= '0;
    end else begin
      count_tx_drop_full  <= drop_full;
      count_tx_drop_reset <= drop_reset;
    end

endmodule
