# release-10: the later stages' input delay in block RAM

## 1. The change

At commit d87b771 the packed design filled 75,558 of 83,640 LUT positions
(90%) with 2,680 distributed RAMs, and no seed of runs N0 and N finished
routing within four hours (record *release-9*, section 5). A distributed
RAM's write port takes the two LUT positions of slice C beside the four
LUTs that hold its bits, so the design used about 97% of the positions.

Commit bbb9f45 moves the input delay of header stages 1 to 10 to block RAM.
The delay is a 16-slot ring written every cycle and read LAG + 1 + LEAD
slots behind, so its read address is known ahead. The beat's 128 data bits
and the low 16 bits of its marks go to four x36 block RAMs read through
their output registers (npb_sram_2p at READ_LATENCY 2), addressed two slots
ahead of the distributed RAM, which keeps the other 33 bits. A slot is read
from block RAM LAG + LEAD - 1 cycles after its write, never in the cycle of
the write, whose result the ASIC macro leaves undefined; the stage refuses
to elaborate with LAG + 1 + LEAD below 3. Each later stage goes from 114 to
78 DPR16X4 cells and takes four block RAMs: 720 fewer distributed RAMs
(2,680 to 1,960) for 80 more block RAMs (121 to 201 of 208).

The lanes' 45 block RAMs each no longer fit the lane RAM regions of 15
sites. The floorplan now gives every unit a set of block RAM sites of its
own, split by x range along the four RAM rows (specification, floorplan
section), so that no site lies in two sets and the refinement cannot push
a RAM out of its set (record *placer-stall*). Ports keep 8 sites for 8
RAMs, the trace 6 for 6, the host 5 for 4, the centre 38 for 37, lane 0 46
and lane 1 49 for 45 each. The sets are built with createRectangularRegion
on one tile and addBelToRegion for the other sites. These are the sets of
bbb9f45; section 6 gives the change that main makes to them.

## 2. Tests

| Run (commit bbb9f45)                               | Result                                 |
|----------------------------------------------------|----------------------------------------|
| lane testbench, both sides, Verilator and Icarus   | 23,185 passed, 0 failed in each        |
| parser stage testbench, both sides, Verilator      | 50 passed, 0 failed                    |
| stage_chain testbench, both sides, Verilator       | 272,678 passed, 0 failed               |
| `.ci/run` on a clean clone, empty HOME             | 16 passed, 0 failed, 7 min 45 s        |

The lane testbench catches a block RAM address one slot late (`1 - (LAG +
1 + LEAD)` for `2 - (LAG + 1 + LEAD)`): 4,030 of 23,185 checks failed on
the FPGA side in Verilator. The stage_chain testbench does not, because
both chains it compares are built of the same stage. The stage equivalence
proof runs the stage at LAG 0, which has no delay, and was not run again.

## 3. Size and timing of the units

`make units` at bbb9f45 gives 1,156 to 1,166 LUT sites for stage 0, 1,281
to 1,287 for stages 1 to 9 (1,507 to 1,515 at d87b771) and 1,276 to 1,281
for stage 10, 14,014 to 14,025 for the eleven stages of a lane, and 69,801
LUT sites and 56,375 flops for the whole design with the hierarchy kept
(74,217 and 56,295 at d87b771). Specification section 7.2 gives the lane
table.

Out of context at 73 MHz on seed 1, with the commands of record
*Out-of-context run: parser lane*, section 1 (the stage with LEAD 5 and the
early hand-on):

| Unit                               | COMB   | FF    | RAMW | DP16KD | Fmax (MHz) | d87b771 (MHz) |
|------------------------------------|--------|-------|------|--------|------------|---------------|
| one stage, LEAD 5, early hand-on   | 1,356  | 1,015 | 78   | 4      | 109.42     | 122.73        |
| lane, two stages                   | 10,739 | 8,215 | 268  | 9      | 88.83      | 90.94         |
| lane, three stages                 | 12,010 | 9,215 | 346  | 13     | 97.93      | 89.57         |

The stage's worst path starts at the read slot and runs through the
distributed RAM part of the delay into the tap 0 position adder; the block
RAM outputs are not on it. The two-stage lane's worst path is in the
crossbar's source address unit, into the enable of the funnel's window
registers. The crossbar was not run again; its RTL is unchanged.

## 4. Place and route

The netlist of bbb9f45 packs to 71,261 of 83,640 COMB cells (85%), 55,051
flops, 1,960 RAMW and 201 of 208 block RAMs; nextpnr counts 67,583 LUT4
(80%) before packing. With the two slice C positions that each write port
blocks, that is about 90% of the LUT positions, against 97% at d87b771 and
87% at 4b7f85e (run M). The static placer's strict legalisation took all
77,587 cells on every seed of run O (SA refinement 318 to 467 s). The
post-placement estimates of clk_core were 44.01, 40.70, 49.07 and 40.47 MHz
on seeds 1 to 4.

## 5. Run O

`make release` at bbb9f45 from a clean clone with an empty HOME started at
01:57. Every simulation and model job passed:

| Job                                   | Result                                                        |
|---------------------------------------|---------------------------------------------------------------|
| coverage, every case, both sides      | 96.1% (2,651 of 2,758 lines, both sides merged)               |
| netlist smoke                         | 761 passed, 0 failed (synthesis 307 s, build and run 836 s)   |
| Icarus smoke, both sides              | 761 passed, 0 failed each                                     |
| random initial values, both sides     | 761 passed, 0 failed each (seeds 3 and 4)                     |
| model runs                            | shares 0 misses; unique drops 0.313 and 0.512 per million     |
| rate runs                             | 8 passed; 1.4881 Mpps every port                              |

The netlist smoke run is the first to run the stages' x36 block RAMs with
the output register through the behavioural DP16KD model (README, known
issue 8).

Router1 started with about 330,600 arcs on each seed. At the same routing
times its progress stayed within the spread of run N's seeds, so the
smaller fill did not speed it up as a whole, although one seed finished:

| Routing time | Run N, arcs left, seeds 1 to 4     | Run O, arcs left, seeds 1 to 4     |
|--------------|------------------------------------|------------------------------------|
| 2,150 s      | 100,078; 131,187; 139,314; 139,504 | 120,639; 124,442; 116,384; 90,532  |
| 4,200 s      | 57,735; 85,556; 104,528; 88,984    | about 84,000; 88,600; 73,400; 53,800 (3,900 to 4,000 s) |
| 7,200 s      | 24,076; 42,397; 68,824; 55,490     | 50,508; 63,232; 48,914; 27,489     |
| 9,000 s      | not read                           | 41,208; 56,108; 37,239; 20,108     |
| last report  | 850; 13,218; 20,614; 20,265        | 26,571; 37,830; 20,007; routed     |

Seed 4 routed in 12,927 s of router1 (nextpnr 13,707 s) and met every
check; seeds 1 to 3 reached the four-hour limit with 26,571, 37,830 and
20,007 arcs left at their last reports (13,514 to 13,588 s), no closer to
the end than run N's seeds (850 to 20,614). The release ran 245 minutes:

```
seed_verdict: pnr-seed4 met
seeds met: 1 of 4
release: failed: committed seed
release: 9 passed, 1 failed
```

Seed 4 of run O is the first layout of the mended RTL (the faults of rows
R51 and R54 mended at d87b771) that met after routing. From its summary,
crossing, hold and interface budget reports:

| Check              | Seed 4 of run O                                                                 |
|--------------------|---------------------------------------------------------------------------------|
| clk_core           | 58.07 MHz against 55 (worst path 17.22 ns: port 7's receive-presence hold flop to the host's control register, as at run M) |
| clk_tx, clk_tx90, clk_sdram | 169.43, 356.63 and 154.04 MHz against 125                              |
| receive clocks     | 154.20 to 172.44 MHz against 125                                                |
| usb_clk            | 77.38 MHz against 60                                                            |
| hold               | worst same-clock slack 0.228 ns (clk_core), no clock skew (README, known issue 7) |
| crossings          | Gray skew at most 1.97 ns against 8.00; check_crossings: PASS                    |
| interface budgets  | RGMII receive setup 0.186, hold 0.194 ns; SDRAM command and data setup 0.786 ns, read capture setup 0.183 ns, write data drive 5.074 ns; USB outputs setup 1.412 ns; io_budget: PASS, 0 negative margins |

The placement of seed 4 is runs/release-10-placement.png (lane 0 red, lane
1 blue, digest table green, egress violet, selector orange, trace cyan,
host olive, ports grey). As on seed 1, the digest table's logic lies above
its block RAMs: 80% of its 6,690 logic cells sit between rows 17 and 50,
and 28 of its 32 RAMs on rows 70 and 82.

## 6. Where the router's effort goes

Router1 prints no map of its congestion, so the netlists were placed once
more on seed 1 with the same floorplans and routed with router2 and
`--router2-heatmap`, which writes the overused wires by tile and by net
after each iteration. Router2 does not converge on this design (record
*pnr-fourth*), so these runs were stopped after their first iterations and
serve only to compare where the overuse lies. The commands are those of
scripts/pnr.sh with `--router router2 --router2-heatmap PREFIX` and without
the checks after routing.

| Netlist and floorplan                           | Overused wires, router2 iterations 1 to 6            | Overuse at iteration 6 |
|-------------------------------------------------|------------------------------------------------------|------------------------|
| 4b7f85e (run M), lane RAM regions               | 97,393; 61,943; 42,360; 30,738; 24,337; 20,384       | 41,068                 |
| d87b771 (run N), lane RAM regions               | 105,563; 69,664; 51,174; 39,827; 34,061; 31,072      | 62,820                 |
| bbb9f45 (run O), one RAM set a lane             | 111,090; 76,015; 58,405; 48,410; 44,279; 43,292      | 88,073                 |
| O3: bbb9f45 with the two changes below          | 107,832; 70,589; 50,658; 39,853; 33,719; 30,372      | 61,389                 |

At d87b771 the overuse gathered at the bottom of the centre, where the
crossbars and key units meet the digest table, and it grew over run M's on
the nets of the crossbar (1,775 to 4,777 by the by-net map at iteration 6),
the key unit (1,865 to 3,584), the digest banks (4,429 to 6,562) and the
stages' beat and data registers (beat0 820 to 2,561, d1 1,713 to 2,698). At
bbb9f45 the largest share moved to the block RAM outputs of the stages'
delays (beat0, 13,127) and their inputs (the lane's stage_beat nets, 5,186),
in two patches over the lanes' block RAM columns. The placement showed why:
with one set of sites for a lane's 45 RAMs, the four RAMs of one stage were
drawn up to three RAM rows apart (stage 4 of lane 0 at X22/Y82, X37/Y46,
X24/Y82 and X22/Y70), so each stage's 144-bit data crossed 24 to 36 rows.
The digest table's logic was also placed far above its RAMs.

Two changes follow from that, and were run as O3 (not on main at the time
of these runs):

* The floorplan binds the four RAMs of every later stage to four sites of
  its own, in one row or two above two in rows 70 and 82, and orders the
  stages along the rows from the lane's own RAMs on row 22 to the centre.
  Held as regions of four sites for four RAMs (first try, on the netlist of
  bbb9f45), the static placer's penalty grew through 1,986 iterations and
  the run was stopped by hand; bound by site on the same netlist, its RAM
  overlap stayed between 21 and 24% from about iteration 700 to 1,835,
  where it was stopped by hand. Run O's placements converged by iteration 620.
* The beat copy is written from the tap 1 registers (b1, d1, and d2's last
  byte) instead of the delay's output, so the block RAM outputs feed only
  the tap 1 registers and tap 0 logic. The lane testbench passed 23,185
  checks on both sides in Verilator and Icarus, and the stage equivalence proof, with
  the reference changed alike, passed.

With both, the static placer converged on seed 1, the overuse on beat0 fell
to 3,328 and on stage_beat to 2,419, and the total came back to run N's.
The crossbar (7,491), digest banks (6,288) and key unit (4,676) now carry
the most.

## 7. Main's layout, and run P

Commit 6701963 puts both changes of section 6 on main. Its netlist was
placed and routed with scripts/pnr.sh on seeds 1 and 2 beside run O
(router1, the four-hour limit), and, as a control for the beat copy change
alone, d87b771 with the copy written from the tap 1 registers (P1) on the
same seeds with d87b771's floorplan:

| Routing time  | Run N, seeds 1 and 2 | Run O, seeds 1 and 2 | Main (6701963), seeds 1 and 2 | P1, seeds 1 and 2 |
|---------------|----------------------|----------------------|-------------------------------|-------------------|
| about 1,560 s | 120,822; 148,350     | 144,568; 140,577     | 108,801; 135,357              | not read          |
| about 2,150 s | 100,078; 131,187     | 120,639; 124,442     | 89,529; 103,763               | not read          |
| about 2,400 s | not read             | not read             | not read                      | 129,707; 161,856  |
| about 4,300 s | 57,735; 85,556 (4,200 s) | about 84,000; 88,600 (3,900 s) | 42,338; 49,528      | 103,671; 141,475 (3,600 s) |
| about 5,900 to 6,050 s | not read | not read | 25,283; 27,955 | not read |
| about 7,100 s | not read            | not read             | 18,198; 18,119                | not read          |
| end           | 850; 13,218 (limit)  | 26,571; 37,830 (limit) | routed at 7,893 s and 7,980 s | 46,486; 102,508 at about 8,070 s, stopped by hand |

Main's layout is ahead of both runs at every time read, by 27 to 50% of
the arcs left at about 4,300 s, and P1 trails run N, so the gain comes
from the block RAM binding and not from the beat copy's write alone. Both
of main's seeds routed, in 7,893 and 7,980 s of router1 (nextpnr 8,950 and
8,908 s), against 12,927 s for seed 4 of run O. The post-placement
estimates of clk_core were 42.42 and 41.79 MHz.

The runs were made in a clone whose files equal commit 6701963's but for
comments in the stage and the floorplan. pnr.sh's exit status was not
kept, so its checks (check_crossings, check_hold, io_budget and
pnr_summary) were run again on each run's outputs with main's scripts,
and all passed; scripts/seed_verdict.py, given that exit status of 0, said
"o3-pnr1 met" and "o3-pnr2 met". They were not run by `make release`.

| Check              | Main, seed 1 (the committed seed)            | Main, seed 2                                 |
|--------------------|----------------------------------------------|----------------------------------------------|
| clk_core           | 58.66 MHz against 55                         | 59.62 MHz                                    |
| clk_tx, clk_tx90, clk_sdram | 166.94, 356.63, 164.07 MHz against 125 | 162.76, 356.63, 153.26 MHz              |
| receive clocks     | 142.80 to 165.76 MHz against 125             | 145.18 to 174.37 MHz                         |
| usb_clk            | 77.64 MHz against 60                         | 76.83 MHz                                    |
| hold, worst same-clock slack | 0.196 ns (rgmii_rxc[6]); clk_core 0.228 ns | 0.198 ns (rgmii_rxc[0]); clk_core 0.228 ns |
| crossings          | Gray skew at most 1.48 ns against 8; PASS    | at most 1.63 ns; PASS                        |
| interface budgets  | 0 negative margins; SDRAM write data drive 6.736 ns | 0 negative margins; 6.597 ns          |
| worst clk_core path | 17.05 ns, the selector's bucket RAM (5.05 ns clock to out) into its trace register | 16.77 ns, port 7's receive-presence hold flop to the host's control register |

The placement of seed 1 is runs/release-10-main-placement.png.

Commit faeaffc restructures how the floorplan script binds the stage
RAMs. Run on main's netlist up to placement, it gave all 201 block RAMs
the same sites and the same floorplan report as the script of these runs,
and it still refused a stage set cut to three sites; the layout was not
run again with it.


Run P ran the simulation jobs of scripts/release.sh alone on a clean clone
of 8b555b2 (main's RTL, an empty HOME), three at a time, from 05:04 to 05:42:

| Job                                   | Result                                                        |
|---------------------------------------|---------------------------------------------------------------|
| coverage, every case, both sides      | 96.1% (2,651 of 2,758 lines, both sides merged); commit, r4 to r9, resets, smoke, walk and rate: 22 runs, 0 failed |
| netlist smoke                         | 761 passed, 0 failed (synthesis 430 s, build and run 1,032 s) |
| Icarus smoke, both sides              | 761 passed, 0 failed each                                     |
| random initial values, both sides     | 761 passed, 0 failed each (seeds 3 and 4)                     |
| rate runs                             | 8 passed; rate64 1.4881 Mpps on every port and 4.4645 Mpps a lane; rate_trace, rate_mixed and rate_deep passed on both sides |

The model runs were not repeated: they run the reference model, which did
not change after run O.
