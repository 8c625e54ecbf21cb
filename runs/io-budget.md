# io-budget: timing budgets of the external interfaces

## 1. Run

The budgets of the RGMII, SDRAM and USB bridge pins were computed by
`scripts/io_budget.py` with nextpnr-ecp5 0.11.1 and Yosys 0.69. The script
reads the routed SDF and netlist of a run (`routed.sdf`, `routed.json`),
takes the I/O buffer and I/O register figures that nextpnr does not apply
from the installed Trellis timing database (speed 7), and adds the assumed
board and part figures of its own table. It was developed on a probe that
holds npb_top's I/O cells alone (`tests/cases/io_budget/io_probe.sv`),
routed in a few seconds with the project's constraint files, and then run on
the full design routed in `build/pnr-nofp-seed1` (commit e8d9111, seed 1,
floorplan off, 4,508 s), the only routed run of the full design at the time,
and its figures were compared with run D2 of the same netlist with regions
(record pnr-fourth).

```
python3 scripts/io_budget.py build/pnr-nofp-seed1 --sweep --receive-taps 45
python3 scripts/io_budget.py <probe run> --lpf <build>/good/pins.lpf --sweep
python3 scripts/io_budget.py --self-test --build <build>
```

The full run takes 18 s and 425 MB. Its netlist was built with 0 receive
taps, so `--receive-taps 45` gives the receive margins for the new setting.
nextpnr does not model the taps, and the routed delays are the same either
way.

## 2. What nextpnr models

The probe's SDF and the nextpnr-ecp5 source (arch.cc, pack.cc, as stored in
the public repository) show the following. Every figure that nextpnr does not
give is taken from Trellis or assumed, as the last column says.

| Delay                                   | nextpnr                                    | Budget uses                        |
|-----------------------------------------|--------------------------------------------|------------------------------------|
| pad input and output buffers            | none, TRELLIS_IO has no arc                | Trellis PIO figures                |
| pad to I/O register (PADDI, INDD to DI) | 0.05 + 0.10 ns routed                      | routed                             |
| DELAYG taps                             | none, DEL_VALUE only reaches the bitstream | 25 ps a tap (assumed)              |
| clock pad to global buffer              | 0.25 ns routed                             | routed                             |
| PLL output to global buffer             | 0.15 ns routed                             | routed                             |
| global buffer and clock network         | 0 ns                                       | 1.09 ns, from SCLK_ZEROHOLD        |
| IDDRX1F and IREG setup, hold            | 0.1 ns and 0 ns for every IOLOGIC          | Trellis (0.353/0.215, 0.378/0.285) |
| ODDRX1F and OREG clock to pad cell      | no arc, IOLDO is ignored                   | Trellis (0.861 to 0.865, 1.109)    |
| pin against an external clock           | not timed, pads are asynchronous ends      | this script                        |

The full design gives the same routed I/O figures as the probe on every pin.
Its SDF holds 0.05 ns on all 82 PADDI routes, 0.10 ns on all 50 delay line
outputs and all 117 output register routes, 0 ns on all 159 I/O register
clocks, 0.25 ns from each of the nine clock pads and 0.15 ns from each PLL
output. The receive and transmit margins of all eight ports are therefore
equal, and only the data enable paths, which run through the fabric, differ
from the probe.

The global clock network delay (1.09 ns, with a 20% allowance) is inferred
from the 59 taps that nextpnr's packer sets for DEL_MODE SCLK_ZEROHOLD, the
mode that cancels the hold time of an input register on a primary clock
without a PLL: 59 x 25 ps, less the IREG hold of 0.285 ns and less the
0.10 ns by which the routed clock route exceeds the data route.

## 3. Cause and fix

With 0 receive taps every port fails hold by 0.706 ns, because RXC reaches
the IDDRX1F through the global network and the data do not. The margins move
by 20 to 30 ps a tap, settings from 36 to 51 taps pass, and 45 taps balance
them, so `RX_DELAY_TAPS` in `rtl/fpga/npb_top.sv` was raised from 0 to 45.
The fpga-side smoke case passed with it in Verilator and in Icarus (590
passed, 0 failed each), whose DELAYG model delays by 25 ps a tap. The full
run has not been repeated with the new netlist.

| RGMII receive, full run, every port | Setup    | Hold      |
|-------------------------------------|----------|-----------|
| RX_DELAY_TAPS = 0                   | 1.536 ns | -0.706 ns |
| RX_DELAY_TAPS = 45                  | 0.186 ns | 0.194 ns  |

Two rows fail and are left as they are, because their fixes lie outside the
receive delay.

```
write data drive (enable in fabric)      -2.222        -
inputs (data, RXF#, TXE#)                 9.612   -2.192
bridge input delay: 110 to 127 taps pass
```

The SDRAM data enables are fabric registers set in the cycle of the WRITE
command. Their routed path to the pad cell is up to 3.867 ns, so the first
word of a write burst is driven after the parts sample it. The row misses by
0.663 ns even in the probe, where the registers sit next to the pins. The USB inputs declare
DEL_MODE SCLK_ZEROHOLD, but Yosys writes DELAYG's default `DEL_VALUE` of 0
into the netlist and nextpnr lets a numeric `DEL_VALUE` override the mode.
All ten USB inputs are built with 0 taps, in the probe and in the full
design's netlist (`build/synth/npb_top.json`: 40 receive and 10 USB DELAYG
cells, every one with `DEL_VALUE` 0), and the routed netlist shows 0 taps on
every USB input.

The other rows pass, with the figures in the specification, section 4.1.

## 4. Not checked

Nothing here was measured on a board. Every margin rests on the inferred
global clock delay and the 20% allowance, neither of which was compared
with a Lattice figure or with Lattice's own timing analysis, and on board
traces of 0.1 to 0.5 ns taken apart for clock and data. The FT2232H figures
(7.15 ns, 8 ns) were carried from the earlier budget, and their table was not
read. The FT232H data sheet, Table 4.1, was read and gives 9 ns and 7.5 ns.
The PLL outputs, divided by 5 from the VCO, were taken to have a 50% duty
cycle. Bus turnaround on the SDRAM and bridge data pins was not budgeted.

## 5. After the fixes

The SDRAM data drive was moved one cycle ahead of the WRITE command, and the
USB bridge inputs were given 127 DELAYG taps in USER_DEFINED mode (commit
12840a3). The script budgets the drive against the sampling edge one cycle
after its enable, and its self-test gained the case `sdram_enable_late`,
which fails. The routed probe now passes every row without an edit. The
script was then run on seed 2 of run A of record *release-2* (commit
3b2cbfe, block RAMs in their regions), whose netlist carries both fixes.

```
python3 scripts/io_budget.py <release build>/pnr-seed2
io_budget: PASS, 0 negative margins
```

| Path | Setup (ns) | Hold (ns) |
|---|---|---|
| RGMII receive, every port, 45 taps | 0.186 | 0.194 |
| RGMII transmit, 1000 Mb/s, every port | 0.257 | 0.257 |
| SDRAM command, address, DQM, write data | 0.786 | 1.978 |
| SDRAM write data drive, one cycle ahead (enable route 3.460 ns) | 6.185 | - |
| SDRAM read capture, CL 3 | 0.183 | 1.749 |
| USB inputs, 127 taps | 5.802 | 0.348 |
| USB outputs | 1.412 | 5.390 |
| USB data drive, two cycles | 15.456 | - |

The figures of section 4 still hold: nothing was measured on a board, and
every margin rests on the assumed global clock delay and allowance.
