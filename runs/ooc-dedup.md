# ooc-dedup: Digest Table, Selector and Egress, Out of Context

## 1. Run

Each unit was synthesized alone with the FPGA wrappers and placed and routed
out of context at 73 MHz on clk_core. The digest table was built as below,
and the selector and egress the same way with their own sources
(`rtl/select/npb_selector.sv`, and `rtl/egress/npb_cmd_fifo.sv` with
`rtl/egress/npb_egress.sv`, neither needing `npb_lutram`).

```
yosys -p "read_slang rtl/core/npb_pkg.sv rtl/wrap/fpga/npb_sram_2p.sv rtl/wrap/fpga/npb_lutram.sv \
          rtl/dedup/npb_digest_table.sv; \
          synth_ecp5 -nowidelut -top npb_digest_table -json npb_digest_table.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json npb_digest_table.json --out-of-context \
             --freq 73 --placer static --threads 1
```

## 2. Results

The final figures of the three units are given below. LUT4 is the count
from Yosys before packing, TRELLIS_COMB the packed count from nextpnr with
carry cells included, and RAMW the distributed RAM write cells.

| Unit                       | LUT4  | TRELLIS_COMB | RAMW | FF    | DP16KD | Fmax (MHz) | Budget           |
|----------------------------|-------|--------------|------|-------|--------|------------|------------------|
| npb_digest_table           | 3,096 | 4,206        | 45   | 1,150 | 32     | 74.28      | 5,000 LUTs, 32   |
| npb_selector               | 194   | 196          | 0    | 381   | 3      | 85.85      | 2,000 LUTs, 4    |
| npb_egress                 | 2,016 | 2,380        | 0    | 1,633 | 2      | 100.58     | none stated      |

The selector's bucket table of 2,048 by 24 bits takes three DP16KD in
2,048 by 9 mode. The egress has no line of its own in the budget. About
1,000 of its LUTs are the eight 128-bit TX data registers, each loaded from
either lane, and its two command FIFOs take one DP16KD each.

## 3. Digest table, cause and fix

The runs of the digest table are listed below in order.

| Run | Change                                                        | TRELLIS_COMB | Fmax (MHz) |
|-----|---------------------------------------------------------------|--------------|------------|
| 1   | three 144-bit read multiplexers (words A, B and scrub)         | 6,453        | 63.57      |
| 2   | scrub shares the lookup path, one write bus, slots in LUT RAM  | 4,999        | 73.28      |
| 3   | one-hot AND-OR read select, ages in the read stage             | 5,170        | not routed |
| 4   | words A and B through one multiplexer, live test by range ends | 3,911        | 75.34      |
| 5   | registered writes with a write bypass                          | 4,278        | 73.65      |
| 6   | run 4, bank checks before the lane pick, B tags in the read    | 3,987        | 74.04      |
| 7   | run 6 with the hold band of the free-way rule                  | 4,258        | 69.11      |
| 8   | run 7, B tags compared two bits at a time in the read (final)  | 4,206        | 74.28      |

Run 1 was over both targets. The age subtraction fed the window compare in
the same stage, and the two carry chains were joined through general
routing.

```
Info:      logic  0.21  10.44 Source way_free_LUT4_Z_2_D_LUT4_Z.F
Info:    routing  0.88  11.31 Net way_free_LUT4_Z_2_D[2] (58,59) -> (58,56)
Info:      setup  0.00  13.65 Source stage3_match_TRELLIS_FF_Q.DI
Info: 4.00 ns logic, 9.65 ns routing
```

Most of the LUTs were the read multiplexers, about 720 LUT4 for each 144-bit
word out of eight banks, which Yosys runs showed by removing one at a time.
Run 2 let the scrubber use the lookup path and moved the verdict slots into
distributed RAM, which brought the count to the budget but not below it.
Run 3 tried a one-hot select and was larger, so it was stopped before
routing. Run 4 passes word A and word B of a lookup through one multiplexer
in successive cycles, so a lookup is granted at most every second cycle. It
also tests an entry's stamp against the two ends of the live interval
instead of forming its age first. The bank hold stays at four cycles, so one
bank still serves a lookup every four cycles, which is the full rate of both
lanes even when every frame hits one bank.

Run 5 registered the writes and added a bypass for a read in the write
cycle. It cost 370 LUTs and moved the critical path without shortening it,
so it was dropped. Run 7 added the hold band of the free-way rule (a way
stays occupied for Q after it leaves the window), which adds one compare a
way. The tag compare of word B then followed the macro output (5.05 ns clock
to output) and the multiplexer in one cycle.

```
Info:   clk-to-q  5.05  5.05 Source gen_bank[6].gen_way[2].u_way.mem.0.0.DOB3
Info:      logic  0.21  9.85 Source read_mux_LUT4_Z_28.F
Info:      setup  0.00 14.47 Source match_a_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_2_D_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 69.11 MHz (FAIL at 73.00 MHz)
```

Run 8 registers that compare as twelve two-bit partial results, which stage
3 completes. The critical path is now stage 3, from bucket B's range compare
through the decision to a write address, with 0.24 ns of slack.

```
Info:   clk-to-q  0.46  0.46 Source match_a_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_2_C_CCU2C_...
Info:      setup  0.00 13.46 Source gen_bank[4].gen_way[1].u_way.mem.0.0_ADA3_TRELLIS_FF_Q_DI_...
Info: 3.37 ns logic, 10.09 ns routing
Info: Max frequency for clock 'clk': 74.28 MHz (PASS at 73.00 MHz)
```

## 4. Seeds and what was not checked

The final netlist of the digest table was placed and routed again with
`--seed 2` and `--seed 3`, which gave the figures below.

| Seed          | Fmax (MHz) |
|---------------|------------|
| default       | 74.28      |
| 2             | 75.52      |
| 3             | 76.70      |

The margin is small on every seed, so the placement of the whole design can
still miss 73 MHz here, although clk_core itself runs at 55 MHz. The selector
and the egress were run on the default seed only. The egress was placed
without the lane packet buffers or the TX FIFOs that it drives in the full
design.
