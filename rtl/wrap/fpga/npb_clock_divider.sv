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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        count <= '0;
    else if (count + 8'd1 >= divide)   count <= '0;
    else                               count <= count + 8'd1;

  // No fabric clock: the parent clock and a one-cycle enable.
  assign div_clk    = clk;
  assign div_enable = (count == '0);

endmodule
