# Out-of-context runs: host register bus and USB bridge

## 1. Commands

Each unit was synthesized alone and placed and routed out of context, with
one thread and the static placer. The request engine with its statistics
(`npb_host`) was run at the core target of 73 MHz. The bridge
(`npb_usb_bridge`) was run at 80 MHz, which gives the 60 MHz bridge clock a
third in hand and applies the same figure to its clk_core side.

```
yosys -p "read_slang --allow-use-before-declare <sources> --top <unit>; \
          synth_ecp5 -nowidelut -top <unit> -json <unit>.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <unit>.json \
             --out-of-context --freq <73|80> --placer static --threads 1
```

The sources were `npb_pkg.sv`, the FPGA side of `npb_sram_2p.sv` and the unit
files, plus `npb_reset_sync.sv`, `npb_sync.sv` and `npb_async_fifo.sv` for the
bridge. The option `--allow-use-before-declare` is needed because
`npb_async_fifo.sv` reads `rd_gray_r` above its declaration, which slang
otherwise rejects.

## 2. Results

The final figures are given below. LUTs are the TRELLIS_COMB count that
nextpnr reports, which includes the carry cells and the feed-through LUTs of
unpaired flip-flops.

| Unit           | LUTs  | FFs   | Block RAMs | Clock    | Fmax (MHz) | Target (MHz) |
|----------------|-------|-------|------------|----------|------------|--------------|
| npb_host       | 3,292 | 1,471 | 2          | clk      | 85.38      | 73           |
| npb_usb_bridge |   326 |   252 | 2          | clk_usb  | 144.84     | 80           |
| npb_usb_bridge |       |       |            | clk_core | 164.69     | 80           |
| Total          | 3,618 | 1,723 | 4          |          |            |              |

```
Info:         logic LUTs:   1718/83640     2%
Info:         carry LUTs:   1052/83640     1%
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    1471/  83640     1%
Info: 	        TRELLIS_COMB:    3292/  83640     3%
Info: Max frequency for clock 'clk': 85.38 MHz (PASS at 73.00 MHz)
```

Both units meet timing. The unit misses its budget of 3,000 LUTs by 618
(21%). The block RAM count meets the budget of four.

## 3. Pre-counters

The statistics take about 1,900 of the LUTs. A first version cleared each
pre-counter when the scan took it. Synthesized alone, it needed 2,185 LUT4
and 462 carry cells, because every pre-counter bit carried a load path and
every counter its own slot decoder. The pre-counters now run free, and the
flush adds the difference between the pre-counter and the low bits of the RAM
word, so nothing is cleared. That version needed 1,061 LUT4 and 468 carry
cells. What remains is the 119-way read multiplexer (about 770 input bits)
and one carry chain per pre-counter, which the scan interval of 162 cycles
sets.

## 4. Timing fix

Dropping the forwarding path and the registered host result cut 163 LUTs but
failed timing at 72.79 MHz. The critical path started at the block RAM
output, whose clock-to-output time alone is 4.85 ns, and ran through the
12-bit difference and the 64-bit add into the read-back register.

```
Info: clk-to-q  4.85  4.85 Source u_stats.u_counters.mem.0.0.DOA3
ERROR: Max frequency for clock 'clk': 72.79 MHz (FAIL at 73.00 MHz)
```

The RAM output is now registered before the add, so a word is written two
cycles after its slot. No index returns two slots after itself, because the
macro model returns X for a read of the word being written. A read one slot
later sees the old word, which does no harm because the difference is taken
from that same word. The routed critical path now runs from the scan state
through the slot multiplexer into the pre-count register (2.75 ns logic,
8.96 ns routing).

The runs are listed below in order.

| Run | Change                                                         | LUTs  | FFs   | Fmax (MHz) |
|-----|----------------------------------------------------------------|-------|-------|------------|
| 1   | free-running pre-counters, forwarding path                     | 3,401 | 1,629 | 76.91      |
| 2   | no forwarding, shared table registers, 5-bit port pre-counters | 3,238 | 1,379 | 72.79 fail |
| 3   | RAM output registered before the add                           | 3,305 | 1,471 | 80.70      |
| 4   | clearing sweep over all words, guard on writes                 | 3,292 | 1,471 | 85.38      |

## 5. Open points

The LUT budget is not met. Moving the 104 per-port counters into the port
units, whose budget already holds two block RAMs for counters, would leave
16 pre-counters here and save about 1,300 LUTs. That changes the counter
interface and was not done. Only the static placer and one seed were run,
and the bridge was not placed with its pins, so the I/O register packing and
the external timing of the 245 interface are unchecked.

## 6. Register stages for the full device

The routed full design missed clk_core by 0.07 ns on the statistics slot
select, which fanned out to 119 pre-counters placed next to their event
sources, and the logic-depth report put the pre-count read at 14 levels and
the table write enable at 13. The unit was changed as follows, keeping the
request protocol and every port:

* The counter events, byte counts, read returns, busy flags and SDRAM reset
  flag are registered at the unit's input.
* The pre-counters are read through two registered multiplexer levels
  (sixteen to one within a group, then nine to one), and the counter RAM is
  read with a latency of two. A slot now reads the RAM one cycle after it is
  chosen and writes it three cycles after, so a slot two later would still
  read the word being written, and the rule that an index never returns two
  slots later is unchanged.
* The address decode, the register read multiplexer and the read scan status
  are registered. A read word or a table write waits one cycle after its
  address moves, and the read scan takes two cycles an address.
* Datapath registers lose their reset (request bytes, address, word, table
  address and data, pipeline words).

The same commands as section 1 were run on the new RTL. The logic depth is
that of `scripts/logic_depth.py` on the unit's own netlist, so it leaves out
the levels of the units that drive its inputs.

```
Info: 	        TRELLIS_COMB:    3326/  83640     3%
Info: Max frequency for clock 'clk': 114.31 MHz (PASS at 73.00 MHz)
Info: 3.55 ns logic, 5.20 ns routing
```

The figures before and after are given below.

| Unit           | Run    | LUTs  | FFs   | Block RAMs | Clock    | Fmax (MHz) | Deepest path (levels) |
|----------------|--------|-------|-------|------------|----------|------------|-----------------------|
| npb_host       | before | 3,292 | 1,471 | 2          | clk      | 85.38      | 11                    |
| npb_host       | after  | 3,326 | 2,049 | 2          | clk      | 114.31     | 8                     |
| npb_host       | outreg | 3,233 | 1,847 | 2          | clk      | 110.49     | 8                     |
| npb_usb_bridge | before |   326 |   252 | 2          | clk_usb  | 144.84     |                       |
| npb_usb_bridge | after  |   334 |   261 | 2          | clk_usb  | 142.88     |                       |
| npb_usb_bridge | before |       |       |            | clk_core | 164.69     |                       |
| npb_usb_bridge | after  |       |       |            | clk_core | 173.37     |                       |

The critical path of the host now runs inside the unit, from the add stage
of the counter flush through the 64-bit add into the read word. The 578 new
flops are the input registers (about 330) and the pipeline. The LUT budget of
3,000 is still missed, for the reason given in section 5.

The bridge now takes its pins through I/O registers at the top level, so its
protocol waits one cycle longer for RXF# and TXE# and writes at most one byte
every second clock. Only the static placer and one seed were run, and the
pins of the bridge were not placed in this run.

## 7. Block RAM output register

The counter RAM is read at latency two, and the FPGA side of `npb_sram_2p`
now builds that second register as the output register of x36 DP16KD cells
(REGMODE OUTREG). The commands of section 1 were run on the working tree
after commit e171769 with that change (row "outreg" in section 6) and on
commit e171769 itself, which gave the "after" row exactly. Before packing the
unit had 2,804 LUT4 at e171769 and has 2,711 now.

The unit lost 202 flops and 93 LUTs. 64 flops were the fabric register.
Another 136 flops and 73 LUT4 had been added by Yosys around the inferred
counter RAM, whose read and write share one clock, to give a read of the
word being written its old value. The write was delayed by a cycle (64 data,
7 address and 1 enable flops) and a 64-bit bypass register was added. The
instantiated cells get none of this. The remaining 2 flops and 20 LUTs were
not traced. The unit never reads the word that is being written (section 6),
so the difference does not change its function.

The critical path now starts at the RAM's output register, 0.86 ns from the
clock, and runs through the difference and the 64-bit add back into the
RAM's write data, with 4.70 ns of logic and 4.35 ns of routing. Before, the
critical path ran through the same add into the read word register, and the
RAM write was taken by the delayed write flops.

```
Info:   clk-to-q  0.86  0.86 Source u_stats.u_counters.g_out_reg.g_tile[0].u_bram.DOA5
...
Info:      setup  0.13  9.05 Source u_stats.u_counters.g_out_reg.g_tile[1].u_bram.DIB9
Info: 4.70 ns logic, 4.35 ns routing
Info: Max frequency for clock 'clk': 110.49 MHz (PASS at 73.00 MHz)
```

The deepest path of `scripts/logic_depth.py` is 8 levels on both netlists.
The bridge reads both of its FIFOs at latency 1, and the same command gave
the same figures for it on commit e171769 and on the working tree (353 LUTs,
311 FFs, clk_usb 137.32 MHz, clk_core 175.01 MHz), so it has no new row.
These differ from its "after" row in section 6, and the command on the RTL
of commit ff08d5a gives 354 LUTs and 307 FFs, so that row is not reproduced
by this command and the cause was not traced. Only the static placer and one
seed were run, and no simulation was run for this record.
