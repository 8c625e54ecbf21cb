// ============================================================================
// npb_sram_2p.sv : two-port SRAM, behavioural macro model
// ============================================================================

module npb_sram_2p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  // write port
  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  // read port, one cycle
  // A read of the address being written in the same cycle returns X, because
  // the compiled macro does not define that result.
  always_ff @(posedge rd_clk)
    if (rd_en) begin
      if (wr_en && wr_addr == rd_addr) rd_data <= 'x;
      else                             rd_data <= mem[rd_addr];
    end

endmodule
