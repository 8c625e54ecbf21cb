// ============================================================================
// npb_trace_handshake.sv : settings crossing by toggle handshake
// ============================================================================

module npb_trace_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_arst_n,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_delivered,

  input  logic             dst_clk,
  input  logic             dst_arst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  // --------------------------------------------------------------------------
  // Joint reset
  // --------------------------------------------------------------------------
  // Either side in reset clears both, so a toggle left over from before a
  // one-sided reset is never taken as a new message.
  logic joint_arst_n;
  logic src_rst_n;
  logic dst_rst_n;

  assign joint_arst_n = src_arst_n & dst_arst_n;

  npb_reset_sync u_src_reset (.clk(src_clk), .arst_n(joint_arst_n), .rst_n(src_rst_n));
  npb_reset_sync u_dst_reset (.clk(dst_clk), .arst_n(joint_arst_n), .rst_n(dst_rst_n));

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] hold;
  logic             request;
  logic             busy;
  logic             sent;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             changed;

  npb_sync u_ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_sync));

  assign changed = !sent || (src_data != hold);

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      hold    <= '0;
      request <= 1'b0;
      busy    <= 1'b0;
      sent    <= 1'b0;
    end else if (busy) begin
      if (acknowledge_sync == request) busy <= 1'b0;
    end else if (changed) begin
      hold    <= src_data;
      request <= !request;
      busy    <= 1'b1;
      sent    <= 1'b1;
    end

  assign src_delivered = sent && !busy && !changed;

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  logic request_sync;

  npb_sync u_req_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_sync));

  // hold is stable from the toggle until the acknowledge returns
  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      dst_data    <= '0;
      acknowledge <= 1'b0;
      dst_update  <= 1'b0;
    end else begin
      dst_update <= (request_sync != acknowledge);
      if (request_sync != acknowledge) begin
        dst_data    <= hold;
        acknowledge <= request_sync;
      end
    end

endmodule
