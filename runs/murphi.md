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
| digest_messages | 4 banks (symmetric), 1 bucket of 1 way, 1 tag, 2 stamps, lanes issue 2 and 1 lookups, 1 scrub | stamp ages and wrap, eviction and the B bucket insert, bank release as a separate message |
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
