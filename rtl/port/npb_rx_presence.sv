// ============================================================================
// npb_rx_presence.sv : receive clock presence and rejoin timing
// ============================================================================

module npb_rx_presence #(
  parameter int SILENCE_CYCLES = 512,      // 9.3 us at 55 MHz
  parameter int US_CYCLES      = 55
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        activity,            // clk_rx counter bit, asynchronous
  input  logic        host_reset,
  input  logic [15:0] rejoin_us,
  output logic        hold,
  output logic        clock_lost
);

  // --------------------------------------------------------------------------
  // Activity edges
  // --------------------------------------------------------------------------
  logic activity_sync;
  logic activity_last;
  logic edge_seen;

  npb_sync u_activity (.clk(clk), .rst_n(rst_n), .d(activity), .q(activity_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) activity_last <= 1'b0;
    else        activity_last <= activity_sync;

  assign edge_seen = (activity_sync != activity_last);

  // --------------------------------------------------------------------------
  // Silence timer
  // --------------------------------------------------------------------------
  // The activity bit toggles every eight receive clocks, 3.2 us at 2.5 MHz,
  // so a silence of SILENCE_CYCLES leaves a margin of about three toggles.
  localparam int SW = $clog2(SILENCE_CYCLES) + 1;

  logic [SW-1:0] silence;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)               silence <= SW'(SILENCE_CYCLES);
    else if (edge_seen)       silence <= '0;
    else if (!clock_lost)     silence <= silence + 1'b1;

  assign clock_lost = (silence >= SW'(SILENCE_CYCLES));

  // --------------------------------------------------------------------------
  // Clean run time and hold
  // --------------------------------------------------------------------------
  logic [6:0]  prescale;
  logic        tick_us;
  logic [15:0] clean_us;
  logic        restart;

  assign restart = clock_lost || host_reset;
  assign tick_us = (prescale == 7'(US_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prescale <= '0;
      clean_us <= '0;
      hold     <= 1'b1;
    end else begin
      prescale <= tick_us ? '0 : prescale + 1'b1;
      if (restart)                       clean_us <= '0;
      else if (tick_us && clean_us != '1) clean_us <= clean_us + 1'b1;

      if (restart)                     hold <= 1'b1;
      else if (clean_us >= rejoin_us)  hold <= 1'b0;
    end

endmodule
