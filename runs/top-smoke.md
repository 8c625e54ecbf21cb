# top-smoke: first runs of the top-level testbench

## 1. Runs

The whole design was simulated from `npb_top` with the behavioural ECP5
cells, eight PHY models with drifting receive clocks, the USB host model and
two x16 SDRAM models, and the outputs were checked with `npb_check`. Each
case was run with the command below, on both wrapper sides in Verilator and
for `smoke` also in Icarus.

```
scripts/run_top.sh --build BUILD/top --side asic|fpga --simulator verilator|icarus --case NAME
```

A Verilator run of `smoke` takes about 30 s to build on three cores and 10 s
to simulate 1.09 ms, and 68 s from an empty build folder with the model tools.
The Icarus run simulates the same case in about 7 minutes.

## 2. Faults found at integration

The first runs failed for the reasons below. Each was fixed at the top level,
in the core or in the simulation models, as stated.

| Failing case                                                     | Cause                                                                                   | Fix                                                                    |
|------------------------------------------------------------------|-----------------------------------------------------------------------------------------|------------------------------------------------------------------------|
| Every record too deep with 10 headers and hash 24d17f64          | descriptor writes reached the lanes while they cleared their tables after reset, and the host holds shadow writes only during its own commit | the bridge leaves reset 256 core cycles after the core |
| Bridge took each request byte twice                              | I/O input registers on RXF# and data put the bridge one cycle behind the chip           | bridge inputs taken straight from the pins                             |
| SDRAM model saw LOAD MODE REGISTER before the power-up wait      | SDRAM output registers had no reset                                                     | registers reset to a deselected NOP with CKE low                       |
| Packing failed on `sdram_dqm` with `syn_useioff`                 | the four DQM flops carry one value and were merged into one flop                        | one kept process per pin, output enables left in the fabric            |
| Icarus stopped at elaboration                                    | a string parameter in a generate loop, a genvar in a port expression, `ref` task ports  | literal delay mode, a local assign per lane, one process per PLL output |
| `npb_check` failed to link in one of two parallel runs           | both runs built the model tools in one build folder at once                             | the model build is taken under a lock                                  |
| Icarus reported unknown TX outputs that were known               | `$isunknown` of a concatenation assigned to a bit select                                | reduction XOR compared with X                                           |

## 3. Results

The first round of runs, before the parser lane followed the reference
model's latest key rules, is given below with its misses.

| Case     | Testbench | npb_check | Misses                                                                  |
|----------|-----------|-----------|-------------------------------------------------------------------------|
| `smoke`  | 46 / 0    | 534 / 15  | key of too-deep frames behind UDP tunnels, key of a truncated header   |
| `r4`     | 42 / 0    | 288 / 16  | key of too-deep frames behind VXLAN                                     |

```
MISS record record=34 frame_line=2241 hash=4b25d28f/340b3fb4
MISS record record=290 frame_line=2777 hash=eb5d1979/24d17f64 tool_port=6/3
```

The reference model keys a UDP header that leads to a further header with
zero ports, and gives a truncated header no key fields. Once the lane took
the same rules, every case passed. The table below gives the summary lines of
the last runs, as passed / failed.

| Case     | Testbench | npb_check | Runs                                   |
|----------|-----------|-----------|----------------------------------------|
| `smoke`  | 46 / 0    | 543 / 0   | both sides, Verilator and Icarus       |
| `r4`     | 42 / 0    | 304 / 0   | both sides, Verilator                  |
| `r5`     | 42 / 0    | 48 / 0    | both sides, Verilator                  |
| `r6`     | 42 / 0    | 138 / 0   | both sides, Verilator                  |
| `r7`     | 42 / 0    | 55 / 0    | both sides, Verilator                  |
| `r8`     | 42 / 0    | 20 / 0    | both sides, Verilator                  |
| `r9`     | 43 / 0    | 53 / 0    | both sides, Verilator                  |
| `commit` | 45 / 0    | 126 / 0   | both sides, Verilator                  |
| `rate`   | 42 / 0    | 1192 / 0  | both sides, Verilator, generated       |

After the packing fix, `make pack` passes with 43,823 LUT4 and 52,583 flops
after synthesis, 61,487 TRELLIS_COMB after packing, 121 DP16KD and 854
DPR16X4.

## 4. Not checked

The smoke case holds no domain reset, so the `D` event was tried only on a
copy of the case kept outside the repository, with a receive and a transmit
reset added. The testbench checks passed there. `npb_check` reported one
record with the error flag for a frame that ended just before the receive
reset and was cut while the lane read it, which its allowance does not cover.
Twelve frames forwarded to port 2 in `smoke` are dropped at the full TX FIFO
and counted, because the case offers that port more than its line rate. The
number depends on the lane timing and was six in the first round.

## Random initial values

Smoke failed with Verilator's random initial flop values
(`--seed N` of scripts/run_top.sh, which passes `+verilator+rand+reset+2`).
No RTL flop that matters lacked its reset; the cause was two simulation
models of the top level's cells, DELAYG, whose output kept its power-up value
until the pin first changed, and ODDRX1F, whose registers could show an SDRAM
clock edge at time 0. Both models now start from defined values. At commit
999ccbe smoke passed with seeds 1, 2, 3 and 4 on both wrapper sides:

```
top smoke asic verilator seed 1: 590 passed, 0 failed
top smoke fpga verilator seed 4: 590 passed, 0 failed
```

The Icarus runs of smoke are four-state, and the testbench checks there that
no control output of npb_top is unknown after reset; they passed on both
sides at the same time.
