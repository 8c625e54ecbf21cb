# hold: hold slack of the routed design

## 1. Run

The hold analysis of nextpnr-ecp5 0.11.1 was read in the nextpnr source
(timing analyser, timing log, routed delay of a net, and the ECP5 timing
classes), and the routed run of record pnr-third was repeated with
`scripts/pnr.sh` on the same netlist (commit b9ee6ca), seed and options, now
with `--detailed-timing-report` and `--sdf`. The run was deterministic: its
post-placement and routed clock figures equal those of pnr-third (section 4).
The same-clock hold slack was then computed from the routed SDF by
`scripts/check_hold.py`, which `scripts/pnr.sh` now calls after routing.

```
scripts/pnr.sh <out> 1 <b9ee6ca>/synth/npb_top.json
python3 scripts/check_hold.py <out>/routed.sdf --paths 3 \
        --expect clk_core --expect clk_tx --expect clk_sdram --expect usb_clk
python3 scripts/check_hold.py <out>/routed.sdf --clock-skew 0.3
python3 scripts/check_hold.py --self-test
```

## 2. Hold in nextpnr-ecp5

After routing, nextpnr runs one timing analysis with hold and clock skew
enabled. It prints a line `N Hold/min time violations` and the ten worst
paths only when N is above zero. Neither the log nor the JSON report gives a
hold slack, so nextpnr gives no worst hold slack for any clock. The routed log
of pnr-third and of its repeat has no such line, which means that nextpnr
found no violation.

The source shows what that silence covers. The table below lists each path
class and whether nextpnr checks its hold on this device.

| Path class                                   | Hold checked by nextpnr | Reason                                                     |
|----------------------------------------------|-------------------------|------------------------------------------------------------|
| flop to flop, one clock                      | yes                     | flop inputs DI, M, CE and LSR carry the speed grade's hold |
| flop to block RAM, block RAM to flop         | yes                     | DP16KD inputs carry a hold, outputs a clock-to-out         |
| flop to distributed RAM write port           | yes                     | WD, WAD and WRE are register inputs of WCK                 |
| distributed RAM contents to flop             | no                      | the read data has no arc from the write clock              |
| fabric to IOLOGIC register                   | yes, hold 0             | nextpnr gives IOLOGIC a fixed 0.1 ns setup and 0 ns hold    |
| pin to IOLOGIC or fabric, fabric to pin      | no                      | I/O cells are asynchronous start and end points            |
| two clocks of one PLL (tx and tx90, sdram)   | no                      | each PLL output is its own driver, so the clocks are unrelated |
| any two other clocks                         | no                      | unrelated clocks are skipped for setup and for hold        |

Two simplifications make the check weak on this device. The routed delay of
an arc is a single figure, its maximum, and it is used for hold as well as
for setup. A global clock net has zero delay, so the clock skew between the
launch and the capture register is zero. The shortest clock-to-out of a slice
register in the speed 7 data is 0.378 ns, and the largest hold requirement of
any cell the design uses is 0.357 ns (DP16KD WEB). A same-clock path
therefore cannot fail nextpnr's hold check at any routed length, and its
silence says nothing about hold on this device.

A probe with a register-divided clock and a LUT-derived copy of it, meant to
exercise nextpnr's related-clock hold check, aborted nextpnr during timing
analysis (`std::out_of_range`), so that check was not exercised.

## 3. Method

`check_hold.py` reads the routed SDF as a timing graph. Each register output
is launched at the minimum of its clock-to-out, and the earliest arrival is
carried through routing and LUTs with the minimum of the rise and fall
minimum delays. This is about 17% below the maximum that nextpnr uses for
routing. Each register input is checked against the maximum of its hold
requirement plus a clock skew given on the command line. The SDF gives every
global clock net 0:0:0, and the Trellis speed data has no delays for the
global clock network, so the routed data holds no clock insertion delay and
the skew is an input of the check, zero by default. The columns below 0.1,
0.2 and 0.3 ns count the endpoints that a skew of that size would fail.

## 4. Results

The figures below are those of the repeat of pnr-third. Its post-placement
and routed clock figures are the same as in that record (clk_core 54.61 MHz,
clk_tx 102.22 MHz, clk_sdram 91.81 MHz), and nextpnr printed no hold line.

| Clock           | Endpoints | Worst slack (ns) | Below 0.1 ns | Below 0.2 ns | Below 0.3 ns |
|-----------------|-----------|------------------|--------------|--------------|--------------|
| clk_core        | 120,043   | 0.228            | 0            | 0            | 1            |
| clk_tx          | 10,116    | 0.394            | 0            | 0            | 0            |
| clk_tx90        | 33        | 0.400            | 0            | 0            | 0            |
| clk_sdram       | 2,354     | 0.394            | 0            | 0            | 0            |
| rgmii_rxc[0..7] | 1,787     | 0.394            | 0            | 0            | 0            |
| usb_clk         | 347       | 0.394            | 0            | 0            | 0            |

The worst clk_core path runs from an egress data register straight into the
port 1 TX FIFO block RAM, whose DIB hold is 0.228 ns.

```
shortest path, clk_core: slack 0.228 ns = arrival 0.456 - hold 0.228 - skew 0.000
  u_core.u_egress.tx_data_TRELLIS_FF_Q_858/CLK
  u_core.u_egress.tx_data_TRELLIS_FF_Q_858/Q
  u_core.g_port[1].u_port.u_tx_fifo.u_ram.mem.0.2/DIB3
```

Every other clock's worst path is a register driving the M input of a
register in the next slice: 0.379 ns clock-to-out, 0.283 ns of routing, and a
hold of 0.268 ns. With an assumed skew of 0.3 ns the check fails on clk_core.

```
clk_core                    120043     -0.072   2206   7785  11351     1  FAIL
check_hold: FAIL
```

## 5. Not checked

The design meets hold with at least 0.228 ns of slack if the skew between two
sinks of one global clock stays below that figure. No figure for the skew of
the ECP5 global network was found in the routed data or the speed data, and
none is assumed here. The table in section 2 lists the path classes that
neither nextpnr nor this check covers: pins, paths between clocks
(section 2.1 of the specification and record crossings treat those), the two
related PLL pairs, and the read data of distributed RAM. Hold of the RGMII,
SDRAM and USB pins belongs to the interface budgets of the specification,
section 4.1, and was not checked.

## 6. Related clocks

`check_hold.py` now also checks the paths between outputs of one PLL and
between the two edges of one clock, which section 5 left out. A clock
belongs to a PLL when an EHXPLLL pin in the SDF feeds its global buffer. Its
period and rising edge are derived from the EHXPLLL parameters of the routed
netlist (`routed.json` beside the SDF, or `--netlist`). The output divider
gives the period in VCO periods, and CPHASE + FPHASE/8 gives the rising
edge, taken relative to CLKOP. A falling edge lies half a period later,
because the outputs are taken to have a 50% duty cycle. The hold edge is the
latest capture edge at or before the launch edge, and

```
hold slack  = earliest arrival + launch edge - hold edge - hold requirement - skew
setup slack = next capture edge - launch edge - latest arrival - setup requirement - skew
```

Both slacks count in the verdict. An endpoint between related clocks fails
when their edges cannot be derived: no netlist, a PLL missing from it, a
phase set at run time, a trim delay, different output dividers, or two edges
of a pin clock, whose period the SDF does not give. Clocks of different PLLs
and pins stay counted as not checked, because those crossings are
synchronizers that `check_crossings.py` checks. `scripts/pnr.sh` runs the
extended check with its existing command line.

The routed netlist gives PLL A the edges below (VCO 625 MHz, every divider
5). They agree with npb_top and with the clocks table of the specification,
section 2.

| Clock        | Output | CPHASE | FPHASE | Rising edge after clk_tx |
|--------------|--------|--------|--------|--------------------------|
| clk_tx       | CLKOP  | 2      | 0      | 0 ns                     |
| clk_tx90     | CLKOS  | 3      | 2      | 2.0 ns                   |
| clk_sdram    | CLKOS2 | 2      | 0      | 0 ns                     |
| clk_sdram_ps | CLKOS3 | 4      | 4      | 4.0 ns                   |

The check was run on the routed release netlist of the release record,
section 3.1 (commit 7a5ef49, seed 1, block RAMs in their regions), from a
checkout of commit e171769 with the extended `check_hold.py`. It took 30 s.

```
python3 scripts/check_hold.py <run>/routed.sdf --paths 3 \
        --expect clk_core --expect clk_tx --expect clk_sdram --expect usb_clk
python3 scripts/check_hold.py <run>/routed.sdf --clock-skew 0.3
python3 scripts/check_hold.py --self-test
```

The same-clock figures of that run are listed below, with no clock skew.

| Clock           | Endpoints    | Worst hold slack (ns) |
|-----------------|--------------|-----------------------|
| clk_core        | 108,160      | 0.363                 |
| clk_tx          | 8,096        | 0.394                 |
| clk_tx90        | 8            | 0.394                 |
| clk_sdram       | 2,363        | 0.394                 |
| rgmii_rxc[0..7] | 1,462 each   | 0.394                 |
| usb_clk         | 439          | 0.394                 |

Three related pairs were found, all on the TXC path. No path joins clk_tx
or clk_tx90 to clk_sdram, and clk_sdram_ps only clocks the SDRAM clock
ODDRX1F, whose inputs are constant. Edges are given from the launch edge.

| Launch, capture                 | Paths                                       | Endpoints | Hold edge (ns) | Worst hold (ns) | Setup edge (ns) | Worst setup (ns) |
|---------------------------------|---------------------------------------------|-----------|----------------|-----------------|-----------------|------------------|
| clk_tx, clk_tx90 falling        | TXC pattern into txc_rise_90, txc_fall_90   | 16        | -2.0           | 2.962           | 6.0             | 3.374            |
| clk_tx90 falling, clk_tx90      | txc_rise_90, txc_fall_90 into the ODDRX1F   | 16        | -4.0           | 4.824           | 4.0             | 1.364            |
| clk_tx90, clk_tx90 falling      | TXC reset synchronizer into their LSR       | 16        | -4.0           | 5.363           | 4.0             | -0.274           |

Every hold slack is positive, and with a clock skew of 0.3 ns the related
pairs keep at least 2.662 ns. The check fails on this netlist for the setup
figure of the last row, on two endpoints. This is the path that nextpnr
reports for clk_tx90 at 116.99 MHz (release record, section 3.1), with the
same 4.27 ns against half a period.

```
clk_tx90 -> clk_tx90 (negedge)                  16    -4.000      5.363      4.000      -0.274     2  FAIL
longest path, clk_tx90 -> clk_tx90 (negedge): setup slack -0.274 ns = setup edge 6.000 - launch edge 2.000
  - arrival 3.918 - setup 0.356 - skew 0.000, at txc_rise_90_TRELLIS_FF_Q_1/LSR
check_hold: FAIL
```

The TXC registers of the current npb_top have no reset, so the next netlist
will not hold these LSR endpoints.

The global clock skew is still not analysed, because the SDF gives every
global clock net zero delay, and it stays an input of the check. The duty
cycle of the PLL outputs, the phase error between them and their jitter are
not modelled either. Hold at the pins is
analysed by `scripts/io_budget.py`, whose RGMII, SDRAM and bridge tables have
a hold column (record io-budget). Paths between unrelated clocks belong to
`check_crossings.py`, and the read data of distributed RAM are still not
launched.
