==========================================================
tarim-npb Flow Distribution and Deduplication Subsystem
==========================================================

1. Design
=========

The subsystem receives Ethernet frames on eight RGMII ports, parses each
frame through up to eleven headers, forms a symmetric flow key from one level
of the header chain, hashes it and sends the frame to one tool port chosen
through a weighted bucket table. A banked digest table drops copies of a
frame already seen on any port within a programmable window. Every frame that
enters a parser lane leaves one 16-byte trace record, and the trace is
written to SDR SDRAM. A host configures and reads everything over a USB FIFO
bridge.

Each port is set by the host as a network port or a tool port. Network ports
0 to 3 feed parser lane 0 and ports 4 to 7 feed parser lane 1. A tool port can
receive frames from either lane. The protocol descriptor table follows the
approach of *Open-source flexible packet parser for high data rate agile
network probe* (Cornevaux-Juignet et al., CNS 2017), section III: a pipeline
of header stages, each locating one header from a descriptor that the host
can rewrite while traffic runs.

The core runs on one 55 MHz clock and is written as ASIC RTL. The FPGA top
level adds the PLLs, the I/O cells and the FPGA side of every memory, clock
gate and divider wrapper. The core never instantiates a device primitive.
The bit layouts of every record, descriptor, register and test file are
given in *tarim-npb Data Formats*.

1.1 Units
---------

The units and their budgets are listed below in build order. The LUT figures
are the customer's estimates. Measured figures are kept in the run records.

=====================================================  =====  ==========  ==========
Unit                                                   Count  LUTs each   Block RAMs
=====================================================  =====  ==========  ==========
RGMII MAC and speed bridge, frame FIFOs, counters      8      2,000       10
Host register bus over a USB FIFO bridge, statistics   1      3,000       4
Descriptor-driven tunnel parser lane                   2      5,500       6
Variable-offset field extraction crossbar              2      4,000       0
Symmetric flow key and hash                            2      1,500       0
Weighted, health-checked tool-port selector            1      2,000       4
Digest table, eight banks, 16K entries                 1      5,000       32
Trace capture and 32-bit SDR SDRAM controller          1      4,500       8
=====================================================  =====  ==========  ==========

The block RAM budget comes to 140 of the device's 208.

2. Clocks
=========

The clocks are listed below. The core clock and the 125 MHz clocks cannot
share one VCO, because their least common multiple is 1,375 MHz, so two PLLs
are used. No clock is made in the fabric.

==============  ===========  ========================  ==============================================
Clock           Frequency    Source                    Drives
==============  ===========  ========================  ==============================================
clk_ref         25 MHz       oscillator, PLL input     both PLLs
clk_core        55 MHz       PLL B (VCO 605 MHz)       core, RX FIFO read side, TX FIFO write side
clk_tx          125 MHz      PLL A CLKOP (VCO 625)     transmit MACs, TX FIFO read side, TXD, TX_CTL
clk_tx90        125 MHz      PLL A CLKOS, 90 degrees   TXC output cells
clk_sdram       125 MHz      PLL A CLKOS2              SDRAM controller and I/O registers
clk_sdram_ps    125 MHz      PLL A CLKOS3, 180 deg     SDRAM CLK pin
clk_rx[0..7]    125/25/2.5   each PHY's RXC            receive MAC, RX FIFO write side
clk_usb         60 MHz       bridge CLKOUT             bridge protocol engine
==============  ===========  ========================  ==============================================

The fourteen clocks other than clk_ref, which drives only the PLLs, take
fourteen of the sixteen global lines, and the core reset takes a fifteenth
(section 3). The 10 and 100 Mb/s transmit rates
come from clk_tx through the divider wrapper, whose FPGA side gives an enable
on clk_tx, so every module on a divided clock receives clk_tx and the enable
at its boundary.

2.1 Clock crossings
-------------------

Every crossing is listed below. Multi-bit values cross only as Gray codes or
behind a handshake, and every synchronizer has two stages.

=====================================  =======================  ==============================================
Crossing                               Method                   Bound
=====================================  =======================  ==============================================
ts[31:0] clk_core to clk_rx            Gray code, 2 stages      routed skew below one clk_rx period (8 ns)
RX committed-frame count to clk_core   Gray code, 2 stages      routed skew below one clk_rx period (8 ns)
RX fetch pointer to clk_rx             Gray code, 2 stages      routed skew below one clk_rx period (8 ns)
TX word pointer clk_core to clk_tx     Gray code, 2 stages      routed skew below one clk_tx period (8 ns)
TX fetch pointer clk_tx to clk_core    Gray code, 2 stages      routed skew below one clk_tx period (8 ns)
RX frame events to clk_core            toggle handshake         one event set per frame
TX sent events to clk_core             toggle handshake         one event set per frame
receive clock activity to clk_core     RXC counter bit, 2 st.   loss after 512 clk_core cycles (9.3 us)
in-band link and speed to clk_core     settled bus, 2 stages    changes only between frames
speed clk_core to clk_tx               settled bus, 2 stages    taken only while the transmit MAC is idle
TX running clk_tx to clk_core          level, 2 stages          quasi-static
receive hold clk_core to clk_rx        asynchronous assert      released by the domain's own synchronizer
host domain resets                     asynchronous assert      released by the domain's own synchronizer
trace FIFO clk_core to clk_sdram       Gray code, 2 stages      routed skew below one clk_sdram period (8 ns)
trace settings clk_core to clk_sdram   toggle handshake         one value in flight
trace level clk_core to clk_sdram      level, 2 stages          quasi-static, a hint to the refresh scheduler
read-back index clk_core to clk_sdram  toggle handshake         one value in flight
trace status clk_sdram to clk_core     toggle handshake         one value in flight
read-back FIFO clk_sdram to clk_core   Gray code, 2 stages      routed skew below one clk_sdram period (8 ns)
host FIFOs clk_usb and clk_core        Gray code, 2 stages      routed skew below one clk_usb period (16.67 ns)
USB link reset to clk_core             level, 2 stages          held while either FIFO side is in reset
TXC pattern clk_tx to clk_tx90         same PLL, falling edge   routed net below 5 ns of the 6 ns to the edge
=====================================  =======================  ==============================================

The skew of a Gray-coded bus is bounded by the shorter of its source and
destination periods, with a receive clock taken at 125 MHz. A skew longer
than the source period would let one capture mix two increments.

scripts/check_crossings.py checks every row after each place and route. On
the committed seed 1 of the release run (record release-4, section 3.2) the
Gray-coded buses had at most 2.77 ns of skew (the timestamp into the
receive domains), the handshakes at most 1.06 ns from data to request, and
the TXC pattern 1.47 ns against its 5 ns bound. Seeds 2 and 3 passed every
row as well, with the TXC pattern at 1.59 and 1.57 ns.

3. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
synchronously by a two-stage synchronizer in that domain. The global reset is
held until both PLLs lock. The host can hold any receive domain, the transmit
domain or the SDRAM domain in reset through DOMAIN_RESET. A receive domain is
also held in reset by hardware while its clock is absent. The transmit
domains (clk_tx and clk_tx90) span the die, so the reset controller sends
their request unsynchronized and every port releases it with a synchronizer
of its own, next to its MAC. No release then travels across the die within
one clk_tx period. The two falling-edge registers that carry a port's TXC
pattern into clk_tx90 have no reset, because a release on the rising edge
would reach them within half a period. The pattern that they take is held
in reset on clk_tx, so they are known one clk_tx90 cycle after the clocks
start.

While a domain is in reset, every interface in front of it refuses transfers.
An asynchronous FIFO is reset on both sides together: a reset of either side
is asserted at once on both, and each side releases it on its own clock, so
both pointers are clear before either side moves again. The table below
states, for a reset of one domain alone, what is lost, what is counted and
when the first transfer is accepted. No other port or domain sees any effect.

==========  ============================================  ===========================  ============================================================
Domain      Lost                                          Counted                      First transfer
==========  ============================================  ===========================  ============================================================
clk_rx[p]   the frame on the wire, every frame in the     RX_ABORTED for a frame cut   the first frame whose preamble starts after the receive
            port's RX FIFO, the rest of a frame being     in the lane                  clock has run cleanly for REJOIN_US and the release has
            read by the lane (ended with its error flag)                               passed two receive-clock cycles
clk_tx      every frame in the eight TX FIFOs and the     TX_DROP_RST for every frame  the first frame the egress starts after tx_accept rises,
            frame on each wire (cut short)                the egress could not write;  two cycles of each clock after the release
                                                          TX_FRAMES and TX_BYTES may
                                                          count, or miss, the frame
                                                          of each port whose end
                                                          meets the reset
clk_sdram   every record in the trace FIFO and the        TRACE_DROP for every record  records are accepted once the core side of the trace FIFO
            read-back FIFO; the capture restarts at       offered while the FIFO is    leaves reset, and reach SDRAM after its initialization;
            TRACE_BASE, so earlier records are            in reset or full             the domain counts as in reset until the SDRAM has been
            overwritten                                                                initialized again, about 100 us after the release
clk_usb     request and response bytes in the bridge      nothing                      the first request whose opcode byte arrives after the release
clk_core    everything; this is the global reset          nothing                      every interface after the release; a receive port once its
                                                                                       clock has run cleanly for REJOIN_US
==========  ============================================  ===========================  ============================================================

A host register access that arrives in the first cycle after a domain's
reset ends is served normally. TRACE_READ_DATA answers status 0x03 while the
SDRAM domain is in reset, which includes the SDRAM's initialization, because
no read-back can be served before it. A receive MAC that leaves reset in the
middle of a frame waits for RX_DV to be seen low before it accepts a
preamble, so the tail of a frame is never taken as a frame.

The core reset is inverted once at the top level and carried on a global
line (DCCA), because it reaches every control flop of the core and would
otherwise be the most congested net of the route. The PHY resets follow the
core reset.

3.1 Registers without reset
---------------------------

Valid bits, state machines, pointers, counters, settings and the flags that
qualify data keep a reset, and so do the pin registers whose idle value the
outside sees. Other datapath registers have none. Each is loaded before it is
read, or read only under a valid flag that is reset, so an unknown value in
one can never reach a control output. This keeps the core reset off most
flops and leaves their set/reset pins free for logic. In an eleven-stage lane
with its crossbar and key unit 16,293 of 22,716 flops have no reset
(TRELLIS_FF cells not in asynchronous reset mode, from the synthesis of the
whole design with its hierarchy kept, run record *units: per-unit utilization
of the whole design*, section 1.3), and in a port 1,467 of 2,034 (commit ac829c4, run
record *ooc-port: RGMII port, out of context*, section 5). The registers
without reset are listed below, unit by unit.

==================  ==========================================================  ===================================================
Unit                Registers without reset                                     Why it is safe
==================  ==========================================================  ===================================================
npb_port            timestamp synchronizer and Gray decode                      sampled at a frame end, long after the chain fills
npb_port            RX output slice data, TX input data and last-byte count,    read under out_valid and spare_valid, tx_in_valid
                    byte counts of the events                                   and the event strobes
npb_rx_mac          nibble and byte registers, word, counts, header walk        set at the SFD, or written and read under strobes
                    positions, digest and FCS CRCs                              that are reset
npb_tx_mac          transmit word, FCS CRC, sent length                         loaded in the preamble, sent length read under sent
npb_frame_fifo      TX read word (second read register)                         read under rd_valid
npb_lane            input registers of the shadow address, data, window and     qualified by their strobes (write, commit, release,
                    parse configuration, release word count, status word,       table write), which are reset, by admission and by
                    frame record, first-stage beat data, copy words and their   the aggregator state
                    slot numbers, table write bus
npb_lane_skid       head and spare data                                         read under their valid flags
npb_lane_stage      beat data of every tap, length and field values             the beat's valid and frame flags keep their reset
npb_lane_capture,   field bytes, shifts and widths, first beat data, result     every frame with a network header writes each byte,
npb_lane_xbar                                                                   and the result is read under result_valid
npb_lane_key        key, compare and CRC registers, result and hash             the step counter and out_valid
npb_digest_table    slice heads and spares with their bank masks, same-edge     head_valid, spare_valid, op_valid and the stage
                    order, granted operation, stage 1 to 3 data and compare     valid flags. The same-edge order is loaded every
                    results                                                     cycle and used only when both heads load together
npb_selector        verdict slice, registered bucket write and read address     the slice valid flags, the registered write and read
                    and data, bypass word, host read address and data, entry    strobes, host_pending, bucket_rd_valid, entry_valid,
                    verdict, trace record, egress command                       trace_valid and egress_valid
npb_egress,         input slice commands, head checks, engine address, count    in_valid, spare_valid, checked, reading, the read
npb_cmd_fifo        and port, read alignment, release word count, TX data and   alignment valid, pb_release, tx_valid and the held
                    last-byte count, FIFO output words                          count
npb_host            request bytes, address, counts, data word, table address    the request state and its strobes, resp_valid and
                    and data, response byte, decoded area and status, register  the read-return valid flags. The generation word is
                    read word, registered generation and read returns           loaded every cycle
npb_host_stats      byte counts, slot and group indices, group counts, add      the event strobes, the slot, group and add valid
                    operands, host index                                        flags, host_pending
npb_usb_bridge      received byte, byte waiting to be sent, data pin register   rx_push, out_full and the data enable
npb_trace_sdram     head record, write record, DQ out word, read-back word,     trace_valid, the sequencer state, the data enable
                    capture bounds                                              and readback_push. The bounds are recomputed every
                                                                                cycle from settled settings
npb_top             USB data input register and data output registers, TXC      taken only on a transfer, driven only under the
                    pattern registers on clk_tx90                               data enable flops, which are reset. The TXC
                                                                                pattern registers take a pattern held in reset
npb_sram_2p,        read registers at either read latency, memory contents      read under their user's valid flag. The digest ways,
npb_lutram                                                                      bucket table and stage tables are cleared after
                                                                                reset and every other memory is written before it
                                                                                is read
==================  ==========================================================  ===================================================

The DDR cells of the RGMII pins carry no reset either. Their transmit inputs
come from reset flops of the transmit MAC, and their receive outputs are
sampled from the pins at every edge.

Two simulation runs check that no control output is unknown after reset.
In four-state Icarus the top-level smoke case fails on any X or Z on the
RGMII transmit, PHY reset, MDC, SDRAM command and address, USB strobe or LED
outputs from 2 us after the last domain reset is released. Verilator has no
unknown values, so the same case is run there with random initial flop
values, which shows that no output depends on a power-up value. The release
run (``make release``) makes both on both wrapper sides. The summary lines
below were given at commit e8d9111 (FPGA side) and at commit 7b88942 (ASIC
side, the same RTL and testbench), each run with ``scripts/run_top.sh
--build DIR --case smoke`` and the options shown.

==================================================  ===============================================
Options                                             Result
==================================================  ===============================================
``--side fpga --simulator verilator --seed 3``      ``top smoke fpga verilator seed 3: 590 passed,
                                                    0 failed``
``--side asic --simulator verilator --seed 4``      ``top smoke asic verilator seed 4: 590 passed,
                                                    0 failed``
``--side fpga --simulator icarus``                  ``top smoke fpga icarus: 590 passed, 0 failed``
``--side asic --simulator icarus``                  ``top smoke asic icarus: 590 passed, 0 failed``
==================================================  ===============================================

The lane and port unit testbenches also count the cycles after reset in
which a control output is unknown. The lane's count was seen to fail once on
a copy without the reset of commit_busy. Random initial values were run with
one seed on each side only.

4. Pins and banks
=================

The PHYs use 2.5 V banks on the left and right, and the SDRAM and the bridge
use 3.3 V banks on the top. Each RGMII receive clock enters on a PCLKT ball,
two per bank, and the reference on the lower-left PLL input. The bank totals
below are generated from the Trellis I/O database together with the
constraint file, and the whole ball list is in *tarim-npb Pin Table*.

======  ======  =====  ============================================================
Bank    Side    VCCIO  Contents
======  ======  =====  ============================================================
6       left    2.5 V  ports 0 and 1, left MDC and MDIO, clk_ref, PHY resets
7       left    2.5 V  ports 2 and 3, PHY resets
2       right   2.5 V  ports 4 and 5, PHY resets
3       right   2.5 V  ports 6 and 7, right MDC and MDIO, PHY resets
0, 1    top     3.3 V  SDRAM (57 balls), USB bridge (14 balls, CLKOUT on PCLKT0_0)
4       bottom  3.3 V  link indicators, SIWU#, external reset
======  ======  =====  ============================================================

Receive data and control enter through DELAYG and IDDRX1F, the PHYs being
strapped for an internal receive clock delay. Transmit data leaves through
ODDRX1F on clk_tx and TXC through ODDRX1F on clk_tx90. SDRAM and USB bridge
signals are registered in the I/O cells, and the bridge inputs pass a DELAYG
before their register (section 12.1). The output enables of both data buses
stay in the fabric, one flop per pin, because the tristate control of the
I/O cell is inverted and cannot take a flop. No MDIO master is built, so MDC
is held low and MDIO is left floating, and the PHYs rely on their straps.

4.1 Interface timing budgets
----------------------------

Every external interface is budgeted from the routed design by
``scripts/io_budget.py``. The script reads the routed SDF and netlist of a
run, adds the figures that nextpnr does not give, and fails when a figure is
missing, an input line does not parse or a margin is negative. The figures
below come from seed 2 of run A of record *release-2* (commit 3b2cbfe, block
RAMs in their regions), which passed every row. Where a figure of an
earlier netlist is quoted, the text says so.

nextpnr-ecp5 gives the route from each pad to its I/O register (0.15 ns
through a DELAYG), 0.25 ns from a clock pad to its global buffer and 0.15 ns
from a PLL output to its buffer. It reports the global clock network as
zero, applies no pad buffer, DELAYG or I/O register clock-to-pad delay, and
times no pin against an external clock. The pad buffers and I/O registers
are therefore taken from the Trellis timing database for speed grade 7, and
the remaining figures are assumed and marked (a). The figures common to
every interface are listed below.

==================================  ======================  ==============================================
Figure                              Value                   Source
==================================  ======================  ==============================================
global clock network                1.09 ns +- 20 % (a)     inferred from SCLK_ZEROHOLD, see below
DELAYG step                         25 ps +- 20 % (a)       LiteEth ECP5 RGMII PHY, no Lattice figure found
LVCMOS25 pad in, out                0.857-0.940 ns,         Trellis, PIO
                                    1.841-1.844 ns
LVCMOS33 pad in, out, enable        0.956-1.055 ns,         Trellis, PIO
                                    1.903-2.433 ns,
                                    2.158-2.783 ns
IDDRX1F setup, hold                 0.353 ns, 0.215 ns      Trellis, IOLOGIC
IREG setup, hold                    0.378 ns, 0.285 ns      Trellis, IOLOGIC
ODDRX1F, OREG clock to pad cell     0.861-0.865 ns,         Trellis, IOLOGIC
                                    1.109 ns
board trace, every net              0.1-0.5 ns (a)          no board yet, 15 to 75 mm of FR-4
two outputs of one PLL              +-0.1 ns (a)            project allowance, no figure found
PLL output duty cycle               50 % (a)                no figure found for the output divider of 5
==================================  ======================  ==============================================

The global clock network delay is inferred from DEL_MODE SCLK_ZEROHOLD, for
which the nextpnr-ecp5 packer sets 59 taps. That mode cancels the hold time
of an input register on a primary clock without a PLL, so 59 taps of 25 ps,
less the IREG hold and less the 0.10 ns by which the routed clock route
exceeds the data route, give 1.09 ns. The 20 % allowance on the network and
on the taps is the project's own, because no Lattice figure was found for
either.

4.1.1 RGMII receive
~~~~~~~~~~~~~~~~~~~

The PHYs are strapped for an internal receive delay, so the data reach the
pins centred on RXC with at least 1.0 ns of setup and 1.0 ns of hold (a)
(RGMII v2.0 TsetupR and TholdR, as given in the KSZ9031RNX data sheet,
Table 7-1). Every data and control input passes a DELAYG of RX_DELAY_TAPS
taps, so that it reaches the IDDRX1F about as late as RXC does through the
global network. Settings from 36 to 51 taps leave both margins positive, and
45 taps balance them. The margin of every pin is made up as follows.

=========================================  ==========  ==========
Term (ns)                                  Setup       Hold
=========================================  ==========  ==========
PHY at the pins (a)                        1.000       1.000
RXC pad buffer                             +0.857      -0.940
RXC routed to the global buffer            +0.250      -0.250
global clock network (a)                   +0.872      -1.308
data pad buffer                            -0.940      +0.857
data routed to the IDDRX1F                 -0.150      +0.150
45 taps (a)                                -1.350      +0.900
IDDRX1F                                    -0.353      -0.215
margin                                     0.186       0.194
=========================================  ==========  ==========

The routed figures and margins of the eight ports are listed below. At 10
and 100 Mb/s the PHY's setup and hold are no smaller, so the same margins
hold.

====  ======================  =======================  ======  ======
Port  RXC pad to IDDRX1F      data pad to IDDRX1F      Setup   Hold
      (routed)                (routed, worst pin)
====  ======================  =======================  ======  ======
0     0.250 ns                0.150 ns                 0.186   0.194
1     0.250 ns                0.150 ns                 0.186   0.194
2     0.250 ns                0.150 ns                 0.186   0.194
3     0.250 ns                0.150 ns                 0.186   0.194
4     0.250 ns                0.150 ns                 0.186   0.194
5     0.250 ns                0.150 ns                 0.186   0.194
6     0.250 ns                0.150 ns                 0.186   0.194
7     0.250 ns                0.150 ns                 0.186   0.194
====  ======================  =======================  ======  ======

4.1.2 RGMII transmit
~~~~~~~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on clk_tx and TXC leaves an ODDRX1F on
clk_tx90, which the PLL places 2.0 ns later. The PHY takes the data without
its own transmit delay, which needs 1.2 ns of setup and 1.2 ns of hold at
the FPGA pins (a) (RGMII v2.0 TsetupT and TholdT, same table, which leave
0.2 ns for board skew). From a PLL output to the pad, the data take 3.824 to
4.267 ns (0.25 ns routed, the global network (a), the ODDRX1F and the pad
buffer) and TXC the same plus its 2.0 ns and the PLL allowance.

The rising edge of TXC samples TXD and TX_CTL (TX_EN). The falling edge
samples TX_CTL (TX_EN xor TX_ER) at every rate and the upper data nibble at
1000 Mb/s. Both edges of a TXC cycle must therefore lie inside one byte at
1000 Mb/s and inside one nibble below it, or the PHY reads TX_ER. At
1000 Mb/s each edge lies 2 ns into its half of the byte. Below 1000 Mb/s TXC
is high from a quarter to three quarters of each nibble (section 5.3), so
TX_CTL is the same at both edges, and the duty cycle of 50 % lies inside the
40 to 60 % of RGMII v2.0 Duty_T (KSZ8795CLX data sheet, Table 7-2). The
budget takes the edges from a simulation of the transmit MAC at each rate
and measures each margin from the edge to the start and to the end of the
sampled signal's window inside that byte or nibble. The margins below are
those of every port. They were computed on the routed I/O probe of the
budget's self-test, whose transmit figures equal those of the run named
above.

=========  =========================  ====================  ==========  ==========
Rate       Sample                     TXC after the window  Setup (ns)  Hold (ns)
                                      opens
=========  =========================  ====================  ==========  ==========
1000 Mb/s  TXD, TX_CTL at TXC rise    2 ns                  0.257       0.257
1000 Mb/s  TXD at TXC fall            2 ns                  0.257       0.257
1000 Mb/s  TX_CTL at TXC fall         6 ns                  4.257       0.257
100 Mb/s   TXD, TX_CTL at TXC rise    10 ns                 8.257       28.257
100 Mb/s   TX_CTL at TXC fall         30 ns                 28.257      8.257
10 Mb/s    TXD, TX_CTL at TXC rise    98 ns                 96.257      300.257
10 Mb/s    TX_CTL at TXC fall         298 ns                296.257     100.257
=========  =========================  ====================  ==========  ==========

4.1.3 SDRAM
~~~~~~~~~~~

Commands, addresses, DQM and write data leave OREG cells on clk_sdram, and
the SDRAM clock leaves an ODDRX1F on clk_sdram_ps, 4.0 ns later. Read data
are captured by IREG cells on clk_sdram four cycles after the command's
output register, at CAS latency 3. The parts are taken as the AS4C16M16SA-7
(a) (data sheet, Table 16: tAC 5.4 ns at CL 3, tOH 2.5 ns, tIS and tIH
1.5 ns and 0.8 ns). The SDRAM clock reaches the parts 7.886 to 9.456 ns
after a clk_sdram edge and the outputs 4.234 to 5.600 ns after it. The data
enables are fabric registers and take up to 3.460 ns routed from their clock
to the pad cell. The controller therefore sets them one cycle ahead of the
WRITE command, and the first word is driven before the edge that the parts
sample it on. The margins are listed below.

=====================================  ==========  ==========
Path                                   Setup (ns)  Hold (ns)
=====================================  ==========  ==========
command, address, DQM, write data      0.786       1.978
write data drive, one cycle ahead      6.185       -
read capture, CL 3                     0.183       1.749
=====================================  ==========  ==========

The drive row is that of run A of record *release-2* (seed 2), whose
enables take up to 3.460 ns to the pad cell. It was -2.222 ns on the first
release netlist, while the enable was set with the WRITE command.

4.1.4 USB bridge
~~~~~~~~~~~~~~~~

Every bridge pin has its register in the I/O cell on usb_clk, which comes
from CLKOUT through PCLKT0_0 and reaches the registers 2.178 to 3.113 ns
after CLKOUT at the bridge. The bridge drives its outputs up to 7.15 ns after
CLKOUT and needs 8.0 ns of setup (a) (FT2232H data sheet, FT245 synchronous
FIFO timing). Its minimum output delay and its hold are taken as 0 ns (a)
(FT232H data sheet, Table 4.1). The bridge asserts the data drive at least
one cycle before WR#, so that path has two cycles. The margins are listed
below.

=====================================  ==========  ==========
Path                                   Setup (ns)  Hold (ns)
=====================================  ==========  ==========
inputs, data, RXF# and TXE#, 127 taps  5.802       0.348
outputs, RD#, WR#, OE#, SIWU#, data    1.412       5.390
data drive, two cycles                 15.456      -
=====================================  ==========  ==========

The inputs pass a DELAYG of 127 taps (USB_DELAY_TAPS). Hold needs at least
110 taps, and setup keeps ample margin at the largest setting. The rows are
those of run A of record *release-2* (seed 2), built with 127 taps. The
first release netlist declared DEL_MODE SCLK_ZEROHOLD, but Yosys writes the
default DEL_VALUE of 0 beside it and nextpnr lets that value override the
mode, so its inputs had 0 taps, 9.612 ns of setup and -2.192 ns of hold.

5. Ports
========

5.1 Receive
-----------

The receive MAC takes a frame after one to seven preamble bytes and the SFD,
and strips them and the FCS. It checks the FCS and the length (64 to 2,000
bytes with FCS), decodes the in-band status (link, speed, duplex) during idle
and assembles 10 and 100 Mb/s nibbles low nibble first. It writes 16-byte
words into the RX FIFO of 512 words in its own receive clock domain. The
first word of each frame is reserved and written at the end with the status
word. The frame is committed to the read side only when complete, so the
core never waits on a port. Runts and oversize frames are dropped in the MAC
and counted. A frame with a bad FCS is committed with its error flag, traced
and never forwarded. A frame that does not fit in the FIFO is dropped and
counted.

The end-of-frame timestamp is the Gray-coded ts[31:0] sampled when the status
word is written, so every time that the dedup window uses is an end-of-frame
time. The frame digest is computed on the fly over the outer IP datagram as
*tarim-npb Data Formats* section 2 states, so Ethernet padding, VLAN tags, the
TTL and the header checksum are outside it.

The stream toward the lane leaves the port through a two-entry register
slice. The lane's rx_ready only loads registers, and the RX FIFO is read on
the slice's registered ready. A status word is shown only for a frame that
is committed in full, and rx_frame_ready is the registered start-of-frame
flag of the word shown, so once the lane has taken a status word the rest of
the frame follows one word a cycle. The port's statistics events and byte
counts leave from registers. The receive MAC hands each frame's event to the
crossing in the cycle that commits or drops the frame, so a frame committed
just before the receive clock stops is still counted.

5.2 Link loss and rejoin
------------------------

A clock-presence detector on clk_core watches each receive clock. When no
activity is seen, the port is marked link-down and its receive domain is held
in reset. Link up falls at most 9.4 us after the receive clock stops, far
inside the 100 us in which traffic for a failed tool port must move. When
the clock has run cleanly for REJOIN_US (100 us after reset) the reset is
released and the port rejoins.

A hold of the receive domain, by link loss or by DOMAIN_RESET, clears the RX
FIFO. The port tracks frames at its output, by the words that the lane has
taken, because its own slice and the lane's slice read ahead of the lane's
aggregator. When a hold meets a frame whose status word the lane has taken,
the port replaces what its slice holds with one abort beat (end of frame and
abort both set), keeps it until the lane takes it even if the hold ends
first, and counts RX_ABORTED. The lane ends the frame with its error flag. A
frame whose status word the lane has not taken is dropped without a record.

5.3 Transmit
------------

The TX FIFO holds 512 words. The transmit MAC adds preamble, SFD and FCS,
keeps a 12-byte interframe gap and runs at the speed that the port's own
receive side reports. At 10 and 100 Mb/s the gap is half a byte longer,
because the idle state lasts one divider tick. At 10 and 100 Mb/s the speed bridge sends nibbles on
the divider's enable (divide by 50 and by 5). The speed is taken only while
the MAC is idle, and its decode (gigabit and the divide ratio) is registered
with it. The divider's tick is a register too, loaded with the decision
that the count wraps, so the wide enables of the frame engine start at
flops.

The MAC gives TXC as two bits a clk_tx cycle, one for each half of
clk_tx90, and the top level sends them through the TXC output cell. At
1000 Mb/s TXC is high in the first half of every cycle, so each edge lies
2 ns into its half of the byte. At 10 and 100 Mb/s TXC is high from a
quarter to three quarters of each nibble, 10 to 30 ns into a 40 ns nibble
and 98 to 298 ns into a 400 ns nibble. Both edges then sample the nibble on
the pins, and TX_CTL is the same at both. A nibble reaches the output
registers one clk_tx cycle after the divider's tick, so the pattern is
decoded from the divider's phase of the cycle before.

The TX stream from the egress is registered at the port's input, and
tx_accept and tx_free_words leave from registers. A frame is taken only if
it starts while the port accepts, and the rest of a frame cut by a transmit
reset is dropped in the port as it arrives. The free count is reported three
words below the FIFO's own count. The egress decides on its next frame for
the port one cycle after the last word of a frame arrives, the count shows a
word three cycles after it arrives, and each write is checked against the
room of the cycle before, which together need those three words. The egress
keeps a margin of its own on top of this one (section 11.1).

The TX FIFO's RAM is read at READ_LATENCY 2, and its second read register,
the block RAM's output register on the FPGA side, is the FIFO's output. A word is fetched only when none is shown or in flight, so
the read side shows at most one word every third clk_tx cycle, 41.7 million
words a second against the 7.8 million of a gigabit port. The transmit MAC
sends its pop from a flop, so the path from the MAC into the FIFO is one LUT.
The fetch pointer loads only on a fetch, so the fetch reaches its clock
enable and no adder. The FIFO's empty flag is a register, loaded from a
compare of the published pointer with the fetch pointer in Gray code. The
flag loaded at a fetch compares the old pointer and is never used, because
the fetch in flight blocks the next cycle's fetch.
Committed words are published to the read side one a cycle, so the Gray
pointer never moves by more than one step.

6. Lane aggregator and packet slot
==================================

Each lane reads complete frames from its four RX FIFOs in round-robin order
into its packet buffer of 512 words (8 KB). A frame is admitted only when the
packet buffer has room for all of it, and a new frame starts no sooner than
eight cycles after the previous one. Frames from a port set as a tool port
are read, counted and discarded.

The slot is derived as follows. A 64-byte frame occupies 84 bytes of wire
time with preamble and gap, 672 ns at 1 Gb/s, so four ports deliver 5.95
million frames per second. Eight cycles at 55 MHz give a lane capacity of
6.875 million, which leaves 13% headroom. A frame of L stored bytes takes
1 + ceil(L/16) cycles to read, and for every length above 64 bytes its share
of the lane is smaller than that of a 64-byte frame. Every per-frame unit
downstream therefore has eight cycles per frame.

Every port stream enters the lane through a two-entry register slice, so
rx_ready is a flop that depends only on the slice's own fill, and no path
runs from a port through the aggregator back to the same port. A slice takes
up to two words from its port before the aggregator selects it, and a word
reaches the aggregator one cycle after the slice takes it. The aggregator
starts a frame only from a status word at the head of a slice and drops any
other word found there.

The slice holds two entries that are written and read in turn. Its in_ready
and out_valid are flops, and out_ready reaches only the read select and the
two state flops, never the enables of the data words. While the slice is
not full, the entry that the write select names is free and is loaded with
in_data in every cycle, and the write select moves on when a word is taken.
The output is a 2:1 multiplexer after the entries. An earlier form loaded a
131-bit output register whenever out_ready was set, and that enable ended
the routed clk_core critical path on every seed of release run B, after the
aggregator's port select and admission check (record release-3). The two
forms behave the same at the ports in every cycle, which the proof
npb_lane_skid shows (RTL Invariant Proofs, section 1). The table gives the
handshake at each fill.

=========  ===========================================================
Fill       Behaviour
=========  ===========================================================
0          in_ready set, out_valid clear; a word offered is taken
1          in_ready set, out_valid set; a word may be taken and given
           in the same cycle
2          in_ready clear, out_valid set; nothing is taken until a word
           is given
=========  ===========================================================

Words leave in the order in which they were taken, none is lost or repeated,
and a word taken into an empty slice is offered in the next cycle.
rx_frame_ready and the buffer release from the egress are registered as they
arrive, and the status word is registered a cycle before the admission check.
The tool flag of the port being read is registered in the lane every cycle,
from the host's flags selected by that port, so no path runs from admission
back to the host. The port does not change from the status cycle through
admission, so the flag used is that port's flag of the cycle before.

The lookup request leaves the lane through a slice of the same kind, so
lookup_valid and the request are flops and lookup_ready reaches only the
slice. A lookup is offered one cycle after both the frame record and the key
unit's result are at the head of their queues.

The frame record and result queues hold 32 entries, and a lane admits no
frame while 32 (FRAMES_MAX) have been admitted and not yet passed to the
lookup slice. A 64-byte frame is passed 145 cycles after its admission, which
are made up as follows.

===============================================  ======
Step                                             Cycles
===============================================  ======
four data beats read and registered for stage 0  5
header stage 0                                   7
ten header stages of twelve cycles               120
crossbar                                         6
key unit                                         6
result queue to the head                         1
total                                            145
===============================================  ======

At one admission every eight cycles, at most 19 frames (145 / 8)
are then outstanding, and longer frames are admitted further apart. The
limit of 32 therefore stops admission only while the digest table holds the
lane's lookups back.

7. Parser lane
==============

7.1 Header stages
-----------------

The lane has eleven header stages in a pipeline (STAGES in the design
package, passed to the core as STAGE_COUNT). The frame streams through the
stages at one 128-bit beat per cycle. The stage is laid out for eight LUT
levels between registers, and synthesis maps its tap 5 match and tap 6
chain paths to eight or nine (run record *Header stage walk: late chain and
early next field*, section 4). Stage k knows the offset and protocol of header k from the beat
holding that offset on, and reads that protocol's descriptor from its own
copy of the parse part. It takes the length field from the one beat that
holds it, through a 16-to-1 byte multiplexer. The next-protocol field is
read back from a copy of the frame's last sixteen beats, which the stage
writes by beat index at tap 1, from its tap 1 registers, each with the
previous beat's last byte for a field that straddles two beats. A next field counted from the header start
is compared when its beat passes, also before the beat of the length field.
One counted from the header end can lie up to six beats before the length
byte (a field 65 bytes before the header start against a length byte 31
bytes after it), and is compared with the length byte's beat once its
position is known. Bytes before the frame read as zero. Sub-byte fields are
cut by mask and shift. The stage passes the next header's offset and
protocol to stage k + 1 and marks the header for the crossbar: the last
network header that starts in a beat takes the network mark, and the
frame's first network header also takes an outer mark, so that a later
network header in the same beat does not hide it.

The next header's offset and protocol go on with the beat that holds the
next field. A 16-bit field at byte 63 of a header shorter than a beat lies
four beats after the next header's start beat. Every stage after the first
therefore registers the offset and protocol of the newest beat of the frame
that is not its first, and delays each beat by five cycles, so that they
come from four beats ahead. The delay keeps a beat's data and sixteen mark
bits in four x36 block RAMs, read through their output registers and
addressed two slots ahead, and the other 33 bits of the beat in distributed
RAM. They do not change once
decided, and the register holds those of the frame's last beat for the
beats still in the delay. That needs three idle cycles between frames, as
the aggregator's select, status and admission cycles give (section 6), and
frames of two beats or more. Stage 0 takes the first protocol from the
aggregator with the first beat and has no delay. Every stage but the last
hands a beat's data, position and marks on at tap 2 and the beat's offset
and protocol at tap 7, five cycles later, so the next stage's delay holds the
beat ten cycles in place of the stage's last five data registers; the last
stage hands the whole beat to the crossbar at tap 7. Stage 0 adds seven
cycles and every later stage twelve, as if each beat went whole from tap 7
into a delay of five. The unit testbench *stage_chain* runs chains of four
stages built both ways in lockstep and compares them in every cycle.

The next code IP_BY_VERSION is resolved by the stage that receives it, from
the first nibble of its header, before it reads a descriptor, so finding the
inner IP version after GTP-U uses no stage. A chain of Ethernet, three VLAN
tags, IPv4, UDP, GTP-U, IPv4, GRE, IPv4 and TCP is eleven headers and is
parsed completely. The header count is carried in 4-bit fields from the
first stage to the trace record, which hold any count up to 15.

A frame whose chain has not ended after eleven headers is counted as too deep,
with a header count of 11, and its key is formed from its outermost level. A
next code of IP_BY_VERSION from the eleventh header also makes the frame too
deep, whatever the next nibble holds, because no stage is left to resolve
it. A header that runs past the end of the frame is counted as truncated and
treated the same way. At the eleventh stage such a header is counted as
truncated and not as too deep, with a header count of 11. The following
corner cases are fixed so that the reference model and the RTL agree.

* Bytes past the end of the frame read as zero, so a length field past the
  end can give a short header that is not truncated.
* A truncated header counts in the header count and ends the chain, and it
  still takes part in the key levels with its missing bytes read as zero.
* A next field counted back from the end of a header that is shorter than
  the field reads the previous header's bytes.
* A header with both addresses and a port opens a level. It fills its own
  ports when it ends the chain; when it leads on, the transport header
  directly after it gives the level its ports if that header ends the chain.
* IPv6 extension headers end the chain, and the TPID 0x9100 is skipped by the
  digest but not parsed by the default Ethernet descriptor.

7.2 Stage cost
--------------

Every stage keeps its own copy of the parse part of the table in distributed
RAM, so the descriptor read takes no shared port. The stage cost is derived
below. The copy holds 134 parse bits and two class bits a protocol, 35 DPR16X4 cells
at six LUT sites.

==============================  =======
Part of one stage               LUTs
==============================  =======
descriptor copy                 210
byte selection, two fields      260
compares and length             60
offset tracking and control     50
total                           580
==============================  =======

Eleven stages of 580 LUTs and about 500 for the aggregator and commit logic
come to about 6,900 LUTs a lane against the estimate of 5,500. One stage is
synthesized alone before the lane, and both figures are kept in the run
records.

The two bytes of a next field are selected in three steps. The choice of
the four-byte group that holds the field's last byte is split across the
tap 3 register: the first LUT of each bit takes the two select bits and two
of the groups, and the second takes the other two groups a cycle later from
the tap 4 data register. Tap 4 then keeps three bytes and tap 5 picks the
two. Positions carry 11 bits of the length term and an overflow bit, because
no frame reaches 2,048 bytes, so the next header offset is 13 bits and the
field's last byte 14. The stage as built takes 924 LUT sites out of context
against the 580 derived, and the earlier two-step form took 1,011 (run record
*Out-of-context run: parser stage, third size attempt*, section 3). The
version nibble and the length byte are still 16-to-1 byte multiplexers inside
one tap, about 13 LUT4 a bit without wide LUTs against the 8 assumed above,
so the lane estimate is not met. The input delay of the later stages
(section 7.1) adds four block RAMs and 9 DPR16X4 cells to the stage
(stages 1 to 9 take 121 to 131 LUT sites more than stage 0 in the table
below), and the copy of the frame's beats that the next field is read from
adds 34 cells, 204 LUT sites, to every stage. Without the input delay, the
third form is proved equal to the second, given the same tap 5 compare, beat
copy and marks, at its ports in every cycle (formal/stage).

The synthesis of the whole design with its hierarchy kept gives the figures
below for one lane of eleven stages with the third stage form, the input
delay, the beat copy and the early hand-on of section 7.1, from `make units`
at commit bbb9f45 (run record *release-10*, section 3). LUT sites count a
CCU2C as two and a DPR16X4 as six. Stages 1 to 10 hold four block RAMs each
for their input delay, and the aggregator five.

====================================  ================  ======
Part of one lane                      LUT sites         Flops
====================================  ================  ======
header stage 0                        1,156 to 1,166    976
each of header stages 1 to 9          1,281 to 1,287    1,015
header stage 10                       1,276 to 1,281    1,827
eleven header stages                  14,014 to 14,025  11,938
aggregator, buffer and commit logic   2,852             2,672
parser lane, as budgeted              16,871            14,610
crossbar                              4,062             2,782
key unit                              1,171             676
lane with crossbar and key unit       22,104            18,068
====================================  ================  ======

A range runs from the smallest to the largest instance, and the parser lane
row is the mean of the two lanes. Stage 10 hands the whole beat to the
crossbar and keeps the data registers of taps 6 and 7, which the other
stages leave to the next stage's delay.

7.3 Commit
----------

The host writes a shadow copy of the table, the parse configuration and the
dedup window at any time. A commit makes each lane stop admitting frames,
wait until its stages, crossbar and key unit are empty, copy the shadow into
every stage and the crossbar, increment its table generation and resume. A
frame therefore sees exactly one table and one window, and the generation is
written into its trace record.

The shadow write bus, the window, the parse configuration and the commit
request are registered once at the lane's input, all by the same cycle, so
their order holds. The shadow RAM is read at READ_LATENCY 2, and the table
write bus is registered once before it fans out to the stages and the
crossbar, which are spread over the lane. commit_busy is a flop that follows
the commit request and the lane's pending and clearing state one cycle
later, and reset sets it. An idle lane can finish a commit within a few
cycles, so the host trusts a low commit_busy only after it has seen the flag
high or the lane's generation move.

The pause is derived from the slowest drain. A 2,000-byte frame takes 126
cycles to read, and its last beat then passes the eleven stages, the
crossbar and the key unit, about 145 cycles more. The copy reads the
shadow as 32-bit words, eight slots a protocol, so 128 cycles for sixteen
protocols. The input register of the commit request, the second read register
of the shadow RAM and the register of the table write bus add three cycles,
and the last protocol is written one cycle after the final slot. The pause is
therefore about 126 + 145 + 128 + 3 + 1 = 403 cycles (7.33 us). In that time
each port accumulates about 916 bytes, which its 8 KB RX FIFO absorbs. The
backlog of four ports at 64-byte frames (672 ns each on the wire) is about 44
frames, and the lane's spare 0.92 million frames a second clears it in about
48 us. A commit is therefore accepted no sooner than 50 us after the previous
one. The design review's figure of 48 cycles for the copy assumed 72-bit
shadow words; the 32-bit words keep the host writes simple at the cost of 80
cycles of pause, which the hold-off still covers.

From the acceptance of a commit until both lanes have copied, the host bus
delays the response to any further shadow write or commit. A table written
after a commit can therefore never be copied in part, and the two lanes
always copy the same shadow.

8. Extraction crossbar, key and hash
====================================

The crossbar fills five key fields from the marked headers: network source
and destination addresses (right-aligned in 128 bits), the transport protocol
and the transport source and destination ports. All five come from one level,
a network header and the transport header directly after it. A network
header is one whose descriptor extracts both addresses, and a transport
header is one that extracts a port. A network header that also extracts a
port is the transport header of its own level as well.

Each network header starts a new level with zero ports, so the ports of an
outer tunnel header never pair with inner addresses. A transport header gives
the level its ports only when it ends the chain. A transport header that
leads on to a further header (UDP to VXLAN, GTP-U or Geneve) is a tunnel,
whose source port one end picks freely, so its level keys on the addresses
and the protocol alone, and a too-deep frame behind a tunnel hashes the same
in both directions. The crossbar keeps the
outermost level and the latest level and picks one when the chain is
resolved: the latest normally, the outermost for a too-deep or truncated
frame, and all zeros for a frame with no network header.

Each address and protocol unit keeps two fields: the outer level's, armed
from the outer mark, and the latest level's, armed from each network mark,
where a newer level's arm replaces an older one that is not yet written. A
field is written whole once its first beat and the next have passed,
through one byte funnel a unit. When both fields fall due in the same
cycle, the outer one is written first and the latest one a cycle later from
the same two beats, which the funnel's window registers hold for it, so the
result is taken four cycles after the frame's last beat. The port units
keep the latest level alone, because the outer level of a frame with two
levels or more leads on and has zero ports, and with one level the two
levels are the same.

The key unit sorts the two endpoints, comparing (address, port) as one
144-bit number, so both directions of a flow give the same key. The hash is
CRC-32 of the 37 key bytes. Its low 11 bits index the bucket table and all 32
bits go into the trace record.

9. Tool-port selector
=====================

The bucket table has 2,048 entries. Each lists all eight ports in order of
preference, and the selector sends the frame to the first port in the list
that is live, meaning configured as a tool port, link up and health flag
set. Losing a port therefore moves only the flows of that port, on the next
frame, and the 100 us limit is met by the link-loss detection time alone. A
frame with no live port is dropped and counted. The live mask used is written
into the trace record. After reset the selector clears all 2,048 entries to port 0, which
takes 2,048 cycles, and the host holds bucket accesses until the clear ends,
as it holds shadow writes while the lanes clear their stage tables.

Verdicts from the digest table land in a two-entry register slice, so
verdict_ready is a flop. The live mask and the host's bucket writes and
reads are registered as they arrive, writes and reads by the same delay, so
the host sees its accesses in order. A selection takes a verdict from the
slice and reads its bucket entry in the same cycle, picks the first live
choice under the registered mask in the next, and its trace record and
egress command leave from registers one cycle later, at the earliest three
cycles after the digest table offered the verdict. A frame moves on only
when the egress can take its command, and its record leaves in the same
cycle. A selection that reads an entry in the cycle in which a host write of
that entry lands takes the new entry from a bypass register, because the RAM
does not define that read. A pending host read takes the table port in a
cycle in which the entry stage holds no table data, so the host is served
within two cycles.

The host builds the table with exact quotas. Each port is first in a number
of buckets that differs from its weight share by less than one bucket, which
is 0.05 percentage points. Within each port's buckets the second choices are
spread over the other ports in proportion to their weights, and so on for
later choices, so that the shares stay in proportion when a port fails. The
share of a port over N flows then differs from its weight by the quota error
plus the sampling error of the hash, whose standard deviation at N = 100,000
and a 40% share is 0.15 points.

10. Digest table
================

10.1 Organization
-----------------

Each of the eight banks holds 512 buckets of four 36-bit entries (23-bit tag
and 13-bit stamp, tag 0 marking an invalid entry), read as one 144-bit word
from four block RAMs in 512 x 36 mode. The digest gives each frame two
candidate buckets in two different banks and a tag. The stamp is the
end-of-frame timestamp shifted right by 5, so one unit is 0.5818 us and the
stamp wraps after 4.766 ms. The window is programmable up to 3,437 units
(2 ms) and changes only at a commit.

10.2 Lookup
-----------

A lookup reads both buckets and compares the tags of the entries that are
live for its stamp, from Q newer to one window older. A match reports a copy
and changes nothing. Otherwise the new entry is written into the bucket with
more free ways (bucket A on equal free ways), into its lowest free way, or
else over the oldest way of the first bucket (the lowest way among ways of
equal age key), which is counted as an eviction. A way becomes free only when
its entry is older than the window plus Q, because a copy with an older stamp
can still be on its way to the table. A frame with no live tool port still
inserts. A frame with an error flag
looks up but never inserts, so a damaged frame cannot suppress its good
copy.

A bank serves one read-modify-write at a time, and a lookup holds both of its
banks together. An arbiter grants one operation a cycle to lane 0, lane 1 or
the scrubber. Each lane's requests land in a two-entry register slice at the
table's input, so lookup0_ready and lookup1_ready are flops, and the arbiter
sees only the head of each slice. A request arrives when it reaches the head
of its slice. The arbiter grants the earliest arrival or nobody, so a lookup
never overtakes an earlier one, even when its own banks are idle. Two
requests that reach the heads at the same edge are ordered by timestamp, the
difference of their ts[31:0] taken modulo 2^32, then by the lower port. The
order is computed from the values loading into the heads and held in a flop.
Lane 0 carries the lower ports, so in the design equal timestamps always
send lane 0 first.

Copies that reach the table in different cycles are judged in arrival order,
so the copy that reaches the table first is the one forwarded. When one lane
is backlogged, the copy seen later on the wire can therefore be the one
forwarded. The copies are identical, so the tool still receives exactly one.
The granted lookups leave the table in one stream, which is the trace order
and the egress order.

The grant is registered before it reaches the block RAMs, so the bank reads
start from flops. The cycles of one lookup granted in cycle G are listed
below.

=====  =====================================================================
Cycle  Step
=====  =====================================================================
G - 1  request taken into an empty input slice, at the earliest
G      grant, verdict slot taken, lateness against Q judged
G + 1  both banks read, nothing else granted
G + 2  bucket A through the read multiplexer, Q_LATE strobe
G + 3  bucket A decided, bucket B through the read multiplexer
G + 4  bucket B compared, verdict decided, write-back, both banks free again
G + 5  verdict offered to the selector, COPIES and EVICTIONS strobes
=====  =====================================================================

A verdict therefore leaves at the earliest six cycles after the lane offers
its request. Both buckets of a lookup pass one read multiplexer in
successive cycles, so nothing is granted in the cycle after a lookup grant
and lookups are granted at most every second cycle. A bank is held for the
three cycles after its grant and can be granted again in its write-back
cycle, so one bank serves a lookup every four cycles. That is the full rate
of both lanes, one frame each every eight cycles, even when every frame hits
one bank. A grant needs one of four verdict slots free, so a selector that
stops taking verdicts stops the grants.

10.3 Queueing bound Q
---------------------

Every lookup reaches the table within Q = 100 us of its stamp. The bound is
derived from the RX FIFO. A frame waits at most for the words ahead of it in
its own 8 KB FIFO, which at 64-byte frames is 102 frames, each served once
every 32 cycles when all four ports are busy, so 3,264 cycles (59.3 us). A
commit pause adds 403 cycles (section 7.3). The eleven stages, crossbar and
key unit take 145 cycles (section 6), the four register slices on the way (the
port's, the lane's port and lookup slices and the table's input slice) four
more, and the arbiter grants a waiting head within 12 cycles (section 10.6),
so the pipeline adds 161 cycles. The total of 3,828 cycles (69.6 us) leaves
almost a third of Q in hand. The digest table judges lateness at the grant against
Q_CYCLES (5,500 cycles) and counts every late lookup (Q_LATE). The top-level
testbench fails on any late strobe and on a non-zero Q_LATE. At commit
e8d9111 the rate_trace case, with 64-byte frames at line rate on all eight
ports, found none (section 15).

10.4 Scrubber
-------------

The scrubber invalidates entries older than WINDOW_MAX + 2Q (2.2 ms, 3,781
units), whatever window is programmed. Every lookup reaches the table within
Q of its stamp, so an entry that the scrubber clears is older than the window
plus Q for every lookup that can still arrive. It would neither match nor be
kept, and a free way is chosen the same way whether it is invalid or expired.
The scrubber therefore never changes a verdict. A full sweep must take less
than 8192 - SCRUB_AGE - Q units (2.466 ms), so that no entry lives long
enough for its wrapped age to fall back inside a later lookup's live range.

The scrubber asks for one bucket SCRUB_PERIOD (12) cycles after its last
grant, and visits the eight banks in turn before it moves to the next
bucket. It takes a cycle in which no lookup waits. After SCRUB_PATIENCE (4)
cycles of waiting it stops the lookups until its bank is idle, which takes
at most three cycles more. Two scrub grants are therefore at most 19 cycles
apart, and a full sweep of 4,096 buckets takes at most 77,824 cycles
(1.415 ms) against the 2.466 ms allowed. The scrubber reads a bucket like a
lookup, holds its bank through the write-back, judges ages against the stamp
current at the read and writes back only the ways it clears. Its clears come
up to four at a time and leave as single SCRUB_CLEAR strobes.

The reference model has no scrubber. Before each lookup it clears the
candidate entries older than SCRUB_AGE against the newest timestamp seen,
using unwrapped timestamps, which is exactly what any scrubber schedule
within the sweep limit guarantees.

10.5 Load and false matches
---------------------------

At 11.9 million frames a second a 500 us window holds about 5,950 live
entries, 1.45 per bucket. A unique frame is compared with about 2.9 live
entries in its two buckets, so it matches one falsely with probability
2.9 x 2^-23 = 3.5 x 10^-7, below the specification's one in a million. With
two choices a full pair of buckets is rare at this load, and the model run
counts the evictions.

10.6 Model checks
-----------------

The digest table protocol was model-checked in Murphi (Rumur) before its RTL
was written, and the models were brought to the RTL as built when the input
slices and the registered grant were added. ``make model`` runs the four
models below, each cut to the smallest size at which requests collide and
stopped at 300 s.

===============  ==========================================================  ================================================
Model            Contents                                                    Size
===============  ==========================================================  ================================================
digest_messages  lookup requests, paired bank grants, the read-modify-write  4 banks, 1 bucket of 1 way, 1 tag, 2 stamps,
                 of a bank and the output order, as messages. A message      2 and 1 lookups from the lanes, 1 scrub
                 that a state does not expect is an error
digest_cycle     two lanes, the scrubber, the arbiter with its arrival       2 banks, 1 bucket of 1 way, 1 tag, stamp wrap 8,
                 order, the registered grant, the paired read and the        W = 2, Q = 1
                 write-back, cycle by cycle. Stamps advance between any two
                 cycles, and every verdict is compared with an unscrubbed
                 shadow table
digest_arbiter   the grant logic cycle by cycle: arrival order, the          4 banks, 2 lanes, no table data
                 same-edge order with any two ports, bank hold, the gap
                 after a lookup grant, the scrubber's period and patience
                 and the four verdict slots
egress_order     the tool ports' lane tickets and the two lane copy engines  2 lanes of 3 frames, 2 tool ports
===============  ==========================================================  ================================================

The models check ownership (one operation a bank from its grant to its
write-back, never a lookup and a scrub granted together), data (every
verdict, insertion way and eviction flag equal to the shadow's), order (no
grant past an earlier request, same-edge requests by timestamp, then port,
and no frame written to a tool port ahead of an earlier one) and progress.
The progress checks are that scrub grants come at most 19 cycles apart, that
a lane's head is granted within 12 cycles not counting cycles in which every
verdict slot is taken, and that every state can drain. Both bounds are
tight, failing at 18 and 11. The runs of record are given below (*Murphi
Model Checks of the Digest Table*, section 8.2, ``make model``, recorded
with commit 499ad1e).

===============  ==========  =========  ==============
Model            States      Time       Result
===============  ==========  =========  ==============
digest_messages  1,796,916   47 s       no error found
digest_cycle     11,095,474  74 s       no error found
digest_arbiter   9,647,016   121 s      no error found
egress_order     1,007       0 s        no error found
===============  ==========  =========  ==============

Each of the 31 planted faults of the same record was caught. The rules that
the models showed to be necessary are part of this specification: entries up
to Q newer than a lookup are live, a way is free only past W + Q, the
scrubber age and sweep bound of section 10.4, a bank held through its
write-back, no lookup granted past an earlier one, and one request of a lane
at the arbiter at a time, the head of its slice. The counterexamples are
replayed on the RTL by the digest_replay testbench, and the same-edge order
by the digest_same_stamp testbench.

The models leave out more than one way or tag, so eviction and the way
choice are covered only by the reference model tests and the unit
testbenches. They also leave out windows below WINDOW_MAX, eight banks of
512 buckets, the 32-bit wrap in the same-edge compare (covered by a replay
case) and the Q_LATE count. digest_cycle runs the scrub period free, lets
verdicts leave at once and has no progress check, and digest_arbiter has no
table data, so the stamp rules under the period as built are covered only by
the two models together.

The cycle models were compared with npb_digest_table as built on the
scrubber's patience, the scrub period and the same-edge tie-break. The table
below gives what each has.

=======================  ==============================  ===============================  ============================
Feature                  RTL                             digest_cycle                     digest_arbiter
=======================  ==============================  ===============================  ============================
scrubber patience        4 cycles, then lookups stop     4, wait count saturating as      4, as built
                         until its bank is idle          built
scrub period             12 cycles after the last scrub  free: a new request once the     12, as built
                         grant                           last scrub has left the
                                                         pipeline, which covers every
                                                         period of five cycles or more
same-edge tie-break      ts[31:0] difference modulo      stamp, then the time within the  outcome of the timestamp
                         2^32, then lower port           stamp unit, then lower port      compare, then any two ports
grant after a lookup     never                           never                            never
verdict slots            four, a grant needs one free    none, verdicts leave at once     four, taken at any rate
=======================  ==============================  ===============================  ============================

Patience, period and tie-break agree where each model has them. Two lookups
that load at the same edge with the same stamp carry in digest_cycle a time
within the stamp unit and a port, three values each, and are ordered as the
RTL orders them, so lane 1 can go first there too. The digest_same_stamp
testbench drives the same order on the RTL.

11. Egress and trace
====================

11.1 Egress
-----------

A forwarded frame is copied from the lane packet buffer into the TX FIFO of
its tool port. Each TX FIFO takes one frame at a time, in table order. The
table's output stream gives each forwarded frame the next ticket of its tool
port, and a lane writes to a TX FIFO only when its head frame holds the
ticket that the port serves next. The tickets act as a FIFO of lane
identifiers for each tool port. Two copies of one flow that win in different
lanes therefore reach the tool in order. A frame is written only when the TX
FIFO has room for all of it, otherwise it is dropped and counted and its
ticket served, so no lane ever waits on a slow tool port.

Commands from the selector land in a two-entry register slice, so
egress_ready is a flop, and each port's free count and accept flag are
registered as they arrive. Each lane keeps its commands in a FIFO of 128
entries whose head is shown from output registers. The ticket, room and
accept checks of a head are registered, and the decision acts on them a
cycle later. A stale check can only hold a frame back, because no other
frame can serve its ticket and the free count only grows while the port
waits. The buffer read enable and address are flops of the lane's copy
engine. The command leaves its FIFO when the copy starts, so the next head
is checked while the frame is read. A frame's turn at its tool port ends
when its last read is issued. The next frame for that port is checked a
cycle later and starts a cycle after that, so its words follow the previous
frame's words into the port.

A frame is started only when the port reports at least its words plus 8 free
(TX_MARGIN). The 8 words cover what the count can still miss of the port's
previous frame when the next one is checked: two words in the buffer read
pipeline, and four behind the port's input register and a count that may be
two cycles old. The port reports its count three words low as well (section
5.3), and the two margins stack. A frame therefore starts only when the
FIFO's own count shows its words plus 11, which for a 1,996-byte frame (125
words) is 136 of the 512 words. A frame that holds the turn but fails the
check is dropped at once and counted, in TX_DROP_FULL when the port accepts
and in TX_DROP_RST when it does not. The egress testbench presents the count
two cycles late and counts an overflow at once, and there a margin of six
passes and five overflows.

11.2 Trace
----------

Trace records go through a 512-record FIFO into the SDRAM, as a ring or a
single capture between programmable bounds. Two 256 Mbit x16 parts make a
32-bit bus at 125 MHz, 4 Gb/s raw. Records arrive at up to 1.52 Gb/s (11.9
million records of 128 bits a second). Records are written in full-row
bursts of 512 words (128 records). A burst costs 7 cycles beyond its data
(ACTIVE, tRCD, BURST TERMINATE, PRECHARGE and tRP), so a row takes 519
cycles. A refresh is due every 900 cycles (7.2 us) and costs about 16 cycles
with the restart of the row. The controller keeps about 96.9% of the raw
rate while streaming, and 86% with the read-back running flat out, well
above the 70% (2.8 Gb/s) allowed for (run record *ooc-trace: trace capture
and SDRAM controller, out of context*, section 4). The two parts hold 4,194,304
records, 0.35 s at the full rate. A full trace FIFO drops records and counts
them. The host reads the SDRAM back through TRACE_READ_INDEX and
TRACE_READ_DATA.

The selector writes one record a selection into the trace FIFO, which does
not push back. The trace FIFO is read at READ_LATENCY 2 on clk_sdram. Its RAM
enable and address come from the FIFO's own flops, and a word is fetched
only when the output register is empty and no read is in flight, so a record
is shown at most every third cycle. At that latency the FIFO's empty flag is
a register as well, a compare of the read pointer with the synchronized
write pointer, so the RAM enable is one LUT after flops and a new record is
seen one cycle later. The flag loaded at a fetch is never used, because the
read in flight blocks the next fetch. The read pointers of every FIFO load
only on a fetch, so no adder follows the fetch. The controller keeps one record in its
head register, and a write burst takes a record every fourth cycle (four
32-bit words), so a burst never waits on the FIFO. The read-back FIFO toward
clk_core keeps READ_LATENCY 1, because at one word in three cycles a
read-back during a capture fell behind its record stream. The controller
sees that FIFO's level two cycles late, so eight of its words are kept
spare. At the full record rate of 64-byte frames on all eight ports no
record was dropped (section 15, run rate_trace).

12. Host bus
============

The bridge runs the 245-style synchronous FIFO protocol at 60 MHz. A request
carries an opcode, a 24-bit word address, a word count and data, and every
request gets a response with a status. Requests and responses cross to
clk_core through asynchronous FIFOs. All registers and statistics live on
clk_core. Counters are 64 bits wide in block RAM, fed by small pre-counters
so that the RAM sees at most one update per cycle, and a read of a counter's
low word latches its high word.

12.1 USB bridge
---------------

The bridge logic runs on clk_usb, the bridge's CLKOUT. Every bridge pin is
registered in its I/O cell at the top level, so the 245 timing does not
depend on placement. RXF#, TXE# and the data inputs pass a DELAYG of 127
taps before the input register, which covers the hold time that the clock
insertion delay puts on that register. RD#,
WR#, OE#, SIWU# and the data leave from output registers. The data output
enables are fabric flops, one per pin. The strobes reset high and the data
lines are released while clk_usb is in reset.

The bridge therefore sees RXF#, TXE# and the data one cycle after the chip
drives them, and a strobe that it decides reaches the chip at the edge after
next. A byte moves only at an edge where the chip sees both its strobe and
its flag low. The bridge keeps copies of each strobe as it is on the pin and
as it was at the edge just past, and judges every transfer from the flag
registered at an edge together with the strobe that was on the pin for that
edge. It thus waits one cycle longer for RXF# and TXE# than a bridge wired
straight to the pins. The timing budget of the pins is in section 4.1.

The table below gives the protocol as built.

==============  ===========================================================================
Transfer        Rule
==============  ===========================================================================
read            OE# is driven low one edge before RD#. RD# stays low while RXF# is low and
                the request FIFO has room. Up to six bytes can be in flight beyond the
                FIFO's level, so reading stops 16 bytes short of the 2,048-byte FIFO.
write           WR# is driven low at most every second edge, once the outcome of the
                previous attempt is known, so a byte refused by TXE# is sent again and no
                later byte overtakes it. At most one byte moves every second clock
                (30 Mbyte/s).
burst end       A read burst ends after 64 bytes when a response byte waits. A write burst
                ends when no response byte waits, or after 64 bytes or a high TXE# when a
                request byte waits. Reads and writes then alternate, one bus turn apart.
send immediate  SIWU# is low for one clock at the end of a write burst that leaves no
                response byte waiting, so the chip sends what it holds at once.
==============  ===========================================================================

12.2 Request engine
-------------------

Requests and responses cross between clk_usb and clk_core through two
asynchronous FIFOs of 2,048 bytes. The core side's ready to the response
FIFO is a flop and drops two bytes before the FIFO is full. A reset of
either side of either FIFO raises link_reset on clk_core through a two-stage
synchronizer. The request engine then drops the request in progress without
a response, waits for the reads it has issued, and takes the next byte as an
opcode.

The read returns and the busy flags of the lanes and the selector are
registered at the engine's input, and the busy flags are set by reset, so a
table write in the first cycles after reset waits until the lanes and the
selector are seen. The address decode and the register read are registered
too. A control register is read one cycle after its address is decoded, and
TIME_LO latches the upper timestamp word of that same cycle for TIME_HI.
Before any data is sent, a read scans the status of each address it will
read, two cycles an address, so the status byte reports the first error. A
table write leaves the engine as a one-cycle strobe with one shared address
and data register, and the lanes and the selector register it once more on
arrival. A commit is held off for 2,750 cycles (50 us) after the previous
acceptance.

12.3 Statistics
---------------

The 144 counters are 64-bit words of one block RAM, read at READ_LATENCY 2.
Each named counter has a free-running pre-counter next to its event source,
5 bits wide for port events, 6 for the TX drops, 8 for lane and table events
and 12 for byte counts. Events and byte counts are registered at the input
of the statistics block. A scan visits the 119 named counters, and the host
takes at most one slot in eight, so every counter is flushed within 162
cycles (2.95 us). In that time a port event comes at most 27 times, a TX drop
41 times, a lane or table event 162 times and a byte counter gains under
2,400, so no pre-counter advances by its whole range between two flushes.
A flush adds to the RAM
word the difference between the pre-counter and the word's low bits, modulo
the pre-counter size, so nothing is ever cleared. The first sweep after
reset writes all 144 words from zero.

The pre-counters are read through two registered multiplexer levels, sixteen
to one within a group of sixteen counters and then nine to one across the
groups. A slot chosen in cycle t reads the RAM in t + 1 and writes it in
t + 3. The RAM does not define a read of the word being written, so an index
never returns two slots later: the host waits and the scan leaves that slot
empty. A read one slot later sees the old word, which does no harm because
the flush takes its difference from that same word. A COUNTER_LO read takes
a host slot and gets the RAM word plus the pending difference three cycles
after the slot, so it counts every event before it and none twice.

13. Memories and wrappers
=========================

Every memory is an instance of a project wrapper with a stated read latency
and a stated result for a read and write of one address in the same cycle.
The FPGA side maps it to DP16KD or distributed RAM. The ASIC side is a
behavioural model of a compiled macro with the same ports, which returns X
where the FPGA result is undefined. Clock gates are for power only, so no
function depends on them, and their FPGA side passes the clock through. The
divider's FPGA side gives an enable on its parent clock and its ASIC side a
gated clock with the enable held high. On both sides the tick that makes the
enable or gates the clock is a register that holds (count == 0). The testbenches run on both sides.

The two-port SRAM takes a read latency of one or two cycles (READ_LATENCY).
At two, the word read is held in a second register, so a path that leaves
the memory starts at a register rather than at the block RAM's 5.0 ns
clock-to-out. The ASIC side builds the second register in the wrapper and
loads it one cycle after the read enable. The FPGA side instantiates DP16KD
cells in their x36 mode with the output register on (REGMODE OUTREG, 0.8 ns
clock-to-out), because Yosys maps every inferred block RAM without it and a
fabric flop can be placed across the die from its RAM. That register loads
on every clock, which gives the same words, because the word read changes
only on the cycle after a read enable. It holds at most 512 words. The
instances that use a read latency of two are the lanes' shadow tables, the
ports' TX FIFOs, the trace FIFO and the statistics counters. Every other
memory uses one.

=================  ===========  ===================  ========================================
Wrapper            Read         Same-address access  FPGA side
=================  ===========  ===================  ========================================
npb_sram_2p        1 or 2       read returns X       DP16KD, or distributed RAM when small;
                                                        at 2 DP16KD with its output register
npb_lutram         0 (async)    read returns old     TRELLIS_DPR16X4
npb_clock_gate     -            -                    clock passed through
npb_clock_divider  -            -                    enable on the parent clock
=================  ===========  ===================  ========================================

14. Worked descriptors
======================

The default table, written by the reference model's encoder, is listed
below. Offsets are bytes from the header start.

==  ===========  =====================================  ===========================  ===========================================
ID  Protocol     Length                                 Next field                   Onward
==  ===========  =====================================  ===========================  ===========================================
0   Ethernet     fixed 14                               bytes 12-13                  0x0800 IPv4, 0x86DD IPv6, 0x8100 C-tag,
                                                                                     0x88A8 S-tag
1   C-tag        fixed 4                                bytes 2-3                    IPv4, IPv6, C-tag, S-tag
2   S-tag        fixed 4                                bytes 2-3                    IPv4, IPv6, C-tag, S-tag
3   IPv4         scaled: byte 0 & 0x0F, x4              byte 9                       6 TCP, 17 UDP, 47 GRE, 4 IPv4
4   IPv6         fixed 40                               byte 6                       6 TCP, 17 UDP, 47 GRE, 41 IPv6
5   UDP          fixed 8                                bytes 2-3 (destination)      4789 VXLAN, 2152 GTP-U
6   TCP          scaled: byte 12 >> 4, x4               none                         terminal
7   GRE          flag count: 4 + 4 per C, K, S bit      bytes 2-3                    0x0800 IPv4, 0x86DD IPv6, 0x6558 Ethernet
8   VXLAN        fixed 8                                none                         default Ethernet
9   GTP-U        fixed 8                                byte 0 & 0x07                0 IP_BY_VERSION, default GTP-U option
10  GTP-U opt.   fixed 4                                byte 3                       0 IP_BY_VERSION, default GTP-U extension
11  GTP-U ext.   scaled: byte 0 x4                      last byte                    0 IP_BY_VERSION, default GTP-U extension
==  ===========  =====================================  ===========================  ===========================================

The IPv4 descriptor extracts addresses at bits 96 and 128 (32 bits) and the
protocol at bit 72, the IPv6 descriptor addresses at bits 64 and 192 (128
bits) and the protocol at bit 48, and UDP and TCP the ports at bits 0 and 16.

14.1 Adding a tunnel type
-------------------------

Geneve is added while traffic runs by descriptor writes alone. The host
writes descriptor 12 (length 8 + (byte 0 & 0x3F) x 4, next field bytes 2-3,
0x6558 Ethernet, 0x0800 IPv4, 0x86DD IPv6), adds onward entry 2 of UDP
(6081 to 12) and commits. Frames admitted before the commit's copy see the
old table, later frames the new one, and the generation in each trace record
tells which.

VXLAN-GPE is added in the same way. The host writes descriptor 13 (length 8,
next field byte 3, where 1 leads to IPv4, 2 to IPv6 and 3 to Ethernet and any
other value ends the chain), adds onward entry 3 of UDP (4790 to 13) and
commits.

15. Verification
================

A bit-exact reference model in C++ gives, for each frame, the header chain,
key, hash, bucket, tool port, digest, dedup verdict and trace record. It
takes the table generation, live mask and timestamp from each trace record,
so its verdicts follow the hardware's own order. The testbench separately
checks those inputs: each frame appears once in the trace, each lane's
generations only rise, every lookup comes within Q of its stamp, frames of
one flow leave each tool port in order, and the live mask follows each link
event within 100 us. A traffic generator writes stimulus files, so the same
testbench runs in Verilator and Icarus.

The model, the generator and the checker take the stage count from STAGES in
the design package when they are built, and are rebuilt when it changes, so
they parse as deep as the lanes. The depth limit is tested with frames of
exactly STAGES and STAGES + 1 headers, one on each side of it. Every
top-level case reads BUILD once after its traffic, with the counters read at
the end of the case, and fails unless the stage field equals the model's
stage count and the lane field is 2 with zero above it. scripts/run_top.sh
gives that count to the testbench as ``+stages=N``, and the testbench fails
when it is not given. The host unit testbench builds the host at STAGES and
at STAGES - 1 stages and expects BUILD to carry the count that it was built
with.

The smoke case adds Geneve and then VXLAN-GPE by descriptor writes and
commits while traffic runs (section 14.1). Two flows carry VXLAN-GPE as their
eleventh header, behind an S-tag, six C-tags, IPv4 and UDP, so only their
frames change at the VXLAN-GPE commit. Before it their chains end at UDP
after ten headers and are keyed with the UDP ports. After it they walk eleven
headers and are keyed on the outer addresses without ports. The flow that
carries IPv4 is then too deep, and the flow whose next protocol the
descriptor does not list ends at exactly eleven headers. The smoke set also
carries flows of exactly 11 and 12 headers through VLAN, GRE, VXLAN and
GTP-U, in both directions, with copies inside and outside the window.

The model also runs alone over 100,000 flows for tool-port shares and over
ten million frames for unique frames dropped. The digest table protocol is
model-checked in Murphi (``make model``, section 10.6). CI lints, runs the
model tests and the unit testbenches, runs the top-level testbench on both
wrapper sides, synthesizes and packs the whole design and runs the planted
faults. It also runs k-induction proofs (formal/proofs) of the clock
divider's tick on both wrapper sides and of the read pointers, the empty
flag and the write level of both FIFO kinds, each on four-word instances, and each
proof once more on a planted fault that it must catch. The full-size runs are make targets outside CI. Among them, the
smoke case runs in four-state Icarus and with random initial flop values
(section 3.1), and the rate cases read every counter back and compare it
with the testbench's own count. Every place and route checks each crossing
of section 2.1 against its bound and the same-clock hold slack from the
routed delays, and CI runs both checks on inputs that they must refuse.

The rate case rate_deep sends frames of eleven headers through VLAN, GRE,
VXLAN or GTP-U, 128 bytes long without FCS, at line rate (0.8224 Mpps a port)
on all eight ports for 10 ms. For each rate case that scripts/rate_runs.sh
runs, it compares the offered rate of each port, and the record rate of each
network port, with line rate for that port's own frames, and fails when a
figure is missing or differs by more than 0.5%.

At commit e8d9111 the runs below were made for this specification. The unit
testbenches ran with ``scripts/run_units.sh DIR 4`` on both wrapper sides in
both simulators. Each top-level case ran on the FPGA side in Verilator with
``scripts/run_top.sh --build DIR --side fpga --simulator verilator --case
NAME``, the smoke case with ``--plusargs statistics`` added and the rate_trace
case with ``--plusargs "statistics readback=300 rates"``.

========================  ==================================================================
Run                       Result
========================  ==================================================================
unit testbenches          ``units: 56 passed, 0 failed``
resets                    ``top resets fpga verilator: 557 passed, 0 failed``
commit                    ``top commit fpga verilator: 172 passed, 0 failed``
smoke with statistics     ``top smoke fpga verilator: 720 passed, 0 failed``, with 144
                          counters read, 0 wrong and 14 not checked
rate_trace                ``top rate_trace fpga verilator: 36218 passed, 0 failed``, with
                          35,720 records at 11.9072 Mpps (1.524 Gb/s) into the trace FIFO,
                          all written to SDRAM, 901 read back with none differing, and
                          144 counters read, 0 wrong
========================  ==================================================================

16. Floorplan
=============

Lane 0 and the core side of ports 0 to 3 are placed in the left half, and lane
1 with ports 4 to 7 in the right half, next to the banks of their PHYs. The
digest table, selector and egress sit in the centre, where both lanes reach
them, and the trace, SDRAM controller and host bus along the top, next to
their banks. A frame that crosses the die to a tool port on the far side goes
through the register slices of sections 5 to 11 on the way.

The floorplan is enforced by constraints/npb_floorplan.py, which nextpnr runs
before placement (--pre-place). It assigns every logic cell of a unit (LUT,
carry, flop and distributed RAM) to a rectangular region, given below
in nextpnr tile coordinates (x from 0 at the left to 126, y from 0 at the top
to 95, logic in x 2 to 124 and y 2 to 93, block RAM rows at y 22, 46, 70 and
82). A cell belongs to the unit of its source file where the file is the
unit's own. Cells of shared files, such as synchronizers and FIFOs, and LUTs
that synthesis named after another unit's net take the region of most of
their neighbours. Cells that nextpnr places together (a carry chain, a
distributed RAM, a LUT and the flop it feeds) are given one region. The
reset controller, timestamp and top-level glue, and the I/O cells and PLLs,
are left free.

=========  ==========  ========  ===========================================
Region     x           y         Units
=========  ==========  ========  ===========================================
port2      2 to 31     2 to 22   port 2
port3      2 to 31     23 to 46  port 3
port0      2 to 31     47 to 70  port 0
port1      2 to 31     71 to 93  port 1
port4      94 to 124   2 to 22   port 4
port5      94 to 124   23 to 46  port 5
port6      94 to 124   47 to 70  port 6
port7      94 to 124   71 to 93  port 7
lane0      2 to 63     2 to 93   lane 0 with its crossbar and key
lane1      63 to 124   2 to 93   lane 1 with its crossbar and key
trace      32 to 55    2 to 22   trace capture and SDRAM controller
host       56 to 93    2 to 22   host register bus, statistics, USB bridge
centre     44 to 83    40 to 93  digest table, selector, egress
=========  ==========  ========  ===========================================

The lane regions overlap the others on purpose, so that a lane can fill what
the smaller units leave free. The block RAMs are held in sets of sites
instead, which split each block RAM row between the units by x range, given
below. No site lies in two sets, and the script fails if one does. The
lanes hold 45 block RAMs each, 40 of them for the input delays of stages 1
to 10. The four RAMs of each later stage are bound to four sites of their
own, tile t of the delay to the stage's site t in row and column order,
and the stages follow each other from the lane's own RAMs on row 22,
through row 46, to rows 70 and 82 beside the centre, so that each stage's
logic gathers round its RAMs and the last stage ends beside the crossbar,
key unit and digest table. With one set for a lane's RAMs, a stage's four
were drawn up to three rows apart (run record *release-10*, section 6).

==============  ==========================================  =====
Set             Block RAM sites, row: x range               Sites
==============  ==========================================  =====
port2           22: 2 to 19                                 8
port3           46: 2 to 19                                 8
port0           70: 2 to 19                                 8
port1           82: 2 to 19                                 8
port4           22: 105 to 124                              8
port5           46: 105 to 124                              8
port6           70: 105 to 124                              8
port7           82: 105 to 124                              8
trace           22: 32 to 44                                6
host            22: 58 to 64                                4
centre          46: 58 to 64; 70 and 82: 44 to 82           38
lane0           22: 22 to 31 and 55                         6
lane0 stage 1   22: 46 to 53                                4
lane0 stage 2   46: 49 to 55                                4
lane0 stage 3   46: 40 to 46                                4
lane0 stage 4   46: 31 to 37                                4
lane0 stage 5   46: 22 to 28                                4
lane0 stage 6   70 and 82: 22 to 24                         4
lane0 stage 7   70 and 82: 26 to 28                         4
lane0 stage 8   70 and 82: 31 to 33                         4
lane0 stage 9   70 and 82: 35 to 37                         4
lane0 stage 10  70 and 82: 40 to 42                         4
lane1           22: 87 to 102                               8
lane1 stage 1   22: 69 to 75                                4
lane1 stage 2   22: 78 to 84                                4
lane1 stage 3   46: 69 to 75                                4
lane1 stage 4   46: 78 to 84                                4
lane1 stage 5   46: 87 to 93                                4
lane1 stage 6   46: 96 to 102                               4
lane1 stage 7   70 and 82: 98 to 100                        4
lane1 stage 8   70 and 82: 93 to 96                         4
lane1 stage 9   70 and 82: 89 to 91                         4
lane1 stage 10  70 and 82: 84 to 87                         4
==============  ==========================================  =====

The stage sets are bound by site. Held as regions of four sites for four
RAMs, on the netlist before the beat copy moved to tap 1, the static placer
had not converged after 1,986 iterations when it was stopped; bound by site
it converged on seeds 1 and 2 of the present netlist (three placements), and not on
that earlier netlist (run record *release-10*, section 6). The placer's
annealing refinement checks the region of a moving cell but not of the cell
that it displaces, so with overlapping RAM regions a RAM could be pushed out
of its region, and the search for a site back in it then never ended (record
placer-stall). Each smaller region holds about twice its
unit's logic, because the heap placer spreads to a density of one half and
could not legalize regions filled to 60% or more. The script prints the
fill of each region and fails when a region holds fewer cells of a type than
its units need.

By default only the block RAMs are held, in their sets, so that every FIFO
stays beside its MAC or controller, and the placer is free to place the
logic. The lanes' receive slices of section 6 are the exception. Each
slice's two entries and its read multiplexer are bound to fixed sites in the
two columns of its port region nearest the lane (x 30 and 31 on the left, 94
and 95 on the right), 33 tiles around the middle row of the region. The
slice output is a kept net, so synthesis cannot merge the read multiplexer
into the lane's port multiplexer, and one net a bit crosses from a LUT at
the port to a LUT of the lane. With the entries placed beside the lane,
every FIFO bit ran to two flop inputs across the die, and those searches
took most of the router's time (record routing-time). Every flop of a logic
tile shares clock and LSR, and both flops of a slice share CE, so a tile
holds four bits: entry 0 and the four multiplexer LUTs in slices A and B,
entry 1 in slices C and D. The slice state flops are left to the placer.
The script finds each multiplexer LUT as the one cell that an entry flop
feeds, and it fails unless every slice has 262 entry flops, 131 such LUTs
each fed by one entry of each word, one enable a word, and 33 free tiles in
its columns. With the same cells held in the port regions instead, the
static placer's strict legaliser had not finished on any of four seeds
after 40 minutes (record release-6).

With every logic cell constrained (NPB_FLOORPLAN=all), the heap
legaliser found no legal place for some flops with a control set of their
own, such as reset synchronizers, on three seeds of four, and without its
attempt limit it did not finish (record pnr-fourth and the release record).
Holding the port units' logic alone failed in the same way (record
release-2, section 7).

The flow places with the static placer, because its placements route
several times faster than the heap placer's (record release-3). Left free,
the static placer put the falling-edge TXC pattern registers on clk_tx90 up
to 48 tiles from their pads, and clk_tx90 failed on their half period to the
output cell (record release-3, section 6). A second script,
constraints/npb_txc_place.py, which nextpnr also runs before placement on
every run, binds the two falling-edge registers of each port to the two
flops of slice A in the first logic tile of the pad's row: x 2 for a pad on
the left edge, x 124 for one on the right. It finds them as the flops on the
inverted clock of the TXC output cell that drive its two data inputs, and it
fails unless it finds two for each of the eight pads, each with a free flop
beside its pad. scripts/check_txc_place.sh places a small test design with
the script, and a variant in which one port lacks its falling-edge
registers, which the script must refuse. Holding the same registers in
small regions beside their pads made the static legaliser run without end
on five runs, so a fixed site is used. The pattern register on clk_tx that
feeds each pair is left to the placer, which put it within five tiles of
the pair on the committed seed of the release run. Its net to the pair is
the TXC row of the crossing table. The placer's annealing refinement
stopped making progress on three of eight runs of record release-4. The
cause was the overlapping block RAM regions described above, not the bound
pairs (record placer-stall).
