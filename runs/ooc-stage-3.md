# Out-of-context run: parser stage, third size attempt

## 1. Method

The third form of the header stage keeps the ports, the seven-cycle delay, the taps and the two descriptor tables in distributed RAM of the second form (record *Out-of-context run: parser stage, second size attempt*, section 3). It changes how the next-protocol field is selected and how wide the positions are carried.

The next field is selected over three taps instead of two. The group select that keeps the five bytes around the field's last byte is a four-to-one select of 40 bits. Inside one tap synthesis maps it to three LUT4 a bit, both as a plain index and as two steps of three inputs. It is now split across the tap 3 register. The first LUT of each bit takes both select bits, straight from the adder that computes the last byte at tap 3, and two of the four groups. The second LUT takes the other two groups of the same beat one cycle later from the tap 4 data register, which the stage keeps anyway. The register between the two LUTs fixes the mapping at two LUT4 a bit, for 40 more flops. Tap 4 then keeps three bytes by bit 1 of the position, and tap 5 picks the two bytes by bit 0.

The positions are narrowed to what a frame can reach. A length term of 2,048 or more always truncates the header, because no frame is that long, so the offsets carry 11 bits of it and a single overflow bit. The next header offset is 13 bits instead of 16, the last byte of the next field 14 instead of 17, and the truncation and position compares shrink with them. The last byte's base is one add at tap 2, on the header offset or on the offset base, in place of the reach subtract and a second add at tap 1. Tap 0 computes the number of beats since the header start once, and tap 1 compares it with the beat of the length byte, in place of two adders and three compares for the header start flags. The count is kept inverted, so that the reset value reads as no header start in reach.

The three attempts are compared below.

| Attempt | Record                                                  | Byte selection                                                                                     | Positions and length                                                  | Tables             |
|---------|---------------------------------------------------------|----------------------------------------------------------------------------------------------------|-----------------------------------------------------------------------|--------------------|
| 1       | *Out-of-context run: parser lane*, section 7            | version nibble and length byte 16-to-1, each next field byte 17-to-1, one tap each                 | 16- and 17-bit offsets, last byte from two three-operand adds         | 35 DPR16X4 a stage |
| 2       | *Out-of-context run: parser stage, second size attempt* | as 1, but both next field bytes share a five-byte group select at tap 4, two bytes picked at tap 5 | as 1, with the header offset added once to a descriptor-only reach    | 35 DPR16X4 a stage |
| 3       | this record                                             | as 2, but the group select is split across the tap 3 register, three bytes at tap 4, two at tap 5  | 11-bit term with overflow, 13- and 14-bit positions, one add at tap 2 | 35 DPR16X4 a stage |

The other candidates were weighed against the stage as built and not taken.

* Block RAM for the descriptor reads. Each stage reads 39 bits at tap 1 and 97 bits at tap 5, at its own protocol, in every cycle. With both ports of a DP16KD reading, each gives 18 bits, so a private copy needs eight ports, four DP16KD a stage and 88 for both lanes, against 87 left in the device (208 less 121) and the budget of 6 a lane (specification, section 1.1). A copy shared by several stages needs an arbiter, because each stage reads when its header start reaches it, on a frame of its own, and two stages can ask in the same cycle. The stage that waits would decide its chain state on a later beat, so the ports would no longer be equal.
* Per-nibble or per-word selection. The descriptor gives every length and offset in bytes, and a header can start at an odd byte, so a word-aligned select is not equal at the ports.
* One shifter shared by the fields. In one cycle tap 0 selects the version from beat n, tap 1 the length byte from beat n - 1 and tap 4 the next field group from beat n - 4, so one network can serve only one of them. A rotation of the whole beat by the header start is four levels of 128 bits.
* An extra cycle a stage. The lane has room for it, since 103 cycles from admission to lookup would leave 13 frames outstanding of 16 (specification, section 6). A register in a multiplexer saves LUTs only where it sets the mapping, and the split above uses a register that the stage already has. No cycle was added.

Other changes were synthesized and dropped. The table gives the change in LUT sites of the stage alone against the form they were tried on.

| Change                                                            | LUT sites |
|-------------------------------------------------------------------|-----------|
| `keep` on the first LUT of the group select, in one tap           | +50       |
| second step split across the tap 4 register like the group select | +36       |
| version tested for 4 and 6 in every byte, then two bits selected  | +31       |
| one shift path for each length rule, selected after the shifts    | +25       |
| a default next code of NONE turned into TERMINAL at tap 5         | +18       |

Synthesis moves the LUT count of this stage by up to about 20 with edits that change no logic. Two builds that differed only in a comment and an unused wire gave 932 and 940 LUT sites alone. Differences of that size between single changes are not significant, and the combined figures of section 3 are the ones that count.

## 2. Commands

All figures were taken at the RTL of commit 2c75787 with the stage replaced, on the FPGA side of the wrappers. The stage was synthesized alone, placed and routed out of context at 73 MHz, and its logic depth was measured.

```
yosys -p "read_slang rtl/core/npb_pkg.sv rtl/lane/npb_lane_pkg.sv \
            rtl/wrap/fpga/npb_lutram.sv rtl/lane/npb_lane_stage.sv --top npb_lane_stage; \
          synth_ecp5 -nowidelut -top npb_lane_stage -json stage.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json stage.json \
  --out-of-context --freq 73 --placer static --threads 1
python3 scripts/logic_depth.py stage.json npb_lane_stage
```

The one-stage lane was synthesized and routed with the file list of the record *Out-of-context run: parser lane* (section 8) and `-G STAGES=1`, with the same nextpnr command. The one-stage lane was synthesized once more with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten` for the stage's own cells. The eleven-stage lane was synthesized, placed and routed with `-G STAGES=11`, as in section 9 of that record.

## 3. Results

The stage alone is compared below. LUT sites are LUT4, two for a CCU2C and six for a DPR16X4, and TRELLIS_COMB is nextpnr's count after packing. The figures of attempts 1 and 2 are those of their records, and attempt 2 gave the same figures again at 2c75787.

| Attempt | LUT4 | CCU2C | DPR16X4 | FF    | LUT sites | TRELLIS_COMB | Levels | Fmax (MHz) |
|---------|------|-------|---------|-------|-----------|--------------|--------|------------|
| 1       | 757  | 69    | 35      | 1,602 | 1,105     | 1,155        | 8      | 118.81     |
| 2       | 669  | 66    | 35      | 1,629 | 1,011     | 1,061        | 8      | 116.36     |
| 3       | 626  | 44    | 35      | 1,644 | 924       | 958          | 8      | 124.36     |

The table below gives the stage in the hierarchy of the one-stage lane, the one-stage lane routed, and the eleven-stage lane. The eleven-stage figures of attempt 2 are those of section 9 of the record *Out-of-context run: parser lane*, and its synthesized counts were the same again.

| Netlist                          | Attempt | LUT4   | CCU2C | DPR16X4 | FF     | LUT sites | TRELLIS_COMB | Fmax (MHz)    |
|----------------------------------|---------|--------|-------|---------|--------|-----------|--------------|---------------|
| stage in the one-stage lane      | 2       | 668    | 66    | 35      | 1,629  | 1,010     |              |               |
| stage in the one-stage lane      | 3       | 633    | 44    | 35      | 1,644  | 931       |              |               |
| npb_lane, one stage              | 2       | 6,164  | 351   | 97      | 5,773  | 7,448     | 7,724        | 81.34, routed |
| npb_lane, one stage              | 3       | 6,145  | 336   | 97      | 5,796  | 7,399     | 7,667        | 79.62, routed |
| npb_lane, eleven stages          | 2       | 12,738 | 1,039 | 449     | 21,998 | 17,510    | 18,286       | 84.32, routed |
| npb_lane, eleven stages          | 3       | 12,393 | 802   | 449     | 22,182 | 16,691    | 17,299       | 78.50, routed |

```
stage:        Info: Max frequency for clock 'clk': 124.36 MHz (PASS at 73.00 MHz)
one stage:    Info: Max frequency for clock 'clk': 79.62 MHz (PASS at 73.00 MHz)
              Info:      setup  0.00  12.56 Source u_xbar.u_proto.promote_TRELLIS_FF_Q.DI
eleven:       Info: 	        TRELLIS_COMB:   17299/  83640    20%
              Info: Max frequency for clock 'clk': 78.50 MHz (PASS at 73.00 MHz)
              Info:      setup  0.00  12.74 Source u_xbar.u_src_port.promote_TRELLIS_FF_Q.DI
```

The stage is 87 LUT sites (9%) smaller alone and 79 smaller in the lane's hierarchy, with 15 more flops. The eleven-stage lane is 987 TRELLIS_COMB smaller, about 90 a stage. The one-stage lane shows only 57, because the whole lane is mapped at once there and its count spreads by about 70 between builds (7,597, 7,620 and 7,667 for three builds of this method that differ only in the header start compare and the window wiring). No stage path exceeds eight LUT levels.

The eleven-stage lane was placed and routed for both forms on nextpnr's default seed, which the commands above use and which differs from `--seed 1`, and on seeds 2 and 3. Each run had a limit of one hour. The table gives Fmax and the router's time. The packed counts are the same on every seed.

| Seed    | Attempt 2 Fmax (MHz) | Attempt 2 Router1                        | Attempt 3 Fmax (MHz) | Attempt 3 Router1                         |
|---------|----------------------|------------------------------------------|----------------------|-------------------------------------------|
| default | 84.32                | 147 s                                    | 78.50                | 129 s                                     |
| 2       | 79.40                | 190 s                                    | 81.96                | 2,096 s                                   |
| 3       | not routed           | stopped, 14 wires overused at 3,204 s    | not routed           | stopped, 327 wires overused at 2,431 s    |

On every routed run of both forms the worst path runs from the last stage's chain register into the crossbar's capture units (11.9 to 12.7 ns), as in sections 7.4 and 9 of the lane record, so Fmax moves with placement by about 5 MHz either way and stays above 73 MHz. Router1 needed ten times longer for attempt 3 on seed 2, and neither form finished seed 3 within the hour. Routing time on the whole design is already among the known issues, and these runs do not show whether the new stage changes it there.

## 4. Equivalence

The new stage is proved equal to the second form at its ports in every cycle. The proof formal/stage/npb_lane_stage.sby reads the stage and formal/stage/npb_lane_stage_props.sv, which holds the second form as a reference module and a harness that drives both with the same free inputs. The run starts in reset, with the same table contents and the same contents in every data register that both forms keep. The registers of the new form alone start free, and later resets are free. Besides out_beat, the harness checks the correspondence that carries the proof: the beat and data pipelines, the tables, the flags and values of every tap, and, wherever a header is live, the positions and the field groups of the new form against those of the reference. It runs on the ASIC side of npb_lutram.

```
cd formal/stage && sby -f npb_lane_stage.sby
```

The proof uses ABC's property-directed reachability, so it holds in every reachable state. The SMT engine with Yices had not finished its base case at step 4 after 17 minutes on an earlier form of the harness and was stopped.

| Run                                                        | Result                                                    | Time   |
|------------------------------------------------------------|-----------------------------------------------------------|--------|
| new stage against the reference                            | PASS, 111 assertions                                      | 240 s  |
| planted fault, tap 4 keeping the wrong three bytes         | FAIL at step 6, on the field group against the reference  | 79 s   |
| the same fault, only the port check kept, 16 steps of BMC  | FAIL at step 8, on out_beat                               | 19 s   |

Two further planted faults were caught by the proof on an earlier revision of the new stage: the overflow taken from bits 14 to 12 of the term (step 1) and the two groups of the first LUT swapped (step 5).

A first form of the harness set a flop from the reset to start the run in reset. Without multiclock this held rst_n low in every step, so every check held and a planted fault passed too. A bounded run that asked for a live header at tap 1 found none. The harness now assumes reset in the first step only, and the planted fault above fails.

The proof is kept apart from scripts/run_proofs.sh. It takes about four minutes, beyond the script's 120 s limit, and the script counts the assertions in the SMT2 model, which the ABC engine does not write.

## 5. What limits the stage

Every LUT4 and CCU2C of the synthesized stage was traced forward to the registers it feeds, and a cell that feeds several groups was shared equally between them, as in the second attempt's record, so the parts are rounded estimates. The table gives the result for attempt 3 alone.

| Part                                                                           | LUT sites |
|--------------------------------------------------------------------------------|-----------|
| descriptor tables, 35 DPR16X4                                                  | 210       |
| next field: group select, three and two bytes, mask, four onward compares      | 216       |
| length term, last byte base, next offset and last byte (taps 2 and 3)          | 155       |
| length byte 16-to-1 and offset base (tap 1)                                    | 121       |
| version nibble, beats since the header start, protocol (tap 0)                 | 85        |
| chain update (tap 6)                                                           | 60        |
| truncation and position compares (tap 4)                                       | 46        |
| crossbar marks and length found                                                | 30        |
| total                                                                          | 924       |

The tables meet the 210 of the specification's stage cost (section 7.2), and the rest is 714 against 370. The version nibble and the length byte are still 16-to-1 selects inside one tap, about 13 LUT4 a bit without wide LUTs. They cannot be split like the group select, because the version decides the protocol that the next tap reads, and the length byte's position depends on that read. The length term shifts a masked byte right and left by up to seven bits, and the positions need 11- to 14-bit adders and compares. The length term, positions and compares take about 200 LUT sites, and the chain update, marks and flags about 90, against 110 derived for compares, length, offset tracking and control. No attempt reaches the 580 derived in the specification. The best figure is this one, 924 LUT sites alone and 931 in the lane, so the parser lane estimate stays open in the known issues.

## 6. Checks and what was not run

The parser_stage and lane unit testbenches of commit 6db54ca passed with the new stage in Verilator and Icarus on both wrapper sides (parser_stage 50 passed, lane 1,673 passed, 0 failed in each). With the planted fault of section 4, the testbenches of commit 3b0b0ce failed (parser_stage 22 of 50, lane 345 of 1,612, Verilator, ASIC side). `make lint` passed with no new warning. The top-level smoke case passed in Verilator on both wrapper sides (759 passed, 0 failed each), and the commit case on the ASIC side (182 passed).

Not run: synthesis, place and route of the whole design, CI as a whole, the rate cases (rate_deep among them), the other top-level cases and the Icarus and random-initial smoke runs. The stage alone and the one-stage lane were placed on the default seed only, and the heap placer was not used.
