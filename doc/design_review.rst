==============================
tarim-npb Design Review Table
==============================

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases (R11 to R15) was found later by reading the
same two documents. R16 and R17 were found by the long model runs and the
traffic generator, and R18 to R20 by the top-level testbench. R21 to R46
were found during timing closure and release, by the place and route runs,
the out-of-context runs, the Murphi models, the rate runs and, for R44,
a read of the RTL with an equivalence proof. The addition of an eleventh
header stage to each lane was reviewed in the same way as the plan, from the
requirements and the documents and unit table of the ten-stage design, and
R47 to R50 are its findings. R51 to R60 are cases that release 2.0 failed,
each run on the design as it stood, with the sign-off checks that passed it.

Each finding below is a concrete failing case, and the design was fixed as
stated. A finding without a fix says why. The last column names the test,
model or run that covers the finding, runs by their run record, and says so
where no run shows the fix yet.

1. Findings
===========

The findings are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Per-stage copies of a 180-bit descriptor and two bit-granular extractors over three beats cost about 1,070 LUTs a stage, 10,700 a lane, against 5,500.
     - serious
     - Fields selected by byte from the one beat that holds them, cut by mask and shift; four onward values; 134 parse bits. Derived cost in the specification section 7.2.
     - run ooc-lane (one stage and one lane synthesized alone)
   * - R2
     - Four-way buckets at 1.45 live entries find a full bucket 5.9% of the time, so about 3% of copies arriving 400 us after the original are forwarded.
     - serious
     - Two candidate buckets in different banks, insert into the emptier, tag widened to 23 bits with the invalid entry coded as tag 0.
     - run model-dedup; Murphi model digest_cycle
   * - R3
     - The commit pause is about 3.9 us, not 2.2: the copy takes about 48 cycles and a 2,000-byte frame about 165 cycles to drain.
     - minor
     - Figure restated (specification 7.3); commits accepted no sooner than 50 us apart.
     - top-level case commit
   * - R4
     - Inner ICMP over VXLAN takes ports from the outer UDP header, whose source port each VTEP picks, so the two directions split seven times in eight. The same holds for too-deep frames.
     - serious
     - All key fields from one level, a network header and the transport header directly after it, ports zero otherwise.
     - model tests key level; top-level case r4
   * - R5
     - A 40-byte TCP ACK padded to 64 bytes with a VLAN tag (2 pad bytes) and without (6 pad bytes) gives two digests, so the copy is forwarded.
     - serious
     - The digest ends at the IP datagram length.
     - model tests digest; top-level case r5
   * - R6
     - P1 wins in lane 1 and waits behind a 2,000-byte frame while P2 wins in lane 0, so the tool sees P2 before P1.
     - serious
     - Per-tool-port FIFO of lane identifiers fed in table order; a lane writes a TX FIFO only at the head.
     - egress unit testbench; Murphi model digest_cycle; top-level case r6
   * - R7
     - Start-of-frame stamps: a 1,500-byte frame at 10 Mb/s is looked up 1.2 ms after its stamp, after its copy's entry has been scrubbed.
     - serious
     - End-of-frame stamps, a queueing bound Q asserted in the testbench, a scrubber that clears only entries older than the window plus Q.
     - top-level case r7; Q_LATE counter checked zero
   * - R8
     - A frame with a bad FCS has the same digest as its good copy, inserts it, and the good copy is dropped.
     - serious
     - Frames with an error flag look up but never insert.
     - digest table unit testbench; top-level case r8
   * - R9
     - Changing the stamp shift from 3 to 4 makes an entry stored 184 us before its copy appear 3,900 units away, so the copy is forwarded.
     - serious
     - Shift fixed at build time (5); the window changes only at a commit, and the generation marks it.
     - top-level case r9
   * - R10
     - An idle lane commits at once while the other streams a 2,000-byte frame under the old table, so a merged "generations only rise" check fires.
     - minor
     - Generations checked per lane.
     - checker npb_check; top-level case commit
   * - R11
     - Table A committed at 0 us; table B written and committed at 10 us, held off to 50 us; table C written from 20 us. At 50 us the lanes copy B with part of C, possibly different parts per lane.
     - serious
     - From acceptance of a commit until both lanes have copied, the response to any further shadow write or commit is delayed.
     - host unit testbench (commit stall)
   * - R12
     - Port 0's cable is pulled while the lane reads a 2,000-byte frame: ports 1 to 3 wait until the link returns, and the RX FIFO write pointer resets while the read pointer does not, so old data is read as frames at rejoin.
     - serious
     - The port ends a half-read frame with an abort flag and frees the lane; an asynchronous FIFO resets both pointers together before either side leaves reset.
     - port unit testbench; async FIFO unit testbench
   * - R13
     - Ethernet, VLAN, VLAN, IPv4, UDP, GTP-U, IPv4, GRE, IPv4, TCP is ten headers, but the zero-length version descriptor makes it eleven. A whole-byte next field cannot list all IPv4 (0x45 to 0x4F) or IPv6 (0x60 to 0x6F) first bytes, so inner IPv6 with DSCP EF (0x6B) is parsed as IPv4.
     - serious
     - Next code IP_BY_VERSION, resolved by the receiving stage from the header's first nibble without using a stage.
     - model tests parser; lane unit testbench
   * - R14
     - With a 2 ms window an entry matches again from age 2.77 ms after the stamp wraps. A packet stored at 0 ms, scrubbed no earlier than 3.55 ms, is matched by a unique packet at 3.0 ms with wrapped age -1.77 ms, and that packet is dropped.
     - serious
     - A lookup matches only entries from Q newer to one window older than its stamp; a full sweep must take less than the wrap less the scrub age less Q (2.466 ms since R16).
     - model tests digest table (wrap); Murphi model digest_cycle; unit testbench digest_replay
   * - R15
     - Window 100 us: an entry stored at 0 is scrubbed at 500 us; at 600 us a 2 ms window is committed; a copy at 1,000 us should be removed but is forwarded, and the verdict depends on the scrubber's position, which the model cannot see.
     - serious
     - The scrubber clears at a fixed age whatever window is programmed (WINDOW_MAX + 2Q, 2.2 ms, since R16); free ways are reused by insertions.
     - runs model-dedup and model-dedup-2 (scrubbed and reference verdicts compared); Murphi model digest_cycle
   * - R16
     - A copy whose original ended exactly at the window edge reaches the table after a frame that ended 0.76 us later; that frame found the entry one unit past the window and reused its way, so the copy is forwarded (model run, 1 in 428,248 copies; 589 with lookups up to 90 us late).
     - serious
     - A way is free only past W + Q; the scrubber age grows to WINDOW_MAX + 2Q so that it still never changes a verdict; the sweep limit becomes 2.466 ms.
     - runs model-dedup and model-dedup-2; model tests free ways; unit testbench digest_replay
   * - R17
     - A frame too deep behind a VXLAN or GTP-U tunnel is keyed on its outer level, whose UDP source port each tunnel end picks, so its two directions hash apart.
     - serious
     - A transport header that leads on to a further header gives no ports, so the outer level of a tunnel keys on addresses and protocol alone.
     - model tests tunnel ports; lane and stage unit testbenches; top-level case r4
   * - R18
     - Port 1's receive domain is reset and released while a 1,462-byte frame is on the wire; the MAC takes a 0xD5 data byte for the SFD and commits the tail as a 513-byte frame.
     - serious
     - A receive MAC starts a frame only on RX_DV rising after it was seen low, so a release in the middle of a frame waits for the gap.
     - port unit testbench (release in a frame); top-level case resets
   * - R19
     - The host writes the descriptor table in the first microseconds after reset, while the lanes clear their stage tables, and the writes are lost; a bucket table never written holds power-up values that send frames to arbitrary live ports.
     - serious
     - The host holds every shadow write and commit while a lane clears, and every bucket access while the selector clears its 2,048 entries to port 0 after reset.
     - host and selector unit testbenches (accesses during the clears)
   * - R20
     - A read-back issued right after an SDRAM-domain reset ends must be served, but the SDRAM is not initialized again for 100 us.
     - minor
     - The SDRAM domain counts as in reset until the SDRAM is initialized again; TRACE_READ_DATA answers 0x03 until then.
     - top-level case resets
   * - R21
     - The core reset drove the set/reset pin of 40,417 flops through general routing, most of them datapath registers that never need a reset. It was the most congested net of the first full route (score 335, the next 218), and neither placement routed.
     - serious
     - The core reset is inverted once and carried on a global line. Datapath registers lose their reset and are qualified by valid bits that keep theirs (specification section 3.1).
     - run pnr-third (routed with router1; the global line alone did not let router2 finish in run pnr-second); unknown-output counts of the lane and port unit testbenches; top-level smoke with random initial values and in four-state Icarus (specification section 3.1)
   * - R22
     - Router2 settled near 7,500 overused wires and then diverged on every placement of the design, static or heap, at two densities and without timing weights.
     - serious
     - The flow places with the heap placer at density 0.5 and routes with router1.
     - runs pnr-first, pnr-second and pnr-third (routed in 64 minutes)
   * - R23
     - At 55 MHz a path has 18.2 ns, room for about ten to twelve LUT levels once routing spreads over the die. The digest table's grant to the bank address and its scrub clear count had 16 levels, the stage pipeline 15, count_q_late 14.6, the ports' RX read enable (driven by the lane's ready from across the die) and the statistics read count 14. The placement estimate of clk_core was 41 to 43 MHz.
     - serious
     - Register slices at the unit boundaries (port RX stream, lane port streams and lookup, digest table inputs with a registered grant, selector verdicts, egress commands, port TX input), the stage work rebalanced to 8 levels in the same seven cycles, the statistics read through two registered levels. The boundary latencies are given in the specification, sections 5 to 12.
     - runs ooc-lane (stage 11 to 8 levels), ooc-dedup (15 to 10), ooc-egress (9.4 to 6), ooc-select, ooc-port and ooc-host (11 to 8); unit and top-level testbenches. The whole design has not been placed and routed with these changes.
   * - R24
     - After routing, clk_core reached 54.61 MHz against 55 on the statistics slot select, which fans out to 119 pre-counters placed next to their event sources (3.16 ns of logic, 15.15 ns of routing).
     - serious
     - Counter events registered at the statistics input, pre-counters read through two registered multiplexer levels, counter RAM at READ_LATENCY 2.
     - run ooc-host (85.38 to 114.31 MHz out of context); top-level smoke with every counter read back (specification section 15). Not yet routed in the whole design.
   * - R25
     - After routing, clk_tx reached 102.22 MHz against 125. The path ran from the transmit MAC of port 7 through its pop and six LUTs of TX FIFO read control into the FIFO's block RAM, placed 55 columns away (1.71 ns of logic, 8.07 ns of routing).
     - serious
     - The TX FIFO is read at READ_LATENCY 2. It fetches a word only when none is shown or in flight, and the MAC's pop comes from a flop.
     - run ooc-port (166.67 MHz out of context); port unit testbench. Not yet routed in the whole design.
   * - R26
     - After routing, clk_sdram reached 91.81 MHz against 125 on the path from the SDRAM controller state through the trace FIFO pop into its block RAM read enable and address (2.01 ns of logic, 8.89 ns of routing).
     - serious
     - The trace FIFO is read at READ_LATENCY 2 and shows a record at most every third cycle, which the controller's head register covers. The read-back FIFO keeps latency 1, because at one word in three cycles the read-back during a capture fell behind.
     - run ooc-trace (163.29 MHz out of context); async FIFO unit testbench at both latencies; trace unit testbench; top-level smoke and rate_trace (specification section 15). Not yet routed in the whole design.
   * - R27
     - Behind a register slice on each side of the RX stream, the words that a port has read from its RX FIFO are no longer the words that the lane has taken. A hold that chose between an abort beat and a silent drop from the FIFO reads can end a frame whose status word the lane has taken without an abort beat. The aggregator then cuts that frame at the missing beat, drains the port to the next end of frame and loses the frame after it. The other way round, it counts RX_ABORTED for an abort beat of a frame that leaves no record.
     - serious
     - The port tracks the frame at its own output, by the words the lane has taken. A hold replaces what the port's slice holds with one abort beat only for a frame whose status word the lane has taken, and keeps it until taken. A frame the lane has not started is dropped without a record.
     - port unit testbench (one abort beat after a link loss and after a host reset, no missing beat inside a frame under random lane stalls); lane unit testbench (frame cut by an abort beat after two data words); top-level case resets
   * - R28
     - The egress starts a frame only when the port reports its words plus 8 free, a margin derived for the words that the count can miss (two in the read pipeline, four behind the port's input register and a count up to two cycles old). The port already reports its count three words low for words in flight, so the two margins stack and a 1,996-byte frame (125 words) waits for 136 free words of the FIFO's own count.
     - minor
     - None. Both margins are kept and stated together (specification section 11.1). They cost 11 of the 512 words of a TX FIFO. A margin of five alone overflowed in the egress testbench, so neither is reduced without a new derivation.
     - egress unit testbench (margin of six passes and five overflows, count presented two cycles late); port unit testbench (tx_free_words never above the room left, no frame dropped inside the port)
   * - R29
     - Two lanes whose requests reach the digest table in one cycle are ordered by timestamp, then port, but the cycle model compared stamps, then lanes, and no test drove equal timestamps. A table that ordered such requests by lane, by the higher port or by ts[31:5] alone passed every check. Behind the input slices, a request that has waited at the head of its slice must also keep its place against one that loads later.
     - minor
     - The order is compared on the values loading into the two slice heads and held in a flop (specification section 10.2). A Murphi model of the arbiter takes any two ports, and a testbench drives both lanes in one cycle.
     - Murphi model digest_arbiter (faults a_tie_by_lane, a_tie_higher_port, a_tie_port_only and a_wait_order_lost caught); unit testbench digest_same_stamp (four planted faults caught)
   * - R30
     - Every bucket must be scrubbed again within 2.466 ms. The RTL bounds the scrubber's wait with SCRUB_PERIOD 12 and SCRUB_PATIENCE 4, but the cycle model ran a patience of 1 and a free period, so the bound rested on a comment. The first arbiter model counted it one cycle loose (20 cycles where the RTL never takes more than 19) and missed a longer period and a scrubber that never stops the lanes.
     - minor
     - The arbiter model runs the period and patience as built and checks scrub grants at most 19 cycles apart, a bound that fails at 18. A sweep of 4,096 buckets then takes at most 77,824 cycles (1.415 ms). The cycle model runs a patience of 4.
     - Murphi models digest_arbiter and digest_cycle (faults a_patience_late, a_period_long and a_scrub_yields caught); unit testbench digest_replay (sweep cases)
   * - R31
     - With RXF# and the data in I/O input registers the bridge was one cycle behind the chip and took every request byte twice. Taken straight from the pins instead, the bridge inputs reached fabric flops through general routing, so the 245 budget (outputs valid 7.15 ns after CLKOUT in a 16.7 ns period) depended on placement.
     - serious
     - Every bridge pin is registered in its I/O cell, inputs behind DELAYG in SCLK_ZEROHOLD mode. The bridge judges each transfer from the flag registered at the edge where its strobe was on the pin, so it waits one cycle longer for RXF# and TXE#, writes at most one byte every second clock and stops reading 16 bytes short of a full request FIFO (specification section 12.1).
     - USB bridge unit testbench with the I/O registers of the top level and a host model that drives 7.0 ns after CLKOUT and fails when RD# stays low for more than two edges after RXF# rises; top-level smoke. Pin timing of a placed design not checked.
   * - R32
     - nextpnr printed no hold violation for the routed design, but it gives no hold slack, times a global clock with zero skew and uses the maximum routed delay for hold. On this device no same-clock path can fail its check, and paths at the pins and between the outputs of one PLL are not checked at all.
     - serious
     - The hold slack of every same-clock endpoint is computed from the routed SDF at minimum delays after each place and route, against a clock skew given as an input.
     - run hold (routed netlist of pnr-third: worst slack 0.228 ns on clk_core with no skew, failing with 0.3 ns assumed). No skew figure for the global network was found, and pin and related-clock paths are not covered.
   * - R33
     - nextpnr does not time a path between unrelated clocks, and of the routed crossings only the Gray-coded timestamp was read (2.83 to 5.12 ns against an 8 ns receive period). A Gray bus or handshake routed past its bound, or a crossing missing from the specification's table, would pass.
     - serious
     - Every crossing of the specification's table (section 2.1) is checked against its bound from the detailed routed timing report after each place and route, and a crossing endpoint that no row claims fails.
     - The check's own inputs that it must refuse (a Gray bus with skew, a late handshake, a missing bit or row, an unlisted crossing, an unparsed report), run in CI. No routed design has been checked yet.
   * - R34
     - The ECP5 cell library declares DP16KD as an empty black box, so in the netlist simulation every block RAM read 0 and no host request was answered.
     - minor
     - The netlist run uses a behavioural block RAM for the two modes that the design uses and refuses any other mode.
     - run netlist-smoke (590 passed, 0 failed). The model has not been checked against the device's own block RAM.
   * - R35
     - A tool port sent 64-byte frames at 1.4706 Mpps, 98.8% of the 1.4881 Mpps line rate, because the transmit MAC spent one clk_tx cycle in idle after its 12-byte gap, which made the gap 13 bytes at 1000 Mb/s.
     - serious
     - The tick spent in idle counts toward the gap, so the gap state counts eleven bytes at 1000 Mb/s. Below 1000 Mb/s it still counts twelve, because the idle tick is half a byte there.
     - The PHY model fails any transmitted gap under 12 bytes in the port unit testbench and every top-level case (a gap of 11 bytes was seen to fail five checks of the port testbench). Case rate64 measures 1.4881 Mpps on both tool ports.
   * - R36
     - On the routed release netlist clk_tx reached 104.50 MHz and clk_sdram 106.03 MHz against 125, each from a FIFO block RAM to the wrapper's second read register, a fabric flop that the placer put across the die from its RAM (5.05 ns clock-to-out and 4.4 to 4.5 ns of routing).
     - serious
     - At READ_LATENCY 2 the FPGA side of npb_sram_2p instantiates x36 DP16KD cells with REGMODE OUTREG, so the second register is the block RAM's own (0.8 ns clock-to-out). The register loads on every clock, which gives the words of the wrapper's enabled register.
     - Unit and top-level testbenches on both sides (behavioural register); netlist smoke with the block RAM model extended to the output register (599 passed); run release-2 A, seeds 2 and 4, where no failing or near path left a block RAM output.
   * - R37
     - clk_tx90 reached 116.99 MHz on the TXC registers' reset synchronizer, which released the falling-edge registers within half a period.
     - minor
     - The two TXC pattern registers of each port have no reset and their synchronizer is removed. The pattern that they take is held in reset on clk_tx.
     - Icarus smoke on both sides, no unknown TXC output after reset; random-initial-value smoke; run release-2 A, seeds 2 and 4 (clk_tx90 210.26 and 177.12 MHz, related-clock hold 2.774 ns and more).
   * - R38
     - The SDRAM data enables are fabric registers set with the WRITE command, so the first word of a write burst reached the pins 2.222 ns after the parts sampled it.
     - serious
     - The controller turns the drive on one cycle ahead of the WRITE command. Read data leave the bus at least three cycles before that cycle.
     - Interface budget (write data drive 6.185 ns, run release-2 A, seed 2) and its self-test case sdram_enable_late; trace unit and top-level trace cases.
   * - R39
     - The USB bridge inputs declared DELAYG in SCLK_ZEROHOLD mode, but Yosys writes the default DEL_VALUE of 0 and nextpnr lets it override the mode, so every input was built with 0 taps and failed hold by 2.192 ns.
     - serious
     - The inputs pass a DELAYG of 127 taps in USER_DEFINED mode, which leaves 0.348 ns of hold and 5.802 ns of setup with the routed delays of the release netlist.
     - Interface budget (inputs 5.802 ns setup, 0.348 ns hold, run release-2 A, seed 2) and its self-test case bridge_no_delay; top-level smoke with the DELAYG model at 25 ps a tap.
   * - R40
     - Run release-2 A seed 2 missed clk_tx by 0.05 ns (124.24 MHz) on a path from a port's active speed through its decode and the frame engine to the enable of the 128-bit word register, 6.76 ns of it routing across the port's spread logic.
     - minor
     - gigabit and the divide ratio are registered and load with the active speed, so the decode level leaves every path from the speed.
     - Port unit testbench on both sides; rate64 on both tool ports; run release-2 B.
   * - R41
     - Run release-2 A seed 4 missed clk_tx (121.91 MHz) on a path from the TX FIFO's fetch pointer through a five-level empty compare to the block RAM's read enable, whose last net ran 3.46 ns across the die; the trace FIFO had the same path on clk_sdram with 0.04 ns to spare.
     - serious
     - The empty flag of the TX FIFO and of the latency-two asynchronous FIFO is a register computed from the next read pointer and the synchronized write pointer, so the read enable is one LUT after flops. A new word is seen one cycle later.
     - Unit testbenches async_fifo, trace and port on both sides; rate64 (1.4881 Mpps on both tool ports); run release-2 B.
   * - R42
     - Run release-2 B missed clk_tx on seeds 2 and 3 (119.56 and 118.36 MHz) on port 4's path from the divider tick through the frame-engine enable to the CE of the 128-bit word register, which the heap placer put inside lane 1's area, 6.9 ns of the path being routing.
     - serious
     - The divider's tick is a register that loads the wrap decision of the count, so the frame engine's enables start at a flop with no compare before them. This is done on both sides of the clock divider wrapper. The word register's enable was not registered further, and the MAC is not held in its region.
     - Port unit testbench and smoke on both sides; rate64 (1.4881 Mpps on both tool ports); port out-of-context run 22 (clk_tx 184.84 MHz, record ooc-port, section 8); run release-3 B (clk_tx 141.90 to 161.92 MHz on the routed seeds). The k-induction proofs npb_clock_divider_fpga and npb_clock_divider_asic of formal/proofs, run in CI, show the tick equal to the old zero compare for any ratio.
   * - R43
     - The registered empty flags of R41 were still computed behind an adder: out of context (record ooc-port, run 19) clk_tx reached 150.58 MHz on the TX FIFO's fetch flag through the pointer's increment, its Gray code and the compare, and in run release-2 B seed 3 the same form reached 6.96 ns on port 4's TX FIFO and 7.42 ns on the trace FIFO's read side on clk_sdram.
     - serious
     - Each FIFO keeps a Gray read pointer one ahead of its read pointer, and the empty flag loads the compare of the synchronized write pointer with the read pointer or with the one ahead, as the read selects. No adder lies before the flag.
     - Unit testbenches async_fifo, port and trace on both sides; rate64 and rate_trace; port out-of-context run 22 and trace out-of-context record ooc-trace, section 9; run release-3 A, whose place and route did not finish. k-induction proofs of the pointer one ahead were run before R44 removed it.
   * - R44
     - The pointer one ahead of R43 has no effect. The flag that it feeds at a fetch is never used, because the fetch in flight blocks the next cycle's fetch, so it cost 19 flops and about 30 LUT4 in each of nine FIFOs for nothing. The fetch still reached an adder in every read pointer, since the pointers loaded the next-pointer value in every cycle, which limited the trace unit's clk to 78.46 MHz out of context (record ooc-trace, section 9).
     - minor
     - The read pointers load only on a fetch, from an increment of their own flops, and the registered empty flags load the plain compare of the present pointers. The read-back FIFO's write level is selected by the push between the used count and one more.
     - k-induction proofs npb_async_fifo, npb_async_fifo_now and npb_frame_fifo of formal/proofs (no fetch of an unwritten word, the flag correct whenever it is used, the level never below the fill); unit testbenches and smoke on both sides; rate64 and rate_trace; out-of-context records ooc-port, section 9, and ooc-trace, section 10 (trace clk 109.75 and clk_sdram 169.03 MHz); run release-3 B (clk_sdram 139.43 to 149.23 MHz on the routed seeds).
   * - R45
     - With the static placer, which the flow took up because the heap placer's placements no longer finished routing in two hours, every routed seed of run release-3 B missed clk_tx90 (81.85 to 99.01 MHz) on a falling-edge TXC pattern register placed in the middle of the die, 4.49 to 5.55 ns of route from its output cell with half a period to get there.
     - serious
     - constraints/npb_txc_place.py binds the two falling-edge registers of each port by BEL attribute to slice A of the first logic tile in the pad's row before placement, on every run. Regions beside the pads had made the static legaliser run without end on five runs. With the pairs bound, the placer also put each port's pattern register on clk_tx within five tiles of the pair.
     - scripts/check_txc_place.sh in CI (a test design placed with the script, and a design without the registers refused); record release-4 (clk_tx90 356.63 MHz routed on seeds 1 to 3 against 81.85 to 99.01 in run release-3 B, TXC pattern crossing 1.47 to 1.59 ns against 5 ns).
   * - R46
     - On every routed seed of run release-3 B the clk_core critical path ran from lane 1's port select through the admission check and the port's take into the load of a receive slice, which enabled all 131 flops of the slice's output register. The path was 15.47 to 18.51 ns, of which 13.34 to 16.38 ns was routing, and it missed on seed 4 (54.04 MHz).
     - serious
     - The slice holds two entries written and read in turn, so the take reaches only the read select and two state flops, and no data flop has an enable from the consumer (specification section 6). The lookup slice is the same module.
     - k-induction proof npb_lane_skid of formal/proofs (equal to the earlier form at the ports in every reachable state, one planted fault caught); unit testbench lane_skid written from the specification (13 planted faults caught) and the lane testbench on both sides; every top-level case in record release-4; the one-stage lane out of context (record ooc-lane, section 8); record release-4 (clk_core routed 72.63, 60.24 and 68.60 MHz on seeds 1 to 3 against 59.46, 64.22 and 64.66 in run release-3 B; seed 1's worst path no longer runs through the lane).
   * - R47
     - At ten stages the committed seed took 15,759 s to place and route against the flow's limit of 14,400 s, and another seed never finished placing. The eleventh stage adds 1,013 LUT sites and 1,629 flops to each lane, 2,029 LUT sites and 3,252 flops in all, which brings the packed design to about 75% of the device's LUT sites and 77% of its flops, fuller than the design that already ran past the limit.
     - serious
     - Each receive slice's entries and read multiplexer are bound beside the port that fills it (constraints/npb_floorplan.py), so the port-to-lane data nets no longer cross the die with two sinks a bit; the header stage was also reduced by its third form.
     - Closed: the release run of record release-6, run I, ended every seed unattended in 3,741 to 5,237 s against the limit of 14,400 s, and met every clock on seeds 1 to 3.
   * - R48
     - The reference model kept a stage count of its own (10), apart from the RTL package, and the checker took no stage option. A smoke flow of VXLAN with four inner C-tags has 11 headers: the eleven-stage RTL parses it to its inner key, the model calls it too deep, and the tool port differs. Every deep-frame test had exactly 11 headers, so at eleven stages none crossed the limit, and no CI frame had 12.
     - serious
     - One stage count for the RTL, model, generator and checker, taken from the RTL package (checker options --stages and --print-stages). The top-level testbench reads BUILD in every case and compares its stage field with the model's. Deep-frame tests are built at exactly STAGES and STAGES + 1 headers.
     - model tests and smoke flows at exactly STAGES and STAGES + 1 headers; BUILD check in every top-level case
   * - R49
     - The interface document named a STAGE_COUNT setting of the core, but the host formed BUILD from the package constant, so a core built with STAGE_COUNT 11 over a package of 10 had eleven-stage lanes and read 0x2A. The host unit testbench expected a fixed 0x2A, so it could not see this, and it fails a correct host once the package is raised to 11.
     - minor
     - STAGE_COUNT reaches both the lanes and the host, and the host unit testbench computes the expected BUILD from the count it builds the host with.
     - host unit testbench at both stage counts (STAGES and STAGES - 1)
   * - R50
     - The documents gave the header count as 0 to 10, a frame as too deep after ten headers, BUILD as 0x2A, a drain of 85 cycles and a commit pause of 343 cycles (6.2 us), about 67 us of the queueing bound and the lane flop counts, all at ten stages. A testbench written from them fails a correct eleven-stage build, which reads BUILD 0x2B and traces an eleven-header frame with count 11, not too deep.
     - minor
     - Each figure restated from the stage count and the unit report at eleven stages: a pause of 350 cycles (6.36 us) inside the 50 us hold-off, 12 frames outstanding against 16 at 92 cycles from admission to lookup, about 67.7 us against Q = 100 us, every 4-bit header count field holding 11 (specification sections 1, 3.1, 6, 7.1 to 7.3 and 10.3, formats section 7, interface sections 2, 4.1 and 6).
     - the documents at the release commit
   * - R51
     - A header whose next field lies in an earlier beat than its length byte (a next field at byte 0 and the length at byte 5 of a header starting at byte 14) was walked as 7 headers and truncated, not 2. The stage compared the field only once the length was found, and by then the field's beat had passed, so the default next code was taken at the frame end. The same held for a field counted from the header end (a 40-byte header at byte 11 with its length at byte 20 and its field 36 bytes from its end walked 4 headers and truncated, not 2).
     - serious
     - A next field counted from the header start is compared when its beat passes, before or after the length byte; one counted from the header end is read back, once the length is known, from a copy of the frame's last sixteen beats that every stage keeps by beat index, and bytes before the frame read as zero. The stage decides once both are found (specification section 7.1).
     - lane unit testbench, groups "next field in an earlier beat than the length byte" (every header start at bytes 1 to 64, 512 random layouts against the model) and "next field counted from the end, in an earlier beat than the length byte", both sides, Verilator and Icarus; top-level case walk; records header-walk and release-9
   * - R52
     - A next field beyond its header's end (next_offset up to 63 on a header of 6 bytes) handed the next header's start to the following stage only with the beat holding that field, up to four beats after the next header's start. The following stage had let its length byte, IP version byte and crossbar marks pass, so an 80-byte frame walked 9 headers instead of 7.
     - serious
     - Every stage after the first delays each beat's data, info and marks in a 16-slot delay (data and sixteen mark bits in four block RAMs, the rest in distributed RAM), five cycles after the previous stage's tap 7 (ten after its tap 2, where every stage but the last hands them on) and takes the chain of the newest beat of the frame, which never changes once decided, so every tap sees the start from the header's start beat on. The lane queues hold 32 frames, because a 64-byte frame now reaches the lookup 145 cycles after admission.
     - lane unit testbench, group "next field beyond its header's end" at lags 0 to 4; rate64 and rate_deep; record header-walk
   * - R53
     - A network header that also extracts ports (fixed 8 bytes, addresses, protocol and both ports, ending the chain) was keyed with both ports zero (hash f7530c60 against cc315c67). The stage marked it for the network capture alone, and the crossbar cleared the port units at a network mark.
     - serious
     - Such a header takes both marks and fills its own ports when it ends the chain; when it leads on, its level keys without its ports and the transport header directly after it gives the ports if that header ends the chain. The reference model follows the same rule (model README, rule 3).
     - lane unit testbench, group "network header with its own ports"; model unit test "network ports"
   * - R54
     - A too-deep or truncated frame was keyed on its outermost level with the outer field's bytes that lay in the next level's first beat read as zero, so the two directions of sixteen nested IPv4 levels hashed to 076ad650 and 8305a48f and could reach different tool ports. With a later level's field due in the same cycle as the outer one, or before it, the outer field read as zero (20-byte levels with the outer source at bytes 16 to 19 hashed to 92c407dd and d3090e07, not 4884f3be both ways), and of two network headers starting in one beat only the later was marked, so a frame of 8-byte levels was keyed on its second.
     - serious
     - Each capture unit writes a field whole, from its first beat and the next. The address and protocol units keep the outer level's arm and the newest level's apart, and when both fall due together the latest field is written a cycle after the outer one from the same two beats; the port units keep the latest level alone. The frame's first network header takes an outer mark of its own. The crossbar takes three more cycles (specification sections 6 and 8).
     - lane unit testbench, groups "outer level of a too-deep or truncated frame", with and without a VLAN tag, and the truncated IPv4-in-IPv4 frame, and "outer level with a later level close behind"; top-level case walk; records ooc-capture and release-9
   * - R55
     - Below 1000 Mb/s TXC rose 22 ns into each 40 ns nibble and fell 2 ns into the next, so TX_CTL was 1 then 0 across the last FCS nibble and the PHY read TX_ER on every frame (also at 10 Mb/s). The interface budget checked the rising edge alone.
     - serious
     - TXC is high from a quarter to three quarters of each nibble, so both edges sample one nibble. The interface budget simulates the transmit MAC's pattern and times TX_CTL at the falling edge at every rate and TXD at the falling edge at 1000 Mb/s.
     - port unit testbench, TXC placement at 1000, 100 and 10 Mb/s; io_budget self-test (old pattern refused); record txc-placement
   * - R56
     - SDRAM read data were captured three cycles after the READ command left its output register, one cycle before the word is valid at CAS latency 3, so every word read back was the previous one on the bus. The SDRAM model drove read data at the clock edge itself, so no test could see it.
     - serious
     - The controller sets the capture cycle once (CAPTURE_CYCLES 4) and derives its capture pipe from it; a burst's epoch is taken at its first READ, so a word of an abandoned burst is not returned under a new index. The SDRAM model drives data tAC after the edge and holds it tOH, and the interface budget reads the capture cycle from the controller.
     - trace unit testbench (eight records read back from index 0), smoke and rate_trace read-backs with the timed model; io_budget self-test (capture_three refused); record ooc-trace, section 11
   * - R57
     - A port abort beat that arrived as the frame's last beat set the record's error flag in the cycle in which the record was queued, so the frame was traced without error and forwarded with its last word zeroed under a new FCS.
     - serious
     - The record is queued a cycle after the frame ends, from its register, so every error set by the end beat is in it.
     - lane unit testbench, group "abort beat in place of the frame's last beat"; record receive-hold
   * - R58
     - A receive clock that stopped within two cycles of a frame's commit left the frame's event in the receive domain, and the hold 9.3 us later reset the handshake, so RX_FRAMES and RX_BYTES missed a committed frame.
     - serious
     - The receive MAC hands its event to the handshake in the commit cycle. The other event sources were read for the same gap (record receive-hold).
     - port unit testbench, RX_FRAMES and RX_BYTES across a receive clock stopped after a commit; record receive-hold
   * - R59
     - The place-and-route summary judged each clock against the target that nextpnr derived and passed a run with clocks missing, and the release's seed verdict did not read the interface budgets.
     - serious
     - Every clock is compared with its target of specification section 2 and fails when missing, unparsed or below it; pnr.sh runs the interface budgets on every seed, and a negative margin fails the seed.
     - pnr-summary CI step (eleven cases, ten refused)
   * - R60
     - The Gray-code crossings were bounded by one destination period, 18.18 ns for the read-back and request FIFO pointers that step every 8 ns and 16.67 ns, so a skew between those figures could let a capture mix two increments.
     - minor
     - Each Gray bus is bounded by the shorter of its source step and its destination period (specification section 2.1).
     - crossings CI step (three new inputs refused)

2. Noted without change
=======================

Copies that reach the table in different cycles are judged in arrival order,
so when one lane is backlogged the copy seen later on the wire can be the one
forwarded. The copies are identical, so the tool still receives exactly one.
The specification states this order (section 10.2), and the reference model
follows the trace order.
