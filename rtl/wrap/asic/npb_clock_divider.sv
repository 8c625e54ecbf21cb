// ============================================================================
// npb_clock_divider.sv : clock divider, gated-clock model
// ============================================================================

module npb_clock_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] divide,      // 1 to 255, 0 taken as 1
  output logic       div_clk,
  output logic       div_enable
);

  logic [7:0] count;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        count <= '0;
    else if (count + 8'd1 >= divide)   count <= '0;
    else                               count <= count + 8'd1;

  assign tick = (count == '0);

  // divided clock from a gate, enable held high at the boundary
  npb_clock_gate u_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (1'b0),
    .gated_clk   (div_clk)
  );

  assign div_enable = 1'b1;

endmodule
