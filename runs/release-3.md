# release-3: release runs of commits a971433 and 4583da4

## 1. Run A

`make release` was run from a clean clone of commit a971433 with an empty
build folder and an empty HOME. Its RTL is that of commit 95daff2, which
adds two fixes drawn from run B of record *release-2* and from the
out-of-context runs of records *ooc-port* (section 8) and *ooc-trace*
(section 9):

* The clock divider's tick is a register loaded with the wrap decision of
  the count, on both wrapper sides, so the transmit frame engine's enables
  start at a flop. This was the start of the failing clk_tx path of both
  routed seeds of run B of record *release-2*.
* The registered empty flags of the TX FIFO and of the trace FIFO compare
  the synchronized write pointer with a Gray read pointer kept one ahead, so
  no adder lies before the flag.

```
git clone <repository> && cd <clone> && HOME=$(mktemp -d) make release
```

An earlier start of the same commit's RTL (commit 95daff2) was stopped
when its machine was shut down, about 70 minutes into routing. Its simulation
jobs had all passed with the figures of section 2, and its placement
estimates were those of section 3, as nextpnr is deterministic for a given
netlist and seed.

Synthesis gave 43,343 LUT4, 4,677 CCU2C, 854 DPR16X4, 121 DP16KD and 61,528
flops, against 43,328 LUT4 and 61,349 flops at commit 568a78d.

Out of context, the port unit went from 150.58 to 184.84 MHz on clk_tx and
the trace unit from 149.95 to 163.40 MHz on clk_sdram, which leaves the
trace unit 2.6 MHz short of the third of margin that the units are given.

| Unit (out of context) | Clock | Commit 568a78d | Commit 95daff2 | Target with a third of margin |
|---|---|---|---|---|
| port | clk_tx | 150.58 | 184.84 | 166 |
| port | clk_rx | 174.89 | 174.67 | 166 |
| port | clk_core | 123.72 | 122.53 | 73 |
| trace | clk_sdram | 149.95 | 163.40, missed | 166 |
| trace | clk | 94.59 | 78.46 | 73 |

## 2. Simulation and model jobs

Every job passed.

| Job | Result |
|---|---|
| coverage: commit, r4 to r9, resets, smoke, rate, both sides | every case 0 failed (smoke 599 passed, resets 565, rate 1,243); 95.9% of RTL lines on each side and merged |
| netlist smoke, fpga side | `top smoke fpga verilator: 599 passed, 0 failed`, synthesis 585 s, build and run 1,507 s |
| smoke in Icarus, four-state, asic and fpga | 599 passed, 0 failed on each side, no unknown control output after reset |
| smoke with random initial values, fpga seed 3, asic seed 4 | 599 passed, 0 failed on each |
| model runs | 100,000 flows, largest share deviation 0.146 points (0.185 with a port failed); 10 million frames, 0.313 and 0.512 unique frames dropped per million |
| rate cases, both sides | `rate_runs: 6 passed, 0 failed` |

| Case | Figures (both sides) |
|---|---|
| rate64 (10 ms) | 1.4881 Mpps on every port, 4.4645 Mpps and 2.143 Gb/s a lane, 89,286 records written, 901 read back with 0 differing, tool ports 3 and 7 sending 1.4881 Mpps, 144 counters with 0 wrong, 119,803 checks passed |
| rate_trace (3 ms) | 5.9534 Mpps and 2.858 Gb/s a lane, 11.9072 Mpps and 1.524 Gb/s into the trace FIFO, 35,720 of 35,720 records written, 901 read back with 0 differing |
| rate_mixed (64 to 2,000 bytes) | 2.921 and 2.920 Gb/s a lane, tool ports at 0.952 and 0.949 Gb/s, 932 records read back with 0 differing |

The figures equal those of run B of record *release-2*: neither fix costs
a frame.

## 3. Place and route of run A

All four seeds placed with the block RAMs in their regions, with the heap
placer at density 0.5, in about 17 minutes, and none finished routing.
router1 began at 279,801 arcs and slowed from about 5,000 arcs a minute in
its first quarter hour to 170 to 800 after 100 minutes. Seeds 3 and 4 were
stopped after 6,621 and 6,500 s of routing, and seeds 1 and 2 after 6,988
and 7,146 s, when at their last rates each needed two to four more hours.
`make release` then reported 8 jobs passed and 2 failed (the committed seed
and no other seed meeting) after 148 minutes. The time limit of
scripts/pnr.sh (four hours for nextpnr) was held by hand for the last 42 minutes of
the run, so that it would not stop a seed that was about to finish, and no
seed reached it.

| Seed | Arcs left | Routing time (s) | Estimated clk_core | clk_tx | clk_sdram | usb_clk |
|---|---|---|---|---|---|---|
| 1 | 105,794 | 6,988 | 47.92 | 110.61 | 102.71 | 48.66 |
| 2 | 137,312 | 7,146 | 49.41 | 115.13 | 85.30 | 44.28 |
| 3 | 103,210 | 6,621 | 46.02 | 116.00 | 100.74 | 48.34 |
| 4 | 145,072 | 6,500 | 48.08 | 112.30 | 101.76 | 47.85 |

The estimates are nextpnr's after placement, in MHz, and have been 20 to 40%
below the routed figures on earlier runs of the heap placer (record
*release-2*, section 5.2). Run B of record *release-2* routed two seeds of a
similar netlist in 4,391 and 4,573 s, so this netlist's placements are the
slowest to route so far. The same netlist, started at commit 95daff2 on a
machine that was then shut down, had 105,708 to 152,035 arcs left after
about 4,200 s of routing.

## 4. Fixes between run A and run B

* A read of the FIFO read sides against their proofs found that the Gray
  pointer kept one ahead had no effect. The flag that it feeds at a fetch is
  never used, because the fetch in flight blocks the next cycle's fetch. The
  read pointers now load only on a fetch, from an increment of their own
  flops, and the empty flags load the plain compare of the present
  pointers. The read-back FIFO's write level is selected by the push
  between the used count and one more. Out of context the trace unit went
  from 78.46 to 109.75 MHz on clk and from 163.40 to 169.03 MHz on
  clk_sdram, which gives it the third of margin, and each port lost 29 LUT4
  and 19 flops (records *ooc-trace*, section 10, and *ooc-port*, section 9).
  The k-induction proofs of formal/proofs cover both read latencies and the
  write level, and the unit testbenches gained the pointer wrap, resets
  with a fetch in flight and the exact fetch rate.
* scripts/pnr.sh places with the static placer. Its first placement of the
  new netlist (seed 1, outside the release run) routed in 4,041 s, with
  279,475 arcs cleared at 5,000 to 11,000 a minute in its first 25 minutes,
  while the heap placements of run A were still above 100,000 arcs after
  6,500 s.

## 5. Run B

`make release` was run from a clean clone of commit 4583da4, with an empty
build folder and an empty HOME, beside the end of run A and one further
place and route.

### 5.1 Simulation and model jobs

Synthesis gave 43,352 LUT4, 4,661 CCU2C, 854 DPR16X4, 121 DP16KD and 61,357
flops. Every simulation and model job passed with the figures of run A
(section 2): every directed case and rate case on both sides with 0 failed,
95.9% line coverage, netlist smoke 599 passed (synthesis 718 s, build and
run 1,911 s), Icarus and random-initial smoke 599 passed on both sides,
share deviation 0.146 points, 0.313 and 0.512 unique frames dropped per
million, rate64 1.4881 Mpps on every port and on both tool ports, rate_trace
1.524 Gb/s into the trace FIFO with all 35,720 records written and 901 read
back unchanged, rate_mixed 2.921 and 2.920 Gb/s a lane, and 144 counters
with 0 wrong in each rate case.

### 5.2 Place and route

All four seeds placed with the static placer and the block RAMs in their
regions. The placement of the new netlist used 21% less wire than run A's
(565,052 against 711,431 on seed 1 after refinement), and router1 cleared
its 279,475 arcs at 5,000 to 11,000 a minute at first, with four runs and
the simulation jobs side by side.

All four seeds routed, and `make release` reported 8 jobs passed and 2
failed (the committed seed and no other seed meeting) after 139 minutes.
The routed figures of each seed are given below, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 55 | 59.46 | 64.22 | 64.66 | 54.04, missed |
| clk_tx | 125 | 161.92 | 161.24 | 141.90 | 146.63 |
| clk_tx90 | 125 | 81.85, missed | 99.01, missed | 94.25, missed | 90.93, missed |
| clk_sdram | 125 | 149.23 | 139.43 | 140.83 | 146.91 |
| rgmii_rxc[0..7] | 125 | 142.47 to 176.34 | 142.31 to 166.03 | 140.81 to 172.24 | 127.76 to 171.32 |
| usb_clk | 60 | 78.91 | 77.56 | 82.64 | 78.34 |
| router1 time (s) | | 4,077 | 4,850 | 5,904 | 4,353 |

clk_tx90 failed on every routed seed on the same kind of path, a
falling-edge TXC pattern register placed in the middle of the die: port 2's
at (48,65) on seed 1, (43,53) on seed 2 and (44,62) on seed 3, port 4's at
(79,57) on seed 4, with 4.49 to 5.55 ns of route to the output cell. The
crossing check passed every row on seeds 2, 3 and 4 (TXC pattern 4.88,
4.64 and 4.45 ns against 5 ns), and the related-clock hold of the TXC
pattern into the falling edge was at least 3.613 ns on every seed. Seed 4 also missed
clk_core by 0.33 ns, on lane 1's port register into the CE of port 6's
start-of-frame register, 16.38 ns of it routing across the die.

On seed 1 every clock but clk_tx90 met. clk_tx met with 1.82 ns to spare
(161.92 MHz, the transmit MAC's phase counter, 2.33 ns logic and 3.85 ns
routing), clk_sdram with 1.30 ns (149.23 MHz, the SDRAM reset synchronizer
into the data enables' LSR), and clk_core with 1.36 ns (59.46 MHz, lane 1's
port register into the CE of its receive slice for port 3, 14.69 ns of routing across
the die). clk_tx90 failed on the falling-edge TXC pattern register of port
2, which the static placer put at (48,65), 48 tiles from its pad at (0,14):

```
Info:   clk-to-q  0.46  0.46 Source txc_fall_90_TRELLIS_FF_Q_2.Q
Info:    routing  5.55  6.01 Net txc_fall_90[2] (48,65) -> (0,14)
Info:      setup  0.10  6.11 Source rgmii_txc[2]$tr_io$IOL.TXDATA1
ERROR: Max frequency for clock '$glbnet$clk_tx90': 81.85 MHz (FAIL at 125.00 MHz)
```

The same register fails the crossing check (TXC pattern 5.18 ns against
5 ns, port 2) and the related-clock part of the hold check, whose setup
column gives -2.109 ns from the falling edge of clk_tx90 to the output cell.
Same-clock hold passed on every clock (worst 0.089 ns on rgmii_rxc[4] and
rgmii_rxc[7], 0.228 ns on clk_core), and related-clock hold passed (TXC
pattern into the falling edge 3.823 ns, into the output cell 6.352 ns).
Every other row of the crossing table passed, with Gray skew at most
2.96 ns. The interface budgets of seed 1 passed every row (`io_budget:
PASS, 0 negative margins`): RGMII receive setup and hold 0.186 and 0.194 ns
on every port at 45 taps, transmit 0.257 ns at 1000 Mb/s, SDRAM commands
0.786 and 1.978 ns, SDRAM write data drive 4.060 ns, read capture 0.183 and
1.749 ns, USB inputs 5.802 and 0.348 ns, USB outputs 1.412 and 5.390 ns.
Utilization: 61,424 of 83,640 LUT sites, 61,247 flops, 121 DP16KD, 190 I/O,
15 global lines. The placement of seed 1 is runs/release-3-placement.png:
the static placer keeps the port logic (grey) along both side edges beside
its banks, which the heap placer had given to the lanes.

## 6. Cause and next fixes

The static placer cleared the routing problem and clk_tx, but the floorplan
leaves the top-level glue free, and the static placer put the falling-edge
TXC pattern registers well inside the die on every seed. These registers have half a clk_tx90 period, 4 ns, to reach the
ODDRX1F of their pad. Attempts to hold them, each on seed 1 and the netlist
of 1697a46, outside the release run:

| Run | Constraint | Result |
|---|---|---|
| 10, seeds 1 and 2 | launch and falling-edge pairs in a region of 9 by 9 tiles beside each TXC pad | the static placer's strict legaliser had not finished after about 11 minutes; stopped |
| 11, seeds 1 and 2 | as run 10, with the LUTs that feed the launch pair through DI | the same, still legalising after at least 8 minutes; stopped |
| 12, seed 1 | the falling-edge pair alone in the same regions | the same, still legalising after at least 6 minutes; stopped |
| 13, seed 1 | the falling-edge pair of each port bound by its BEL attribute to slice A of the tile beside its pad | legalised and refining when this record was written; not routed |

The legaliser searches random tiles around each cell's analytic position
for a legal slice, and it can rip up only one flop at a time, so a flop on
the inverted clk_tx90 finds no slice with a compatible partner in a small
region already filled by port logic. That reading comes from the placer's
source and was not traced in the runs. The next fixes, in order of cost:

* Bind the falling-edge pairs to slices beside their pads (run 13), so the
  legaliser never moves them. Run 13 placed with them bound; its timing
  was not read.
* Take the TXC pattern into the output cell on the rising edge of clk_tx90
  with a full period, launched from the falling edge of clk_tx, which needs
  the pattern a half cycle earlier in the MAC.
* Register lane 1's port select at the receive slices of the far ports,
  which led clk_core on seeds 1 and 4 with 14.7 to 16.4 ns of routing.

## 7. Not met or not run

* No seed of run A or run B met every clock, so the release criterion (the
  committed seed and one other) is not met. clk_tx90 is missed on every
  routed seed of run B, and clk_core on seed 4.
* Run A's four seeds were stopped before routing finished.
* The Murphi models were run at commit a868a8e (record *murphi*, section 9),
  outside `make release`.
* Nothing was measured on a board.

