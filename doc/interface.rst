=========================
tarim-npb Interface
=========================

This document states what is seen at the pins and at the host registers,
fully enough to verify the subsystem from outside. The bit layouts of frames,
records, descriptors, requests and registers are given in *tarim-npb Data
Formats*, and the clock and reset plan in *tarim-npb Flow Distribution and
Deduplication Subsystem*, sections 2 and 3.

1. Pins
=======

The top level npb_top has the ports below. Every port has one ball and one
I/O standard in the constraint files, and *tarim-npb Pin Table* lists them.

=====================  =====  ======  ========  =============================================================
Port                   Dir    Width   Standard  Function
=====================  =====  ======  ========  =============================================================
clk_ref                in     1       LVCMOS25  25 MHz reference
ext_reset_n            in     1       LVCMOS33  global reset, active low, asynchronous
rgmii_rxc              in     8       LVCMOS25  receive clock of port p (125, 25 or 2.5 MHz)
rgmii_rxd              in     32      LVCMOS25  receive data, bits 4p+3 to 4p for port p, DDR
rgmii_rx_ctl           in     8       LVCMOS25  RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
rgmii_txc              out    8       LVCMOS25  transmit clock, 90 degrees after the data
rgmii_txd              out    32      LVCMOS25  transmit data, DDR
rgmii_tx_ctl           out    8       LVCMOS25  TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
phy_reset_n            out    8       LVCMOS25  PHY resets, released with the core reset
mdc_left, mdc_right    out    1 each  LVCMOS25  held low, no MDIO master
mdio_left, mdio_right  inout  1 each  LVCMOS25  not driven
sdram_clk              out    1       LVCMOS33  clk_sdram_ps forwarded
sdram_cke, _cs_n,      out    1 each  LVCMOS33  SDRAM command, registered in the I/O cells
_ras_n, _cas_n, _we_n
sdram_ba, sdram_a      out    2, 13   LVCMOS33  bank and address
sdram_dqm              out    4       LVCMOS33  byte masks, two parts of x16
sdram_dq               inout  32      LVCMOS33  data
usb_clk                in     1       LVCMOS33  60 MHz CLKOUT of the bridge
usb_data               inout  8       LVCMOS33  245 synchronous FIFO data
usb_rxf_n, usb_txe_n   in     1 each  LVCMOS33  bridge has data, bridge has room
usb_rd_n, usb_wr_n,    out    1 each  LVCMOS33  read strobe, write strobe, output enable
usb_oe_n
usb_siwu_n             out    1       LVCMOS33  held high
led                    out    8       LVCMOS33  link up of each port
=====================  =====  ======  ========  =============================================================

2. Frames
=========

A network port accepts frames of 64 to 2,000 bytes with FCS at 10, 100 and
1000 Mb/s, the speed being taken from the PHY's in-band status. Every frame
that reaches a parser lane leaves one trace record. A forwarded frame leaves
one tool port with a new FCS and a 12-byte gap at that port's speed. The
outcomes of a received frame are listed below with the counter that records
each.

==============================================  ============================  ================================
Received frame                                  Outcome                       Counter
==============================================  ============================  ================================
shorter than 64 or longer than 2,000 bytes      dropped in the MAC            RX_RUNT, RX_OVERSIZE
no room in the port's RX FIFO                   dropped in the MAC            RX_OVERFLOW
on a port set as a tool port                    read and discarded            RX_TOOL_DROP
bad FCS or RX_ER                                traced with error, dropped    RX_FCS_ERROR or RX_ABORTED
cut by a reset of its receive domain            traced with error, dropped    RX_ABORTED
copy of a live entry                            traced as copy, dropped       COPIES
no live tool port                               traced as no_live, dropped    NO_LIVE
tool port's TX FIFO without room for it         traced as forwarded, dropped  TX_DROP_FULL of the tool port
transmit domain in reset                        traced as forwarded, dropped  TX_DROP_RST of the tool port
otherwise                                       forwarded to its tool port    RX_FRAMES, TX_FRAMES
==============================================  ============================  ================================

3. Host registers
=================

The register map is given in *tarim-npb Data Formats*, section 10. A request
is served in arrival order and gets exactly one response. A write takes
effect before its response is sent, except where section 4 delays it. A
register access in the first cycle after any domain's reset ends is served
normally.

4. Meeting requests
===================

Where two requests can meet on one address or resource, the outcome is
stated below, or that the order is free.

==============================================  =====================================================================
Requests that meet                              Outcome
==============================================  =====================================================================
two lanes at one digest bank in one cycle       granted in ts[31:0] order, then lower port first; the earlier grant
                                                is earlier in the trace and the egress
two lookups of one bucket back to back          the later one sees the earlier one's write-back
scrubber and a lookup at one bank               the lookup first; the scrubber waits, with bounded wait
two lanes at one TX FIFO                        one frame at a time, in trace order, through the lane-identifier
                                                FIFO of the tool port
COMMIT write and frames in flight               frames admitted before the copy use the old table and generation;
                                                later frames the new ones; each lane's generations only rise
COMMIT within 50 us of the previous one         accepted 50 us after the previous acceptance; the write's response
                                                waits for acceptance
shadow write (descriptor, WINDOW,               the response waits until both lanes have copied; the write belongs
PARSE_CONFIG) or COMMIT after an accepted       to the next commit
commit
BUCKET write and a selection of that entry      the selection sees the new entry
in the same cycle
PORT_MODE, HEALTH or a link event and frames    each frame uses the live mask at its selection, written in its
in flight                                       record; flows of a failed port move on their next frame
counter read and an event on that counter       the read returns a value that counts every event before it and none
                                                twice; COUNTER_HI returns bits 63:32 of the same value
TRACE_READ_INDEX write during a read-back       the stream restarts at the new index; words of the old stream are
                                                discarded
DOMAIN_RESET write and traffic in that domain   as the reset table of the specification, section 3
host access in the first cycle after a reset    served normally; TRACE_READ_DATA answers 0x03 while the SDRAM
                                                domain is in reset or the SDRAM is being initialized
shadow write, WINDOW, PARSE_CONFIG or COMMIT    the response waits until both lanes have cleared their tables
during the lanes' table clear after reset       (16 cycles); the write lands
BUCKET write or read during the bucket          the response waits until the 2,048 entries are cleared to port 0
table's clear after reset                       (2,048 cycles); the write lands after the clear
==============================================  =====================================================================

5. Trace record
===============

The trace record of each frame is laid out in *tarim-npb Data Formats*,
section 7. Its fields are defined as follows, so that a model can check
every record.

=============  ===================================================================================
Field          Value
=============  ===================================================================================
timestamp      ts[31:0] when the frame's last byte was received
hash           CRC-32 of the sorted key of the level chosen (formats section 3)
tool_port      the first live choice of bucket hash[10:0] under live_mask, 0 when none is live
live_mask      PORT_MODE and link up and HEALTH, sampled when the frame was selected
generation     the frame's lane generation, the number of commits that lane had copied, modulo 256
header_count   headers walked, including a truncated one
copy           a valid, live entry in either candidate bucket had the frame's tag
evicted        the insertion overwrote a way that was not free
forwarded      not error, not copy and not no_live
=============  ===================================================================================
