// ============================================================================
// npb_reset_sync_props.sv : reset synchronizer stage order
// ============================================================================

// The release travels through the stages in order, so the output stage is
// never set while the first is clear. Both FIFO proofs need this, because
// their induction would otherwise start from a side that drops into reset
// alone.
module npb_reset_sync_props (
  input logic [1:0] stages
);

  always_comb assert (stages[0] || !stages[1]);

endmodule

bind npb_reset_sync npb_reset_sync_props u_props (.*);
