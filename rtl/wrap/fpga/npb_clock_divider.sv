// ============================================================================
// npb_clock_divider.sv : clock divider, enable on the parent clock
// ============================================================================

module npb_clock_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] divide,      // 1 to 255, 0 taken as 1
  output logic       div_clk,
  output logic       div_enable
);

  logic [7:0] count;
  logic       wrap;
  logic       tick;

  // The tick is the wrap decision registered. It equals (count == 0),
  // because the count never reaches 255, and every enable that it drives
  // starts at a flop.
  assign wrap = (count + 8'd1 >= divide);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      tick  <= 1'b1;
    end else begin
      count <= wrap ? 8'd0 : count + 8'd1;
      tick  <= wrap;
    end

  // No fabric clock: the parent clock and a one-cycle enable.
  assign div_clk    = clk;
  assign div_enable = tick;

endmodule
