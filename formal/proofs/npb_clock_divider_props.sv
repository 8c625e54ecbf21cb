// ============================================================================
// npb_clock_divider_props.sv : divider tick against the count compare
// ============================================================================

// ----------------------------------------------------------------------------
// Checks, bound into the divider
// ----------------------------------------------------------------------------
// Both wrapper sides have the same ports, reset and count, so one set of
// checks serves both. The reference is the divider as it was before the tick
// became a register, a count that wraps to zero when count + 1 >= divide and
// a tick taken as (count == 0). For any divide, changed in any cycle, and
// across any reset:
//   - the tick register equals the reference tick, and the count equals the
//     reference count, which never reaches 255.
//   - at each rising edge of clk, the loads of the divided clock see a tick
//     exactly when the reference count was zero. On the FPGA side div_enable
//     is the tick and div_clk is clk. On the ASIC side div_clk rises through
//     the gate and div_enable is held high.
module npb_clock_divider_props (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] divide,
  input logic [7:0] count,
  input logic       tick,
  input logic       div_clk,
  input logic       div_enable
);

  // reference count, one bit wider so that count + 1 never wraps
  logic [8:0] reference;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                reference <= '0;
    else if (reference + 9'd1 >= 9'(divide))   reference <= '0;
    else                                       reference <= reference + 9'd1;

  // ports as sampled at each rising edge
  logic edge_seen = 1'b0;
  logic enable_at_edge;
  logic zero_at_edge;

  always_ff @(posedge clk) begin
    edge_seen      <= 1'b1;
    enable_at_edge <= div_enable;
    zero_at_edge   <= (reference == '0);
  end

  always_comb begin
    // tick and count
    assert (tick == (reference == '0));
    assert (9'(count) == reference);
    assert (count != 8'd255);

    // divided clock at the ports
    if (!clk)
      assert (!div_clk);
    if (clk && edge_seen)
      assert ((div_clk && enable_at_edge) == zero_at_edge);
  end

endmodule

bind npb_clock_divider npb_clock_divider_props u_props (.*);

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
module npb_clock_divider_formal (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] divide
);

  logic div_clk;
  logic div_enable;

  npb_clock_divider u_divider (.*);

  // start in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;
    else        reset_seen <= reset_seen;

  always_comb assume (reset_seen);

endmodule
