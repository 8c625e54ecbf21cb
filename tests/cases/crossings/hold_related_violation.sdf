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
        (INTERCONNECT u_pll_a/CLKOP \$gbuf\$clk_tx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_pll_a/CLKOS2 \$gbuf\$clk_sdram/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO capture_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q capture_TRELLIS_FF_Q/M (40:45:50) (40:45:50))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll_a)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_sdram)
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
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (600:600:600))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (600:600:600))
    )
  )
)
