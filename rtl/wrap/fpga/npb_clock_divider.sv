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
  logic [7:0] count_next;
  logic       tick;

  // The tick is a register that holds (count == 0), loaded from the next
  // count, so every enable or gate that it drives starts at a flop.
  always_comb
    if (count + 8'd1 >= divide) count_next = '0;
    else                        count_next = count + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      tick  <= 1'b1;
    end else begin
      count <= count_next;
      tick  <= (count_next == '0);
    end

  // No fabric clock: the parent clock and a one-cycle enable.
  assign div_clk    = clk;
  assign div_enable = tick;

endmodule
