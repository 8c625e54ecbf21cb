(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_pll_b/CLKOP \$gbuf\$clk_core/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_pll_b/CLKOS \$gbuf\$clk_core_shift/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_core/CLKO launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core_shift/CLKO capture_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q capture_TRELLIS_FF_Q/M (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll_b)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core_shift)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
)
