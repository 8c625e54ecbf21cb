# release-8: the header stages hand on early, and the mended design is laid out

## 1. The change

The mended RTL of record *release-7* did not legalise with the static
placer, and its heap placements routed too slowly to finish (record
*release-7*, sections 5 and 6). Each header stage carried every beat through
its own seven tap registers, 128 data bits and the beat's position and marks
at each tap, and every stage after the first delayed the beat again in
distributed RAM. Commit 60f2cba lets every stage but the last hand its beat's
data, position and marks on at tap 2, and its chain at tap 7; the next
stage's delay RAM holds the beat ten cycles instead of five, so that it
reads the same beat at the same cycle as before (specification section 7.1).
The last stage still hands the whole beat to the crossbar at tap 7. The
lane's cycle timing is unchanged.

| Netlist                                  | LUT4   | CCU2C | DPR16X4 | Flops  | Packed COMB | Packed FF | RAMW  |
|------------------------------------------|--------|-------|---------|--------|-------------|-----------|-------|
| 4011d5d, release 2.0 (MD5 7a69ae92)      | 43,779 | n/a   | 924     | 64,994 | 61,333      | 64,884    | 924   |
| 64d4640, run K (MD5 33190eff)            | 46,152 | n/a   | 1,848   | 66,711 | 69,350      | 66,601    | 1,848 |
| 4b7f85e, run M (MD5 ed2af7ff)            | 46,179 | 4,343 | 1,848   | 55,271 | 69,381      | 55,161    | 1,848 |

The first two rows are from record *release-7*, section 1. Run M's figures
are from its synthesis (synth-cells) and its nextpnr utilisation report;
commit 4b7f85e has the RTL of 60f2cba. The flops fall by 11,440 and the LUT
positions stay where they were.

Tests of the change, run at 60f2cba: the new unit testbench stage_chain
drives chains of four stages of both forms in lockstep and compares every
output in every cycle (272,678 checks passed in Verilator and 274,456 in
Icarus, on both wrapper sides). A hand-on lead of 0, 4 or 6 instead of 5
fails it in Verilator on the ASIC side, and a lead of 4 fails it in Icarus.
The lane testbench passed 13,651 checks on both sides in Verilator, the
parser stage testbench passed on both sides in both simulators, and the
stage equivalence proof (formal/stage) passed.

## 2. Units at 4b7f85e

`make units` at 4b7f85e (hierarchy kept), written to units.md by
scripts/report_units.py, repeats the figures of the same RTL at 60f2cba. LUT
sites are LUT4 + 2 CCU2C + 6 DPR16X4.

| Unit, one lane                 | LUT4  | CCU2C | DPR16X4 | FF     | LUT sites |
|--------------------------------|-------|-------|---------|--------|-----------|
| header stages, lane 0          | 7,588 | 484   | 805     | 12,676 | 13,386    |
| header stages, lane 1          | 7,619 | 484   | 805     | 12,676 | 13,417    |
| crossbar                       | 3,412 | 177   | 19      | 2,007  | 3,880     |
| key and hash                   | 1,027 | 72    | 0       | 676    | 1,171     |
| capture and commit             | 2,141 | 83    | 90      | 2,672  | 2,847     |
| whole design                   | 48,202| 4,376 | 1,873   | 56,301 | 68,192    |

Stage 0 is 934 to 942 LUT sites and 1,068 flops, stages 1 to 9 are 1,229 to
1,248 and 1,103 each, and stage 10 is 1,239 to 1,243 and 1,681. The parser
lane as the requirements budget it (header stages, capture and commit) is
16,248 LUT sites against 5,500; at 64d4640 it was 16,427 (known issue 4 of
the README).

The lane was placed and routed out of context at 4b7f85e with the commands
of record *Out-of-context run: parser lane*, section 1, with
npb_lane_skid.sv in the file list, at 73 MHz on seed 1:

| Lane        | COMB   | FF    | RAMW | Fmax (MHz) | Worst path                          |
|-------------|--------|-------|------|------------|-------------------------------------|
| two stages  | 10,236 | 7,473 | 221  | 81.67      | crossbar source slot to write keep  |
| three stages| 11,415 | 8,566 | 298  | 84.29      | crossbar source due flag to write keep |

With three stages, stage 1 both takes an early hand-on and hands on early.
The eleven-stage lane was not run alone.

## 3. Placement of the 60f2cba netlist, before the release

The netlist of 60f2cba was placed by scripts/pnr.sh with both placers,
before commit 4b7f85e chose the static placer. The logs of these runs were
lost with the machine they ran on; the figures below were noted while they
ran.

| Run             | Placement                                   | Estimates after placement (MHz)                  | Routing                         |
|-----------------|---------------------------------------------|--------------------------------------------------|---------------------------------|
| static, seed 1  | "Strict legalising 76701 cells", within ~5 min | clk_core 39.23, usb_clk 58.16, clk_tx 118.93, clk_sdram 84.94 | 71,775 arcs left after 951 s |
| static, seeds 2 to 4 | legalised within ~5 min                | not noted                                        | not reached when noted          |
| heap, seed 1    | placed                                      | clk_core 53.40, usb_clk 53.52, clk_tx 88.95      | 297,790 arcs left, about 243 s per 1,000 arcs |
| heap, seed 2    | placed                                      | clk_core 55.66, usb_clk 52.92, clk_tx 90.67      | 125,335 arcs left after 1,157 s |

The static placer, which at 66,711 flops did not finish its strict
legalisation in the time given (run K), legalised 76,701 cells on every seed at 55,271 flops with the
same LUT count, which points to the flops and their control sets as what
held it (record *release-7*, section 5). Its placement of seed 1 routed far
faster than the heap placer's, as a static placement did against the heap
placements of run A (record *release-3*, section 4), so commit 4b7f85e made
it pnr.sh's default again.

## 4. Run M, `make release` at 4b7f85e

`make release` at 4b7f85e from a clean clone with an empty HOME started at
11:49:02.

Synthesis gave the netlist of section 1 (MD5 ed2af7ff, synthesis log and
cell list in the run folder). Every simulation and model job passed:

| Job                         | Result                                                          |
|-----------------------------|-----------------------------------------------------------------|
| coverage                    | 95.7% (2,607 of 2,724 lines, both sides merged); commit, r4 to r9, resets, smoke and rate passed on both sides |
| netlist smoke               | 761 passed, 0 failed (synthesis 312 s, build and run 807 s)     |
| Icarus smoke, asic and fpga | 761 passed, 0 failed each                                       |
| random initial values       | 761 passed, 0 failed on each side (seeds 3 and 4)               |
| model runs                  | 0.313 and 0.512 unique frames dropped per million; shares 0 misses |
| rate runs                   | 8 passed, 0 failed; rate64 1.4881 Mpps on every port and 4.4645 Mpps a lane, rate_trace, rate_mixed and rate_deep passed on both sides |

Every seed entered "Strict legalising 76701 cells" and left it with the
annealing refinement following (seed 1: HPWL 688,172 after legalising, SA
placement 420 s). The estimates after placement on seed 1 were clk_core
39.23, usb_clk 58.16, clk_tx 118.93 and clk_sdram 84.94 MHz, all below
target; seed 1 routed 32 to 59% above them, as record
*release-4*, section 2, found 20 to 40% on earlier runs. Router1 started
with 320,397 arcs.

| Seed | nextpnr (s) | clk_core | clk_tx | clk_tx90 | clk_sdram | usb_clk | receive clocks   | Verdict |
|------|-------------|----------|--------|----------|-----------|---------|------------------|---------|
| 1    | 3,632       | 57.67    | 160.18 | 356.63   | 135.23    | 76.51   | 140.29 to 163.53 | met     |
| 2    | 14,400, limit | n/a    | n/a    | n/a      | n/a       | n/a     | n/a              | not met |
| 3    | 3,898       | 61.80    | 165.95 | 356.63   | 137.14    | 78.86   | 140.85 to 171.56 | met     |
| 4    | 5,421       | 57.22    | 165.04 | 356.63   | 132.22    | 81.35   | 144.47 to 172.27 | met     |

Targets (specification section 2): clk_core 55 MHz, clk_tx, clk_tx90,
clk_sdram and the receive clocks 125 MHz, usb_clk 60 MHz. On each met seed:

* hold (scripts/check_hold.py, no clock skew): worst same-clock slack 0.299
  ns on seed 1 (rgmii_rxc[2]), 0.190 ns on seed 3 (rgmii_rxc[2]) and 0.228
  ns on seed 4; clk_tx to clk_tx90 2.610 ns on seed 1.
* crossings (scripts/check_crossings.py): Gray skew at most 2.84, 2.82 and
  3.39 ns on seeds 1, 3 and 4 against 8.00 ns (the timestamp into a receive
  domain); TXC pattern 1.65, 1.70 and 2.03 ns against 5.00 ns.
* interface budgets (scripts/io_budget.py): 0 negative margins. Least
  margins on seed 1: RGMII receive setup 0.186 ns and hold 0.194 ns, RGMII
  transmit 0.257 ns at 1000 Mb/s, SDRAM command and write data setup 0.786
  ns, SDRAM read capture setup 0.183 ns at CL 3, SDRAM write data drive
  5.112 ns (6.567 and 5.745 on seeds 3 and 4), USB inputs hold 0.348 ns.

```
setup clk_core          57.67 MHz  target   55.00  PASS
setup usb_clk           76.51 MHz  target   60.00  PASS
hold  check_hold: PASS
xing  check_crossings: PASS
io    io_budget: PASS, 0 negative margins
pnr_summary: met
seed_verdict: pnr-seed1 met
```

The worst clk_core path is the same on seeds 1, 3 and 4: port 7's
receive-presence hold flop, the port's link_up LUT, which also drives the
led[7] pad, the host's live-port mask and a bit of its control register,
with 15.63, 14.47 and 15.77 ns of routing in 17.34, 16.18 and 17.48 ns.
The LUT sat at (102,84), (113,67) and (107,77), the hold flop at (15,23),
(15,37) and (29,17), and the host around (20,26).

```
Info:    routing  7.15  7.61 Net u_core.g_port[7].u_port.hold (15,23) -> (102,84)
Info:    routing  7.11  14.93 Net led[7]$TRELLIS_IO_OUT (102,84) -> (20,27)
Info: 1.71 ns logic, 15.63 ns routing
```

The layout was taken as it stands; a registered LED output would free
link_up from the pad (README, known issue 12). The placement of seed 1 is
runs/release-8-placement.png.

Seed 2 reached pnr.sh's four-hour limit in router1 (nextpnr exit 124),
with 684 arcs left at its last router report (13,623 s); it had been
within about 1,000 arcs of the end since about 4,800 s, clearing 1,000 iterations in 160 to 640 s at the end. No
routed SDF or report was written, so its hold, crossing and interface budget
checks failed for want of their inputs, and scripts/seed_verdict.py refused
it: "pnr-seed2 not met: pnr.sh exit 1, nextpnr exit 124, summary says
'pnr_summary: not met'". Its estimates after placement were clk_core 37.35,
clk_sdram 89.81 and usb_clk 58.89 MHz.

```
Info:     917000 |   269612     641363 |  489   511 |       684|     292.28   13623.48|
pnr: nextpnr exit 124 after 14400 s
seeds met: 3 of 4
release: 245 minutes
release: 10 passed, 0 failed
```

The release met its criterion, the committed seed and one other.
