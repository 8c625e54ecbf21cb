// ============================================================================
// npb_sram_2p.sv : two-port SRAM, block RAM inference
// ============================================================================

module npb_sram_2p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int READ_LATENCY = 1,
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

  (* ram_style = "block" *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  logic [WIDTH-1:0] rd_word;

  always_ff @(posedge rd_clk)
    if (rd_en) rd_word <= mem[rd_addr];

  // output register
  // READ_LATENCY 2 adds a register after the RAM, so that a path that leaves
  // the RAM starts at a flop and not at the RAM's 5 ns clock-to-out.
  // Synthesis takes it into the block RAM's own output register, because a
  // fabric flop can be placed across the die from its RAM. The output
  // register loads on every clock: the word it holds only changes one cycle
  // after a read, which is exactly when the fabric register would load.
  generate
    if (READ_LATENCY == 2) begin : g_out_reg
`ifdef SYNTHESIS
      if (DEPTH > 512) begin : g_depth_check
        $error("npb_sram_2p: READ_LATENCY 2 takes x36 block RAMs, at most 512 words");
      end

      localparam int TILES = (WIDTH + 35) / 36;

      logic [TILES*36-1:0] wide_in;
      logic [TILES*36-1:0] wide_out;
      logic [8:0]          wr_word;
      logic [8:0]          rd_word_addr;

      assign wide_in      = (TILES*36)'(wr_data);
      assign wr_word      = 9'(wr_addr);
      assign rd_word_addr = 9'(rd_addr);
      assign rd_data      = wide_out[WIDTH-1:0];

      for (genvar t = 0; t < TILES; t++) begin : g_tile
        wire [17:0] dia = wide_in[t*36 +: 18];
        wire [17:0] dib = wide_in[t*36 + 18 +: 18];
        wire [17:0] doa;
        wire [17:0] dob;

        assign wide_out[t*36 +: 36] = {dob, doa};

        // x36 pseudo dual port, written through A with every byte enabled on
        // ADA[3:0] and read through B
        DP16KD #(
          .DATA_WIDTH_A        (36),
          .DATA_WIDTH_B        (36),
          .REGMODE_A           ("OUTREG"),
          .REGMODE_B           ("OUTREG"),
          .RESETMODE           ("SYNC"),
          .ASYNC_RESET_RELEASE ("SYNC"),
          .WRITEMODE_A         ("NORMAL"),
          .WRITEMODE_B         ("NORMAL"),
          .CSDECODE_A          ("0b000"),
          .CSDECODE_B          ("0b000"),
          .GSR                 ("DISABLED")
        ) u_bram (
          .CLKA  (wr_clk),  .CEA  (wr_en), .OCEA (1'b1), .WEA  (1'b1), .RSTA (1'b0),
          .CSA0  (1'b0),    .CSA1 (1'b0),  .CSA2 (1'b0),
          .ADA0  (1'b1),    .ADA1 (1'b1),  .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
          .ADA5  (wr_word[0]), .ADA6  (wr_word[1]), .ADA7  (wr_word[2]), .ADA8  (wr_word[3]),
          .ADA9  (wr_word[4]), .ADA10 (wr_word[5]), .ADA11 (wr_word[6]), .ADA12 (wr_word[7]),
          .ADA13 (wr_word[8]),
          .DIA0  (dia[0]),  .DIA1  (dia[1]),  .DIA2  (dia[2]),  .DIA3  (dia[3]),  .DIA4  (dia[4]),
          .DIA5  (dia[5]),  .DIA6  (dia[6]),  .DIA7  (dia[7]),  .DIA8  (dia[8]),  .DIA9  (dia[9]),
          .DIA10 (dia[10]), .DIA11 (dia[11]), .DIA12 (dia[12]), .DIA13 (dia[13]), .DIA14 (dia[14]),
          .DIA15 (dia[15]), .DIA16 (dia[16]), .DIA17 (dia[17]),
          .DIB0  (dib[0]),  .DIB1  (dib[1]),  .DIB2  (dib[2]),  .DIB3  (dib[3]),  .DIB4  (dib[4]),
          .DIB5  (dib[5]),  .DIB6  (dib[6]),  .DIB7  (dib[7]),  .DIB8  (dib[8]),  .DIB9  (dib[9]),
          .DIB10 (dib[10]), .DIB11 (dib[11]), .DIB12 (dib[12]), .DIB13 (dib[13]), .DIB14 (dib[14]),
          .DIB15 (dib[15]), .DIB16 (dib[16]), .DIB17 (dib[17]),
          .CLKB  (rd_clk),  .CEB  (rd_en), .OCEB (1'b1), .WEB  (1'b0), .RSTB (1'b0),
          .CSB0  (1'b0),    .CSB1 (1'b0),  .CSB2 (1'b0),
          .ADB0  (1'b0),    .ADB1 (1'b0),  .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
          .ADB5  (rd_word_addr[0]), .ADB6  (rd_word_addr[1]), .ADB7  (rd_word_addr[2]),
          .ADB8  (rd_word_addr[3]), .ADB9  (rd_word_addr[4]), .ADB10 (rd_word_addr[5]),
          .ADB11 (rd_word_addr[6]), .ADB12 (rd_word_addr[7]), .ADB13 (rd_word_addr[8]),
          .DOA0  (doa[0]),  .DOA1  (doa[1]),  .DOA2  (doa[2]),  .DOA3  (doa[3]),  .DOA4  (doa[4]),
          .DOA5  (doa[5]),  .DOA6  (doa[6]),  .DOA7  (doa[7]),  .DOA8  (doa[8]),  .DOA9  (doa[9]),
          .DOA10 (doa[10]), .DOA11 (doa[11]), .DOA12 (doa[12]), .DOA13 (doa[13]), .DOA14 (doa[14]),
          .DOA15 (doa[15]), .DOA16 (doa[16]), .DOA17 (doa[17]),
          .DOB0  (dob[0]),  .DOB1  (dob[1]),  .DOB2  (dob[2]),  .DOB3  (dob[3]),  .DOB4  (dob[4]),
          .DOB5  (dob[5]),  .DOB6  (dob[6]),  .DOB7  (dob[7]),  .DOB8  (dob[8]),  .DOB9  (dob[9]),
          .DOB10 (dob[10]), .DOB11 (dob[11]), .DOB12 (dob[12]), .DOB13 (dob[13]), .DOB14 (dob[14]),
          .DOB15 (dob[15]), .DOB16 (dob[16]), .DOB17 (dob[17])
        );
      end
`else
      always_ff @(posedge rd_clk)
        rd_data <= rd_word;
`endif
    end else begin : g_no_out_reg
      assign rd_data = rd_word;
    end
  endgenerate

endmodule

`ifdef SYNTHESIS
// Block RAM cell, declared for synthesis only
// Synthesis replaces this empty declaration with the cell of its own ECP5
// library, which the SystemVerilog front end cannot read.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
         DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12,
         ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
         ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
         DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
         DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12,
         ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
         ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
         DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
