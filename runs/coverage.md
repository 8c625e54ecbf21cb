# coverage: RTL line coverage of the top-level testbench

## 1. Run

The top-level testbench was built in Verilator 5.046 with `--coverage-line`
on both wrapper sides, and every committed case (`commit`, `r4` to `r9`,
`smoke`) and the generated `rate` case were run on each side. The eighteen
coverage files were merged with `verilator_coverage --write-info`, and only
the files under `rtl/` were counted. Testbench and model files are left out.
A line is covered when any coverage point on it was hit in any run, and the
two sides are merged into one figure because each wrapper file is compiled on
its own side only. The figure for each side alone is given as well.

The run was made on a clean export of commit `ae2b212` with the working
copies of `scripts/coverage.sh` and `scripts/run_top.sh` added, because other
RTL files were being edited in the working tree at the time. The command was
the following, from the root of that export.

```
JOBS=1 scripts/coverage.sh BUILD
```

All eighteen runs passed their testbench checks and `npb_check` (for example
`top smoke fpga verilator: 589 passed, 0 failed`). The script took 7 min 54 s
with one build job and exited with status 0.

## 2. Results

The totals are given below. The release target is 90% of the lines.

| Scope                       | Lines hit | Lines | Coverage |
|-----------------------------|-----------|-------|----------|
| asic side                   | 2,196     | 2,311 | 95.0%    |
| fpga side                   | 2,192     | 2,307 | 95.0%    |
| both sides, merged          | 2,206     | 2,321 | 95.0%    |

The ten files with the lowest coverage are listed below. Every other file
under `rtl/` that has coverage points is at 99% or above, and 24 of them are
at 100%.

| File                           | Lines hit | Lines | Coverage |
|--------------------------------|-----------|-------|----------|
| `rtl/lane/npb_lane_key.sv`     | 42        | 57    | 73.7%    |
| `rtl/host/npb_host.sv`         | 256       | 300   | 85.3%    |
| `rtl/host/npb_host_stats.sv`   | 69        | 79    | 87.3%    |
| `rtl/egress/npb_cmd_fifo.sv`   | 28        | 31    | 90.3%    |
| `rtl/host/npb_usb_bridge.sv`   | 59        | 65    | 90.8%    |
| `rtl/port/npb_port.sv`         | 62        | 67    | 92.5%    |
| `rtl/select/npb_selector.sv`   | 76        | 80    | 95.0%    |
| `rtl/lane/npb_lane.sv`         | 229       | 241   | 95.0%    |
| `rtl/trace/npb_trace_sdram.sv` | 202       | 212   | 95.3%    |
| `rtl/lane/npb_lane_stage.sv`   | 162       | 166   | 97.6%    |

## 3. Lines not covered

The uncovered lines of each of the ten files fall into three groups: code
that runs only at elaboration, error and recovery paths that no case drives,
and functions that the traffic does not use. They are listed below by file.

| File                 | Lines not covered                                                                                  | Reason                                                        |
|----------------------|----------------------------------------------------------------------------------------------------|---------------------------------------------------------------|
| `npb_lane_key.sv`    | `crc_serial` and `crc_mask` (54 to 71)                                                             | constant functions that build the CRC matrix at elaboration, never called at run time |
| `npb_host.sv`        | unknown opcode (392 to 396), writes of DOMAIN_RESET, TRACE_BASE and TRACE_LIMIT, unmapped address in a read scan (482 to 489), descriptor and bucket read-back (526 to 538, 565 to 573), TRACE_READ_DATA while the SDRAM domain is in reset, `default` arms | no case sends a bad opcode, an unmapped read, a domain reset or a table read-back |
| `npb_host_stats.sv`  | `counter_bits` (40 to 49)                                                                          | constant function that sizes the counters at elaboration      |
| `npb_cmd_fifo.sv`    | a RAM word arriving in the cycle of a pop with two entries held (86 to 88)                         | the command FIFO of a tool port never backs up that far in these cases |
| `npb_usb_bridge.sv`  | transmit abort while the bridge domain is in reset (205 to 208), `default` arm                     | no reset of the USB domain during a response                  |
| `npb_port.sv`        | abort of a half-read frame on hold or on receive reset (259 to 263)                                | no receive domain reset and no link loss during a frame read  |
| `npb_selector.sv`    | bucket table read-back (104 to 108)                                                                | no case reads the bucket table                                |
| `npb_lane.sv`        | aggregator recovery on a stray word, an early or aborted frame (193 to 235), descriptor read-back (544 to 548), `default` arm | error paths that need a cut frame from the port; no read-back |
| `npb_trace_sdram.sv` | discard of the first record (361), write index reaching the limit in single or ring mode (416 to 421), precharge wait (449), `default` arm | no case fills the programmed trace area                       |
| `npb_lane_stage.sv`  | FLAG_ANY length rule (254), a chain already decided that ends in the same stage (360 to 362)       | no descriptor in the cases uses FLAG_ANY; the second is not produced by the cases and was not analysed further |

The `default` arms of the state machines are unreachable from legal states.
Most of the rest are error paths of domain resets and link loss, which the
committed cases do not contain. A case with domain resets was being added in
the working tree at the time of the run and is not part of this figure. The
table read-back paths of the host need a case that reads the descriptor and
bucket tables back.

## 4. Notes on the measure

Verilator derives its line points from statements and branches. An `if`
without an `else` gets a point for the branch not taken, and when that branch
is never taken the lines it is attributed to are reported as missed. For
example, lines 392 to 396 of `npb_host.sv` are reported through the untaken
`else` of the opcode check. Constant functions are counted as lines although
they are evaluated only at elaboration, which lowers `npb_lane_key.sv` and
`npb_host_stats.sv` without any missing traffic. The functions of
`npb_crc_pkg.sv` and `npb_lane_pkg.sv` have no coverage points, and neither
does `rtl/wrap/fpga/npb_clock_gate.sv`, so they are not in the tables.

## 5. Checks of the script

The script was seen to fail on bad input. With the limit raised to 96% on the
same data it printed `coverage: total 95.0% is below 96%` and exited with
status 1. With no coverage data it stopped with `coverage: no coverage data`
and status 1. A run that fails its checks or writes no coverage file also
makes the script exit with status 1, but that path was not exercised.

Branch and toggle coverage were not measured, and Icarus runs are not part of
the figure.
