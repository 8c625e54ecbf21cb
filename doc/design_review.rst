==============================
tarim-npb Design Review Table
==============================

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases (R11 to R15) was found later by reading the
same two documents. R16 and R17 were found by the long model runs and the traffic generator.
Each finding below is a concrete failing case, and the plan was fixed as
stated. The last column names the test, model or run that covers the
finding, and whether it has been run.

1. Findings
===========

The findings of both reviews are listed below with their fixes.

====  =====================================================  ========  =========================================================  ==========================================================
ID    Failing case                                           Severity  Fix                                                        Covered by
====  =====================================================  ========  =========================================================  ==========================================================
R1    Per-stage copies of a 180-bit descriptor and two       serious   Fields selected by byte from the one beat that holds       run ooc-lane (one stage and one lane synthesized alone)
      bit-granular extractors over three beats cost                    them, cut by mask and shift; four onward values;
      about 1,070 LUTs a stage, 10,700 a lane, against                 134 parse bits. Derived cost in the specification
      5,500.                                                           section 7.2.
R2    Four-way buckets at 1.45 live entries find a full      serious   Two candidate buckets in different banks, insert into     run model-dedup; Murphi model digest_cycle
      bucket 5.9% of the time, so about 3% of copies                   the emptier, tag widened to 23 bits with the invalid
      arriving 400 us after the original are forwarded.                entry coded as tag 0.
R3    The commit pause is about 3.9 us, not 2.2: the copy    minor     Figure restated (specification 7.3); commits accepted     top-level case commit
      takes about 48 cycles and a 2,000-byte frame about               no sooner than 50 us apart.
      165 cycles to drain.
R4    Inner ICMP over VXLAN takes ports from the outer UDP   serious   All key fields from one level, a network header and the   model tests key level; top-level case r4
      header, whose source port each VTEP picks, so the                transport header directly after it, ports zero
      two directions split seven times in eight. The same              otherwise.
      holds for too-deep frames.
R5    A 40-byte TCP ACK padded to 64 bytes with a VLAN tag   serious   The digest ends at the IP datagram length.                 model tests digest; top-level case r5
      (2 pad bytes) and without (6 pad bytes) gives two
      digests, so the copy is forwarded.
R6    P1 wins in lane 1 and waits behind a 2,000-byte       serious   Per-tool-port FIFO of lane identifiers fed in table       egress unit testbench; Murphi model digest_cycle;
      frame while P2 wins in lane 0, so the tool sees P2               order; a lane writes a TX FIFO only at the head.           top-level case r6
      before P1.
R7    Start-of-frame stamps: a 1,500-byte frame at 10 Mb/s   serious   End-of-frame stamps, a queueing bound Q asserted in the   top-level case r7; Q_LATE counter checked zero
      is looked up 1.2 ms after its stamp, after its copy's            testbench, a scrubber that clears only entries older
      entry has been scrubbed.                                         than the window plus Q.
R8    A frame with a bad FCS has the same digest as its      serious   Frames with an error flag look up but never insert.       digest table unit testbench; top-level case r8
      good copy, inserts it, and the good copy is dropped.
R9    Changing the stamp shift from 3 to 4 makes an entry    serious   Shift fixed at build time (5); the window changes only    top-level case r9
      stored 184 us before its copy appear 3,900 units                 at a commit, and the generation marks it.
      away, so the copy is forwarded.
R10   An idle lane commits at once while the other streams   minor     Generations checked per lane.                              checker npb_check; top-level case commit
      a 2,000-byte frame under the old table, so a merged
      "generations only rise" check fires.
R11   Table A committed at 0 us; table B written and         serious   From acceptance of a commit until both lanes have         host unit testbench (commit stall)
      committed at 10 us, held off to 50 us; table C                   copied, the response to any further shadow write or
      written from 20 us. At 50 us the lanes copy B with               commit is delayed.
      part of C, possibly different parts per lane.
R12   Port 0's cable is pulled while the lane reads a        serious   The port ends a half-read frame with an abort flag and    port unit testbench; async FIFO unit testbench
      2,000-byte frame: ports 1 to 3 wait until the link               frees the lane; an asynchronous FIFO resets both
      returns, and the RX FIFO write pointer resets while              pointers together before either side leaves reset.
      the read pointer does not, so old data is read as
      frames at rejoin.
R13   Ethernet, VLAN, VLAN, IPv4, UDP, GTP-U, IPv4, GRE,     serious   Next code IP_BY_VERSION, resolved by the receiving stage  model tests parser; lane unit testbench
      IPv4, TCP is ten headers, but the zero-length                    from the header's first nibble without using a stage.
      version descriptor makes it eleven. A whole-byte
      next field cannot list all IPv4 (0x45 to 0x4F) or
      IPv6 (0x60 to 0x6F) first bytes, so inner IPv6 with
      DSCP EF (0x6B) is parsed as IPv4.
R14   With a 2 ms window an entry matches again from age     serious   A lookup matches only entries from Q newer to one         model tests digest table (wrap); Murphi model
      2.77 ms after the stamp wraps. A packet stored at                window older than its stamp; a full sweep must take      digest_cycle
      0 ms, scrubbed no earlier than 3.55 ms, is matched               less than wrap - WINDOW_MAX - 2Q (2.566 ms).
      by a unique packet at 3.0 ms with wrapped age
      -1.77 ms, and that packet is dropped.
R15   Window 100 us: an entry stored at 0 is scrubbed at     serious   The scrubber always clears at WINDOW_MAX + Q (2.1 ms),    model run model-dedup (scrubbed and unscrubbed
      500 us; at 600 us a 2 ms window is committed; a copy             whatever window is programmed; free ways are reused       verdicts compared); Murphi model digest_cycle
      at 1,000 us should be removed but is forwarded, and              by insertions.
      the verdict depends on the scrubber's position,
      which the model cannot see.
R16   A copy whose original ended exactly at the window    serious   A way is free only past W + Q; the scrubber age grows to  runs model-dedup and model-dedup-2
      edge reaches the table after a frame that ended                  WINDOW_MAX + 2Q so that it still never changes a
      0.76 us later; that frame found the entry one unit               verdict; the sweep limit becomes 2.466 ms.
      past the window and reused its way, so the copy is
      forwarded (model run, 1 in 428,248 copies; 589 with
      lookups up to 90 us late).
R17   A frame too deep behind a VXLAN or GTP-U tunnel is    serious   A transport header that leads on to a further header     model self-check; top-level case r4
      keyed on its outer level, whose UDP source port each             gives no ports, so the outer level of a tunnel keys on
      tunnel end picks, so its two directions hash apart.              addresses and protocol alone.
====  =====================================================  ========  =========================================================  ==========================================================

2. Noted without change
=======================

Copies that reach the table in different cycles are judged in arrival order,
so when one lane is backlogged the copy seen later on the wire can be the one
forwarded. The copies are identical, so the tool still receives exactly one.
The specification states this order (section 10.2), and the reference model
follows the trace order.
