==============================
tarim-npb Design Review Table
==============================

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases (R11 to R15) was found later by reading the
same two documents. R16 and R17 were found by the long model runs and the traffic generator, and
R18 to R20 by the top-level testbench.
Each finding below is a concrete failing case, and the plan was fixed as
stated. The last column names the test, model or run that covers the
finding, and whether it has been run.

1. Findings
===========

The findings of both reviews are listed below with their fixes.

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

2. Noted without change
=======================

Copies that reach the table in different cycles are judged in arrival order,
so when one lane is backlogged the copy seen later on the wire can be the one
forwarded. The copies are identical, so the tool still receives exactly one.
The specification states this order (section 10.2), and the reference model
follows the trace order.
