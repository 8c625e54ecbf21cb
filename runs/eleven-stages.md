# eleven-stages: simulation and model runs at eleven header stages

## 1. Change

Commit 2c75787 gives each parser lane an eleventh header stage. STAGES in
the design package is 11, and the reference model, generator and checker
read it when they are built, so the model no longer holds a count of its
own. The host's build register takes the core's stage count, and each
top-level case reads it and checks it against the model. The deep-frame
tests sit at exactly STAGES and STAGES + 1 headers, and the smoke set
carries flows of 11 and 12 headers through VLAN, GRE, VXLAN and GTP-U, a
header cut at the eleventh stage and a VXLAN-GPE rewrite that is first met
at the eleventh header. The new rate case rate_deep sends 128-byte frames
of eleven headers at line rate on all eight ports. The same commit
registers the selected port's tool flag in the lane (known issue 12 of
the README).

## 2. Runs

The simulation and model jobs of `scripts/release.sh` (its jobs_list, three
at a time) were run on a clean export of 2c75787 (`git archive`) into an
empty build folder, without synthesis for place and route and without the
four seeds. HOME was not emptied. Four place-and-route runs of the same RTL
and other work shared the machine.

| Job                     | Result                                   | Time (s) |
|-------------------------|------------------------------------------|----------|
| coverage                | every committed case and rate, both sides, 0 failed; line coverage 95.9% | 485 |
| netlist-smoke           | 759 passed, 0 failed                     | 1,707    |
| icarus-smoke-asic       | 759 passed, 0 failed                     | 620      |
| icarus-smoke-fpga       | 759 passed, 0 failed                     | 633      |
| random-init-fpga (seed 3) | 759 passed, 0 failed                   | 82       |
| random-init-asic (seed 4) | 759 passed, 0 failed                   | 56       |
| model-runs              | share within 0.146 points, 0.185 with a port failed, no other flow moved; 0.313 unique frames dropped per million | 53 |
| rate-runs               | 8 passed, 0 failed (four cases, both sides) | 1,432 |

The top-level cases under coverage, on each side:

| Case   | Passed | Case   | Passed |
|--------|--------|--------|--------|
| commit | 182    | r8     | 73     |
| r4     | 357    | r9     | 107    |
| r5     | 101    | resets | 594    |
| r6     | 191    | smoke  | 759    |
| r7     | 108    | rate   | 1,245  |

Every case read `BUILD 0000002b, 11 header stages, 2 lanes`. The rate
cases, fpga side (the asic side gave the same figures):

| Case       | Per port (Mpps) | Per lane          | Trace                              | Read back     | Counters       |
|------------|-----------------|-------------------|------------------------------------|---------------|----------------|
| rate64     | 1.4881          | 4.4645 Mpps       | 8.9291 Mpps, 89,286 written        | 901, 0 differ | 144, 0 wrong   |
| rate_trace | 1.4881          | 5.9534 Mpps       | 11.9072 Mpps, 1.524 Gb/s, 35,720 written | 901, 0 differ | 144, 0 wrong |
| rate_mixed | line rate for each frame | 2.92 Gb/s | 3,254 written                      | 932, 0 differ | 144, 0 wrong   |
| rate_deep  | 0.8224          | 2.4673 Mpps, 2.527 Gb/s | 4.9348 Mpps, 49,344 written  | 901, 0 differ | 144, 0 wrong   |

```
rate_check: port 0: 14881 frames, line rate 1.4881 Mpps, offered 1.4881 (+0.00%), records 1.4881 (+0.00%)
rate_check: 8 ports, 0 figures off line rate
tb_top: rate trace: 49344 records in 9999.1 us, 4.9348 Mpps, 0.632 Gb/s into the trace FIFO, 49344 written to SDRAM
top rate_deep asic verilator: 66424 passed, 0 failed
rate_runs: 8 passed, 0 failed
```

The model runs and the line coverage give the same figures as record
*release-4* at ten stages.

## 3. Checks seen to fail

Each new check was run once on a bad input in a copy of the tree.

| Bad input | Result |
|---|---|
| model tests built with the stage count at 10, frames built for 11 | 17 model-test and 3 self-check failures |
| too-deep rule moved one header early or late | 27 and 14 model-test failures |
| npb_check given --stages 10 or 12 on the smoke trace | 140 and 79 failures |
| testbench told the model has 10 stages | BUILD stage field 11 against 10, one testbench failure |
| testbench run without +stages | fails at 0 ns |
| host testbench expecting 0x2A | 1 failure |
| lane built with the too-deep test one stage early | 14 lane testbench failures (the earlier testbench passed it) |
| one port's record rate 2.7% low in a rate log | rate check fails |

## 4. Third header stage form

Commit ca2f106 replaces the header stage with its third form (record
*Out-of-context run: parser stage, third size attempt*). The same jobs were
run again on a clean export of ca2f106 in the same way, and every one passed
with the figures of section 2: every case 0 failed on both sides, line
coverage 95.9%, 759 passed in each smoke variant, the four rate cases at line
rate on both sides with 144 counters and 0 wrong, share 0.146 points and
0.313 unique frames dropped per million. The netlist smoke run synthesized
43,302 LUT4, 4,310 CCU2C, 924 DPR16X4, 121 DP16KD and 64,994 flops, against
44,091, 4,789, 924, 121 and 64,627 at 2c75787.

| Job | Time (s) | Job | Time (s) |
|---|---|---|---|
| coverage | 549 | random-init-fpga | 137 |
| netlist-smoke | 2,065 | random-init-asic | 102 |
| icarus-smoke-asic | 921 | model-runs | 92 |
| icarus-smoke-fpga | 1,046 | rate-runs | 1,593 |

## 5. Not run

Place and route of the eleven-stage design is in record *release-5*, on the
netlist of 2c75787; the netlist of ca2f106 was not placed. The unit
testbenches and the rest of CI were run through `.ci/run` (README). The
Murphi models were not run again, because the digest table did not change.
