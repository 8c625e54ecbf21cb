tarim-npb Traffic Generator
===========================

1. Design
---------

`npb_gen` writes one stimulus case, a folder with `stimulus.txt` in the syntax
of tarim-npb Data Formats, section 9.1, from a profile name and a seed. The
same profile and seed always give the same file, and the file's first line
repeats the command that wrote it. Frames are built header by header from the
innermost payload outwards, so every length, checksum and next-protocol field
is that of a real stack. Descriptors, the parse configuration and the bucket
table come from the reference model's encoder and builders.

Every case starts with the host set-up below, in this order.

| Step | Host events                                                              |
|------|--------------------------------------------------------------------------|
| 1    | read ID, write REJOIN_US (20 us)                                         |
| 2    | write every word of the 16 descriptors, PARSE_CONFIG and WINDOW          |
| 3    | write PORT_MODE and HEALTH                                               |
| 4    | write the 2,048 bucket entries                                           |
| 5    | commit, read WINDOW_ACTIVE, read LIVE once the links have rejoined       |

Host requests are carried out one at a time, so the set-up takes about 2,170
requests. The generator allows 300 ns a request (a 9-byte write and its
2-byte response at 60 MHz, with margin) and starts traffic 10 us after the
estimated end. A frame sent before the first commit would meet the reset
table. A testbench with a faster host model can move traffic earlier with
`--start-us` or `--host-word-ns`.

Frames are placed on the wire at 8 ns a byte at 1000 Mb/s, with 8 bytes of
preamble, 4 of FCS and a 12-byte gap. A frame asked for while its port is
busy goes into the first later gap that holds it, so the file's times are the
real start times and no frame waits on the stimulus rule.

2. Profiles
-----------

The profiles are listed below. Unless stated, ports 0, 1, 4 and 5 are network
ports and ports 2, 3, 6 and 7 are tool ports with weights 4, 3, 2 and 1.

| Profile  | Contents                                                                                   |
|----------|--------------------------------------------------------------------------------------------|
| `smoke`  | about 200 us of every stack kind in both directions, copies inside and outside the window on ports of one lane and of both, short copies tagged and untagged, a bad-FCS and an RX_ER frame before their good copies, a runt, an oversize frame, truncated headers, a header cut at the last stage, a non-IP frame, a frame on a tool port, tool port 3 dropped and returned, network port 5 lost in the middle of a frame, a window change and Geneve added by commits while traffic runs. Every stack of STAGES headers and more is also sent in both directions from the time tool port 3 goes down, with copies inside and outside the window and a bad-FCS frame before its good copy. A third commit adds VXLAN-GPE (section 2.1) |
| `rate`   | 60-byte frames back to back on every network port (all eight by default, `--tool-mask` sets tool ports), 5% copied to another port within 80 us, 100 us by default |
| `rate64` | 60-byte frames back to back on all eight ports for 10 ms, ports 3 and 7 tool ports by default (`--tool-mask`) that still receive, 500 us window. Of the network ports' frames, 4% are copied 1 to 450 us later, 1% 560 us to 3.5 ms later and 0.2% within 150 us of one stamp wrap (4.766 ms) later, each to a network port of either lane drawn at random (a copy drawn for the frame's own port is left out) |
| `rate_mixed` | as `rate64` for 4 ms, with 35% of the frames at 60 bytes, 35% between 60 and 1,996 bytes, 15% at 1,496 and 15% at 1,996, an eighth of the flows over IPv6 and a quarter in VXLAN |
| `rate_deep` | as `rate64` for 10 ms, with every frame a stack of exactly STAGES headers through VLAN, GRE, VXLAN or GTP-U. All frames have one length, the longest bare stack with six payload bytes rounded up to 16 bytes (128 bytes at eleven stages, 0.8224 Mpps a port) |
| `r4`     | both directions of ICMP, ESP, TCP and UDP in VXLAN and GTP-U, inner IPv4 and IPv6, outer source ports differing by direction, and frames of STAGES + 1 headers behind GRE and VXLAN |
| `r5`     | 40-byte TCP ACKs tagged on one port and untagged on another, two tags against none, small UDP and ICMP with and without an S-tag |
| `r6`     | two links each tapped on a port of lane 0 and a port of lane 1, skew up to 3 us, frames of 60 to 1,974 bytes at line rate |
| `r7`     | port 1 at 10 Mb/s and port 5 at 100 Mb/s, copies ending within 1.2 us of the window edge, a 1,500-byte frame at 10 Mb/s whose gigabit copy ends just inside and another just outside the window |
| `r8`     | bad-FCS, RX_ER and combined-flag frames each followed by the good copy on another port, two bad copies before a good one, a bad copy after a good one |
| `r9`     | copies at several ages under windows of 100, 250 and 60 units, changed by commits, with pairs that straddle a change |
| `commit` | ports 0 to 3 at line rate with 1,996-byte frames while lane 1 is nearly idle, Geneve added by a commit, a second commit asked 20 us later and held off, a commit followed at once by a shadow write, and a fourth commit that takes it |
| `resets` | every stack kind on ports 0, 1, 4 and 5 at about 45% of line rate with 10% copies for 520 us, and at separate times a reset of rx1 while the lane reads a frame that has just ended, of rx5 in the middle of a frame, of the transmit domain held for 3 us, of the SDRAM domain, and port 0 lost in mid-frame for 15 us. Register writes and reads follow each reset at once, and LINK is read again once each domain is back |
| `walk`   | descriptor tables rewritten by commits: a second header whose next field, counted from its end, lies in an earlier beat than its length byte, at starts across two beats, a flag-any header of that kind, and too-deep and truncated frames whose outer level is followed closely by later levels or shares a beat with one, in both directions |

The stack kinds are: Ethernet alone, C-tag, S-tag, S-tag with C-tag, 0x9100
with C-tag (not parsed by the default table), IPv4 with options, IPv6, UDP,
TCP, ICMP, ESP, GRE with each of the eight C, K and S flag combinations, GRE
carrying Ethernet, VXLAN with and without an inner tag, GTP-U with no optional
fields, with S, PN, both, and with one or three extension headers, an inner
IPv6 with DSCP EF behind GTP-U (first byte 0x6B), Geneve with and without an
option, and stacks of exactly STAGES and STAGES + 1 headers through VLAN
(an S-tag and C-tags), GRE carrying Ethernet with C-tags, VXLAN with inner
C-tags and GTP-U with extension headers, and a GRE stack of STAGES + 3
headers. At eleven stages the VXLAN stacks carry four and five inner C-tags.

2.1 Descriptor rewrite in mid-stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third commit of `smoke` writes descriptor 13 (VXLAN-GPE) and onward
entry 3 of UDP (port 4790). Two flows carry VXLAN-GPE as header STAGES, behind
an S-tag, C-tags, IPv4 and UDP, one with IPv4 inside and one with a next
protocol that the descriptor does not list. Before the commit their chains
end at UDP after STAGES - 1 headers and are keyed with the UDP ports. After
it the last stage walks VXLAN-GPE, so the first flow is too deep and the
second ends at exactly STAGES headers, and both are keyed on the outer
addresses without ports. Their frames are sent in both directions from 30 us
before the commit to 56 us after it, with a copy inside the window and one
outside it across the commit and a bad-FCS frame before its good copy. They
and the deep stacks are placed before the background traffic, so they keep
their times next to the commit and the link drop.

The generator parses every frame of the case with the tables on both sides
of that commit. A frame may change its header count, flags or key only when
its header STAGES is VXLAN-GPE under the new table, and at least one frame
must change. Which table a frame near the commit meets is left to the core.
The checker takes the generation from each record and computes every field
from that generation's table. A frame of the first flow parsed with the new
UDP descriptor and the old descriptor 13 (a header count of STAGES, neither
too deep nor keyed with ports) matches neither table and fails. The other
mix gives the result of the old table.

3. Options
----------

The command line is `npb_gen --profile NAME --seed N --out DIR` with the
options below.

| Option             | Default          | Meaning                                            |
|--------------------|------------------|----------------------------------------------------|
| `--duration-us N`  | profile's own    | traffic span of smoke, rate, rate64, rate_mixed, rate_deep, r6, commit and resets |
| `--start-us N`     | after the set-up | time of the first frame                            |
| `--host-word-ns N` | 300              | assumed time of one host request                   |
| `--tool-mask HEX`  | profile's own    | tool ports of rate, rate64, rate_mixed and rate_deep |
| `--list`           |                  | prints the profiles                                |

4. Checks
---------

Before it exits, the generator checks its own output and returns status 1 on
any failure.

* Every frame whose key is known from its build is parsed by the model. The
  header count, the too-deep flag and the five key fields must be those that
  the stack was built with, innermost level normally and outermost level
  when too deep.
* Both directions of every flow that is keyed symmetrically must give one
  hash.
* Across a commit named by the profile, only the frames that the profile
  picks may change their parse (section 2.1).
* The file is read back through the model's stimulus reader, the host writes
  are replayed, and every committed table and the bucket table must equal
  those the profile meant to write.

`npb_ideal <case> <trace> <tx>` writes the trace and transmit files of an
ideal core, which judges each frame when it ends and commits at once. Running
`npb_check` on them shows that a case is consistent with the checker before
any RTL exists.

Note that a too-deep frame behind a UDP tunnel is keyed on its outer level
with zero ports, because a transport header that leads on to a further header
gives no ports. Such flows are left out of the direction check, and `r4`
prints how their two directions hash as a note.

5. Long Model Runs
------------------

`scripts/model_runs.sh [build_dir]` builds the generator and runs the two long
model runs below, outside CI. Each prints its figures and every miss, and
exits with status 1 when its target is missed.

| Program      | Run                                                                                      |
|--------------|------------------------------------------------------------------------------------------|
| `npb_shares` | 100,000 flows of mixed stacks through the bucket table built for weights 4:3:2:1, then each tool port failed in turn. Targets: every share within 0.5 points of its weight, renormalized when a port has failed, and no flow of a live port moved |
| `npb_dedup`  | 10,000,000 60-byte frames at 8 x 1.488 Mpps, stamps from a 55 MHz timestamp shifted by 5, 500 us window, 5% of unique frames copied to another port (90% inside the window, 10% up to 4.5 ms later), lookups up to 2 us after the frame ends. Target: fewer than one unique frame dropped per million, and the scrubbed table must give the same verdicts as a table with unbounded stamps |

The scrubber of `npb_dedup` clears one bucket of one bank every 16 clk_core
cycles, a sweep of 1.19 ms against the limit of 2.566 ms in tarim-npb Data
Formats, section 1.2. The reference for its verdicts is a table cleaned of
entries older than SCRUB_AGE before each lookup, which behaves as one with
unbounded stamps. The run keeps a third table without any scrubber and
reports how many of its verdicts differ. The script also runs `npb_dedup`
for 2,000,000 frames with the window switched between 100 us and 2 ms every
millisecond, judged on the verdicts alone (`--target verdicts`).
