# RTL Invariant Proofs

## 1. Proofs

Three register invariants of the RTL are proved with SymbiYosys by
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
time of one run with another proof beside it.

| Proof                  | Module                                            | Property                                                                                                                 | Depth | Time  |
|------------------------|---------------------------------------------------|--------------------------------------------------------------------------------------------------------------------------|-------|-------|
| npb_clock_divider_fpga | npb_clock_divider, FPGA side                      | tick equals (count == 0) of a reference count, for any divide in any cycle                                               | 8     | 0.9 s |
| npb_clock_divider_asic | npb_clock_divider, ASIC side, with its clock gate | as above, and div_clk rises at each clk edge where the reference count was zero, and at no other                         | 8     | 1.0 s |
| npb_async_fifo         | npb_async_fifo, DEPTH 4, READ_LATENCY 2           | rd_bin_ahead and rd_gray_ahead one ahead of rd_bin, ram_empty equal to the compare, no fetch of an unwritten word        | 24    | 2.5 s |
| npb_frame_fifo         | npb_frame_fifo, DEPTH 4, WORD_PUBLISH 1           | fetch_bin_ahead and fetch_gray_ahead one ahead of fetch_bin, empty equal to the compare, no fetch of an unpublished word | 24    | 2.4 s |

The divider's reference is the design before the tick became a register. It
counts up and wraps to zero when count + 1 >= divide, computed one bit wider
than the RTL, and its tick is (count == 0). Both wrapper sides have the same
ports and reset, so one checker serves both. Besides the tick, the checker
compares the RTL count with the reference count, which shows that the count
never reaches 255. At the ports it checks what the loads of the divided
clock see at each rising edge of clk: div_enable on the FPGA side, and the
gated div_clk on the ASIC side.

In both FIFOs the empty flag is a register loaded from the pointer after the
edge and the synchronized pointer before it. The checker keeps its own copy
of the synchronized pointer from the last read edge and requires the flag to
equal the Gray compare of the read pointer with that copy in every state.
The flag must also be set whenever the read pointer equals the present
synchronized pointer, and a fetch must never read a word that has not been
written (npb_async_fifo) or published (npb_frame_fifo). These two checks need
the order of every pointer copy in both clock domains, which is asserted as
well, with the write pointer at most DEPTH words ahead of the oldest copy of
the read pointer. A bound checker of npb_reset_sync asserts that its stages
release in order, so that the induction never starts from one FIFO side
dropping into reset alone.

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
solver no assertion. The whole set with the planted faults takes about 6 s.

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

| Fault             | Proof                  | Change                                                      | Caught by                          |
|-------------------|------------------------|-------------------------------------------------------------|------------------------------------|
| tick_after_divide | npb_clock_divider_fpga | wrap compare `count + 8'd1 > divide` instead of `>=`        | tick against the reference, step 2 |
| tick_reset_clear  | npb_clock_divider_asic | tick reset to 0                                             | tick against the reference, step 0 |
| ahead_reset_two   | npb_async_fifo         | rd_bin_ahead reset to 2                                     | rd_bin_ahead == rd_bin + 1, step 0 |
| empty_from_fetch  | npb_frame_fifo         | empty loaded from fetch_gray when a fetch moves the pointer | empty against the compare, step 17 |

## 4. Not covered

The proofs are of safety only. No check shows that a written word is
eventually read or that a full FIFO eventually drains.

Synchronizer flops sample their input exactly, with no metastable value.
The Gray encodings are proved, which is what keeps a sample within one step
of the pointer in hardware, but the sampling itself is not modelled.

Only the branches named in section 1 are proved. The READ_LATENCY 1 branch
of npb_async_fifo (g_fetch_now) and the whole-frame branch of npb_frame_fifo
(g_frames) are not, nor are wr_level, wr_free, the data path and the RAM
contents. The FPGA side of npb_sram_2p is not read at all. The depths of the
instances in the design (512 words) are not run, although the pointer logic
is the same for every power of two.

On the ASIC side the clock gate's latch is proved at zero delay. Glitches on
div_clk and the latch timing are matters for timing analysis.
