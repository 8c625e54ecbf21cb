// ============================================================================
// npb_lane_skid_props.sv : the two-entry slice against its earlier form
// ============================================================================
// The harness drives npb_lane_skid and npb_lane_skid_reference with the same
// free inputs. In every reachable state the two have the same in_ready and
// out_valid, and the same out_data while out_valid is set. The induction
// rests on the internal state of both, which is checked as well: full
// equals the reference's spare_valid, the write select is the read select
// plus the fill, the entry that the read select names holds the reference's
// output word while out_valid is set, and the other entry holds its spare
// word while full is set.

// ----------------------------------------------------------------------------
// Reference: the slice as it stood before its output register became two
// entries read in turn. Its output register is loaded whenever out_ready is
// set or the output is empty.
// ----------------------------------------------------------------------------
module npb_lane_skid_reference #(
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load;

  assign in_ready = !spare_valid;
  assign load     = out_ready || !out_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

  // data words carry no reset, the valid bits qualify them
  always_ff @(posedge clk) begin
    if (load)         out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid) spare_data <= in_data;
  end

endmodule

// ----------------------------------------------------------------------------
// Checks, on the internal state of both
// ----------------------------------------------------------------------------
module npb_lane_skid_props #(
  parameter int WIDTH = 2
) (
  input logic             rst_n,
  input logic             full,
  input logic             wr_sel,
  input logic             rd_sel,
  input logic             out_valid,
  input logic [WIDTH-1:0] entry0,
  input logic [WIDTH-1:0] entry1,
  input logic             ref_out_valid,
  input logic             ref_spare_valid,
  input logic [WIDTH-1:0] ref_out_data,
  input logic [WIDTH-1:0] ref_spare_data,
  input logic             started
);

  always_comb
    if (started && rst_n) begin
      assert (out_valid == ref_out_valid);
      assert (full == ref_spare_valid);
      assert (!full || out_valid);
      assert (wr_sel == (rd_sel ^ out_valid ^ full));
      if (out_valid)
        assert ((rd_sel ? entry1 : entry0) == ref_out_data);
      if (full)
        assert ((rd_sel ? entry0 : entry1) == ref_spare_data);
    end

endmodule

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Every input is free in every step. The run starts in reset, and later
// resets are free.
module npb_lane_skid_formal (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [1:0] in_data,
  input logic       out_ready
);

  logic       in_ready, out_valid;
  logic [1:0] out_data;
  logic       ref_in_ready, ref_out_valid;
  logic [1:0] ref_out_data;

  npb_lane_skid #(.WIDTH(2)) u_slice (.*);

  npb_lane_skid_reference #(.WIDTH(2)) u_reference (
    .clk, .rst_n, .in_valid, .in_data, .out_ready,
    .in_ready  (ref_in_ready),
    .out_valid (ref_out_valid),
    .out_data  (ref_out_data)
  );

  logic started = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) started <= 1'b1;
    else        started <= started;

  always_comb assume (started);

  // the ports
  always_comb
    if (rst_n) begin
      assert (in_ready == ref_in_ready);
      assert (out_valid == ref_out_valid);
      if (out_valid)
        assert (out_data == ref_out_data);
    end

  npb_lane_skid_props #(.WIDTH(2)) u_props (
    .rst_n,
    .full            (u_slice.full),
    .wr_sel          (u_slice.wr_sel),
    .rd_sel          (u_slice.rd_sel),
    .out_valid       (u_slice.out_valid),
    .entry0          (u_slice.entry0),
    .entry1          (u_slice.entry1),
    .ref_out_valid   (u_reference.out_valid),
    .ref_spare_valid (u_reference.spare_valid),
    .ref_out_data    (u_reference.out_data),
    .ref_spare_data  (u_reference.spare_data),
    .started
  );

endmodule
