// ============================================================================
// npb_reset_ctrl.sv : per-domain reset release after PLL lock
// ============================================================================

module npb_reset_ctrl (
  input  logic ext_reset_n,
  input  logic pll_locked,

  input  logic clk_core,
  input  logic clk_tx,
  input  logic clk_tx90,
  input  logic clk_sdram,
  input  logic clk_usb,

  // host requests, clk_core levels
  input  logic tx_host_reset,
  input  logic sdram_host_reset,

  output logic core_rst_n,
  output logic tx_rst_n,
  output logic tx90_rst_n,
  output logic sdram_rst_n,
  output logic usb_rst_n
);

  logic global_arst_n;

  assign global_arst_n = ext_reset_n & pll_locked;

  // Core settling
  // The lanes clear their shadow and stage tables for 128 cycles after the
  // core leaves reset, and a shadow write in that time is lost. The bridge is
  // therefore held in reset for 256 core cycles longer, so no host request
  // reaches the core before the tables are clear.
  logic [8:0] core_settle;
  logic       core_settled;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)            core_settle <= '0;
    else if (!core_settle[8])   core_settle <= core_settle + 9'd1;

  assign core_settled = core_settle[8];

  // A host request asserts its domain's reset asynchronously from clk_core,
  // and the domain releases it on its own clock.
  npb_reset_sync u_core  (.clk(clk_core),  .arst_n(global_arst_n),                     .rst_n(core_rst_n));
  npb_reset_sync u_tx    (.clk(clk_tx),    .arst_n(global_arst_n & !tx_host_reset),    .rst_n(tx_rst_n));
  npb_reset_sync u_tx90  (.clk(clk_tx90),  .arst_n(global_arst_n & !tx_host_reset),    .rst_n(tx90_rst_n));
  npb_reset_sync u_sdram (.clk(clk_sdram), .arst_n(global_arst_n & !sdram_host_reset), .rst_n(sdram_rst_n));
  npb_reset_sync u_usb   (.clk(clk_usb),   .arst_n(global_arst_n & core_settled),      .rst_n(usb_rst_n));

endmodule
