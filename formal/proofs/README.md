# RTL Invariant Proofs

## 1. Proofs

The register invariants of four RTL modules are proved with SymbiYosys by
k-induction (smtbmc engine, Yices 2). Each proof reads the real RTL files
with Yosys's read_slang front end and binds a checker module into the
module under proof, so that the checks see its internal registers. A small
harness instantiates the module with its inputs free. All proofs run with
`multiclock on`, in which every clock is an input that may rise or fall in
any step of the global clock, independently of the others. The harness
assumes a reset in the first step only, and later resets are free.

The proofs are listed below. Depth is the length of the base case in steps
of the global clock. The induction closes within two steps on every proof,
because the checks include the invariants that carry it. Times are the wall
time of one run with another proof beside it. Assertions is the count that
reaches the solver, as printed by the script.

| Proof                  | Module                                            | Property                                                                                                                                       | Depth | Assertions | Time  |
|------------------------|---------------------------------------------------|------------------------------------------------------------------------------------------------------------------------------------------------|-------|------------|-------|
| npb_clock_divider_fpga | npb_clock_divider, FPGA side                      | tick equals (count == 0) of a reference count, for any divide in any cycle                                                                     | 8     | 5          | 1.1 s |
| npb_clock_divider_asic | npb_clock_divider, ASIC side, with its clock gate | as above, and div_clk rises at each clk edge where the reference count was zero, and at no other                                               | 8     | 5          | 1.2 s |
| npb_async_fifo         | npb_async_fifo, DEPTH 4, READ_LATENCY 2           | no fetch of an unwritten word, ram_empty set when empty and equal to the compare while in_flight is clear, wr_level between the fill and DEPTH | 24    | 17         | 2.7 s |
| npb_async_fifo_now     | npb_async_fifo, DEPTH 4, READ_LATENCY 1           | no fetch of an unwritten word, ram_empty set when empty and equal to the compare, wr_level between the fill and DEPTH                          | 24    | 17         | 2.9 s |
| npb_frame_fifo         | npb_frame_fifo, DEPTH 4, WORD_PUBLISH 1           | no fetch of an unpublished word, empty set when all is fetched and equal to the compare while fetch_q is clear                                 | 24    | 17         | 2.1 s |
| npb_lane_skid          | npb_lane_skid, WIDTH 2, against its earlier form  | in_ready, out_valid and, while out_valid is set, out_data equal to those of the earlier form with an output and a spare register             | 8     | 9          | 1.1 s |

The divider's reference is the design before the tick became a register. It
counts up and wraps to zero when count + 1 >= divide, computed one bit wider
than the RTL, and its tick is (count == 0). Both wrapper sides have the same
ports and reset, so one checker serves both. Besides the tick, the checker
compares the RTL count with the reference count, which shows that the count
never reaches 255. At the ports it checks what the loads of the divided
clock see at each rising edge of clk: div_enable on the FPGA side, and the
gated div_clk on the ASIC side.

A fetch must never read a word that has not been written (npb_async_fifo)
or published (npb_frame_fifo). At read latency 2 (the g_fetch_late branch
of npb_async_fifo and the g_words branch of npb_frame_fifo) the empty flag
is a register loaded in every cycle from the compare of the read pointer
with the synchronized write or published pointer. The flag loaded at a
fetch compares the old pointer and can be wrong. It is never used, because
the fetch sets in_flight (npb_async_fifo) or fetch_q (npb_frame_fifo), which
blocks the fetch of the next cycle, and rd_valid blocks the one after. The
checker therefore keeps its own copy of the synchronized pointer from the
last read edge and requires the flag to equal the Gray compare of the read
pointer with that copy in every cycle where in_flight or fetch_q is clear.
In the same cycles the flag must be set whenever the FIFO holds no word. At
read latency 1 (g_fetch_now) in_flight is tied clear and the flag is the
compare with the present synchronized pointer, which is checked as such.
The read and write pointers must stay in Gray code.

The write level of npb_async_fifo must never be below the fill, which is
wr_bin less the present read pointer, and never above DEPTH.

These checks need the order of every pointer copy in both clock domains,
which is asserted as well, with the write pointer at most DEPTH words ahead
of the oldest copy of the read pointer. A bound checker of npb_reset_sync
asserts that its stages release in order, so that the induction never
starts from one FIFO side dropping into reset alone.

Every check of a FIFO sits in one always_comb block of its checker, and no
such block names a generate scope. The read_slang front end drops a block
without a warning when it names a scope that the parameters do not build,
so the latency is tested with a plain if in the block, and the signals of
g_words reach the frame FIFO checker through the bind. A dropped block
leaves its file with no assertion, which the script reports as a failure.
Both latencies of npb_async_fifo share one checker and one harness, whose
READ_LATENCY is set with `-G` on the read_slang line of each proof.

The lane's two-entry slice is proved equal to its earlier form, which
loaded an output register whenever out_ready was set and kept a spare
register beside it. The earlier form is kept in the checker file as a
reference module, and the harness drives both with the same free inputs.
The induction rests on the match of the internal state: full equals the
reference's spare_valid, the write select is the read select plus the fill,
the entry under the read select holds the reference's output word and the
other entry its spare word. The WIDTH of 2 is enough, because every data
bit is handled alike.

DEPTH 4 is the smallest depth at which npb_async_fifo elaborates, because
its full compare takes the two top pointer bits apart from the rest. The
frame FIFO is proved at the same depth. Both FIFOs use the ASIC side of
npb_sram_2p, a behavioural model, because the FPGA side at READ_LATENCY 2
instantiates DP16KD cells. The frame FIFO's harness assumes that wr_en is
asserted only while wr_room is set, as the transmit path into the port
does.

## 2. Running

Every `.sby` file in this folder is one proof. The commands are listed
below.

| Command                                       | Result                                                                   |
|-----------------------------------------------|--------------------------------------------------------------------------|
| `scripts/run_proofs.sh <build_dir>`           | every proof in its own folder under build_dir, two at a time             |
| `scripts/run_proofs.sh --mutants <build_dir>` | every proof, then every proof once more on its planted fault (section 3) |

Each proof runs as one process with a limit of 120 s (PROOF_TIMEOUT). The
script prints one line a proof with PASS or FAIL, the time, the result and
the number of assertions in the solver's model, and it closes with a count
of passed and failed runs. It exits non-zero when a proof fails, is
undecided, stops on an error or reaches its limit, when no proof is found,
when a tool is missing, or when a harness file named in a proof gives the
solver no assertion. The whole set with the planted faults takes about 11 s.

A single proof can be run by hand from this folder, because the file paths
in each `.sby` file are relative to it.

```
cd formal/proofs
sby -f -d /tmp/npb_async_fifo npb_async_fifo.sby
```

## 3. Planted faults

With `--mutants`, each proof runs once more on a copy of the RTL in
build_dir in which one text substitution, held in a table in the script,
plants a fault. The run passes only when the proof fails with a
counterexample, and the script fails when the substitution finds its text
other than exactly once. The faults are listed below with the check that
caught each one.

| Fault                   | Proof                  | Change                                               | Caught by                              |
|-------------------------|------------------------|------------------------------------------------------|----------------------------------------|
| tick_after_divide       | npb_clock_divider_fpga | wrap compare `count + 8'd1 > divide` instead of `>=` | tick against the reference, step 2     |
| tick_reset_clear        | npb_clock_divider_asic | tick reset to 0                                      | tick against the reference, step 0     |
| fetch_ignores_in_flight | npb_async_fifo         | fetch at read latency 2 without the in_flight term   | no fetch of an unwritten word, step 13 |
| level_ignores_push      | npb_async_fifo_now     | wr_level loaded with wr_used, with or without a push | wr_level at least the fill, step 6     |
| pointer_ignores_fetch   | npb_frame_fifo         | fetch_bin and fetch_gray loaded in every cycle       | empty against the compare, step 6      |
| slice_writes_when_full  | npb_lane_skid          | entry 0 loaded while the slice is full               | out_data against the reference, step 6 |

## 4. Not covered

The proofs are of safety only. No check shows that a written word is
eventually read or that a full FIFO eventually drains.

Synchronizer flops sample their input exactly, with no metastable value.
The Gray encodings are proved, which is what keeps a sample within one step
of the pointer in hardware, but the sampling itself is not modelled. For
the same reason an empty flag compared with a pointer ahead of its
synchronizer (wr_gray or publish_gray) reads no unwritten word in the model.
Such a fault is caught by the compare and order checks only, not at the
ports.

Only the branches named in section 1 are proved. The whole-frame branch of
npb_frame_fifo (g_frames) is not, nor are wr_full and wr_free beyond the
order of the pointers, the data path and the RAM contents. The FPGA side of
npb_sram_2p is not read at all. The depths of the instances in the design
(512 words) are not run, although the pointer logic is the same for every
power of two.

On the ASIC side the clock gate's latch is proved at zero delay. Glitches on
div_clk and the latch timing are matters for timing analysis.

## 5. Header stage equivalence

The header stage's third form is proved equal to its second form at its
ports in every cycle by formal/stage/npb_lane_stage.sby. The props file holds
the second form as a reference module and a harness that drives both forms
with the same free inputs from reset, with the same table and beat history
contents. Besides out_beat it checks the correspondence that carries the
proof: the beat and data pipelines, the tables, the beat history, the flags
and values of every tap, and the positions and field groups wherever a
header is live. The proof runs on the ASIC side of npb_lutram with ABC's
property-directed reachability. The stage is instantiated with LAG 0,
without the input delay of the later stages, which the proof does not cover.

The reference has the stage's present tap 5 compare, marks and chain state.
It reads the beat that holds the next field from its own beat history at
tap 3, written as the stage's is, and compares a field counted from the end
that lies in an earlier beat, or before the frame, with the length byte's
beat. It differs from the stage only in the positions, which are wider, and
in the group select, which takes the whole history word from a register and
picks the group inside tap 4. Yosys merges the registers of the two copies
of each table and of the beat history, which are written alike, so all but
one of their checks are removed before the solver and the count stays at
111.

The last runs are listed below. Each time is the wall time of one run. The
first row and the last three were run at d87b771, the second and third with
the beat copies written from the tap 1 registers, as the stage and the
reference now are. The fault of the fourth row ran beside a second run of
the proof, which then passed in 146 s.

| Run                                                             | Result                                                   | Time  |
|-----------------------------------------------------------------|----------------------------------------------------------|-------|
| stage at LAG 0 against the second form                          | PASS, 111 assertions (at d87b771)                        | 121 s |
| the same, beat copies written from the tap 1 registers          | PASS (assertion count not read)                          | 246 s, beside eight place-and-route runs |
| planted fault in the stage, beat copy written at tap 0 again    | FAIL at step 1, on the beat history against the reference | under 1 min |
| planted fault in the stage, tap 4 keeping the wrong three bytes | FAIL at step 6, on the field group against the reference | 36 s  |
| planted fault in the reference, no early compare at tap 4       | FAIL at step 7, on at_next at taps 5 and 6               | 30 s  |
| the same fault, only the port check kept, 16 steps of BMC       | FAIL at step 8, on out_beat                              | 21 s  |

The same port-only BMC without the fault, run as a control, passed steps 0
to 7 and was still on step 8 when it was stopped after 25 minutes, so it is
undecided. The PDR proof above covers that check.

```
cd formal/stage && sby -f npb_lane_stage.sby
```

The proof is not run by scripts/run_proofs.sh or in CI. It takes two to
two and a half minutes, past the script's 120 s limit, and the script counts
assertions in the SMT2 model, which the ABC engine does not write. It was
last run on the stage that reads the next field from its beat history.
