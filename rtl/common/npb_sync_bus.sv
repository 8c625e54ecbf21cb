// ============================================================================
// npb_sync_bus.sv : quasi-static bus synchronizer with settle filter
// ============================================================================

module npb_sync_bus #(
  parameter int               WIDTH       = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits can arrive in different cycles, so the output follows only a value
  // that has been seen unchanged on two consecutive cycles.
  (* async_reg = "true" *) logic [WIDTH-1:0] meta, stable;
  logic [WIDTH-1:0] previous;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta     <= RESET_VALUE;
      stable   <= RESET_VALUE;
      previous <= RESET_VALUE;
      q        <= RESET_VALUE;
    end else begin
      meta     <= d;
      stable   <= meta;
      previous <= stable;
      if (stable == previous) q <= stable;
    end

endmodule
