# units: per-unit utilization of the whole design

## 1. Run

The whole design was synthesized with its hierarchy kept by `make units`
(flow/synth_units.tcl, `synth_ecp5 -nowidelut -noflatten`) on commit a868a8e,
whose RTL is that of the release commit 3b2cbfe, and `scripts/report_units.py`
counted the cells of every instance. It took 5.1 minutes.

```
make units BUILD=<build>
```

The flat synthesis of the same sources (`make release` at commit 3b2cbfe)
gives 43,208 LUT4, 4,634 CCU2C, 854 DPR16X4, 121 DP16KD and 61,308 flops.
The hierarchical run keeps every module boundary, so no logic is shared or
removed across units, and it gives 2,007 more LUT4 and 1,177 more flops. The
table below is therefore an upper bound for each unit. The README quotes LUT
sites (LUT4, plus two for a CCU2C and six for a DPR16X4), which is how
nextpnr fills TRELLIS_COMB sites, and it quotes the packed figure of the
routed run for the whole design.

## 2. Units

The table below is the output of `scripts/report_units.py`.

| Unit                         |   LUT4 | CCU2C | DPR16X4 | DP16KD |     FF | LUT sites |
|------------------------------|--------|-------|---------|--------|--------|-----------|
| port 0                       |  1,582 |   190 |       0 |      8 |  1,613 |     1,962 |
| port 1                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 2                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 3                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 4                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 5                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 6                       |  1,588 |   190 |       0 |      8 |  1,613 |     1,968 |
| port 7                       |  1,587 |   190 |       0 |      8 |  1,613 |     1,967 |
| lane 0 header stages         |  6,714 |   660 |     350 |      0 | 16,290 |    10,134 |
| lane 1 header stages         |  6,710 |   660 |     350 |      0 | 16,290 |    10,130 |
| lane 0 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 1 crossbar              |  2,949 |   184 |      19 |      0 |  1,458 |     3,431 |
| lane 0 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 1 key and hash          |  1,027 |    72 |       0 |      0 |    676 |     1,171 |
| lane 0 capture and commit    |  1,939 |    71 |      45 |      5 |  2,656 |     2,351 |
| lane 1 capture and commit    |  1,942 |    71 |      45 |      5 |  2,656 |     2,354 |
| digest table                 |  2,415 |   338 |      45 |     32 |  1,583 |     3,361 |
| selector                     |    315 |     6 |       0 |      3 |    630 |       327 |
| egress                       |  1,710 |   111 |       0 |      2 |  1,658 |     1,932 |
| host statistics              |    911 |   465 |       0 |      2 |  1,236 |     1,841 |
| host register bus            |    771 |    61 |       0 |      0 |    611 |       893 |
| USB bridge                   |    240 |    48 |       0 |      2 |    316 |       336 |
| SDRAM controller             |    434 |    83 |       0 |      0 |    608 |       600 |
| trace capture                |    411 |    34 |       0 |      6 |    511 |       479 |
| timestamp                    |     32 |    32 |       0 |      0 |     96 |        96 |
| top level                    |     22 |     0 |       0 |      0 |    172 |        22 |
| whole design                 | 45,215 | 4,672 |     873 |    121 | 62,485 |    59,797 |

Header stages: 20, 1,013 to 1,017 LUT sites each.

| Specification unit, one instance                     | Budget | LUT sites |   BRAM | Budget |
|------------------------------------------------------|--------|-----------|--------|--------|
| RGMII MAC and speed bridge, frame FIFOs, counters    |  2,000 |     1,967 |      8 |     10 |
| Descriptor-driven tunnel parser lane                 |  5,500 |    12,484 |      5 |      6 |
| Variable-offset field extraction crossbar            |  4,000 |     3,431 |      0 |      0 |
| Symmetric flow key and hash                          |  1,500 |     1,171 |      0 |      0 |
| Weighted, health-checked tool-port selector          |  2,000 |       327 |      3 |      4 |
| Digest table, eight banks, 16K entries               |  5,000 |     3,361 |     32 |     32 |
| Host register bus over a USB FIFO bridge, statistics |  3,000 |     3,070 |      4 |      4 |
| Trace capture and 32-bit SDR SDRAM controller        |  4,500 |     1,079 |      6 |      8 |

## 3. Reading

The parser lane (ten header stages with the capture and commit logic) is
2.3 times its budget, and it is the only unit far over. A stage takes about
1,015 LUT sites against the 550 derived in the specification, section 7.2:
byte selection from a 128-bit beat costs about 13 LUT4 a bit without wide
LUTs, and the parse part of each stage holds 35 DPR16X4 cells. Two
implementations of the stage have been measured (runs/ooc-lane.md,
runs/ooc-stage-2.md). Every other unit is within its budget or, for the
host, 70 LUT sites over it. The counts are estimates and were neither padded
nor cut to match.
