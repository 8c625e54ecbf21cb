// ============================================================================
// npb_usb_bridge.sv : 245 synchronous FIFO bridge to clk_core bytes
// ============================================================================

module npb_usb_bridge #(
  parameter int DEPTH = 2048
) (
  // bridge pins
  input  logic       clk_usb,
  input  logic       usb_rst_n,
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // core bytes
  input  logic       clk_core,
  input  logic       core_rst_n,
  output logic       req_valid,
  input  logic       req_ready,
  output logic [7:0] req_data,
  input  logic       resp_valid,
  output logic       resp_ready,
  input  logic [7:0] resp_data,
  output logic       link_reset
);

  localparam int AW    = $clog2(DEPTH);
  localparam int BURST = 64;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic        rx_push;
  logic [7:0]  rx_byte;
  logic [AW:0] rx_level;
  logic        rx_in_reset;
  logic        rx_unused_full;
  logic        req_in_reset;

  logic        tx_pop;
  logic [7:0]  tx_byte;
  logic        tx_valid;
  logic        tx_in_reset;
  logic        resp_full;
  logic [AW:0] resp_level;
  logic        resp_in_reset;

  npb_async_fifo #(.WIDTH(8), .DEPTH(DEPTH)) u_request (
    .wr_clk      (clk_usb),
    .wr_arst_n   (usb_rst_n),
    .wr_en       (rx_push),
    .wr_data     (rx_byte),
    .wr_full     (rx_unused_full),
    .wr_level    (rx_level),
    .wr_in_reset (rx_in_reset),
    .rd_clk      (clk_core),
    .rd_arst_n   (core_rst_n),
    .rd_en       (req_ready),
    .rd_data     (req_data),
    .rd_valid    (req_valid),
    .rd_in_reset (req_in_reset)
  );

  npb_async_fifo #(.WIDTH(8), .DEPTH(DEPTH)) u_response (
    .wr_clk      (clk_core),
    .wr_arst_n   (core_rst_n),
    .wr_en       (resp_valid && resp_ready),
    .wr_data     (resp_data),
    .wr_full     (resp_full),
    .wr_level    (resp_level),
    .wr_in_reset (resp_in_reset),
    .rd_clk      (clk_usb),
    .rd_arst_n   (usb_rst_n),
    .rd_en       (tx_pop),
    .rd_data     (tx_byte),
    .rd_valid    (tx_valid),
    .rd_in_reset (tx_in_reset)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  // Ready is registered, so it drops two words early to cover the byte
  // written in the cycle it takes effect.
  logic link_down;

  assign link_down = req_in_reset || resp_in_reset;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) resp_ready <= 1'b0;
    else             resp_ready <= !resp_in_reset && !resp_full &&
                                   resp_level < (AW+1)'(DEPTH - 2);

  npb_sync #(.RESET_VALUE(1'b1)) u_link_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_down),
    .q     (link_reset)
  );

  // --------------------------------------------------------------------------
  // Pin side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    P_IDLE,
    P_READ_OE,
    P_READ,
    P_WRITE
  } pin_state_t;

  logic             rst_n;
  pin_state_t       state;
  logic [5:0]       burst;
  logic             last_write;
  logic             rx_room;
  logic             rx_take;
  logic             tx_done;
  logic             tx_load;
  logic             rx_wanted;
  logic             tx_wanted;
  logic             tx_start;

  npb_reset_sync u_reset (.clk(clk_usb), .arst_n(usb_rst_n), .rst_n(rst_n));

  // Up to three bytes can be in flight behind the level, so room is kept
  // for eight.
  assign rx_room   = !rx_in_reset && rx_level < (AW+1)'(DEPTH - 8);
  assign rx_take   = !usb_rd_n && !usb_rxf_n;
  assign tx_done   = !usb_wr_n && !usb_txe_n;
  assign rx_wanted = !usb_rxf_n && rx_room;
  assign tx_wanted = tx_valid && !usb_txe_n;
  assign tx_load   = state == P_WRITE && (usb_wr_n || tx_done) && tx_valid &&
                     !(rx_wanted && burst == 6'(BURST - 1));
  assign tx_start  = state == P_IDLE && tx_wanted && (!last_write || !rx_wanted);
  assign tx_pop    = tx_load || tx_start;

  // received bytes, one register stage before the FIFO
  always_ff @(posedge clk_usb or negedge rst_n)
    if (!rst_n) begin
      rx_push <= 1'b0;
      rx_byte <= '0;
    end else begin
      rx_push <= rx_take && !rx_in_reset;
      rx_byte <= usb_data_in;
    end

  always_ff @(posedge clk_usb or negedge rst_n)
    if (!rst_n) begin
      state        <= P_IDLE;
      burst        <= '0;
      last_write   <= 1'b0;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_siwu_n   <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
    end else begin
      usb_siwu_n <= 1'b1;

      case (state)
        // Reads and writes alternate when both wait, one bus turn apart.
        P_IDLE: begin
          burst <= '0;
          if (tx_start) begin
            usb_data_oe  <= 1'b1;
            usb_data_out <= tx_byte;
            usb_wr_n     <= 1'b0;
            last_write   <= 1'b1;
            state        <= P_WRITE;
          end else if (rx_wanted) begin
            usb_oe_n   <= 1'b0;
            last_write <= 1'b0;
            state      <= P_READ_OE;
          end
        end

        // OE# leads RD# by one cycle
        P_READ_OE:
          if (rx_wanted) begin
            usb_rd_n <= 1'b0;
            state    <= P_READ;
          end else begin
            usb_oe_n <= 1'b1;
            state    <= P_IDLE;
          end

        P_READ: begin
          if (rx_take) burst <= burst + 6'd1;
          if (!rx_wanted || (tx_valid && burst == 6'(BURST - 1))) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            state    <= P_IDLE;
          end
        end

        // A byte stays on the bus with WR# low until TXE# takes it.
        P_WRITE:
          if (tx_in_reset) begin
            usb_wr_n    <= 1'b1;
            usb_data_oe <= 1'b0;
            state       <= P_IDLE;
          end else if (tx_load) begin
            usb_data_out <= tx_byte;
            usb_wr_n     <= 1'b0;
            burst        <= burst + 6'd1;
          end else if (usb_wr_n || tx_done) begin
            usb_wr_n    <= 1'b1;
            usb_data_oe <= 1'b0;
            usb_siwu_n  <= tx_valid;
            state       <= P_IDLE;
          end

        default:
          state <= P_IDLE;
      endcase
    end

  // The full flag is covered by the room margin.
  logic unused;
  assign unused = rx_unused_full;

endmodule
