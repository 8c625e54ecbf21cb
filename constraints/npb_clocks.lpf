# ============================================================================
# npb_clocks.lpf : clock constraints by clock
# ============================================================================

# reference
FREQUENCY PORT "clk_ref" 25 MHZ;

# receive clocks from the PHYs
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;

# USB bridge
FREQUENCY PORT "usb_clk" 60 MHZ;
