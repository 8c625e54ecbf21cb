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
  logic       wrap;
  logic       tick;

  // The tick is the wrap decision registered. It equals (count == 0),
  // because the count never reaches 255, and the gate's enable starts at a
  // flop, as on the FPGA side.
  assign wrap = (count + 8'd1 >= divide);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      tick  <= 1'b1;
    end else begin
      count <= wrap ? 8'd0 : count + 8'd1;
      tick  <= wrap;
    end

  // divided clock from a gate, enable held high at the boundary
  npb_clock_gate u_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (1'b0),
    .gated_clk   (div_clk)
  );

  assign div_enable = 1'b1;

endmodule
