# placer-stall: the static placer's refinement stopping without end

## 1. Cause

The stop comes from the block RAM regions of the floorplan, not from the
falling-edge TXC registers. After its strict legalisation the static placer
runs nextpnr's annealing placer as a refinement. A move takes a cell to a
site drawn within the current diameter of its location, and the cell found
at that site is put where the first cell was. The drawn site is tested
against the moving cell's region, but the displaced cell's region is not
tested at all. The lane regions overlap the port, trace, host and centre
regions (178 of the 208 block RAM sites lie in two regions), so a lane RAM
that moves into the host region can leave the host RAM it displaces outside
the host region.

When a site is next drawn for that RAM, its location is clamped to the
nearest edge of its region, and sites are drawn within the diameter of that
point until one lies in the region. After a few iterations the diameter is
one tile. Block RAM sites lie only on rows 22, 46, 70 and 82, two or three
columns apart, so the nine tiles around the clamped point can hold no site
of the region, and the draw never ends. On seed 4 of the netlist of e7731d6
a host RAM was left at X55/Y22, in the trace region. The host region starts
at x 56, and the sites of row 22 near it are at x 53, 55, 58 and 60, so the
window X55 to X57, Y21 to Y23 holds no host site.

The fix gives each lane's block RAMs a region of their own that shares no
block RAM site with another region, x 32 to 43 and y 23 to 93 for lane 0 and
x 84 to 93 and y 23 to 93 for lane 1, with 15 sites for 5 RAMs in each. The
legaliser puts every RAM in its region, and a move then finds at the drawn
site only a RAM of the mover's own region, which takes the mover's old site
in that region. No RAM can leave its region. The change is in
constraints/npb_floorplan.py, which also checks that no block RAM site lies
in two regions that hold RAMs. The TXC binding is unchanged.

## 2. Stack evidence

nextpnr-ecp5 0.11.1 is stripped. gdb was attached to the stopped process,
and each frame was matched to a function through the binary's frame table
(`readelf --debug-dump=frames`) and the strings that the function uses.

The table below gives the frames of every sample, at link addresses.

| Frame | Function start | Function | Identified by |
|---|---|---|---|
| 0 | 0x2c98c0 | annealing placer, `place` | "Running simulated annealing placer for refinement.", "at iteration #%d" |
| 1 | 0x214070 | `placer1_refine` | 199 bytes, calls 0x2c98c0 |
| 2 | 0x243850 | static placer, `place` | "Running Static placer..." |
| 3, 4 | 0xa9150, 0x7b040 | command handler, `main` | |

Every sample stopped at 0x2ca730 to 0x2ca894 or at 0x2cb861 to 0x2cb865, in
the inlined search for a random site. The loop holds the xorshift draw, the
grid bounds and empty-tile tests, the region test (a lookup in the region's
set of sites, from 0x2cb80d) and the locked-site test, and each test
branches back to 0x2ca730. The loop's registers and stack gave the cell and
its window:

```
cell site            X55/Y22, index 0       (cell + 0x128)
cell region          constr_bels set        (cell + 0x138), clamp x 55 -> 56
dx, dy               1
sites of the type    208                    (DP16KD)
```

Run 1 was sampled twelve times between 00:34 and 00:56, and run 2 three
times at 01:04. Every sample was in this loop, and the nine of run 1 and the
three of run 2 that read the cell show the same site, region and window.

## 3. Runs

Every run below used the options of scripts/pnr.sh (static placer, one
thread, block RAMs alone held in their regions). Run 1 went through
scripts/pnr.sh, and run 5 through a copy of it that runs the changed
floorplan script. The others placed only (`--no-route --write`), and their
time is nextpnr's whole run. Runs 1 to 8 used the netlist of e7731d6 (MD5
e5744618), and runs 9 to 12 the first eleven-stage netlist (MD5 6c1ec545).

| Run | Seed | Block RAM regions | TXC registers | Result |
|---|---|---|---|---|
| 1 | 4 | committed | bound | refinement line 10 at 13.7 min, none in the next 23.3 min, stopped at 2,215 s |
| 2 | 4 | committed | free | refinement line 15 at 15.5 min, none in the next 15.8 min, stopped at 1,881 s |
| 3 | 4 | lanes apart | bound | placed in 1,530 s, refinement ended after 43 iterations (751 s) |
| 4 | 1 | lanes apart | bound | placed in 1,220 s, 39 iterations (599 s) |
| 5 | 4 | lanes apart | bound | placement equal to run 3, routing from 1,305 s, router1 5,923 s, every check met |
| 6 | 2 | lanes apart, final script | bound | placed in 1,298 s, 35 iterations (625 s) |
| 7 | 4 | lanes apart, final script | bound | placed in 1,471 s, 43 iterations (778 s), placement equal to run 3 |
| 8 | 3 | lanes apart, final script | bound | placed in 1,131 s, 31 iterations (495 s) |
| 9 | 4 | committed | bound | strict legalisation from 10.4 min, not ended after 6.9 min, stopped |
| 10 | 4 | committed | free | placed in 1,318 s, 38 iterations (625 s) |
| 11 | 4 | lanes apart, final script | bound | placed in 1,363 s, 37 iterations (658 s) |
| 12 | 4 | committed | bound | repeat of run 9, stopped at 1,151 s, still in strict legalisation |

Runs 3 to 5 used a first form of the change, which redrew the lane regions
themselves when the block RAMs alone are held. The final script gives the
lane RAMs regions of their own. Run 7 gave the placement of run 3, cell for
cell.

## 4. Candidates ruled out

* The TXC binding. Run 2, with no register bound, stopped on the same cell
  at the same site. The binding only moves the placement onto or off a
  trajectory that reaches such a state.
* A cluster split by the binding. Each falling-edge register takes its D
  input from the pattern flop on clk_tx, so the packer pairs it with no LUT
  and it belongs to no cluster.
* A slice that the bound registers make unusable. nextpnr requires every
  flop of a logic tile to share clock, LSR and their inversions. On the test
  design, with the pairs bound, a clk_ref flop was refused in slices B and D
  of X2/Y50 and in slice C of X124/Y71, and accepted in X2/Y51. The six
  other flops of each of the eight tiles therefore stay empty. This stops no
  search, because the annealing tests legality after each move, but it is
  why the move of a pair after placement in record *release-4*, section 5,
  found no legal slice except in a tile without flops.

Completed placements show RAMs displaced in the same way. On the committed
floorplan, seed 1 of the eleven-stage run left a lane 1 RAM at X62/Y46,
outside lane 1, and the heap placer's run A of record *release-3* left three
or four RAMs outside their regions on every seed. In each case a region site
lay within one tile of the clamped point, so the search ended.

## 5. Before and after

The table compares the refinement of the committed floorplan (run D of
record *release-4*, seeds 1 to 3, and run 1 here) with the lane RAMs held
apart. Wire length is the annealing cost after refinement.

| Seed | Committed: iterations | Time (s) | Wire length | Lanes apart: iterations | Time (s) | Wire length |
|---|---|---|---|---|---|---|
| 1 | 27 | 606 | 619,722 | 39 | 599 | 617,053 |
| 2 | 42 | 896 | 626,545 | 35 | 625 | 625,498 |
| 3 | 37 | 823 | 643,948 | 31 | 495 | 630,999 |
| 4 | stopped at 10 | | | 43 | 751 | 635,002 |

The estimates after placement are given below in MHz. They have been 20 to
40% below the routed figures on earlier runs, and clk_tx90 was 393.70 MHz on
every run.

| Seed | Block RAM regions | clk_core | clk_tx | clk_sdram | usb_clk |
|---|---|---|---|---|---|
| 1 | committed | 53.15 | 140.25 | 97.26 | 65.10 |
| 1 | lanes apart | 46.32 | 110.58 | 86.51 | 62.50 |
| 2 | committed | 41.55 | 90.63 | 95.28 | 60.82 |
| 2 | lanes apart | 49.96 | 132.36 | 89.25 | 57.23 |
| 3 | committed | 46.47 | 132.45 | 90.39 | 66.96 |
| 3 | lanes apart | 53.57 | 112.30 | 89.25 | 63.29 |
| 4 | lanes apart | 44.99 | 114.12 | 95.93 | 63.28 |

Run 5 routed seed 4 in 5,923 s and met every clock, hold and crossing. The
summary of scripts/pnr.sh gave these lines:

```
setup $glbnet$clk_core                            64.98 MHz  target   55.00  PASS
setup $glbnet$clk_sdram                          155.35 MHz  target  125.00  PASS
setup $glbnet$clk_tx                             155.30 MHz  target  125.00  PASS
setup $glbnet$clk_tx90                           356.63 MHz  target  125.00  PASS
setup $glbnet$usb_clk$TRELLIS_IO_IN               78.20 MHz  target   60.00  PASS
hold  check_hold: PASS
xing  check_crossings: PASS
txc   16 falling-edge TXC registers bound beside their pads
pnr_summary: met
```

The receive clocks reached 132.94 to 170.97 MHz. The worst same-clock hold
was 0.190 ns (rgmii_rxc[6]), and the TXC pattern had 2.444 ns of hold and
4.407 ns of setup into the falling edge of clk_tx90.

## 6. TXC registers

Every falling-edge register was placed on its bound flop, two tiles from its
pad in the pad's row. The pattern register on clk_tx is left to the placer.
The table gives its largest distance from its pair in tiles, nextpnr's
estimate after placement of the worst path from clk_tx into the falling edge
of clk_tx90, and the routed TXC crossing of scripts/check_crossings.py where
the run was routed. On run D the estimate lay 0.13 to 0.43 ns above the
routed figure.

| Run | Seed | Largest distance | Estimate (ns) | Routed (ns, bound 5) |
|---|---|---|---|---|
| release-4, run D | 1 | 5 | 1.60 | 1.47 |
| release-4, run D | 2 | 9 | 2.02 | 1.59 |
| release-4, run D | 3 | 8 | 1.95 | 1.57 |
| 3, 5 and 7 | 4 | 7 | 1.88 | 1.59 |
| 4 | 1 | 4 | 1.45 | not routed |
| 6 | 2 | 11 | 2.16 | not routed |
| 8 | 3 | 12 | 2.09 | not routed |
| 11, eleven-stage | 4 | 7 | 1.88 | not routed |

## 7. Not run or unchecked

* The runs with the lane RAMs apart used a copy of
  constraints/npb_floorplan.py with the change, identical to the file as it
  was then committed.
* The check that no block RAM site lies in two regions refused a copy whose
  lane 0 RAM region reached x 44 (sites X44/Y46, X44/Y70 and X44/Y82 in the
  centre region too) and passed the final regions, on the netlist of e7731d6
  only.
* The search itself is nextpnr's and is not changed. An unconstrained block
  RAM could still displace a constrained one, but every block RAM of this
  design is constrained.
* The stops of seeds 1 and 4 of run C of record *release-4* could not be
  repeated, because the netlist of 7a64290 no longer exists, so their cause
  is not confirmed.
* The eleven-stage run's seed 4 stayed in strict legalisation from 00:32 to
  at least 03:16, after its seeds 1 to 3 had finished refinement. Runs 9 and
  12 repeated it. Their samples were in the static placer's legaliser
  (function 0x240f30, which prints "Strict legalising"), placing one flop
  after another at full-chip radius, which is its rip-up search rather than
  one endless draw. In 47 samples of run 12 the flop being placed was
  u_core.u_host.scan_status, which has an LSR net of its own (12 samples), a
  trace configuration flop on clk_sdram with its domain reset (21), an SDRAM
  DQ output enable (6), a lane 0 copy flop (5) or a stage of the core reset
  synchronizer (3). Most of these have a clock and LSR that few other flops
  share, so each needs a tile whose flops all match or a tile without flops,
  and placing one can rip up another. Runs 10 and 11 left legalisation and
  finished refinement, so the binding and the RAM regions both shift the
  outcome, but the cause of the long search was not found.
* Only seed 4 of the change was routed, so the crossing of runs 4, 6, 8 and
  11 is known only from the estimate after placement, and seeds 1 to 3 have
  no routed figures with the change. The heap placer and NPB_FLOORPLAN=all
  were not tried with the change.
