// ============================================================================
// npb_handshake_sync.sv : toggle handshake for one data word
// ============================================================================

module npb_handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  logic             request;
  logic             acknowledge_src;
  logic [WIDTH-1:0] held;
  logic             acknowledge;

  npb_sync u_ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_src));

  assign src_busy = (request != acknowledge_src);

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      request <= 1'b0;
      held    <= '0;
    end else if (src_valid && !src_busy) begin
      request <= !request;
      held    <= src_data;
    end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  // The held word is stable from the toggle until the acknowledge returns, so
  // it is sampled directly once the toggle has passed the synchronizer.
  logic request_dst;

  npb_sync u_req_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_dst));

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= (request_dst != acknowledge);
      if (request_dst != acknowledge) begin
        acknowledge <= request_dst;
        dst_data    <= held;
      end
    end

endmodule
