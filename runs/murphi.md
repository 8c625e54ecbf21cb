# Murphi Model Checks of the Digest Table

## 1. Runs

The digest table protocol was model-checked with Rumur 2025.02.02 (Debian
package rumur) before its RTL was written. Three models were run, each by
`make model` (formal/model.mk), which generates the verifier with
`rumur --deadlock-detection stuck --threads 3 --pack-state off`, compiles it
with `cc -O2 -mcx16` and runs it under a 300 s limit.

The results of the committed configurations are listed below.

| Model           | States    | Rules fired | Time | Result         |
|-----------------|-----------|-------------|------|----------------|
| digest_messages | 1,796,916 | 7,395,483   | 42 s | no error found |
| digest_cycle    | 4,110,682 | 9,498,320   | 94 s | no error found |
| egress_order    | 1,007     | 2,424       | 0 s  | no error found |

Most of the digest_cycle time is the liveness pass (the states themselves
are explored in about 17 s). The commands were `make model BUILD=build` from
the repository root, which runs `make -f formal/model.mk`, and
`formal/mutants.sh` for the planted faults of section 5.

```
digest_messages:   1796916 states, 7395483 rules fired in 42s.
digest_cycle:      4110682 states, 9498320 rules fired in 94s.
egress_order:      1007 states, 2424 rules fired in 0s.
```

## 2. Models

### 2.1 digest_messages

Two lanes send lookup requests (bank A, bank B, tag, stamp) to the arbiter,
which latches the requests that arrive in one of its cycles and queues them
behind the requests already waiting. The arbiter grants both banks of a
lookup in one step, and the banks answer with their bucket, apply the
write-back and release. The output stream puts verdicts back in grant order.
Every delivery is checked against the receiver's state, and an unexpected
message is an error. The checks are listed below.

| Class     | Check                                                                          |
|-----------|--------------------------------------------------------------------------------|
| Ownership | a bank has one holder, a lookup holds both banks until its decision            |
| Data      | each verdict equals the verdict of the serial grant order, idle banks match it |
| Order     | a conflicting request is never granted past an earlier one, lane order holds   |
| Progress  | no state without an enabled rule before all lookups are out                    |

### 2.2 digest_cycle

Two banks, two lanes, the scrubber, the arbiter, the paired read and the
write-back pipeline are stepped cycle by cycle. A bank is held from its grant
cycle through its write-back cycle, two cycles later. The stamp counter can
advance in any cycle, as long as every waiting lookup stays within Q of its
stamp and the scrubber has visited every bucket within the sweep bound. A
shadow table keeps true ages that never wrap and is never scrubbed, and every
verdict is compared with the verdict on the shadow.

| Class     | Check                                                                      |
|-----------|----------------------------------------------------------------------------|
| Ownership | one owner a bank in the pipeline, no read of a bucket in its write cycle   |
| Data      | the read data is not stale at the decision, live entries match the shadow  |
| Scrubber  | copy, bucket, way and eviction equal those of the shadow                   |
| Order     | no grant past an earlier conflicting request, same cycle by stamp and port |
| Progress  | the scrubber is passed over at most twice, every state can drain           |

### 2.3 egress_order

The table output stream feeds a FIFO of lane identifiers for each tool port
and a command queue for each lane. A lane copy engine writes its head frame
only when its identifier is at the head of the tool port FIFO. A written frame
and a frame dropped for lack of room have the same effect on order, so they
are one rule. The checks are that no frame is written ahead of an earlier
frame for the same tool port and that every state can drain.

## 3. What the Models Leave Out

Each model was cut down until it finished well inside the 300 s limit. The
sizes and the parts left out are listed below.

| Model           | Size                                                                   | Left out                                                                 |
|-----------------|------------------------------------------------------------------------|--------------------------------------------------------------------------|
| digest_messages | 4 banks (symmetric), 1 bucket of 1 way, 1 tag, 2 stamps, lanes send 2 and 1 lookups, 1 scrub | stamp ages and wrap, eviction and the B bucket insert, bank release as a separate message |
| digest_cycle    | 2 banks, 1 bucket of 1 way, 1 tag, stamp wrap 8, W = 2, Q = 1         | window values other than WINDOW_MAX, eviction and way choice, error frames on lane 0, cycle bound on waiting |
| egress_order    | 2 lanes of 3 frames, 2 tool ports                                      | frame lengths and TX FIFO room, link loss                                |

The first digest_cycle configuration (2 ways, 2 tags, window 0 to 2, per
request wait counters, egress included) did not finish in 280 s (29.4 million
states explored with 19.2 million queued), and neither did 1 way with 2 tags
(47.7 million explored). With one way and one tag no insertion can evict, so
the eviction rule and the way choice are not covered by the models. They are
left to the reference model tests and the digest table testbench. The digest_messages configuration with
two tags and two lookups in each lane stopped at 11.9 million states in 280 s.

## 4. Findings

Each planted fault below was run by `formal/mutants.sh BUILD_DIR` and gave a
counterexample. The first six are design rules that the models showed to be
necessary, and each is written as a sequence for the digest table testbench.
The model stamps are scaled (wrap 8, W = 2, Q = 1), and each case also gives
the equivalent in design units (wrap 8192, Q = 172). Cycles count from the
first request, the grant being the cycle in which the bank read is issued.
`formal/trace_events.py` turns a digest_cycle trace into these lines.

### 4.1 Q-newer entries must be live

Taking an entry as live only when `d <= W` makes a copy that ended earlier
but reached the table later miss the entry of its own original. The model
stopped at the decision of the second lookup. The replay sequence is given
below.

| Cycle | Lane | Bank A / B | Bucket | Tag | Stamp | Expected           |
|-------|------|------------|--------|-----|-------|--------------------|
| 0     | 0    | 1 / 0      | 0      | 1   | 0     | granted 1, insert  |
| 1     | 0    | 1 / 0      | 0      | 1   | 7     | granted 4, copy    |
| 1     | 1    | 1 / 0      | 0      | 1   | 7     | granted 7, copy    |

In design units the second and third lookups carry stamp 8191, and a further
case uses stamp 8020 (exactly Q older). Decision: the live range keeps
`d >= 8192 - Q_UNITS`, as in the data formats, section 1.2.

### 4.2 The scrubber must wait for the window plus Q

With the scrub limit set to the window alone, the scrubber cleared an entry
of age exactly W + Q that a Q-late lookup at the window edge still had to
match. The model stopped at the scrub, and the last row of the sequence
below is the lookup that the cleared entry was needed for.

| Cycle | Lane     | Bank A / B | Bucket | Tag | Stamp | Expected                             |
|-------|----------|------------|--------|-----|-------|--------------------------------------|
| 0     | 0        | 0 / 1      | 0      | 1   | 7     | granted 1, insert into bank 0        |
| 5     |          |            |        |     | now 1 |                                      |
| 8     |          |            |        |     | now 2 |                                      |
| 10    | scrubber | 0          | 0      |     | now 2 | entry of age 3 = W + Q stays         |
| 11    | 0        | 0 / 1      | 0      | 1   | 1     | copy (age 2 = W, Q late)             |

In design units the entry has stamp 0, the scrubber reads the bucket at stamp
3609 and the copy has stamp 3437 and reaches the table at stamp 3609.
Decision: SCRUB_AGE = WINDOW_MAX + Q_UNITS, with a strict comparison
(`(n - e) mod 8192 > SCRUB_AGE`), whatever window is programmed.

### 4.3 The sweep bound

With one unit more between visits of a bucket than the sweep bound allows, an
entry aged past the wrap came back as a Q-newer entry and gave a false copy.
The sequence is given below.

| Cycle | Lane     | Bank A / B | Bucket | Tag | Stamp | Expected                                |
|-------|----------|------------|--------|-----|-------|-----------------------------------------|
| 0     | 1        | 0 / 1      | 0      | 1   | 0     | error frame, granted 1, no insert       |
| 1     | 0        | 1 / 0      | 0      | 1   | 0     | granted 4, insert into bank 1           |
| 1     | 1        | 0 / 1      | 0      | 1   | 1     | error frame, granted 7, no insert       |
| 10    | scrubber | 0          | 0      |     | now 3 | visit of bank 0                         |
| 13    | scrubber | 1          | 0      |     | now 3 | visit of bank 1, entry of age 3 stays   |
| 14    |          |            |        |     | now 7 | no further visit of bank 1              |
| 14    | 0        | 0 / 1      | 0      | 1   | 7     | granted 16, forwarded, not a copy       |

In design units an entry with stamp 0 survives a visit at stamp 3609, and a
copy with stamp 8020 must be forwarded. That holds only when the scrubber
visits the bucket again between stamps 3610 and 8019. Decision: two visits of
one bucket are at most `8192 - WINDOW_MAX - 2 * Q_UNITS - 1` = 4410 units
apart. This is the bound of the data formats, section 1.2 (a full sweep in
less than 4411 units, 2.566 ms). Over 4096 buckets it means at least one
bucket scrubbed every 1.07 units (34 cycles).

### 4.4 A bank is held through its write-back cycle

Releasing a bank in its write-back cycle let the next lookup of the same
bucket read it in the cycle in which it was written. The ASIC SRAM returns X
for that read and the FPGA RAM returns the old data, so the copy was missed.
The sequence is given below.

| Cycle | Lane | Bank A / B | Bucket | Tag | Stamp | Expected                         |
|-------|------|------------|--------|-----|-------|----------------------------------|
| 0     | 0    | 1 / 0      | 0      | 1   | 0     | granted 1, write-back 3, insert  |
| 1     | 0    | 0 / 1      | 0      | 1   | 0     | granted 4 (not 3), copy          |

Decision: a bank is held from its grant through its write-back cycle and is
granted again no sooner than the next cycle (three cycles a lookup). No
bypass is used. The testbench asserts that no bank is read in a cycle in
which it is written.

### 4.5 A blocked request reserves its banks

Without reservation, a request that was behind a blocked request in the
arbiter order took a bank that the blocked request needed, although both
arrived in the same cycle and the blocked one was ahead by port order. The
message model has steps instead of cycles, and the steps are given below.

| Step | Lane | Bank A / B | Tag | Stamp | Expected                                            |
|------|------|------------|-----|-------|-----------------------------------------------------|
| 1    | 1    | 2 / 3      | 1   | 0     | L3 sent, not yet at the arbiter                     |
| 1    | 0    | 0 / 1      | 1   | 1     | L1 sent, latched alone and granted                  |
| 2    | 0    | 2 / 0      | 1   | 0     | L2 sent after the grant of L1                       |
| 3    |      |            |     |       | L2 and L3 latched in one cycle, L2 ahead (port order), L2 waits for bank 0 |

Expected grant and trace order: L1, L2, L3. Decision: the arbiter orders
waiting requests by arrival cycle, then timestamp, then port, with the
scrubber after the lanes in the same cycle. A request is granted only when
both its banks are free and no request ahead of it needs either bank.
Disjoint requests behind a blocked one may still be granted. The scrubber is
therefore passed over at most twice.

### 4.6 One outstanding request a lane

When a lane sent its next request before the previous one was granted, the
later request (older stamp) reached the arbiter first and left the table
first, so the lane order broke. An arbiter that sorted two waiting requests of
one lane by stamp would do the same, because the frames of one lane do not
end in read order (four ports in round robin). The steps are given below.

| Step | Lane | Bank A / B | Tag | Stamp | Expected             |
|------|------|------------|-----|-------|----------------------|
| 1    | 0    | 2 / 3      | 1   | 1     | L1, granted first    |
| 2    | 0    | 1 / 0      | 1   | 0     | L2, granted after L1 |

Decision: a lane keeps one request outstanding until it is granted, and the
timestamp order applies only between lanes.

### 4.7 Other decisions

Further decisions taken in writing the models are listed below.

| Decision                                                                                         | Reason                                           |
|--------------------------------------------------------------------------------------------------|--------------------------------------------------|
| Both banks of a lookup are granted in one cycle or not at all                                    | no hold and wait, so no cycle of waiting lanes   |
| Timestamps of two lanes are compared by their difference modulo the counter width                | both lie within Q of the current time            |
| Lookups granted in one cycle enter the output stream in arbiter order                            | output order equals grant order                  |
| The scrubber rewrites the whole bucket it read, holding its bank like a lookup                   | no lost write-back                               |
| An identifier is removed from its tool port FIFO whether the frame is written or dropped         | no lane waits on a slow tool port                |

## 5. Planted Faults

Every check was seen to fail once on a planted fault. The list below gives
the run of `formal/mutants.sh /var/cache/tarim-npb/murphi/mutants`.

| Fault                | Model           | Planted fault                                            | Check that fired                                   |
|----------------------|-----------------|----------------------------------------------------------|----------------------------------------------------|
| m_no_reserve         | digest_messages | blocked request reserves no bank                         | order: conflicting request overtaken               |
| m_double_grant       | digest_messages | grant without testing bank busy                          | ownership: bank granted twice                      |
| m_early_free         | digest_messages | banks released at the decision                           | ownership: bank held only while granted            |
| m_early_free_unseen  | digest_messages | the same, with the two invariants that caught it removed | unexpected FREE                                    |
| m_lost_write         | digest_messages | bank drops the write-back                                | data: idle banks match the serial reference        |
| m_lost_write_unseen  | digest_messages | the same, with that invariant removed                    | data: verdict differs from the serial grant order  |
| m_lane_overlap       | digest_messages | lane sends before its request is granted                 | order: lane order broken at the output             |
| m_stuck_scrub        | digest_messages | scrub never completes                                    | deadlock                                           |
| c_scrub_without_q    | digest_cycle    | SCRUB_AGE = WINDOW_MAX                                   | data: live entries agree with the unscrubbed table |
| c_slow_sweep         | digest_cycle    | one unit more between visits                             | reference: verdict differs                         |
| c_no_q_newer         | digest_cycle    | live only for `d <= W`                                   | reference: verdict differs                         |
| c_release_at_write   | digest_cycle    | bank free in its write-back cycle                        | hazard: read of a bucket in its write cycle        |
| c_release_at_decide  | digest_cycle    | bank free in its decision cycle                          | ownership: one owner a bank                        |
| c_no_age_order       | digest_cycle    | arbiter ignores arrival order                            | order: granted past an earlier request             |
| c_scrub_yields       | digest_cycle    | later lane requests go ahead of a waiting scrub          | progress: scrubber passed over too often           |
| c_lost_write         | digest_cycle    | insertion not written                                    | data: live entries agree with the unscrubbed table |
| c_lane1_starved      | digest_cycle    | lane 1 never granted, order check removed                | liveness: everything drains                        |
| e_no_head_check      | egress_order    | lane writes without its identifier at the head           | order: frame written ahead of an earlier one       |
| e_tail_check         | egress_order    | lane waits for its identifier at the tail                | order: frame written ahead of an earlier one       |
| e_tool1_stuck        | egress_order    | tool port 1 never served                                 | deadlock                                           |
| e_tool1_spins        | egress_order    | tool port 1 served without progress                      | liveness: every lane drains                        |

```
mutants: 21 caught, 0 missed
```

## 6. Not Checked

Bounds on waiting are checked as grants passed over, not in cycles. The
models do not cover eight banks, 512 buckets, four ways, eviction, window
values below WINDOW_MAX in the cycle model, commits that change the window,
the error flag on lane 0 in the cycle model, or the output stream taking two
verdicts in one cycle. The message model has no stamp ages, and its scrubber
clears a bucket without looking at its age. Liveness is checked as "every
state can reach an idle state", which is weaker than fairness of every
requester. The counterexample sequences of section 4 were derived from the
model traces and have not been replayed on RTL, which does not exist yet.

## 7. Rules revised

Two rules of the data formats (section 1.2) changed after the runs above, and
the cycle model was brought to the digest table RTL as built. A way is now
free only when it is invalid or its age satisfies `W + Q_UNITS < d < 8192 -
Q_UNITS`, because an entry that has just left the window can still be matched
by a copy that ended earlier and is up to Q late. An insertion over a way that
is not free is an eviction. SCRUB_AGE grows to WINDOW_MAX + 2 Q_UNITS (3781
units), and a full sweep must take less than `8192 - SCRUB_AGE - Q_UNITS` units
(4239 units, 2.466 ms), so two visits of one bucket are at most 4238 units
apart. The decisions of sections 4.2 and 4.3 (SCRUB_AGE = WINDOW_MAX + Q_UNITS
and 4410 units between visits) are replaced by these. The tunnel rule for
transport ports has no part in the models.

### 7.1 Changes to digest_cycle

The model scales the rules in the same proportion as before (wrap 8, W = 2,
Q = 1). The changes are listed below.

| Item                     | Before                           | Now                                                        |
|--------------------------|----------------------------------|------------------------------------------------------------|
| free way                 | invalid or not live              | invalid, or `W + Q < d < WRAP - Q`                          |
| SCRUB_AGE                | W + Q = 3                        | W + 2Q = 4                                                 |
| units between visits     | WRAP - W - 2Q - 1 = 3            | WRAP - SCRUB_AGE - Q - 1 = 2                               |
| shadow entry kept        | to age W + Q                     | to age W + 2Q, free when older than W + Q plus the lateness |
| bank hold                | grant, decide, write (3 cycles)  | read, word A, compare A, compare B and write (4 cycles)    |
| arbiter                  | arrival order with reservation   | first lane in arrival order or nobody, as built            |
| scrubber                 | queued like a lane, passed over at most twice | idle cycles, then stops the lanes after PATIENCE cycles |
| progress check           | scrubber passed over at most twice | scrubber waits at most PATIENCE + 3 cycles               |

The scrubber still never changes a verdict. It clears an entry only when its
age from the current stamp exceeds W + 2Q, and every lookup that can still
arrive is at most Q late, so for that lookup the entry is older than W + Q. It
is neither live nor occupied, and an invalid way and a free way are chosen
alike. The shadow table, which is never scrubbed, agrees with every verdict,
insertion way and eviction flag of the scrubbed table.

The differences that remain between the model and the RTL are listed in
formal/README.md, section 4. The main one is PATIENCE, which is 1 in the model
against 4 in the RTL. With 4 the model ran 237 s (8,433,766 states) and with 2
it ran 187 s (6,073,990 states), both too close to the 300 s limit. PATIENCE
only delays the scrubber, and the stamp reasoning does not depend on it,
because a tick may fall between any two cycles. The message model keeps its
reservation arbiter, which grants a disjoint request past a blocked one. The
RTL never does that, so that freedom of the message model is not used by the
design.

### 7.2 Results

The three models were run by `make model BUILD=/var/cache/tarim-npb/rules2/mk`
from the repository root. The results are listed below.

| Model           | States    | Rules fired | Time  | Result         |
|-----------------|-----------|-------------|-------|----------------|
| digest_messages | 1,796,916 | 7,395,483   | 46 s  | no error found |
| digest_cycle    | 4,894,102 | 10,892,398  | 123 s | no error found |
| egress_order    | 1,007     | 2,424       | 0 s   | no error found |

The states of digest_cycle are explored in about 24 s, and the rest is the
liveness pass. The verifier lines are given below.

```
digest_messages:   1796916 states, 7395483 rules fired in 46s.
digest_cycle:      4894102 states, 10892398 rules fired in 123s.
egress_order:      1007 states, 2424 rules fired in 0s.
```

### 7.3 Planted faults

`formal/mutants.sh /var/cache/tarim-npb/rules2/mutants` was run with the
faults below changed or added. The other faults are those of section 5.

| Fault               | Planted fault                                         | Check that fired                                   |
|---------------------|-------------------------------------------------------|----------------------------------------------------|
| c_scrub_without_q   | SCRUB_AGE = WINDOW_MAX                                | data: live entries agree with the unscrubbed table |
| c_scrub_one_q       | SCRUB_AGE = WINDOW_MAX + Q (the rule before revision) | data: live entries agree with the unscrubbed table |
| c_slow_sweep        | one unit more between visits                          | reference: verdict differs                         |
| c_free_past_window  | a way free as soon as it leaves the window            | reference: verdict differs                         |
| c_release_at_write  | bank free in its write-back cycle                     | hazard: read of a bucket in its write cycle        |
| c_release_at_decide | bank free while its compare A stage runs              | ownership: one owner a bank                        |
| c_no_age_order      | any waiting lane may be picked                        | order: granted past an earlier request             |
| c_scrub_yields      | a waiting scrubber never stops the lanes              | progress: scrubber waits too long                  |
| c_lost_write        | insertion not written                                 | data: live entries agree with the unscrubbed table |
| c_lane1_starved     | lane 1 never picked, order check removed              | liveness: everything drains                        |

Every fault was caught, and the two new faults were seen to fail on the
checks named. The summary line of the run is given below.

```
mutants: 23 caught, 0 missed
```

### 7.4 Replay on the RTL

The counterexamples of section 4 are replayed on npb_digest_table by the
testbench tb/unit/digest_replay, with the stamps and windows of the design
(W = WINDOW_MAX or 100 units, Q = 172 units) and checked against the revised
rules. Model banks 0 and 1 map onto real banks, the bucket onto one real
bucket pair, and each case starts five cycles after a scrub grant, so that the
scrubber holds no bank and asks for none during the first seven cycles, as in
the model traces. A scrubber visit at a given stamp is made by holding the
time input at that stamp until the scrubber reads the bucket. The cases are
listed below.

| Case                            | From | Expected                                                                       |
|---------------------------------|------|--------------------------------------------------------------------------------|
| Q-newer entry live              | 4.1  | copies one unit older on both lanes match, lane 0 first by port, read after the write |
| exactly Q newer                 | 4.1  | a copy Q older matches, Q + 1 older is a new frame                             |
| scrubber keeps age SCRUB_AGE    | 4.2  | kept at 3781, a Q-late lookup then finds age W + Q occupied and evicts it       |
| scrubber clears past SCRUB_AGE  | 4.2  | kept at 3781, cleared at 3782                                                   |
| way just past the window kept   | R16  | a frame one unit past the edge takes another way, the Q-late copy still matches |
| way past W + Q reused           | R16  | age W + Q occupied (evicted), age W + Q + 1 free (no eviction)                  |
| sweep bound                     | 4.3  | error frames never insert, the second visit at 8019 clears, stamp 8020 forwarded |
| sweep bound missed              | 4.3  | with no second visit the entry gives a false copy at 8020                       |
| bank held through write-back    | 4.4  | second lookup granted four cycles after the first and finds the entry            |
| no overtaking                   | 4.5  | L3 with idle banks waits behind L2, trace order L1, L2, L3                       |
| lane order                      | 4.6  | a lane's requests leave in its own order                                         |
| arrival before stamp            | 4.5  | a waiting request goes before an older stamp that arrives later                 |
| same cycle across the wrap      | 4.7  | timestamps compared by difference across the 32-bit wrap                        |

The case "sweep bound missed" shows the wrong verdict that the sweep bound
prevents, and it expects that false copy. Every bank read is also checked
against the writes of its cycle. The runs are listed below.

| Command                                                             | Result                                  |
|---------------------------------------------------------------------|-----------------------------------------|
| `scripts/run_unit.sh digest_replay verilator asic <dir>`            | `tb_digest_replay: 132 passed, 0 failed` |
| `scripts/run_unit.sh digest_replay verilator fpga <dir>`            | `tb_digest_replay: 132 passed, 0 failed` |
| `scripts/run_unit.sh digest_replay icarus asic <dir>`               | `tb_digest_replay: 132 passed, 0 failed` |
| `scripts/run_unit.sh digest_replay icarus fpga <dir>`               | `tb_digest_replay: 132 passed, 0 failed` |

The testbench was run once against copies of the RTL with a planted fault
each. The results are listed below.

| Fault in the copy                                    | Failed | Cases that failed                                          |
|------------------------------------------------------|--------|------------------------------------------------------------|
| bank hold of 3 cycles instead of 4                   | 17     | copies missed, bank read in its write cycle                |
| a way free as soon as it leaves the window           | 3      | eviction flags, Q-late copy at the window edge             |
| SCRUB_AGE = WINDOW_MAX + Q                           | 6      | entry cleared at age 3781, eviction flag, sweep cases      |
| same-cycle order without the wrap-aware difference   | 2      | same cycle across the wrap                                 |
| a waiting lane loses its place to a later arrival    | 2      | arrival before stamp                                       |
| no port tie-break                                    | 0      | equivalent, because lane 0 ports are always below lane 1's |

### 7.5 Not checked

The models still have one way and one tag, so eviction among several ways and
the choice of the oldest way are covered only by the reference model tests
and the unit testbenches. The cycle model runs with PATIENCE = 1, and the
RTL's no-grant cycle after a lookup is not modelled. The replay testbench
drives the sequences at the design sizes but starts each case at a chosen
scrubber phase, and it does not check the Q_LATE counter.

## 8. Registered Grant and the Arbiter Model

The digest table RTL gained register stages for timing. Each lane's requests
now land in a two-entry slice whose ready is a flop, the arbiter sees the head
of each slice, the order of two heads that load at one edge is compared on
the loading values and held in a flop, and the grant is registered before it
reaches the macros. The banks are therefore read in the cycle after the grant
and written four cycles after it. A bank is still held for the three cycles
after its grant, so a new grant of a bank comes in its write-back cycle and
reads in the cycle after. The scrubber is unchanged (SCRUB_PERIOD = 12,
SCRUB_PATIENCE = 4).

### 8.1 Changes to the models

digest_cycle was brought to this RTL, and a fourth model, digest_arbiter, was
added for the grant timing that digest_cycle could not carry within the time
limit. The changes are listed below.

| Item                          | Before                                   | Now                                                                 |
|-------------------------------|------------------------------------------|---------------------------------------------------------------------|
| pipeline                      | read at the grant, write 3 cycles later  | grant registered, read 1 cycle later, write 4 cycles after the grant |
| bank hold                     | grant through write-back                 | 3 cycles after the grant, write-back in the cycle a new grant is made |
| lane order                    | ghost order used by the arbiter          | waiting flags and the held lane1_first flop as built, checked against a separate order owed |
| same-cycle tie                | stamp, then lane                         | stamp, then port (digest_cycle with ports as wired, digest_arbiter with any ports) |
| no grant after a lookup grant | not modelled                             | modelled                                                            |
| scrubber patience             | 1                                        | 4, as built                                                         |
| scrubber period               | free                                     | 12 in digest_arbiter, free in digest_cycle                          |
| scrubber reference stamp      | taken at the decision                    | taken at the read, as built                                         |
| verdict slots                 | not modelled                             | four slots and a free verdict_ready in digest_arbiter               |
| progress                      | liveness pass in digest_cycle            | cycle bounds in digest_arbiter, no liveness pass                    |

With patience 4, the port tie-break and the period all in digest_cycle, the
verifier had explored 31 million states at 300 s with the queue still
growing. With the period left free it finished in 127 s before the grant
register was added, and the grant register took it past 300 s again (26
million states). The port of each request was then fixed as wired (lane 0
below lane 1) and the scrubber wait counter saturates at SCRUB_PATIENCE as in
the RTL, which brought it to 11.1 million states. The liveness pass was
dropped, because it alone took about 100 s at 4.9 million states.
digest_arbiter carries the parts that were cut: the period as built, any two
ports, the verdict slots, and bounds on waiting in cycles. It has no table
data. Its first form, with two timestamps and two ports stored per request,
three banks and a liveness pass, did not finish the liveness pass in 300 s
(11.4 million states). It now stores only the outcome of the same-cycle
compare and has no liveness pass.

digest_arbiter checks the properties below.

| Class     | Check                                                                                   |
|-----------|-----------------------------------------------------------------------------------------|
| Order     | no grant past an earlier request: arrival cycle, then timestamp, then lower port       |
| Ownership | one operation a bank from its grant to its write-back, never a lookup and a scrub together |
| Hazard    | no read of a bank in its write cycle, word B never meets the next word A in the read multiplexer |
| Progress  | scrub grants at most SCRUB_PERIOD + SCRUB_PATIENCE + 3 = 19 cycles apart, a lane head granted within 12 cycles not counting cycles with every verdict slot taken |

Both bounds are tight. With 18 the scrubber check fails (2,176,588 states,
60 s), and with 11 the lane check fails (6,024,589 states, 174 s). In that
trace lane 1 waits behind lane 0 and two urgent scrubber grants, with a
stretch of full verdict slots between them.

### 8.2 Results

The models were run by `make model BUILD=/var/cache/tarim-npb/w-murphi/mk`
from the repository root. The results are listed below.

| Model           | States     | Rules fired | Time  | Result         |
|-----------------|------------|-------------|-------|----------------|
| digest_messages | 1,796,916  | 7,395,483   | 47 s  | no error found |
| digest_cycle    | 11,095,474 | 23,438,416  | 74 s  | no error found |
| digest_arbiter  | 9,647,016  | 28,209,792  | 121 s | no error found |
| egress_order    | 1,007      | 2,424       | 0 s   | no error found |

```
digest_messages: 	1796916 states, 7395483 rules fired in 47s.
digest_cycle: 	11095474 states, 23438416 rules fired in 74s.
digest_arbiter: 	9647016 states, 28209792 rules fired in 121s.
egress_order: 	1007 states, 2424 rules fired in 0s.
```

The machine was shared with other jobs, so the times can grow. The largest,
digest_arbiter, has about 2.5 times margin to the 300 s limit.

### 8.3 Planted faults

`formal/mutants.sh /var/cache/tarim-npb/w-murphi/mutants2` was run with the
faults below changed or added. The faults of digest_messages and
egress_order are unchanged. In digest_cycle, c_no_age_order is replaced by
c_wait_by_stamp, because the ghost order it edited no longer drives the
grant, and c_scrub_yields and c_lane1_starved moved to digest_arbiter, which
now holds the progress checks.

| Fault               | Model          | Planted fault                                                  | Check that fired                                   |
|---------------------|----------------|----------------------------------------------------------------|----------------------------------------------------|
| c_release_at_write  | digest_cycle   | bank free in the third cycle after its grant                   | ownership: one owner a bank                        |
| c_release_at_decide | digest_cycle   | bank free in the second cycle after its grant                  | ownership: one owner a bank                        |
| c_wait_by_stamp     | digest_cycle   | two waiting lanes ordered by stamp instead of arrival          | order: granted past an earlier request             |
| a_tie_by_lane       | digest_arbiter | equal timestamps go by lane, not port                          | order: granted past an earlier request             |
| a_tie_higher_port   | digest_arbiter | equal timestamps go to the higher port                         | order: granted past an earlier request             |
| a_tie_port_only     | digest_arbiter | same-cycle order by port alone                                 | order: granted past an earlier request             |
| a_wait_order_lost   | digest_arbiter | two waiting lanes always give lane 0 first                     | order: granted past an earlier request             |
| a_patience_late     | digest_arbiter | scrubber urgent after 5 cycles instead of 4                    | progress: scrubber waits too long                  |
| a_period_long       | digest_arbiter | scrub period of 13 cycles instead of 12                        | progress: scrubber waits too long                  |
| a_scrub_yields      | digest_arbiter | a waiting scrubber never stops the lanes                       | progress: scrubber waits too long                  |
| a_no_after_lookup   | digest_arbiter | a grant in the cycle after a lookup grant                      | hazard: read multiplexer shared                    |
| a_release_at_write  | digest_arbiter | bank free in the third cycle after its grant                   | ownership: one owner a bank                        |
| a_lane1_starved     | digest_arbiter | lane 1 picked only when lane 0 is idle, order check removed    | progress: lane waits too long                      |

The first run missed a_period_long and a_scrub_yields. The scrubber bound was
counted one cycle loose, so it allowed 20 cycles between grants where the RTL
never takes more than 19, and the old form of a_scrub_yields let a lookup and
a scrub be granted together, which the model then counted as a scrub. The
counter was corrected, an assertion that a lookup and a scrub are never
granted together was added to both cycle models, and a_scrub_yields now
takes the urgency out of the scrubber's turn as well. The summary line of the
second run is given below.

```
mutants: 31 caught, 0 missed
```

### 8.4 Same-cycle lookups on the RTL

The testbench tb/unit/digest_same_stamp drives both lanes in one cycle, with
both slices empty so that both heads load at one edge, and checks the
verdict stream against the tie-break rule. Each case starts from reset. The
cases are listed below.

| Case                                       | Expected                                                          |
|--------------------------------------------|-------------------------------------------------------------------|
| same timestamp, same digest                | port 1 (lane 0) inserts and leaves first, port 5 is the copy, one copy counted |
| same timestamp, lower port on lane 1       | port 2 (lane 1) before port 3 (lane 0), which is the copy          |
| same stamp, lane 1 one count older         | lane 1 first and inserts, lane 0 is the copy                       |
| same stamp, lane 0 one count older         | lane 0 first and inserts, lane 1 is the copy                       |
| same timestamp, different digests in one bank | both insert, lower port first, the second verdict at least 4 cycles later, copies of both then match |
| two pairs in turn                          | each pair by its own timestamps and ports, two copies counted      |
| waiting request keeps its place            | a waiting lane 1 request goes before a lane 0 request with an older timestamp that arrives a cycle later |

The second case cannot occur in the design, where lane 1 carries ports 4 to
7, but the interface orders by port. The replay testbench tb/unit/digest_replay
took its grant times from the lane handshake, which the input slices now
answer at once. It now takes them from the verdict stream, because verdicts
leave a fixed number of cycles after their grant when verdict_ready is held.
Its sequences and expected verdicts are unchanged. The runs are listed
below.

| Command                                                        | Result                                       |
|----------------------------------------------------------------|----------------------------------------------|
| `scripts/run_unit.sh digest_same_stamp verilator asic <dir>`   | `tb_digest_same_stamp: 76 passed, 0 failed`  |
| `scripts/run_unit.sh digest_same_stamp verilator fpga <dir>`   | `tb_digest_same_stamp: 76 passed, 0 failed`  |
| `scripts/run_unit.sh digest_same_stamp icarus asic <dir>`      | `tb_digest_same_stamp: 76 passed, 0 failed`  |
| `scripts/run_unit.sh digest_same_stamp icarus fpga <dir>`      | `tb_digest_same_stamp: 76 passed, 0 failed`  |
| `scripts/run_unit.sh digest_replay verilator asic <dir>`       | `tb_digest_replay: 132 passed, 0 failed`     |
| `scripts/run_unit.sh digest_replay verilator fpga <dir>`       | `tb_digest_replay: 132 passed, 0 failed`     |
| `scripts/run_unit.sh digest_replay icarus asic <dir>`          | `tb_digest_replay: 132 passed, 0 failed`     |
| `scripts/run_unit.sh digest_replay icarus fpga <dir>`          | `tb_digest_replay: 132 passed, 0 failed`     |

Both testbenches were run in Icarus (ASIC side) against copies of the RTL with
one planted fault each. The results are listed below.

| Fault in the copy                                   | digest_same_stamp failed | digest_replay failed |
|-----------------------------------------------------|--------------------------|----------------------|
| higher port first on equal timestamps               | 17                       | 5                    |
| equal timestamps by lane, port ignored              | 4                        | 0                    |
| same-cycle order on stamps (ts[31:5]) only          | 8                        | 0                    |
| two waiting lanes always give lane 0 first          | 4                        | 0                    |

### 8.5 Not checked

digest_cycle has no progress check and runs the scrub period free, the ports
as wired and verdicts that leave at once. digest_arbiter has no table data,
so the verdicts, stamps and scrubber clears under the period as built are
covered only by the combination of the two models. Timestamp wrap in the
same-cycle compare is covered by the replay case "same cycle across the
wrap", not by a model. Neither cycle model has more than one way or tag, and
the window stays at WINDOW_MAX. The Q_LATE counter, which now leaves one
cycle after the bank read, is not checked by these testbenches beyond being
zero in digest_same_stamp.

## 9. Same-Edge Order in digest_cycle

digest_cycle ordered two heads that load at one edge by stamp alone and sent
lane 0 first on equal stamps. npb_digest_table compares the heads' ts[31:0]
(difference modulo 2^32) and then takes the lower port. Within one stamp unit
it therefore sends lane 1 first when its timestamp is older, and on equal
timestamps when its port is lower, which the design never presents because
lane 1 carries ports 4 to 7. The data checks of digest_cycle never saw a
lane 1 head decided first against a lane 0 head of the same stamp and edge.
digest_arbiter and the digest_same_stamp testbench had that order, without
table data.

### 9.1 Change to digest_cycle

Each head that has just loaded now carries a phase (its time within the
stamp unit) and a port, each of three values. Both are dropped once the head
has waited a cycle, as the RTL then keeps only the compare result in
lane1_first_q. lane1_earlier is written as built, from the wrapped
difference of stamp × 3 + phase and then the ports. The order owed is written
separately as stamp, then phase, then port, and the existing order assertion
compares the grant with it. The phase and the port decide only between two
fresh heads of one stamp, so every other head takes the middle values, and
the second head of such a pair takes one relation to the first: older, newer,
or the same time with a lower or higher port. The changes are listed below.

| Item                         | Before                            | Now                                                   |
|------------------------------|-----------------------------------|-------------------------------------------------------|
| same-edge order as built     | older stamp, else lane 0          | wrapped timestamp difference, then lower port         |
| order owed                   | stamp, then lane                  | stamp, phase within the stamp unit, then port         |
| head state                   | stamp                             | stamp, and phase and port while fresh                 |
| ports                        | as wired, lane 0 below lane 1     | any two, never one port on both lanes where compared  |
| digest_cycle states          | 11,095,474                        | 19,781,458                                            |

The before figure is the unchanged model at e171769, compiled by hand with
the options of formal/model.mk (11,095,474 states, 23,438,416 rules fired in
67 s). Three larger forms were tried the same way and not kept. With every
head choosing a phase and a port of two values each, the verifier needed
43,086,970 states and 408 s. With the pair relation given as a phase and a
port rule parameter instead of one relation parameter, it needed 24,608,722
states in 279 s, and 19,781,458 states in 225 s once the redundant port
choices were removed. The relation parameter gives the same states with fewer
rule guards per state.

The scrubber was compared with the RTL at the same time. The wait count
starts at zero when the scrubber asks, counts cycles in which it waits and
is not yet urgent, and saturates at SCRUB_PATIENCE (4), as in the RTL, so it
was left alone. The scrub period stays free in digest_cycle. A request may
be raised once the last scrub has left the pipeline, which covers the RTL's
SCRUB_PERIOD of 12 and every period of five cycles or more. The period as
built, with a counter, took the verifier past 300 s earlier (section 8.1),
and digest_arbiter carries it.

### 9.2 Results

The models were run by `make model BUILD=/var/cache/tarim-npb/w-murphi` from
the repository root, on e171769 with the change to digest_cycle in the
working tree, with Rumur v2025.02.02-1 (Debian package rumur 2025.02.02-1)
and cc 12.4.0. The machine was shared with other jobs (load average about
8). The whole run took 4 min 57 s. The results are listed below.

| Model           | States     | Rules fired | Time  | Result         |
|-----------------|------------|-------------|-------|----------------|
| digest_messages | 1,796,916  | 7,395,483   | 44 s  | no error found |
| digest_cycle    | 19,781,458 | 41,793,760  | 157 s | no error found |
| digest_arbiter  | 9,647,016  | 28,209,792  | 84 s  | no error found |
| egress_order    | 1,007      | 2,424       | 0 s   | no error found |

```
digest_messages: 	1796916 states, 7395483 rules fired in 44s.
digest_cycle: 	19781458 states, 41793760 rules fired in 157s.
digest_arbiter: 	9647016 states, 28209792 rules fired in 84s.
egress_order: 	1007 states, 2424 rules fired in 0s.
```

A comment in digest_cycle.m was reworded after this run, and the same
command then rebuilt digest_cycle alone, with the same states and rules in
175 s. digest_cycle now has less than twice margin to the 300 s limit on a
shared machine, and the limit was kept.

### 9.3 Planted faults

`formal/mutants.sh /var/cache/tarim-npb/w-murphi/mutants` was run on the final
tree. c_wait_by_stamp now orders two waiting lanes by their stamps directly,
because the phase and port that lane1_earlier reads are gone once a head has
waited. The faults below were added.

| Fault             | Planted fault                                              | Check that fired                       |
|-------------------|------------------------------------------------------------|----------------------------------------|
| c_tie_by_lane     | equal timestamps send lane 0 first, ports ignored          | order: granted past an earlier request |
| c_tie_higher_port | equal timestamps go to the higher port                     | order: granted past an earlier request |
| c_tie_by_stamp    | timestamps compared on the stamp alone, phase ignored      | order: granted past an earlier request |

Each of them fails within 140 states. The summary line of the run is given
below, and the run took 3 min 38 s.

```
mutants: 34 caught, 0 missed
```

### 9.4 Not checked

digest_cycle still runs the scrub period free, lets verdicts leave at once
and has no progress check, and the 32-bit wrap of the same-edge compare is
modelled on the model's stamp range only. formal/trace_events.py prints a
head's stamp but not its relation to the other head, which the rule line of
the trace still shows. `make model` is not part of `make ci`, and the CI
script does not install rumur.
