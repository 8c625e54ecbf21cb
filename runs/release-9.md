# release-9: next fields counted from the header end, and close outer levels

## 1. The faults and the change

Two faults survived the mends of design review rows R51 and R54 at commit
326b35e (RTL of 4b7f85e).

A next field counted from the header end can lie in an earlier beat than its
header's length byte, up to six beats before it (a field 65 bytes before the
header start against a length byte 31 bytes after it). The stage needs the
length to place such a field, and by the time the length byte's beat reached
tap 4 the field's beat had gone, so the field was never compared and the
default code was taken at the frame end. A 40-byte header at byte 11 with
its length at byte 20 and its field 36 bytes from its end walked 4 headers,
truncated, instead of 2. Commit d87b771 gives every stage a copy of the
frame's last sixteen beats in distributed RAM, written by beat index at tap 0
with the previous beat's last byte, and reads the next field's beat from it
at tap 3. A field counted from the end that lies in an earlier beat than the
beat in hand, or before the frame, is compared with the length byte's beat,
and bytes before the frame read as zero.

The crossbar lost the outer level of a too-deep or truncated frame in two
ways. Each capture unit queued two arms and dropped both when the later
level's arm fell due with or before the outer one, and a beat carried one
network mark, so of two network headers starting in one beat only the later
reached the crossbar. Commit d87b771 marks the frame's first network header
with an outer mark of its own, and gives the address and protocol units an
outer slot and a latest slot, where a newer level's arm replaces an older
one not yet written. When both fall due in one cycle the outer field takes
the funnel and the latest one is written a cycle later from the same two
beats, which the funnel's window registers hold (flops with an enable). The
port units keep the latest level alone, because the outer level of a frame
with two levels leads on and has zero ports. The crossbar result comes one
cycle later, 145 cycles from admission to lookup.

## 2. Tests

The lane unit testbench has two new groups, written from the specification
and the data formats apart from the RTL change. Both fail on 326b35e and
pass on d87b771, with the same counts on both wrapper sides in Verilator and
Icarus.

| Group                                                                      | 326b35e            | d87b771          |
|----------------------------------------------------------------------------|--------------------|------------------|
| next field counted from the end, in an earlier beat than the length byte  | 5,179 passed, 371 failed | 5,550 passed, 0 failed |
| outer level with a later level close behind                                | 3,775 passed, 209 failed | 3,984 passed, 0 failed |
| whole lane testbench                                                       | 22,605 passed, 580 failed | 23,185 passed, 0 failed |

The first group runs the listed frame, the second header at every byte from
1 to 40, a 14-byte flag-any header at 40 starts (30 with the field in an
earlier beat) and 512 random layouts (359 with the field in an earlier beat,
359 with it before the header start, 239 before the frame). The second runs
inputs A (20-byte levels, both directions, hash 4884f3be), B (8-byte levels,
c70f1c53) and C (a truncated 69-byte frame, 47c828ca both ways) and 428
random frames (364 with two network headers in one beat, 268 with a later
field ending less than 16 bytes after the outer one, 49 reversed pairs). On
326b35e, A gave 92c407dd and d3090e07, B aa8b7958 and C 8f46ddc4 and
326a0dd0.

The new top-level case walk (generator profile walk) failed 23 of its 49
npb_check records on 326b35e on both sides in Verilator and passes all 49 on
d87b771. The reference model gave every expected value above and was not
changed. The stage equivalence proof's reference was given the same beat
copy, early compare and marks, and passed in 121 s; a reference without the
early compare failed at step 7 (formal/proofs/README.md, section 5).

## 3. Size and timing of the units

`make units` at d87b771 gives 16,224 to 16,231 LUT sites for the eleven
header stages of a lane, against 13,386 to 13,417 at 4b7f85e, and 4,062 for
the crossbar against 3,880. A stage after the first now holds 114 DPR16X4
cells: 35 for its descriptor copy, 45 for its input delay and 34 for the
beat copy. The whole design is 74,217 LUT sites and 56,295 flops with the
hierarchy kept. Specification section 7.2 gives the lane table.

A first crossbar form selected the deferred field's window through a
multiplexer in front of the funnel and took 4,670 LUT sites a lane; holding
the funnel's own window registers for that cycle took 4,062.

The units were placed and routed out of context at 73 MHz on seed 1 with
the commands of record *Out-of-context run: parser lane*, section 1:

| Unit                               | COMB   | FF    | RAMW | Fmax (MHz) | 4b7f85e (MHz) |
|------------------------------------|--------|-------|------|------------|---------------|
| one stage, LEAD 5, early hand-on   | 1,529  | 1,011 | 114  | 122.73     | not run       |
| crossbar                           | 4,205  | 2,619 | 31   | 84.96      | not run       |
| lane, two stages                   | 10,930 | 8,211 | 304  | 90.94      | 81.67         |
| lane, three stages                 | 12,444 | 9,207 | 418  | 89.57      | 84.29         |

The lane's worst path moved from the crossbar to the key unit. The stage
run was made before the crossbar's window change, which does not touch the
stage.

## 4. Place and route

The netlist of d87b771 packs to 75,558 of 83,640 COMB cells (90%), 54,971
flops, 2,680 RAMW and 121 of 208 block RAMs; nextpnr counts 71,880 LUT4
(85%) before packing, the write ports' LUTs included. At 4b7f85e it was
69,381 COMB (82%) and 1,848 RAMW. The static placer's strict legalisation
took all 75,721 cells on every seed.

Run N0 placed the same logic from the working tree at 19:17, before a
change of the capture unit's functions that only Icarus needed, on seeds 1
to 4 with scripts/pnr.sh; its post-placement estimates equal run N's on
every seed (clk_core 43.87, 49.24, 41.30 and 50.98 MHz). Seeds 3 and 4 were
stopped by hand after 31 minutes to free cores for run N. Seeds 1 and 2
reached the four-hour limit in router1, with 800 and 13,638 arcs left at
their last reports (13,220 and 13,371 s of routing). Seed 1 had been within
2,500 arcs of the end from 11,100 s on, and cleared about a hundred arcs a
minute at the end, as seed 2 of run M did at 82% fill.

```
Info:    1446000 |   488399     951256 |  430   568 |       800|      91.57   13219.96|
pnr: nextpnr exit 124 after 14400 s
```

## 5. Run N

`make release` at d87b771 from a clean clone with an empty HOME ran from
19:47 for 247 minutes and ended "release: 8 passed, 2 failed" (committed
seed, no other seed met). Every simulation and model job passed:

| Job                                   | Result                                                        |
|---------------------------------------|---------------------------------------------------------------|
| coverage, every case, both sides      | 96.1% (2,649 of 2,756 lines); walk 102 passed, 0 failed a side |
| netlist smoke                         | 761 passed, 0 failed                                          |
| Icarus smoke, both sides              | 761 passed, 0 failed                                          |
| random initial values, both sides     | 761 passed, 0 failed                                          |
| model runs                            | shares 0 misses; unique drops 0.313 and 0.512 per million     |
| rate runs                             | 8 passed; 1.4881 Mpps every port, 4.4645 Mpps a lane          |

No seed finished routing. Each reached the four-hour limit in router1, so
no clock, hold, crossing or interface budget was measured after routing,
and the seed verdict refused all four. The post-placement estimates of
clk_core were 43.87, 49.24, 41.30 and 50.98 MHz.

| Seed | Arcs left at the last report | Routing time (s) |
|------|------------------------------|------------------|
| 1    | 850                          | 13,072           |
| 2    | 13,218                       | 13,214           |
| 3    | 20,614                       | 13,072           |
| 4    | 20,265                       | 12,960           |

```
seed_verdict: pnr-seed4 not met: pnr.sh exit 1, nextpnr exit 124, summary says 'pnr_summary: not met'
seeds met: 0 of 4
release: 8 passed, 2 failed
```

The cause is the fill. The beat copies add 748 distributed RAMs, and the
design went from 82% to 90% of the LUT sites, with the write ports'
positions about 97%. The router's last arcs are the congested ones, as in
seed 2 of run M. The fix that the figures support is to give LUTs back:
the 128 data bits of every later stage's input delay can go to four block
RAMs a stage, 80 of the 87 free, which returns 640 distributed RAMs. The
lane RAM regions hold 15 block RAM sites each, so that needs new regions
for the stages that no other block RAM region overlaps (record
placer-stall). It was not built in this run's time.
