// ============================================================================
// npb_timestamp.sv : free-running timestamp and its Gray copy
// ============================================================================

module npb_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] timestamp,
  output logic [31:0] timestamp_gray
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timestamp      <= '0;
      timestamp_gray <= '0;
    end else begin
      timestamp      <= timestamp + 64'd1;
      timestamp_gray <= timestamp[31:0] ^ (timestamp[31:0] >> 1);
    end

endmodule
