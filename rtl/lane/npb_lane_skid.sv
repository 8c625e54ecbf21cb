// ============================================================================
// npb_lane_skid.sv : two-entry register slice for a stream
// ============================================================================
// Two entries written and read in turn. in_ready and out_valid are flops.
// The consumer's out_ready reaches only the read select and the two state
// flops, never the enables of the data words: the entry that the write
// select names is free whenever the slice is not full, so it is loaded with
// in_data in every such cycle, and the write select moves on a push. The
// data output is one 2:1 multiplexer after the entries.
//
// At its ports the slice behaves cycle for cycle as the earlier form with an
// output register and a spare register, whose output register was loaded
// whenever out_ready was set; formal/proofs/npb_lane_skid.sby proves the two
// equal in every reachable state.

module npb_lane_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             full;
  logic             wr_sel, rd_sel;
  logic [WIDTH-1:0] entry0, entry1;
  logic             push, pop;

  assign in_ready = !full;
  assign push     = in_valid && !full;
  assign pop      = out_ready && out_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      full      <= 1'b0;
      wr_sel    <= 1'b0;
      rd_sel    <= 1'b0;
    end else begin
      if (push) wr_sel <= !wr_sel;
      if (pop)  rd_sel <= !rd_sel;
      if (push && !pop) begin
        out_valid <= 1'b1;
        full      <= out_valid;
      end else if (pop && !push) begin
        out_valid <= full;
        full      <= 1'b0;
      end
    end

  // data words carry no reset, the valid flops qualify them
  always_ff @(posedge clk) begin
    if (!full && !wr_sel) entry0 <= in_data;
    if (!full &&  wr_sel) entry1 <= in_data;
  end

  assign out_data = rd_sel ? entry1 : entry0;

endmodule
