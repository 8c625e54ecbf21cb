// ============================================================================
// ecp5_sim.sv : behavioural ECP5 clock and I/O cells for simulation
// ============================================================================

`timescale 1ps/1ps

module EHXPLLL #(
  parameter int    CLKI_DIV       = 1,
  parameter int    CLKFB_DIV      = 1,
  parameter int    CLKOP_DIV      = 8,
  parameter int    CLKOS_DIV      = 8,
  parameter int    CLKOS2_DIV     = 8,
  parameter int    CLKOS3_DIV     = 8,
  parameter int    CLKOP_CPHASE   = 0,
  parameter int    CLKOP_FPHASE   = 0,
  parameter int    CLKOS_CPHASE   = 0,
  parameter int    CLKOS_FPHASE   = 0,
  parameter int    CLKOS2_CPHASE  = 0,
  parameter int    CLKOS2_FPHASE  = 0,
  parameter int    CLKOS3_CPHASE  = 0,
  parameter int    CLKOS3_FPHASE  = 0,
  parameter string CLKOP_ENABLE   = "ENABLED",
  parameter string CLKOS_ENABLE   = "DISABLED",
  parameter string CLKOS2_ENABLE  = "DISABLED",
  parameter string CLKOS3_ENABLE  = "DISABLED",
  parameter string FEEDBK_PATH    = "CLKOP",
  parameter string PLLRST_ENA     = "DISABLED",
  parameter string INTFB_WAKE     = "DISABLED",
  parameter string STDBY_ENABLE   = "DISABLED",
  parameter string DPHASE_SOURCE  = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD"
) (
  input  logic CLKI, CLKFB, RST, STDBY,
  input  logic PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic PLLWAKESYNC, ENCLKOP,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, CLKINTFB, LOCK
);

  realtime last_edge;
  realtime input_period;
  realtime vco_period;
  int      edges;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = '0;
    CLKINTFB = 1'b0;
    edges = 0;
  end

  // measure the reference, then start the outputs
  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
  end

  function automatic realtime half_period(input int divide);
    return vco_period * divide / 2.0;
  endfunction

  // phase against CLKOP, in VCO periods and eighths of one
  function automatic realtime start_offset(input int divide, input int cphase, input int fphase);
    realtime offset;
    offset = vco_period * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
    while (offset < 0) offset = offset + 2.0 * half_period(divide);
    return offset;
  endfunction

  bit started = 1'b0;

  initial begin
    wait (edges >= 4);
    vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    started    = 1'b1;
    #(input_period * 20);
    LOCK = 1'b1;
  end

  // one process per output, no ref arguments so that Icarus takes it
  initial begin
    wait (started);
    forever begin
      CLKOP = 1'b1;
      #(half_period(CLKOP_DIV));
      CLKOP = 1'b0;
      #(half_period(CLKOP_DIV));
    end
  end

  initial begin
    wait (started);
    if (CLKOS_ENABLE == "ENABLED") begin
      #(start_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      forever begin
        CLKOS = 1'b1;
        #(half_period(CLKOS_DIV));
        CLKOS = 1'b0;
        #(half_period(CLKOS_DIV));
      end
    end
  end

  initial begin
    wait (started);
    if (CLKOS2_ENABLE == "ENABLED") begin
      #(start_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      forever begin
        CLKOS2 = 1'b1;
        #(half_period(CLKOS2_DIV));
        CLKOS2 = 1'b0;
        #(half_period(CLKOS2_DIV));
      end
    end
  end

  initial begin
    wait (started);
    if (CLKOS3_ENABLE == "ENABLED") begin
      #(start_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      forever begin
        CLKOS3 = 1'b1;
        #(half_period(CLKOS3_DIV));
        CLKOS3 = 1'b0;
        #(half_period(CLKOS3_DIV));
      end
    end
  end

endmodule

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_data;
  logic fall_data;

  always @(posedge SCLK) rise_data <= D;
  always @(negedge SCLK) fall_data <= D;

  // both halves of one clock cycle leave together on the next rising edge
  always @(posedge SCLK) begin
    Q0 <= rise_data;
    Q1 <= fall_data;
  end

endmodule

module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic first  = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  assign Q = SCLK ? first : second;

endmodule

module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // 25 ps a tap
  assign #(DEL_VALUE * 25) Z = A;

endmodule

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
