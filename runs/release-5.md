# release-5: place and route of the eleven-stage design

## 1. Runs

Two runs placed and routed the first eleven-stage netlist on seeds 1 to 4,
each seed on one core with `scripts/pnr.sh`, the flow's four-hour limit and
no hand on it. The netlist was synthesized by `make synth` from the RTL of
commit 2c75787 (the same files, compared with diff before that commit was
made), and both runs used it unchanged (MD5 6c1ec545). Its cells:

```
synth  LUT4               44091
synth  CCU2C               4789
synth  TRELLIS_DPR16X4      924
synth  DP16KD               121
synth  TRELLIS_FF         64627
```

Against the netlist of e7731d6 (record *release-4*) this is 1,267 more LUT4,
133 more CCU2C, 70 more DPR16X4 and 3,252 more flops.

* Run E used the scripts and constraints of commit 3b0b0ce, whose floorplan
  had overlapping block RAM regions. It started at 00:21.
* Run F used those of commit d8afe0d, which gives each lane's block RAMs a
  region of its own (record *placer-stall*). It started at 03:16.

Neither is a release run. The machine also ran simulations, out-of-context
runs and up to five other nextpnr processes during both, and HOME was not
emptied. The figures below are in MHz.

## 2. Run E

| Seed | Placement | Router1 time (s) | nextpnr | Verdict |
|------|-----------|------------------|---------|---------|
| 1    | finished  | 12,725 at the limit, 43,993 arcs left | exit 124 after 14,401 s | not met |
| 2    | finished  | 9,802            | exit 0 after 11,519 s | met |
| 3    | finished  | 12,762 at the limit, 12,994 arcs left | exit 124 after 14,401 s | not met |
| 4    | stayed in strict legalisation from 00:32 | not reached | exit 124 after 14,400 s | not met |

Seed 2 met every clock, hold, crossing and interface budget, and
scripts/seed_verdict.py accepts it. Its placement is
runs/release-5-placement.png.

| Clock | Target | Seed 2 |
|---|---|---|
| clk_core | 55 | 61.79 |
| clk_tx | 125 | 155.30 |
| clk_tx90 | 125 | 356.63 |
| clk_sdram | 125 | 145.18 |
| rgmii_rxc[0..7] | 125 | 143.43 to 172.12 |
| usb_clk | 60 | 78.71 |

```
setup $glbnet$clk_core                            61.79 MHz  target   55.00  PASS
hold  check_hold: PASS
xing  check_crossings: PASS
txc   16 falling-edge TXC registers bound beside their pads
pnr_summary: met
io_budget: PASS, 0 negative margins
seed_verdict: pnr-seed2 met
```

The worst same-clock hold was 0.304 ns (rgmii_rxc[2]), the TXC pattern
crossing 1.36 ns against 5 ns, and every one of the 23 crossing rows passed.
After packing the design took 62,915 of 83,640 LUT sites (TRELLIS_COMB),
64,517 flops, 924 RAMW and 121 of 208 block RAMs.

The clk_core critical path of seed 2 no longer passes the tool-port flags.
It runs from a lane 1 slice entry through the admission check and the
frame record's push into the outstanding-frame count, 16.18 ns with 13.63 ns
of routing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_lane[1].u_lane.g_rx[3].u_slice.entry1_TRELLIS_FF_Q_129.Q
Info:      logic  0.21  12.75 Source u_core.g_lane[1].u_lane.info_push_LUT4_Z.F
Info:      setup  0.00  16.18 Source u_core.g_lane[1].u_lane.info_pop_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 13.63 ns routing
```

Seed 4 never left the static placer's strict legalisation. The samples taken
in record *placer-stall*, section 7, show the legaliser ripping up one flop
of a rare control set after another, and that record found the same seed
placing with the RAM regions apart.

## 3. Run F

Every seed of run F left strict legalisation and finished the annealing
refinement within 30 minutes, including seed 4. Routing progressed at about
the pace of run E (arcs left after 300,000 arcs routed: 136,944 to 149,580
in run F, 134,051 to 145,729 in run E). The run was stopped by hand at 04:57, before any seed finished routing, to
free the machine for the last checks, so it gives no routed figures.

| Seed | Router1 at the stop (s) | Arcs left |
|------|-------------------------|-----------|
| 1    | 4,316                   | 83,290    |
| 2    | 4,597                   | 44,327    |
| 3    | 3,710                   | 87,322    |
| 4    | 4,529                   | 55,189    |

At about the same router time, run E had 80,214 (seed 1, 4,724 s), 38,174
(seed 2, 4,734 s) and 49,348 (seed 3, 4,812 s) arcs left, so the separate
RAM regions neither sped routing up nor slowed it down by a clear margin.

## 4. Routing time

At eleven stages router1 needed 9,802 s on seed 2 of run E, and seeds 1 and 3
still had 43,993 and 12,994 arcs to route when the limit ended them.
Record *routing-time* gives where router1's time goes. The header stage's
third form (record *Out-of-context run: parser stage, third size attempt*,
commit ca2f106) is about 90 LUT sites a stage smaller and came after these
runs, so neither run has it.

## 5. Not run

* No release run of the eleven-stage design was made, and no run of the
  netlist with the third header stage.
* Seeds 1, 3 and 4 of run E and every seed of run F have no routed figures.
