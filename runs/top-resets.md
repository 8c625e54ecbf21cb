# top-resets: domain resets in mid-traffic

## 1. Case

The `resets` case runs every stack kind on network ports 0, 1, 4 and 5 at
about 45% of line rate for 520 us, with 10% of frames copied to another
network port. At separate times the host resets one domain alone, and the
writes and reads listed below are sent straight behind the write that ends
each reset. The case was written by the command below and is kept in
`tests/cases/resets`.

```
<build>/npb_gen --profile resets --seed 1 --out tests/cases/resets
```

The events of the case are listed below, with their times in the stimulus.

| Time (us) | Event                                                          | Host accesses after it                                                                                        |
|-----------|----------------------------------------------------------------|---------------------------------------------------------------------------------------------------------------|
| 758.1     | `D rx1`, a 1,462-byte frame ended 0.6 us before                | REJOIN_US write and read, ID, LINK, and LINK at +40 us                                                        |
| 851.7     | `D rx5`, halfway through a 1,442-byte frame on the wire        | as for rx1                                                                                                    |
| 945.3     | DOMAIN_RESET bit 8 set, cleared 3 us later                     | as for rx1, and LINK[16] at +13 us                                                                            |
| 1,038.9   | `D sdram`                                                      | TRACE_READ_INDEX, TRACE_READ_DATA, TRACE_STATUS, then as for rx1, and LINK[17] and TRACE_READ_DATA at +130 us |
| 1,122.0   | port 0 clock stopped halfway through a frame, back 15 us later | LINK at +40 us after the return                                                                               |
| 1,246.7   | counters read, 20 us after the last frame                      | RX_ABORTED of ports 0, 1 and 5, LINK_DOWN of port 0                                                           |

## 2. Runs

Each wrapper side was run in Verilator with the command below, on commit
0ec5837 with the working tree's changes to the host block and the reset
control. The other committed cases were run on both sides in the same build
with the changed checker.

```
scripts/run_top.sh --build BUILD/top --side asic|fpga --simulator verilator --case NAME
```

The summary lines are given below as passed / failed. Both sides give the
same lines and the same trace. The `resets` case was also run on the asic
side in Icarus (7 minutes), which gave the same trace and the same failures,
with 30 SDRAM model errors a part instead of 29.

| Case                   | Testbench       | npb_check       |
|------------------------|-----------------|-----------------|
| `resets`               | 62 / 7          | 487 / 2         |
| `smoke`                | 46 / 0          | 543 / 0         |
| `r4` to `r9`, `commit` | as in top-smoke | as in top-smoke |

The checks that pass include every register access after the receive and
transmit resets, the return of LINK for ports 0, 1 and 5, the transmit bit of
LINK, the SDRAM bit of LINK and a read-back access 130 us after the SDRAM
reset, RX_ABORTED of 1 on port 1 and 0 on ports 0 and 5, LINK_DOWN of 1 on
port 0, rising generations, no lookup later than Q and no unknown control
output. Fourteen frames without a record are excused by the receive resets
and the drop. Three forwarded frames are missing from the transmitted frames,
which the testbench's bound for a transmit reset allows.

## 3. Failing cases

**Receive MAC takes the tail of a frame as a new frame.** A receive domain
released while a frame is on the wire writes the rest of that frame as a
frame with the error flag. The specification accepts only the first frame
whose preamble starts after the release.

```
MISS record_unmatched record=52 port=1 length=513 digest_low=04b8 04b800828040731924d17f640000a869
MISS record_unmatched record=85 port=5 length=614 digest_low=45f1 45f110829980731d24d17f640000bcae
```

Record 52 is stamped 783.87 us after the core reset and is the last 513
bytes of the 1,090-byte frame on stimulus line 2291 (776.1 to 784.9 us), which
puts the release at about 780.8 us. Record 85 is the last 614 bytes of the
frame on line 2368 (867.3 to 879.3 us). In `npb_rx_mac` the IDLE state moves to PREAMBLE on any
valid data and the first data byte of 0xD5 is taken as the SFD. A fix is to
hold IDLE after reset until data valid has been seen low once.

**SDRAM read-back access refused after the release.** The TRACE_READ_DATA read
sent straight behind the write that ends the SDRAM reset was answered with
status 0x03.

```
tb_top: FAIL at 1040367 ns: host request of stimulus line 2569: status 03 opcode 02
```

The trace unit reports the SDRAM domain in reset until the SDRAM has been
initialized again (about 100 us), so LINK[17] and the 0x03 status last that
long. The same read 130 us later passes. The specification states that an
access in the first cycle after a reset ends is served normally, so either
the specification must count the initialization as part of the SDRAM reset,
or the host must hold the access until read-back data can be returned.

**Testbench without an SDRAM reset.** The five other failures come from the
testbench and the SDRAM model, which do not allow for an SDRAM reset. The
SDRAM contents are lost, as the specification states.

```
sdram_model 0: ERROR at 1039248000: CKE low, power-down and clock suspend are not modelled
tb_top: FAIL at 1287207 ns: TRACE_WRITE_INDEX 81 after 256 records
tb_top: FAIL at 1296773 ns: record 0 read back 6332010a7a8073199aec8a710000dea5, probed 31b7180c4e00731591251cb4000092c2
```

The SDRAM I/O registers reset to CKE low, which the model reports 29 times a
part. After the reset the trace is written from index 0 again, so the write
index and the read-back of records 0, 1 and 255 cannot match the whole probed
trace.

## 4. Checker allowances

The first run failed on the frame that ended just before the rx1 reset and was
cut while the lane read it. The record keeps its length and digest, so it was
matched as a good frame.

```
MISS record record=42 frame_line=2256 error=1/0 forwarded=0/1
```

The checker now looks back Q (100.07 us) from a receive reset or link drop,
and takes an error record that matches such a frame as cut. An error record
that matches no frame is accepted only for a frame on the wire at the reset
and only when it is stamped before the earliest release. The table below
gives the results of both checkers on the same asic trace of `resets`.

| Checker | npb_check | Misses            | Error records accepted as cut             |
|---------|-----------|-------------------|-------------------------------------------|
| before  | 488 / 1   | record 42         | records 52 and 85, matched to lost frames |
| after   | 487 / 2   | records 52 and 85 | record 42                                 |

With the look-back alone, and no bound on the stamp, the same trace gave
489 / 0, which hid the first fault of section 3.

Moving the rx1 reset to rx2, or to 1,048.9 us, makes record 42 fail again
(486 / 11 and 485 / 12). Every committed case also passes `npb_check` against
the ideal core's trace (`resets` 509 / 0).

The generator's own key check expected the ports of a UDP header that leads
on to a tunnel, which the reference model does not key, so `smoke` and
`resets` failed to generate. The check now expects zero ports there, and
the committed cases are unchanged by it.

## 5. Not checked

The host accesses follow the write that ends the reset through the bridge, so
they reach the core some time after the release and not in its first cycle.
That delay was not measured. The case has no reset
of clk_usb or clk_core, which DOMAIN_RESET cannot reach, and no reset during a
commit or on a 10 or 100 Mb/s port. The transmit reset was checked only
against the testbench's bound on sent and dropped frames, not against an
exact TX_DROP_RST count, and no record was offered while the trace FIFO was
in reset, so TRACE_DROP stayed at 0.

## What followed

Both design faults were resolved. The receive MAC now starts a frame only on
RX_DV rising after it was seen low, and a port unit test releases a receive
reset in the middle of a 1,996-byte frame with a false SFD inside it. The
specification now counts the SDRAM's initialization as part of the SDRAM
domain's reset, so the read right behind the release expects status 0x03 and
a read 130 us later expects OK. The testbench follows the capture restart at
TRACE_BASE, and the SDRAM model treats CKE low as a return to power-up. After
these changes the case gave 557 passed, 0 failed on both wrapper sides in
Verilator (commit 75bb80c), and smoke, r4 to r9 and commit still passed.
