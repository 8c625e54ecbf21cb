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
        (INTERCONNECT u_pll_a/CLKOS \$gbuf\$clk_tx90/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_tx90/CLKO txc_rise_90_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx90/CLKO rgmii_txc\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT txc_rise_90_TRELLIS_FF_Q/Q rgmii_txc\$tr_io\$IOL/TXDATA0 (3200:3400:3621) (3200:3400:3621))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll_a)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx90)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE txc_rise_90_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_txc\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
)
