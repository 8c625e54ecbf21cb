# units: per-unit utilization of the whole design

## 1. Run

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

## 2. Units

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

## 3. Reading

The parser lane (ten header stages with the capture and commit logic) is
2.3 times its budget, and it is the only unit far over. A stage takes about
1,015 LUT sites against the 550 derived in the specification, section 7.2:
byte selection from a 128-bit beat costs about 13 LUT4 a bit without wide
LUTs, and the parse part of each stage holds 35 DPR16X4 cells. Two
implementations of the stage have been measured (runs/ooc-lane.md,
runs/ooc-stage-2.md). Every other unit is within its budget or, for the
host, 72 LUT sites over it. The counts are estimates and were neither padded
nor cut to match.
