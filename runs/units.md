# units: per-unit utilization of the whole design

## 1. Eleven header stages, commit 2c75787

### 1.1 Run

The RTL of commit 2c75787, with STAGES at 11, was synthesized with its
hierarchy kept by `make units` (flow/synth_units.tcl, `synth_ecp5 -nowidelut
-noflatten`), and `scripts/report_units.py` counted the cells of every
instance. As in section 2.1, every figure is an upper bound for its unit.

```
make units BUILD=<build>
```

The stages and the lane flops were counted by a short script over the same
netlist (`npb_top_units.json`), and the script is not kept in the
repository. It takes every
cell below `u_core.g_lane[i].u_lane` and assigns it to a header stage
(`g_stage[k]`), the crossbar (`u_xbar`), the key unit (`u_key`) or the rest
of the lane, which is the capture and commit logic of the unit table. It
counts the LUT4, CCU2C, DPR16X4 and TRELLIS_FF cells of each stage, and it
sorts every TRELLIS_FF of the lane in three kinds: asynchronous reset
(SRMODE ASYNC), synchronous set or reset (LSR driven by logic) and none (LSR
tied low).

### 1.2 Units

The table below is the output of `scripts/report_units.py`.

| Unit                         |   LUT4 | CCU2C | DPR16X4 | DP16KD |     FF | LUT sites |
|------------------------------|--------|-------|---------|--------|--------|-----------|
| port 0                       |  1,571 |   190 |       0 |      8 |  1,619 |     1,951 |
| port 1                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 2                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 3                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 4                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 5                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 6                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 7                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| lane 0 header stages         |  7,385 |   726 |     385 |      0 | 17,919 |    11,147 |
| lane 1 header stages         |  7,381 |   726 |     385 |      0 | 17,919 |    11,143 |
| lane 0 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 1 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 0 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 1 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 0 capture and commit    |  1,968 |    71 |      45 |      5 |  2,663 |     2,380 |
| lane 1 capture and commit    |  1,962 |    71 |      45 |      5 |  2,663 |     2,374 |
| digest table                 |  2,422 |   338 |      45 |     32 |  1,583 |     3,368 |
| selector                     |    315 |     6 |       0 |      3 |    630 |       327 |
| egress                       |  1,710 |   111 |       0 |      2 |  1,658 |     1,932 |
| host statistics              |    916 |   465 |       0 |      2 |  1,236 |     1,846 |
| host register bus            |    760 |    61 |       0 |      0 |    611 |       882 |
| USB bridge                   |    218 |    60 |       0 |      2 |    316 |       338 |
| SDRAM controller             |    434 |    83 |       0 |      0 |    608 |       600 |
| trace capture                |    393 |    44 |       0 |      6 |    512 |       481 |
| timestamp                    |     32 |    32 |       0 |      0 |     96 |        96 |
| top level                    |     22 |     0 |       0 |      0 |    172 |        22 |
| whole design                 | 46,480 | 4,826 |     943 |    121 | 65,806 |    61,790 |

Header stages: 22, 1,013 to 1,017 LUT sites each.

| Specification unit, one instance                     | Budget | LUT sites |   BRAM | Budget |
|------------------------------------------------------|--------|-----------|--------|--------|
| RGMII MAC and speed bridge, frame FIFOs, counters    |  2,000 |     1,956 |      8 |     10 |
| Descriptor-driven tunnel parser lane                 |  5,500 |    13,522 |      5 |      6 |
| Variable-offset field extraction crossbar            |  4,000 |     3,431 |      0 |      0 |
| Symmetric flow key and hash                          |  1,500 |     1,171 |      0 |      0 |
| Weighted, health-checked tool-port selector          |  2,000 |       327 |      3 |      4 |
| Digest table, eight banks, 16K entries               |  5,000 |     3,368 |     32 |     32 |
| Host register bus over a USB FIFO bridge, statistics |  3,000 |     3,066 |      4 |      4 |
| Trace capture and 32-bit SDR SDRAM controller        |  4,500 |     1,081 |      6 |      8 |

### 1.3 Stages, lanes and flops

All 22 stages have 66 CCU2C, 35 DPR16X4 and 1,629 flops. Stage 0 of lane 0
has 675 LUT4 (1,017 LUT sites) and every other stage 671 (1,013). The parts
of one lane and the whole design are listed below. A range runs from the
smallest instance to the largest, and lane 1 is the smaller lane in each
row.

| Part                                  | LUT sites        |  Flops |
|---------------------------------------|------------------|--------|
| one header stage                      | 1,013 to 1,017   |  1,629 |
| eleven header stages                  | 11,143 to 11,147 | 17,919 |
| capture and commit logic              | 2,374 to 2,380   |  2,663 |
| parser lane, as budgeted              | 13,517 to 13,527 | 20,582 |
| crossbar                              | 3,431            |  1,458 |
| key and hash                          | 1,171            |    676 |
| lane with crossbar and key            | 18,119 to 18,129 | 22,716 |
| whole design                          | 61,790           | 65,806 |

The whole design comes to 73.9% of the device's 83,640 LUT sites and 78.7%
of its 83,640 flops, before any sharing across units.

The flops of one lane are split by reset as below. Both lanes give the same
counts.

| Part of one lane           | Asynchronous reset | Synchronous set or reset |   None |  Total |
|----------------------------|--------------------|--------------------------|--------|--------|
| eleven header stages       |              5,720 |                      176 | 12,023 | 17,919 |
| crossbar                   |                308 |                      296 |    854 |  1,458 |
| key and hash               |                  4 |                        0 |    672 |    676 |
| capture and commit logic   |                391 |                      208 |  2,064 |  2,663 |
| lane                       |              6,423 |                      680 | 15,613 | 22,716 |

The core reset therefore reaches 6,423 flops of a lane, and the other 16,293
do not take it. Of those, 680 take a synchronous set or reset from the
lane's own logic on their LSR pin.

### 1.4 Against ten stages

The eleven-stage run is compared below with the ten-stage run of section 2.

| Figure                                    | e7731d6, ten stages | 2c75787, eleven stages | Change |
|-------------------------------------------|---------------------|------------------------|--------|
| header stages of one lane, LUT sites      |    10,130 to 10,134 |       11,143 to 11,147 | +1,013 |
| header stages of one lane, flops          |              16,290 |                 17,919 | +1,629 |
| capture and commit logic, LUT sites       |               2,376 |         2,374 to 2,380 | -2 to +4 |
| capture and commit logic, flops           |               2,666 |                  2,663 |     -3 |
| parser lane, as budgeted, LUT sites       |              12,508 |                 13,522 | +1,014 |
| host unit, LUT sites                      |               3,072 |                  3,066 |     -6 |
| digest table, LUT sites                   |               3,361 |                  3,368 |     +7 |
| whole design, LUT sites                   |              59,761 |                 61,790 | +2,029 |
| whole design, flops                       |              62,554 |                 65,806 | +3,252 |

Each lane gains one stage of the same size as the other ten, and the stage
itself is unchanged. The capture and commit logic has three flops fewer,
because the lane now registers the tool flag of the port being read in one
flop, where it registered the four flags of its ports. The host register bus
came out 11 LUT4 smaller, the host statistics 5 larger and the digest table
7 larger. The RTL of these three did not change apart from the BUILD value
of the register bus, and the differences were not traced. The parser lane is now 2.5 times its budget of
5,500 LUTs, against 2.3 times at ten stages, and the host is 66 LUT sites
over its 3,000.

No flat synthesis, packing or place and route of the eleven-stage design is
recorded here.

## 2. Ten header stages, commit e7731d6

### 2.1 Run

The whole design was synthesized with its hierarchy kept by `make units`
(flow/synth_units.tcl, `synth_ecp5 -nowidelut -noflatten`) on commit e7731d6,
and `scripts/report_units.py` counted the cells of every instance. Against
the run at commit 1697a46, each lane's capture and commit logic gained 25
LUT4 and 10 flops, because its five slices hold two entries read in turn
(record ooc-lane, section 8). With the hierarchy flattened, as in the
one-stage lane run out of context, the same change saves 257 LUT4, because
the entries' multiplexer merges with the lane's port multiplexer. Port 7
came out 3 LUT4 larger with no change to its RTL. Against
the run at commit 95daff2, the ports lost 32 LUT sites and 19 flops each and
the trace capture 20 LUT sites and 19 flops, because the read pointer kept
one ahead is gone. The USB bridge gained 14 LUT sites, because the write
level of its FIFOs now computes the used count and one more side by side.

```
make units BUILD=<build>
```

The flat synthesis of commit a971433, whose RTL is that of 95daff2 (`make
release`, record *release-3*), gave 43,343 LUT4, 4,677 CCU2C, 854 DPR16X4,
121 DP16KD and 61,528 flops. The hierarchical run of that RTL gave 1,958
more LUT4 and 1,177 more flops, because it keeps every module boundary, so
no logic is shared or removed across units. The
table below is therefore an upper bound for each unit. The README quotes LUT
sites (LUT4, plus two for a CCU2C and six for a DPR16X4), which is how
nextpnr fills TRELLIS_COMB sites, and it quotes the packed figure of the
routed run for the whole design.

### 2.2 Units

The table below is the output of `scripts/report_units.py`.

| Unit                         |   LUT4 | CCU2C | DPR16X4 | DP16KD |     FF | LUT sites |
|------------------------------|--------|-------|---------|--------|--------|-----------|
| port 0                       |  1,571 |   190 |       0 |      8 |  1,619 |     1,951 |
| port 1                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 2                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 3                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 4                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 5                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 6                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| port 7                       |  1,577 |   190 |       0 |      8 |  1,619 |     1,957 |
| lane 0 header stages         |  6,714 |   660 |     350 |      0 | 16,290 |    10,134 |
| lane 1 header stages         |  6,710 |   660 |     350 |      0 | 16,290 |    10,130 |
| lane 0 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 1 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 0 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 1 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 0 capture and commit    |  1,964 |    71 |      45 |      5 |  2,666 |     2,376 |
| lane 1 capture and commit    |  1,964 |    71 |      45 |      5 |  2,666 |     2,376 |
| digest table                 |  2,415 |   338 |      45 |     32 |  1,583 |     3,361 |
| selector                     |    315 |     6 |       0 |      3 |    630 |       327 |
| egress                       |  1,710 |   111 |       0 |      2 |  1,658 |     1,932 |
| host statistics              |    911 |   465 |       0 |      2 |  1,236 |     1,841 |
| host register bus            |    771 |    61 |       0 |      0 |    611 |       893 |
| USB bridge                   |    218 |    60 |       0 |      2 |    316 |       338 |
| SDRAM controller             |    434 |    83 |       0 |      0 |    608 |       600 |
| trace capture                |    393 |    44 |       0 |      6 |    512 |       481 |
| timestamp                    |     32 |    32 |       0 |      0 |     96 |        96 |
| top level                    |     22 |     0 |       0 |      0 |    172 |        22 |
| whole design                 | 45,135 | 4,694 |     873 |    121 | 62,554 |    59,761 |

Header stages: 20, 1,013 to 1,017 LUT sites each.

| Specification unit, one instance                     | Budget | LUT sites |   BRAM | Budget |
|------------------------------------------------------|--------|-----------|--------|--------|
| RGMII MAC and speed bridge, frame FIFOs, counters    |  2,000 |     1,956 |      8 |     10 |
| Descriptor-driven tunnel parser lane                 |  5,500 |    12,508 |      5 |      6 |
| Variable-offset field extraction crossbar            |  4,000 |     3,431 |      0 |      0 |
| Symmetric flow key and hash                          |  1,500 |     1,171 |      0 |      0 |
| Weighted, health-checked tool-port selector          |  2,000 |       327 |      3 |      4 |
| Digest table, eight banks, 16K entries               |  5,000 |     3,361 |     32 |     32 |
| Host register bus over a USB FIFO bridge, statistics |  3,000 |     3,072 |      4 |      4 |
| Trace capture and 32-bit SDR SDRAM controller        |  4,500 |     1,081 |      6 |      8 |

### 2.3 Reading

The parser lane (ten header stages with the capture and commit logic) is
2.3 times its budget, and it is the only unit far over. A stage takes about
1,015 LUT sites against the 550 derived in the specification, section 7.2:
byte selection from a 128-bit beat costs about 13 LUT4 a bit without wide
LUTs, and the parse part of each stage holds 35 DPR16X4 cells. Two
implementations of the stage have been measured (runs/ooc-lane.md,
runs/ooc-stage-2.md). Every other unit is within its budget or, for the
host, 72 LUT sites over it. The counts are estimates and were neither padded
nor cut to match.

## 3. Third header stage form, commit ca2f106

`make units` was run again at commit ca2f106, which replaces the header
stage with its third form (record *Out-of-context run: parser stage, third
size attempt*). Only the header stages changed against section 1, which the specification's tables quote. The table
gives the changed rows and the totals.

| Unit                         |   LUT4 | CCU2C | DPR16X4 | DP16KD |     FF | LUT sites |
|------------------------------|--------|-------|---------|--------|--------|-----------|
| lane 0 header stages         |  7,062 |   484 |     385 |      0 | 18,084 |    10,340 |
| lane 1 header stages         |  7,062 |   484 |     385 |      0 | 18,084 |    10,340 |
| whole design                 | 45,838 | 4,342 |     943 |    121 | 66,136 |    60,180 |

```
Header stages: 22, 940 to 940 LUT sites each.
| Descriptor-driven tunnel parser lane                 |  5,500 |    12,717 |      5 |      6 |
| Host register bus over a USB FIFO bridge, statistics |  3,000 |     3,066 |      4 |      4 |
```

Each stage is 940 LUT sites with the hierarchy kept, against 1,013 to 1,017
at 2c75787, and has 15 more flops (1,644). The parser lane as budgeted is
12,717 LUT sites against 13,522, and the whole design 60,180 against 61,790,
with 66,136 flops against 65,806. The crossbar, key unit, capture and commit
logic and every other unit are unchanged.

## 4. Kept slice output, commit 4625a03

`make units` was run again at commit 4625a03, whose lane keeps its receive
slice output as a net. The hierarchical run keeps the slice apart from the
port multiplexer anyway, so the table changes by a few LUTs in the capture
and commit rows only, which is within the spread of synthesis between
builds (record *Out-of-context run: parser stage, third size attempt*,
section 1).

| Unit                         |   LUT4 | CCU2C | DPR16X4 | DP16KD |     FF | LUT sites |
|------------------------------|--------|-------|---------|--------|--------|-----------|
| lane 0 capture and commit    |  1,964 |    71 |      45 |      5 |  2,663 |     2,376 |
| lane 1 capture and commit    |  1,963 |    71 |      45 |      5 |  2,663 |     2,375 |
| whole design                 | 45,835 | 4,342 |     943 |    121 | 66,136 |    60,177 |

```
Header stages: 22, 940 to 940 LUT sites each.
| Descriptor-driven tunnel parser lane                 |  5,500 |    12,715 |      5 |      6 |
```

The flat synthesis of the release, which place and route uses, has 477
more LUT4 than at ca2f106 (43,779 against 43,302), because there the merge
did take place (record *release-6*).
