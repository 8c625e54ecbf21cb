# release-6: release runs of the eleven-stage design

## 1. The change

Record *routing-time* found that router1's hours on the slow seeds go into
the port-to-lane data nets: each bit of a port's receive FIFO output reaches
the two entries of its lane slice, and the static placer put those entries
beside the lane, so 1,065 nets a lane cross the die with two sinks each. Two
commits keep each slice beside the port that fills it instead.

* Commit 2543ab0 makes the slice output `port_word` a kept net in
  rtl/lane/npb_lane.sv. Without it synthesis merges each slice's read
  multiplexer into the lane's port multiplexer, and the slice has no LUT of
  its own to place beside its port. The flat netlist grows from 43,302 to
  43,779 LUT4 (4,316 CCU2C, 924 DPR16X4, 121 DP16KD, 64,994 flops, MD5
  7a69ae92).
* Commit 2543ab0 also held every slice's entries and multiplexer LUTs in the
  region of its port. Run G below shows that this did not legalise.
* Commit 4625a03 binds the cells by BEL attribute instead
  (constraints/npb_floorplan.py). Each receive slice has 262 entry flops and
  131 multiplexer LUTs. They go into 33 tiles of the two columns of the port
  region nearest the lane (x 30 and 31 for ports 0 to 3, x 94 and 95 for
  ports 4 to 7), around the region's middle row, four bits a tile: entry 0
  and the LUTs in slices A and B, entry 1 in slices C and D. The script fails
  unless every slice has 262 entries each feeding one LUT, 131 LUTs each fed
  by one entry of each word, one clock enable a word and 33 free tiles. On
  the netlist of ca2f106, where the multiplexers are merged, it stopped with
  exit 125 and "slice entry ... feeds 2 cells, not one LUT".

## 2. Run G: slices held in their port regions

`make release` at commit 2543ab0, from a clean clone with an empty HOME,
started at 05:55. Every simulation and model job passed: coverage 95.9%;
netlist smoke, Icarus smoke on both sides and random-initial smoke on both
sides 759 passed and 0 failed each; model runs exit 0; rate runs 8 passed
and 0 failed.

All four seeds entered "Strict legalising 90293 cells" at 06:12 and were
still in it at 06:53, 41 minutes later, when the run was stopped to start
the next one. The logs were kept on the machine and were lost with it.

No stack sample was taken, so the cause below is an inference from reading
the strict legaliser of nextpnr's static placer
(`legalise_placement_strict` in placer_static.cc), not an observation. The
legaliser tries random tiles within a radius of each cell's solver position,
and grows the radius slowly; it rips up a placed cell only once the radius
has passed a set rip-up radius. Every flop of an ECP5 tile shares one clock
and one set/reset signal. The slice entries are clk_core flops without a
reset, and the port regions are full of receive-clock, transmit-clock and
reset flops, so an entry held in its port region finds few tiles whose
control set it can join. A test run of the BEL binding on the same netlist
(seed 1, before commit 4625a03) legalised 87,149 cells and reached the
annealing refinement in about 17 minutes.

## 3. Run H: slices bound by BEL, ended by the machine's shutdown

`make release` at commit 4625a03, from a clean clone with an empty HOME,
started at 06:53:31. Synthesis gave the netlist of run G (MD5 7a69ae92).
All four seeds left strict legalisation by 07:22, and at refinement
iteration 30 their estimated wirelength was 647k to 676k against 697k to
712k at the end of run F's refinement (record *release-5*). Routing started
at about 07:25.

| Seed | Arcs routed | Arcs left | Run F, same point | Run E, same point |
|------|-------------|-----------|-------------------|-------------------|
| 1    | 400,000     | 95,290    | 118,110           | 115,233           |
| 2    | 400,000     | 94,059    | 104,888           |                   |
| 3    | 268,000     | 135,136   |                   |                   |
| 4    | 342,000     | 120,719   |                   |                   |

By 07:47 all eight simulation and model jobs had passed. The machine was shut
down while every seed was routing, which ended the run, and its logs were
lost with the machine. Run H gives no routed figures.

## 4. Run I

`make release` at commit 4011d5d (the RTL, constraints and scripts of
4625a03 and two run records more), from a clean clone with an empty build
folder and an empty HOME, started at 14:12:09 and ended on its own after 91
minutes: "release: 10 passed, 0 failed", seeds met 3 of 4. No limit was held
and no process was touched. The machine also ran `.ci/run` on a clean clone
for 6.5 minutes while the seeds routed. Synthesis gave the netlist of runs G
and H (MD5 7a69ae92).

Simulation and model jobs: coverage 95.9%; netlist smoke 759 passed, 0
failed; Icarus smoke 759 passed, 0 failed on each side; random-initial smoke
759 passed, 0 failed on each side; model runs exit 0 (0.313 and 0.512 unique
frames dropped per million); rate runs 8 passed, 0 failed.

| Seed | nextpnr | Router1 (s) | Arcs left at 400,000 | Verdict | io_budget |
|------|---------|-------------|----------------------|---------|-----------|
| 1 | exit 0 after 3,741 s | 2,959 | 95,290 (run F 118,110, run E 115,233) | met | PASS |
| 2 | exit 0 after 4,829 s | 4,077 | 94,059 (run F 104,888) | met | FAIL, 1 row |
| 3 | exit 0 after 4,406 s | 3,583 | 86,464 | met | PASS |
| 4 | exit 1 after 5,237 s | 4,454 | 100,844 | not met: clk_sdram 117.72 MHz | PASS |

Every seed ended within the four-hour limit of scripts/pnr.sh, the slowest
in 36% of it. Seeds 1 and 2 repeat run H's arc counts at 400,000 arcs. The
figures below are in MHz after routing.

| Clock | Target | Release 1.0, run D seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | 55 | 72.63 | 67.06 | 66.07 | 65.84 | 66.65 |
| clk_tx | 125 | 166.83 | 151.31 | 165.56 | 160.57 | 159.01 |
| clk_tx90 | 125 | 356.63 | 356.63 | 356.63 | 356.63 | 356.63 |
| clk_sdram | 125 | 149.23 | 144.30 | 138.41 | 133.65 | 117.72 |
| rgmii_rxc[0..7] | 125 | 154.80 to 166.92 | 133.58 to 177.02 | 136.89 to 163.03 | 129.37 to 175.93 | 137.04 to 173.01 |
| usb_clk | 60 | 82.30 | 82.40 | 79.90 | 80.53 | 75.71 |

Hold and crossings pass on every seed. Worst same-clock hold: 0.228 ns
(clk_core) on seeds 1 and 3, 0.198 ns (rgmii_rxc[3]) on seed 2, 0.243 ns
(rgmii_rxc[3]) on seed 4. TXC pattern crossing 1.32, 1.41, 1.59 and 1.35 ns
against 5 ns.

```
release: commit 4011d5d, started 14:12:09
pnr: nextpnr exit 0 after 3741 s
setup $glbnet$clk_core                            67.06 MHz  target   55.00  PASS
hold  check_hold: PASS
xing  check_crossings: PASS
seed_verdict: pnr-seed1 met
seed_verdict: pnr-seed4 not met: pnr.sh exit 1, nextpnr exit 1, summary says 'pnr_summary: not met'
release: 10 passed, 0 failed
```

After packing (every seed): 61,333 of 83,640 LUT sites (TRELLIS_COMB),
64,884 flops, 924 RAMW, 121 of 208 block RAMs, 190 I/O, 15 global lines.
Release 1.0 (run D, seed 1) had 60,878 LUT sites, 61,265 flops and 121 block
RAMs. The placement of seed 1 is runs/release-6-placement.png.

The clk_core path of seed 1 is the stage-to-crossbar path that the lane has
out of context (record *Out-of-context run: parser lane*, section 10), 14.91 ns with 9.99 ns of
routing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_lane[0].u_lane.g_stage[10].u_stage.b7_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  14.91 Source u_core.g_lane[0].u_lane.u_xbar.u_proto.promote_TRELLIS_FF_Q.DI
Info: 4.92 ns logic, 9.99 ns routing
```

Two misses, both from the SDRAM data enables, which are fabric flops and
not bound beside their pads:

* Seed 4, clk_sdram 117.72 MHz: the SDRAM reset synchronizer's output
  reaches the LSR of an enable flop, 8.49 ns with 7.47 ns of routing.

  ```
  Info:   clk-to-q  0.46  0.46 Source u_reset_ctrl.u_sdram.stages_TRELLIS_FF_DI.Q
  Info:      setup  0.36  8.49 Source io_sdram_dq_oe_TRELLIS_FF_Q_9.LSR
  ```
* Seed 2, interface budget: the enable's routed path to the pad cell is
  10.792 ns (6.043 ns on seed 1), so the row "write data drive (enable in
  fabric), one cycle ahead" is -1.147 ns. scripts/seed_verdict.py does not
  read the interface budget, so it counts seed 2 as met; the release
  criterion is met without it, by seeds 1 and 3.

The fix that the reports support is to bind the data enable flops beside
their pads, as the TXC registers are, or to drive the enables from the I/O
register; it has not been built.

## 5. Not run

* Runs G and H give no routed figures, and their logs were lost with the
  machine.
* No stack sample of run G's legaliser was taken.
* The binding of the SDRAM data enables has not been built or run.
* scripts/seed_verdict.py does not include the interface budget.
