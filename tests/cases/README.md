tarim-npb Test Cases
====================

1. Cases
--------

Each folder holds one `stimulus.txt` in the syntax of tarim-npb Data Formats,
section 9.1, written by the traffic generator. The profiles are described in
tarim-npb Traffic Generator, section 2. The table below gives each case with
the command that wrote it, run from the repository root after
`make -C model BUILD=<build> gen`.

| Case     | Frames | End (us) | Command                                                              |
|----------|--------|----------|----------------------------------------------------------------------|
| `smoke`  | 376    | 1,110    | `<build>/npb_gen --profile smoke --seed 1 --out tests/cases/smoke`   |
| `r4`     | 152    | 832      | `<build>/npb_gen --profile r4 --seed 1 --out tests/cases/r4`         |
| `r5`     | 32     | 754      | `<build>/npb_gen --profile r5 --seed 1 --out tests/cases/r5`         |
| `r6`     | 92     | 864      | `<build>/npb_gen --profile r6 --seed 1 --out tests/cases/r6`         |
| `r7`     | 34     | 3,322    | `<build>/npb_gen --profile r7 --seed 1 --out tests/cases/r7`         |
| `r8`     | 14     | 765      | `<build>/npb_gen --profile r8 --seed 1 --out tests/cases/r8`         |
| `r9`     | 30     | 1,189    | `<build>/npb_gen --profile r9 --seed 1 --out tests/cases/r9`         |
| `commit` | 80     | 997      | `<build>/npb_gen --profile commit --seed 1 --out tests/cases/commit` |
| `resets` | 280    | 1,273    | `<build>/npb_gen --profile resets --seed 1 --out tests/cases/resets` |
| `walk`   | 29     | 984      | `<build>/npb_gen --profile walk --seed 1 --out tests/cases/walk`     |

The host set-up of every case takes the first 680 us or so, at the
generator's assumed 300 ns a host request, and traffic follows it. The
`rate` profile and longer runs of the others are generated at run time into
the build folder and are not kept here. The rate cases `rate64`,
`rate_trace`, `rate_mixed` and `rate_deep` keep only a `generate` file with
the generator's arguments, and `scripts/run_top.sh` writes their stimulus
into the build folder.

2. Checks
---------

The generator checks each case before writing it (tarim-npb Traffic
Generator, section 4). Every case above also passes `npb_check` against the
trace and transmit files of the ideal core written by `npb_ideal`, which
shows that the case is consistent with the checker. It does not show that
the RTL passes it.

3. Lane Unit Cases
------------------

`lane/lane_cases.hex` is read by the lane unit testbench. It holds the
default protocol table and frames with the reference model's header count,
too-deep and truncated flags and hash: sixteen nested IPv4 headers in both
directions, with and without a VLAN tag, a 60-byte IPv4-in-IPv4 frame cut in
its UDP header with bytes 32 and 33 varied, and a walk whose next fields lie
beyond their headers' ends. The file is written by `lane/lane_cases.cpp`,
run from the repository root after `make -C model BUILD=<build>`:

```
g++ -std=c++17 -O2 -Imodel/include -DNPB_STAGES=11 tests/cases/lane/lane_cases.cpp \
    <build>/libnpbmodel.a -o <build>/lane_cases
<build>/lane_cases > tests/cases/lane/lane_cases.hex
```

The testbench also checks its own frame model against every record, so a
change of either model shows as a failure.
