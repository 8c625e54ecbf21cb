// ============================================================================
// npb_clock_gate.sv : clock gate, FPGA pass-through
// ============================================================================

module npb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Gating is for power only, so the clock passes through on the FPGA.
  assign gated_clk = clk;

  logic unused;
  assign unused = enable ^ test_enable;

endmodule
