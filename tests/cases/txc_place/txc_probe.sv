// ============================================================================
// txc_probe.sv : test design for the TXC register placement script
// ============================================================================
// Eight TXC outputs built as in the top level: a pattern register on one
// clock, two falling-edge registers on the second clock, and an output DDR
// register on the second clock. The pins are those of the top level. With
// TXC_PROBE_BAD defined, port 3 feeds its output register from the first
// clock's pattern register directly, and the placement script must fail.
module txc_probe (
  input  wire       clk_ref,
  input  wire       usb_clk,
  output wire [7:0] rgmii_txc
);
  // sixteen distinct patterns, so that synthesis merges no two registers
  logic [3:0] count;
  logic [7:0] rise, fall, rise_90, fall_90;

  always_ff @(posedge clk_ref) count <= count + 4'd1;

  for (genvar p = 0; p < 8; p++) begin : g_txc
    always_ff @(posedge clk_ref) begin
      rise[p] <= (count == 4'(p));
      fall[p] <= (count == 4'(p + 8));
    end
    always_ff @(negedge usb_clk) begin
      rise_90[p] <= rise[p];
      fall_90[p] <= fall[p];
    end
`ifdef TXC_PROBE_BAD
    if (p == 3) begin : g_bad
      ODDRX1F u_oddr_txc (.D0(rise[p]), .D1(fall[p]), .SCLK(usb_clk), .RST(1'b0),
                          .Q(rgmii_txc[p]));
    end else begin : g_good
`else
    begin : g_good
`endif
      ODDRX1F u_oddr_txc (.D0(rise_90[p]), .D1(fall_90[p]), .SCLK(usb_clk), .RST(1'b0),
                          .Q(rgmii_txc[p]));
    end
  end
endmodule
