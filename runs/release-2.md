# release-2: the second and third release 1.0 runs

## 1. Runs

`make release` was run twice from a clean clone with an empty build folder
and an empty HOME: run A at commit 3b2cbfe and run B at commit 568a78d. Run
A follows the first release run (record *release*) with the fixes drawn from
its reports:

* At READ_LATENCY 2 the FPGA side of the two-port SRAM wrapper instantiates
  x36 DP16KD cells with their output register (REGMODE OUTREG), so the
  second read register of the TX FIFOs, the trace FIFO, the shadow tables
  and the statistics counters is the block RAM's own, 0.8 ns from the clock
  instead of 5.0 ns, and cannot be placed across the die.
* The TXC pattern registers on the falling edge of clk_tx90 have no reset,
  and their synchronizer, which released them within half a period, is
  removed.
* The SDRAM data drive is turned on one cycle ahead of the WRITE command,
  and the USB bridge inputs pass 127 DELAYG taps (interface budgets, below).

Run B adds the fixes that run A's routed reports called for (section 4).

```
git clone <repository> && cd <clone> && HOME=$(mktemp -d) make release
```

Synthesis of run A gave 43,208 LUT4, 4,634 CCU2C, 854 DPR16X4, 121 DP16KD
and 61,308 flops, 1,583 flops fewer than the first release netlist.

## 2. Simulation and model jobs of run A

Every job passed, with the same figures as the first run.

| Job | Result | Wall time |
|---|---|---|
| coverage: commit, r4 to r9, resets, smoke, rate, both sides | every case 0 failed (smoke 599 passed, resets 565, rate 1,243); 95.9% of RTL lines, 95.8% on each side alone | |
| netlist smoke, fpga side, block RAM model with the output register | `top smoke fpga verilator: 599 passed, 0 failed` | 7 min synthesis, 20 min build and run |
| smoke in Icarus, four-state, asic and fpga | 599 passed, 0 failed on each side, no unknown control output after reset | |
| smoke with random initial values, fpga seed 3, asic seed 4 | 599 passed, 0 failed on each | |
| model runs | 100,000 flows, largest share deviation 0.146 points; 10 million frames, 3 unique frames dropped (0.313 per million) | |
| rate cases, both sides | 6 passed, 0 failed | 132 to 280 s a case |

| Case | Figures (both sides) |
|---|---|
| rate64 (10 ms, 64-byte frames on all eight ports, tool ports 3 and 7 receiving too) | 1.4881 Mpps on every port, 4.4645 Mpps and 2.143 Gb/s a lane, 89,286 of 89,286 records written to SDRAM, 901 read back with 0 differing, tool ports sending 1.4881 Mpps each, 144 counters with 0 wrong, 119,803 checks passed |
| rate_trace (3 ms, no tool port) | 5.9534 Mpps and 2.858 Gb/s a lane, 11.9072 Mpps and 1.524 Gb/s into the trace FIFO, 35,720 of 35,720 records written, 901 read back with 0 differing |
| rate_mixed (64 to 2,000 bytes) | 2.921 and 2.920 Gb/s a lane, tool ports at 0.952 and 0.949 Gb/s, 932 records read back with 0 differing |

## 3. Place and route of run A

All four seeds placed with the block RAMs in their regions, each in about 15
minutes (heap placement and refinement). `make release` reported 8 jobs
passed and 2 failed, the committed seed and no other seed meeting, after 82
minutes. Seeds 2 and 4 routed; seeds 1 and 3 had 95,685 and 105,121 arcs
left after 52 minutes of routing, far behind the others, and were stopped so
that run B could start.

| Clock | Target (MHz) | Seed 2 | Seed 4 |
|---|---|---|---|
| clk_core | 55 | 67.02 | 65.59 |
| clk_tx | 125 | 124.24, missed | 121.91, missed |
| clk_tx90 | 125 | 210.26 | 177.12 |
| clk_sdram | 125 | 125.58 | 127.99 |
| rgmii_rxc[0..7] | 125 | 144.89 to 179.44 | 144.76 to 168.66 |
| usb_clk | 60 | 67.66 | 68.60 |
| router1 time | | 2,378 s | 3,463 s |

Both failing paths run into the transmit side of a port:

```
seed 2  clk_tx 124.24 MHz: u_core.g_port[4].u_port.u_speed_tx.q_TRELLIS_FF_DI.Q (speed_active)
        -> 3 LUTs -> u_core.g_port[4].u_port.u_tx_mac.shift_TRELLIS_FF_Q_81.CE
        1.29 ns logic, 6.76 ns routing, (123,26) -> (121,55) -> (90,64)
seed 4  clk_tx 121.91 MHz: u_core.g_port[2].u_port.u_tx_fifo.fetch_..._TRELLIS_FF_Q.Q (fetch_gray)
        -> 5 LUTs (empty compare, fetch) -> u_tx_fifo.u_ram.g_out_reg.g_tile[0].u_bram.CEB
        1.80 ns logic, 6.41 ns routing, the last net 3.46 ns from (33,79) to (28,22)
```

clk_sdram passed on both seeds, but its worst path in seed 2 had the same
form as seed 4's clk_tx path: the trace FIFO's read pointer through a
five-level empty compare to the block RAM's read enable, 3.28 ns of route
away (7.96 ns in all). No path left a block RAM's output on either seed.

On both seeds the same-clock hold check passed (worst 0.188 ns on
rgmii_rxc[2] on seed 2, 0.341 ns on clk_sdram), the related-clock hold check
passed (TXC pattern into the falling edge of clk_tx90 2.774 ns, into the
ODDR 4.988 ns on seed 2), and every row of the crossing table passed (TXC
pattern 1.97 ns against 5 ns, Gray skew at most 2.57 ns). The interface
budgets of seed 2 all passed (`io_budget: PASS, 0 negative margins`): RGMII
receive setup and hold 0.186 and 0.194 ns on every port, transmit 0.257 ns
at 1000 Mb/s, SDRAM commands 0.786 and 1.978 ns, SDRAM write data drive
6.185 ns, read capture 0.183 and 1.749 ns, USB inputs at 127 taps 5.802 and
0.348 ns, USB outputs 1.412 and 5.390 ns. Utilization: 61,190 of 83,640 LUT
sites, 61,198 flops, 121 DP16KD. The placement of seed 2 is
runs/release-2a-placement.png.

## 4. Fixes between run A and run B

* The TX MAC decodes the speed before its registers: gigabit and the divide
  ratio load together with the active speed, so the wide enables of the
  frame engine start one LUT later from flops.
* The empty flag of the TX FIFO and of the latency-two asynchronous FIFO
  (the trace FIFO) is a register computed from the next read pointer and the
  synchronized write pointer. The block RAM's read enable is then one LUT
  after flops, and a new word is seen one cycle later. The port unit
  testbench and rate64 (1.4881 Mpps on both tool ports) passed before the
  run.

## 5. Run B

### 5.1 Simulation and model jobs

Synthesis gave 43,328 LUT4, 4,677 CCU2C, 854 DPR16X4, 121 DP16KD and 61,349
flops. Every simulation and model job passed with the figures of run A
(section 2): every directed case and rate on both sides with 0 failed and
95.9% line coverage; netlist smoke 599 passed (7 min synthesis, 20 min build
and run); Icarus and random-initial smoke 599 passed on both sides; share
deviation 0.146 points and 0.313 unique frames dropped per million; rate64
1.4881 Mpps on every port and on both tool ports, rate_trace 1.524 Gb/s into
the trace FIFO with all 35,720 records written and 901 read back unchanged,
rate_mixed 2.921 and 2.920 Gb/s a lane, 144 counters with 0 wrong in each.
The registered empty flags cost no rate: the tool ports still send at line
rate.

### 5.2 Place and route

All four seeds placed with the block RAMs in their regions. Seeds 2 and 3
routed in 4,573 s and 4,391 s of router1, with four runs side by side.
The committed seed 1 and seed 4 routed much more slowly: seed 4 was stopped
with 81,730 arcs left after 5,282 s of routing, so that seed 1 could run
faster, and seed 1 with 11,197 arcs left after 8,475 s, when its router had
slowed to about 120 arcs a minute. `make release` then reported 8 jobs
passed and 2 failed, the committed seed and no other seed meeting, after 169
minutes.
Their estimates after placement were clk_tx 122.03 and 107.41 MHz and
clk_sdram 93.39 and 92.77 MHz, against clk_tx 99.10 and 95.08 MHz on seeds 2
and 3. Routed figures have exceeded such estimates by 20% or more, so
they do not tell whether seed 1 would have met clk_tx.

| Clock | Target (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_core | 55 | 60.61 | 63.35 |
| clk_tx | 125 | 119.56, missed | 118.36, missed |
| clk_tx90 | 125 | 138.93 | 182.42 |
| clk_sdram | 125 | 129.68 | 134.73 |
| rgmii_rxc[0..7] | 125 | 144.57 to 170.07 | 148.17 to 173.91 |
| usb_clk | 60 | 66.26 | 65.06 |

clk_sdram now passes on every routed seed with 0.29 to 0.58 ns to spare, and
no path into a block RAM's read enable is near the limit. clk_tx fails on
both seeds on one path, port 4's frame-engine enable into its 128-bit word
register:

```
seed 2  clk_tx 119.56 MHz: u_core.g_port[4].u_port.u_tx_mac.div_enable_..._TRELLIS_FF_Q_2.Q (divider count)
        -> 3 LUTs -> div_enable (124,41) -> (123,62) -> LUT -> (88,73) -> LUT
        -> u_core.g_port[4].u_port.u_tx_mac.shift_TRELLIS_FF_Q_17.CE (90,69)
        1.50 ns logic, 6.86 ns routing
seed 3  clk_tx 118.36 MHz: the same path, div_enable (120,41) -> (119,55) -> (90,66) -> shift CE (90,72)
        1.50 ns logic, 6.95 ns routing
```

The 128 flops of port 4's word register were placed around (88,72), in the
area of lane 1, while its block RAMs sit at (96 to 102,22), its pins at
(126,14 to 17) and the rest of its MAC near (124,41). Their enable comes
from the divider tick through two more LUTs, so every word register that the
placer moves away from its MAC carries a long route on a path of five LUTs.
On seed 2 the next worst clk_tx endpoints are port 0's word register
(7.49 ns) and a port 5 pop flag (7.35 ns).

Same-clock hold passed on every clock of both seeds (worst 0.228 ns on
clk_core of seed 2), related-clock hold passed (TXC pattern into the falling
edge of clk_tx90 2.688 and 2.764 ns, into the ODDR 5.065 and 4.906 ns), and
every row of the crossing table passed (TXC pattern 3.51 and 2.45 ns against
5 ns, Gray skew at most 3.17 ns). The interface budgets of seed 2 passed
every row (`io_budget: PASS, 0 negative margins`), with the SDRAM write data
drive at 2.511 ns: its enables took up to 7.134 ns to the pad cell on this
seed, so without the cycle of lead the first word would miss by more than
5 ns. Utilization: 61,432 of 83,640 LUT sites, 61,239 flops, 121 DP16KD.
The placement of seed 2 is runs/release-2b-placement.png.

## 6. Cause and next fixes

Three release runs and two fix rounds have removed every failing path that
the reports named: the block RAM outputs, the TXC reset, the speed decode
and the FIFO empty compares. What remains is clk_tx on a transmit MAC whose
word register the heap placer moves into the area of lane 1. The next
attempts, in order of cost:

* Register the word register's enable: decide the shift and load one cycle
  ahead, so that the 128-flop enable leaves a flop and the path is a route
  alone.
* Duplicate the enable per byte of the word register, so that no single net
  spans the spread.
* Hold the transmit MAC's cells in the port region. Holding the port logic
  failed legalisation (section 7), so this needs the synchronizers and other
  flops of unusual control sets left free, which was not tried.

The placement picture shows why the word register drifts. The port logic
(grey) lies along the side edges in the lower two thirds of the die, but the
top corners, where the pins of ports 2 and 4 are, are filled by the lanes
(red and blue). Port 4's logic was pushed down the right edge, and its word
register ended inside lane 1. Only the lanes' block RAMs are held in
regions now, so holding the lanes' logic out of the top corners would leave
ports 2 and 4 their banks.

## 7. Other attempts beside the release runs

Two placer settings were tried on the first release netlist, seed 1, while
the release ran, and neither was kept.

| Setting | Result |
|---|---|
| `--placer static`, block RAMs in their regions | placed in 12 minutes with 9% less wire than the heap placer (592,986 against 653,500), but with worse estimates: clk_core 36.59, clk_tx 60.86, clk_tx90 68.56, clk_sdram 97.93 MHz against the heap placer's 51.02, 91.24, 80.55 and 80.29; stopped before routing |
| `--placer static`, no regions | clk_core 42.43, clk_tx 69.63, clk_sdram 87.44 MHz estimated, receive clocks down to 74.47 MHz; stopped before routing |

On the release netlist, seed 1, the port units' own logic was held in the
port regions as well as the block RAMs (21,857 cells). The heap legaliser
failed within four minutes, as it did with every cell held:

```
ERROR: Unable to find legal placement for cell 'u_core.g_port[4].u_port.ts_sync_TRELLIS_FF_Q_5' of type 'TRELLIS_FF' after 10001 attempts
```

The region was 34% full, so the cause is not its size. It was not traced
further, and the option was not committed.

## 8. Not met or not run

* No seed of run A or run B met every clock, so the release criterion (the
  committed seed and one other) is not met. clk_tx is the only clock missed
  on the routed seeds of run B.
* Seeds 1 and 4 of run B and seeds 1 and 3 of run A were stopped before
  routing finished, so the committed seed has no routed figure on the
  release netlist.
* The Murphi models were run at commit a868a8e (record *murphi*, section 9),
  outside `make release`.
* Nothing was measured on a board.
