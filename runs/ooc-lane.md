# Out-of-context run: parser lane

## 1. Commands

Each unit was synthesized alone and placed and routed out of context at 73 MHz, which is the 55 MHz core clock with a third in hand. The FPGA side of the wrappers was used.

```
yosys -p "read_slang rtl/core/npb_pkg.sv rtl/lane/npb_lane_pkg.sv \
            rtl/wrap/fpga/npb_lutram.sv rtl/wrap/fpga/npb_sram_2p.sv \
            rtl/lane/npb_lane_stage.sv rtl/lane/npb_lane_capture.sv \
            rtl/lane/npb_lane_xbar.sv rtl/lane/npb_lane_key.sv \
            rtl/lane/npb_lane.sv --top npb_lane; \
          synth_ecp5 -nowidelut -top npb_lane -json lane.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json lane.json \
  --out-of-context --freq 73 --placer static --threads 1
```

The same two commands were run with the top set to `npb_lane_stage`, `npb_lane_xbar` and `npb_lane_key`, and once for `npb_lane` with `-G STAGES=1` added to `read_slang`. The stage was run before the lane.

## 2. Results

The figures below are taken from the nextpnr utilisation and timing reports. LUT is the TRELLIS_COMB count, which includes the carry cells and the LUTs of the distributed RAM.

| Unit                        | LUT    | FF     | RAMW | DP16KD | Fmax (MHz)    | Budget LUT |
|-----------------------------|--------|--------|------|--------|---------------|------------|
| npb_lane_stage, one stage   | 1,138  | 1,558  | 35   | 0      | 94.0          | 550        |
| npb_lane_xbar               | 3,505  | 1,391  | 19   | 0      | 99.8          | 4,000      |
| npb_lane_key                | 1,179  | 676    | 0    | 0      | 98.2          | 1,500      |
| npb_lane, one stage         | 7,353  | 4,192  | 97   | 5      | 83.7          |            |
| npb_lane, ten stages        | 17,689 | 18,138 | 414  | 5      | 80.9, placed  | 11,000     |

The lane budget is the sum of the parser lane (5,500), crossbar (4,000) and key (1,500) rows of the requirements. Taking the crossbar and key out of the ten-stage lane leaves about 13,000 LUTs for the parser lane proper, against 6,100 derived in the architecture. The lane uses 5 block RAMs against 6, four for the packet buffer and one for the descriptor shadow.

The synthesized ten-stage lane contains 12,653 LUT4, 951 CCU2C, 414 DPR16X4, 5 DP16KD and 18,138 flip-flops. Most of the flip-flops are the seven beat registers of each stage, which carry 128 data bits and about 60 bits of frame and chain state.

The ten-stage lane was placed but not routed. The placer's estimate was 80.85 MHz. The router was stopped 45 minutes after the run started, at iteration 156,000 with 1,574 wires still overused, and the overuse was falling by only a few hundred every 2,000 iterations. The likely cause is that the static placer packs the 128-bit beat pipelines of all ten stages into one small region, but the congestion map was not examined. Routed timing of the full lane must be taken from the whole design, where each lane has half of the die.

```
Info: Max frequency for clock 'clk': 80.85 MHz (PASS at 73.00 MHz)
Info:     156000 |    39498     115239 |  427   573 |      1574|     171.17    2229.16|
```

## 3. Timing fixes

The first runs failed at 73 MHz in the key unit and the crossbar, and the stage had little margin. The table below shows each unit before and after its fix.

| Unit   | Before     | After      | Cause                                                | Fix                                                       |
|--------|------------|------------|------------------------------------------------------|-----------------------------------------------------------|
| key    | 51.3 MHz   | 98.2 MHz   | CRC written as a bit-serial loop, 20 LUT levels      | one XOR per output bit over a constant mask               |
| xbar   | 69.5 MHz   | 99.8 MHz   | promotion compare in front of the 128-bit rotator    | promotion decided one cycle early from the next beat      |
| stage  | 76.1 MHz   | 94.0 MHz   | table read, length byte and length rule in one tap   | length rule moved to tap 2, next to the offset adders     |

The key path before the fix ran through the unrolled CRC loop.

```
Info: clk-to-q 0.46 0.46 Source swap_now_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q.Q
Info: logic 0.21 3.41 Source crc_next_LUT4_Z_15_D_LUT4_Z_B_...
Info: logic 0.21 18.42 Source crc_next_LUT4_Z_6_D_LUT4_Z.F
ERROR: Max frequency for clock 'clk': 51.25 MHz (FAIL at 73.00 MHz)
```

The first crossbar also compared the beat number of every byte with its own adder, which gave 930 CCU2C cells. Rewriting the capture unit as a four-level byte rotator with two shared compares brought this to 186. The aggregator was also changed to register the status word a cycle before the admission check, so that no path runs from the port data through the admission arithmetic back to rx_ready. The one-stage lane now fails first on the path from the last stage into the crossbar arm logic (11.95 ns).

## 4. Stage size

One stage costs about twice the 550 LUTs derived in the architecture, and the ten stages take most of the lane. The synthesized stage contains 758 LUT4, 64 CCU2C and 35 DPR16X4 cells. Knocking out one selector at a time gave the shares below.

| Part                                   | LUT4 |
|----------------------------------------|------|
| version nibble, 16-to-1                | 57   |
| length byte, 16-to-1                   | 97   |
| next field, two bytes from 17          | 225  |
| length rule, compares, chain state     | 379  |

Synthesis with `-nowidelut` maps a 16-to-1 byte multiplexer to about 13 LUT4 a bit, where the architecture assumed about 8. The parse part of a descriptor in the data formats is 134 bits, so the two stage tables need 35 DPR16X4 cells against the 30 assumed. A one-hot AND-OR form of the multiplexer was tried and came out larger (112 against 104 LUT4 for one byte), and the wide-LUT mapping gave more LUT4 in total. The parser lane target is therefore not met and stays in the known issues.

## 5. Not checked

Only the static placer on one seed was run, and only out of context. The ten-stage lane did not finish routing. The eleven-stage build was linted but not synthesized.

## 6. Tunnel levels without ports

A transport header now gives its level ports only when it ends the chain. Two bits were added to the chain state (`latest_tunnel`, `outer_tunnel`). Tap 6 of the stage that resolves a transport header directly after a network header sets them when the next code leads on, and the crossbar clears the ports of the chosen level at frame end. The commands of section 1 were run again for the stage, the crossbar and the one-stage lane. The ten-stage lane was synthesized and placed with `--no-route` added, so its figure is again the placer's estimate.

The table below compares the figures with those of section 2.

| Unit                        | LUT before | LUT after | FF before | FF after | Fmax before (MHz) | Fmax after (MHz) |
|-----------------------------|------------|-----------|-----------|----------|-------------------|------------------|
| npb_lane_stage, one stage   | 1,138      | 1,143     | 1,558     | 1,577    | 94.0              | 103.2            |
| npb_lane_xbar               | 3,505      | 3,587     | 1,391     | 1,395    | 99.8              | 104.1            |
| npb_lane, one stage         | 7,353      | 7,343     | 4,192     | 4,192    | 83.7              | 88.3             |
| npb_lane, ten stages        | 17,689     | 17,724    | 18,138    | 18,304   | 80.9, placed      | 80.1, placed     |

RAMW and DP16KD counts are unchanged. The flip-flops added in each stage are the two new bits in its seven beat registers. The ten-stage lane now contains 12,688 LUT4, 951 CCU2C, 414 DPR16X4, 5 DP16KD and 18,304 flip-flops.

```
Info: Max frequency for clock 'clk': 103.19 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'clk': 104.14 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'clk': 88.27 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'clk': 80.12 MHz (PASS at 73.00 MHz)
```

Neither bit lies on a critical path. The stage still ends on the offset adders into the truncation compare (9.69 ns), and the one-stage lane on the path from the stage into the crossbar net table (11.33 ns, 4.32 ns logic and 7.01 ns routing). The rise in stage and one-stage lane Fmax comes from a different placement of the same paths, not from the change. As before, the ten-stage lane was not routed and only one seed of the static placer was run.

## 7. Register stages, boundaries and resets

The whole design missed clk_core after routing with stage paths of 15 LUT levels, so the stage and the lane boundaries were changed for closure. The commands of section 1 were run again with `rtl/lane/npb_lane_skid.sv` added to the file list, for the stage, the one-stage lane (`-G STAGES=1`) and the ten-stage lane. The ten-stage lane was placed with `--no-route` as before. Logic depth was measured on the synthesized netlists.

```
python3 scripts/logic_depth.py lane.json npb_lane
```

### 7.1 Stage pipeline

The deepest stage path ran from the protocol register through the next table, the four onward compares, the priority select, the onward test and the chain update into `out_beat` (11 levels in the stage alone, 12 in the lane, 15 in the whole design). The taps were rebalanced without adding a cycle, so the stage still delays every beat by seven cycles and the chain state stays aligned with its beat:

- the next field bytes are picked in tap 4 from the beat that reaches tap 5 next, and tap 5 only masks and compares them,
- the next table is read in tap 5, and only the four match bits and the five next codes are registered for tap 6,
- the length term is registered in tap 2, the offset adders run in tap 3 and the truncation compare in tap 4,
- tap 0 registers whether the beat holds the header start or one of the two beats after it, so tap 1 needs a 6-bit add instead of a 12-bit add and compare before the length byte multiplexer.

The stage depth fell from 11 to 8 levels. In the ten-stage lane the deepest endpoint of every stage is now 9 levels, and the deepest path of the lane is the key unit's CRC at 10 (11 before).

### 7.2 Boundaries

Each port stream passes a two-entry register slice, so `rx_ready` is a flop and depends only on the slice's own fill. A slice takes up to two words from a port before the aggregator selects it. The lookup request leaves through the same slice, so `lookup_valid` and `lookup` are flops and `lookup_ready` only reaches the slice. The shadow write bus, the window, the parse configuration and the commit request are registered once at the input, all by the same cycle. `commit_busy` is now a flop that follows the commit request and the lane's pending and clearing state one cycle later, and resets to one. The shadow SRAM uses a read latency of 2, and the table write bus is registered once before it fans out to the stages and the crossbar. The last protocol of a copy is then written one cycle after the final slot, so the commit pause grows by three cycles. `port_is_tool`, `rx_frame_ready` and the buffer release are registered as well.

### 7.3 Resets

The beat data of every stage tap, the stage's length and field values, the status word, the frame record, the first-stage beat data, the copy words, the slice data, the key unit's key, compare and CRC registers, the crossbar result and the capture bytes lose their reset. Valid bits, beat control (frame flags, chain state and marks), pointers and state machines keep it. The table below lists the flip-flops of one ten-stage lane.

| Netlist                   | FF     | With reset | Without reset |
|---------------------------|--------|------------|---------------|
| ten-stage lane, before    | 18,304 | 17,964     | 340           |
| ten-stage lane, after     | 20,200 | 6,170      | 14,030        |
| one stage, before         | 1,577  | 1,577      | 0             |
| one stage, after          | 1,602  | 545        | 1,057         |

The lane testbench now counts every cycle after reset in which a control output, or a valid lookup, is unknown. In Icarus the count stays at zero. With the reset of `commit_busy` removed in a scratch copy the check failed with one unknown cycle, as intended.

### 7.4 Results

The table below compares the figures with those of section 6.

| Unit                        | LUT before | LUT after | FF before | FF after | Levels before | Levels after | Fmax before (MHz) | Fmax after (MHz) |
|-----------------------------|------------|-----------|-----------|----------|---------------|--------------|-------------------|------------------|
| npb_lane_stage, one stage   | 1,143      | 1,155     | 1,577     | 1,602    | 11            | 8            | 103.2             | 118.8            |
| npb_lane, one stage         | 7,343      | 7,989     | 4,192     | 5,847    | 11            | 10           | 88.3              | 79.3             |
| npb_lane, ten stages        | 17,724     | 18,458    | 18,304    | 20,200   | 12            | 10           | 80.1, placed      | 78.7, placed     |

The LUT increase comes from the data multiplexers of the five slices (about 130 LUT4 for each port slice). RAMW and DP16KD counts are unchanged (414 and 5 in the ten-stage lane).

```
Info: Max frequency for clock 'clk': 118.81 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'clk': 79.25 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock 'clk': 78.74 MHz (PASS at 73.00 MHz)
```

The one-stage lane now ends on the path from the last stage into the crossbar (12.62 ns): the net table read, the arm base adders and the promotion compare of the protocol capture unit, 10 levels. This path existed before (section 6) and runs between neighbours in the lane, but it is the next one to split.

### 7.5 Not checked

Only the static placer on one seed was run, out of context, and the ten-stage lane was not routed. The depth in the whole design, where the stage had 15 levels, was not measured again. The eleven-stage build was not synthesized.

## 8. Slices written and read in turn

On every routed seed of release run B the clk_core critical path ended on a clock enable of a lane slice's 131-bit output register (16.82 ns on seed 1, 18.51 ns on seed 4). The path started at lane 1's port select, ran through the admission check and the port's take into the slice's load, which enabled every data flop of the output register. The slice now holds two entries written and read in turn (doc/spec.rst section 6), so the take reaches the read select and two state flops only. Its equality with the earlier form at the ports is proved (formal/proofs, npb_lane_skid).

The one-stage lane was run with the command of section 1, with rtl/lane/npb_lane_skid.sv added to the read_slang line, at the RTL of 7a64290 (before) and at the slice change (after). Both used the FPGA side, the static placer and seed 1.

| Unit                | LUT4 before | LUT4 after | FF before | FF after | LUT sites before | LUT sites after | Fmax before (MHz) | Fmax after (MHz) |
|---------------------|-------------|------------|-----------|----------|------------------|-----------------|-------------------|------------------|
| npb_lane, one stage | 6,361       | 6,104      | 5,768     | 5,776    | 7,921            | 7,664           | 82.16             | 81.16            |

```
before: Info: Max frequency for clock 'clk': 82.16 MHz (PASS at 73.00 MHz)
after:  Info: Max frequency for clock 'clk': 81.16 MHz (PASS at 73.00 MHz)
after:  Info:      setup  0.00  12.32 Source u_xbar.u_src.promote_next_TRELLIS_FF_DI.DI
```

Out of context both runs end on the stage-to-crossbar path of section 7, so the change does not show in the lane's own Fmax there. The slice path was a whole-design path, because lane 1's aggregator and its slices were placed apart. The ten-stage lane was not run again. The LUT count falls by 257, because each entry loads in_data alone and the former output register chose between the spare word and in_data.

## 9. Eleven stages

The lane was run at the RTL of commit 2c75787 (eleven stages, the selected tool flag registered in the lane) with the command of section 1, rtl/lane/npb_lane_skid.sv added and `-G STAGES=11`, on the FPGA side, the static placer and seed 1. It was routed out of context. The ten-stage figures are those of section 7.4, at an earlier RTL and without the two-entry slices.

| Unit                    | LUT4   | CCU2C | DPR16X4 | LUT sites | FF     | DP16KD | Fmax (MHz)     |
|-------------------------|--------|-------|---------|-----------|--------|--------|----------------|
| npb_lane, ten stages    |        |       | 414     | 18,458    | 20,200 | 5      | 78.74, placed  |
| npb_lane, eleven stages | 12,738 | 1,039 | 449     | 18,286    | 21,998 | 5      | 84.32, routed  |

LUT sites here are nextpnr's TRELLIS_COMB count after packing, as in section 7.4.

```
Info: 	          TRELLIS_FF:   21998/  83640    26%
Info: 	        TRELLIS_COMB:   18286/  83640    21%
Info: Max frequency for clock 'clk': 84.32 MHz (PASS at 73.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_stage[10].u_stage.b7_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  11.86 Source u_xbar.u_src.promote_next_TRELLIS_FF_DI.DI
Info: Router1 time 144.93s
```

The eleven-stage lane meets 73 MHz with 11.3 MHz in hand, so it is more than a third faster than 55 MHz. Its worst path is still the stage-to-crossbar path of section 7.4, now from the eleventh stage. The whole design's placement stretches this lane across more of the die than the out-of-context run does, which this run does not show.

## 10. Kept slice output

At commit 4625a03 the lane keeps its receive slice output as a net (`keep` on `port_word`), so synthesis no longer merges each slice's read multiplexer into the port multiplexer, and the whole design binds the slice and that multiplexer beside the port (record *release-6*). The lane was run with the command of section 9, `-G STAGES=11`, on nextpnr's default seed, as the third-form lane of record *Out-of-context run: parser stage, third size attempt*, section 3, whose figures make the first row.

| Lane, eleven stages | LUT4   | CCU2C | DPR16X4 | TRELLIS_COMB | FF     | Fmax (MHz)    | Router1 |
|---------------------|--------|-------|---------|--------------|--------|---------------|---------|
| ca2f106             | 12,393 | 802   | 449     | 17,299       | 22,182 | 78.50, routed | 129 s   |
| 4625a03             | 12,731 | 802   | 449     | 17,637       | 22,182 | 80.68, routed | 1,504 s |

```
Info: 	        TRELLIS_COMB:   17637/  83640    21%
Info: Max frequency for clock 'clk': 80.68 MHz (PASS at 73.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_stage[10].u_stage.b7_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  12.40 Source u_xbar.u_proto.promote_TRELLIS_FF_Q.DI
Info: Router1 time 1504.41s
```

The kept net costs 338 LUT4, one a bit of the four slices less what the merge had saved. The worst path is still the stage-to-crossbar path, and the lane stays more than a third faster than 55 MHz. Out of context the slices sit beside the lane's logic, so this run says nothing about the crossing nets that the change is for, and its router time varies by more than ten times between seeds of the same lane (record *Out-of-context run: parser stage, third size attempt*, section 3). The machine was running the four place-and-route jobs of the release beside it.
