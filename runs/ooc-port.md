# ooc-port: RGMII port, out of context

## 1. Run

The unit `npb_port` was synthesized alone with the FPGA wrappers and placed
and routed out of context. The core clock was constrained at 73 MHz and the
two 125 MHz clocks (clk_rx, clk_tx) at 166 MHz through a pre-pack script.

```
yosys -p "read_slang rtl/core/npb_pkg.sv rtl/port/npb_crc_pkg.sv rtl/wrap/fpga/npb_sram_2p.sv \
          rtl/wrap/fpga/npb_clock_gate.sv rtl/wrap/fpga/npb_clock_divider.sv rtl/common/npb_sync.sv \
          rtl/common/npb_reset_sync.sv rtl/common/npb_sync_bus.sv rtl/common/npb_handshake_sync.sv \
          rtl/port/npb_frame_fifo.sv rtl/port/npb_rx_presence.sv rtl/port/npb_rx_mac.sv \
          rtl/port/npb_tx_mac.sv rtl/port/npb_port.sv; \
          synth_ecp5 -nowidelut -top npb_port -json npb_port.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json npb_port.json --out-of-context \
             --freq 73 --pre-pack clocks.py --placer static --threads 1 --log nextpnr.log
```

The script `clocks.py` holds three lines, `ctx.addClock("clk_core", 73)`,
`ctx.addClock("clk_rx", 166)` and `ctx.addClock("clk_tx", 166)`. The first
run used `--freq 73` alone, so its 125 MHz figures are only indicative.

## 2. Results

The table below gives the figures of each run, all from nextpnr. LUT4 is the
count before packing and TRELLIS_COMB the packed count, carry cells included.

| Run                                          | LUT4 | TRELLIS_COMB | FF   | DP16KD | clk_core | clk_rx | clk_tx |
|----------------------------------------------|------|--------------|------|--------|----------|--------|--------|
| 1 First, one `--freq 73`                     | 1688 | 1842         | 1078 | 8      | 91.61    | 118.75 | 68.84  |
| 2 TX words published singly, output register | 1711 | 1865         | 1222 | 8      | 108.58   | 122.50 | 121.24 |
| 3 Header walk a cycle later                  | 1717 | 1875         | 1244 | 8      | 115.55   | 139.59 | 148.96 |
| 4 Status slot reserved after the SFD         | 1709 | 1863         | 1245 | 8      | 106.19   | 138.99 | 147.51 |
| 5 Walk positions held in registers           | 1750 | 1904         | 1265 | 8      | 107.11   | 141.42 | 157.80 |
| 6 TX FIFO read on clk_tx, early compares     | 1750 | 1908         | 1243 | 8      | 103.83   | 139.30 | 147.38 |
| 7 Frame verdict and word load registered     | 1752 | 1910         | 1246 | 8      | 105.44   | 159.49 | 162.79 |
| 8 TXC from the previous phase                | 1746 | 1900         | 1254 | 8      | 125.44   | 163.21 | 156.35 |
| 9 SFD compare at the input register          | 1749 | 1903         | 1256 | 8      | 124.80   | 174.86 | 165.48 |
| 10 Frames sent counted on clk_tx             | 1753 | 1899         | 1290 | 8      | 123.44   | 174.58 | 165.65 |

Frequencies are in MHz. The budget is 2,000 LUTs and 10 block RAMs. The RX
FIFO takes 4 DP16KD (128 bits by 512) and the TX FIFO 4 (133 bits by 512).
The port keeps no counters of its own. It sends one-cycle increments to the
host statistics block, so the two block RAMs budgeted for counters are spent
there.

## 3. Cause and fix

In the first run the TX FIFO decided on the frame boundary straight from the
block RAM output, whose clock-to-output delay alone is 5.05 ns, and the
decision fed the fetch pointer.

```
Info:   clk-to-q  5.05  5.05 Source u_tx_fifo.u_ram.mem.0.3.DOB6
Info:    routing  0.89  5.94 Net tx_fifo_data[132] (69,46) -> (70,44)
...
ERROR: Max frequency for clock   'clk_tx': 68.84 MHz (FAIL at 73.00 MHz)
```

The TX FIFO now publishes committed words one per clk_core cycle behind the
commit, so its read side needs no frame boundary, and a register follows the
RAM. The write side's Gray decode is registered and the receive MAC writes on
a registered room flag.

Later runs removed logic from the receive byte path. The header walk for the
digest runs one cycle behind the raw bytes, on compares made as each byte
arrives and on target positions held in registers. The status slot is
reserved one cycle after the SFD, and the runt test and the commit decision
are registered in the flush cycle. On the transmit side the word load is
decided one tick ahead, so the 128-bit copy hangs off a register, and the FIFO
is read on clk_tx, popped once for each toggle from the frame engine. Run 6
lost ground on clk_tx before run 7 moved the load decision.

Runs 8 and 9 took the TXC pattern from the phase of the previous cycle, which
removed a subtraction and a compare in series, formed the tail increment ahead
of the write decision, and moved the SFD compares into the input register.
Run 10 added the handshake that reports each frame sent on the wire.

## 4. Boundary registers and reset

After routing the whole design (record pnr-third) clk_tx reached 102.22 MHz
against 125. Its critical path ran from the frame engine of port 7 through
the pop toggle and six LUTs of TX FIFO read control, with 8.07 ns of routing
because the FIFO's block RAMs were placed 55 columns away from the MAC. The
port RX read enable was also among the deep clk_core paths, 14 LUT levels
from the lane's rx_ready to the FIFO read pointer. Out of context none of this
shows, because the unit is placed compactly.

```
Info:    routing  2.96  6.06 Net u_core.g_port[7].u_port.u_tx_fifo.rd_data_LUT4_B_Z_LUT4_Z_D[1] (106,89) -> (51,91)
Info:    routing  2.61  8.88 Net u_core.g_port[7].u_port.u_tx_fifo.rd_data_LUT4_B_Z[3] (51,91) -> (94,90)
Info: 1.71 ns logic, 8.07 ns routing
```

The following changes were made, none of them to a port list.

* The TX FIFO RAM runs at a read latency of two, and its output register is
  the FIFO's output. A word is fetched only when none is shown or in flight,
  from registers alone. The frame engine sends its pop from a flop, so the
  path from the MAC into the FIFO is one LUT.
* The RX stream toward the lane leaves through a two-entry register slice.
  The lane's rx_ready only loads registers, and the RX FIFO is read on the
  slice's registered ready. rx_frame_ready is the registered start-of-frame
  flag of the shown word.
* The TX stream from the egress is registered at the input, and tx_accept and
  tx_free_words leave from registers. The free count is held three words low,
  which covers the words in flight and the registered room check of the
  writes. The write decision uses the FIFO's registered room flag.
* Statistics events and byte counts leave from registers.
* Datapath registers lost their reset (table in section 5).

Runs 11 to 16 were made in this round. Run 11 is the committed design
before the changes.

| Run                                          | LUT4 | TRELLIS_COMB | FF   | DP16KD | clk_core | clk_rx | clk_tx |
|----------------------------------------------|------|--------------|------|--------|----------|--------|--------|
| 11 Before (run 10 design, run again)         | 1742 | 1888         | 1291 | 8      | 121.86   | 174.00 | 166.28 |
| 12 Boundary registers, RAM latency 2, resets | 1689 | 1841         | 1742 | 8      | 117.99   | 172.18 | 161.71 |
| 13 TX writes on the registered room flag     | 1683 | 1833         | 1743 | 8      | 121.86   | 163.19 | 159.72 |
| 14 Last-byte flag, digest zero flag          | 1692 | 1842         | 1745 | 8      | 118.88   | 161.24 | 163.37 |
| 15 Word assembly apart from the SFD clear    | 1692 | 1842         | 1745 | 8      | 127.11   | 172.68 | 164.88 |
| 16 Rotating transmit word (final)            | 1706 | 1856         | 1745 | 8      | 121.48   | 178.22 | 166.67 |

Removing the resets let Yosys map a few constant loads onto the flops'
set/reset pin, which lengthened three enable paths. In run 13 the digest
byte cleared by a compare arrived through that pin, in run 14 the SFD cleared
the word counter in the same block as the word write, so it entered the
byte enables, and in run 15 the shift of the transmit word filled zeros.

```
Info:      logic  0.21  5.47 Source u_rx_mac.zero_byte_LUT4_Z.F
Info:      setup  0.36  6.13 Source u_rx_mac.feed_byte_TRELLIS_FF_Q_7.LSR
Info:                          Sink u_tx_mac.shift_TRELLIS_FF_Q_120_LSR_LUT4_D.D
Info:                          Sink u_tx_mac.shift_TRELLIS_FF_Q_21.CE
Info: 1.50 ns logic, 4.57 ns routing
```

The zeroed digest bytes are now marked by a flag, the word write is its own
statement, and the transmit word rotates. In run 16 every clock passes, and
clk_tx is left with the bare block RAM read into the flop next to it.

```
Info:   clk-to-q  5.05  5.05 Source u_tx_fifo.u_ram.mem.0.0.DOB14
Info:    routing  0.95  6.00 Net u_tx_fifo.u_ram.rd_word[32] (49,46) -> (48,47)
Info: Max frequency for clock   'clk_tx': 166.67 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'clk_rx': 178.22 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'clk_core': 121.48 MHz (PASS at 73.00 MHz)
```

## 5. Registers without reset

The flops of the unit were counted after `proc` and `flatten` in Yosys,
block RAM read registers included. Before the change 1,311 had a reset and
261 had none, after it 567 and 1,467. The registers below have no reset. Each
is loaded before it is read, or read only under a valid flag that is reset.

| Block          | Register                                      | Bits | Why it is safe                                     |
|----------------|-----------------------------------------------|------|----------------------------------------------------|
| npb_port       | ts_meta, ts_sync, ts_group, ts_binary         | 128  | sampled at a frame end, long after the chain fills |
| npb_port       | out_data, spare_data                          | 256  | read under out_valid and spare_valid               |
| npb_port       | tx_in_data, tx_in_last_bytes                  | 132  | written to the FIFO only under tx_in_valid         |
| npb_port       | rx_byte_count, tx_byte_count                  | 22   | read under count_inc                               |
| npb_frame_fifo | TX read word (RAM output register)            | 133  | read under rd_valid                                |
| npb_rx_mac     | nibble_low, nibble_high, low_held, delay      | 44   | used only in a frame, after the SFD                |
| npb_rx_mac     | raw_count, data_count, fcs_crc                | 55   | set at the SFD                                     |
| npb_rx_mac     | data_byte, word                               | 136  | written under data_strobe, read under word_write   |
| npb_rx_mac     | walk_byte, walk_high, ip_start, ip_end        | 38   | read only once the walk has found the Ethertype    |
| npb_rx_mac     | feed_zero, feed_byte, digest CRCs             | 73   | set at the SFD, read under feed                    |
| npb_rx_mac     | event_data                                    | 17   | read under event_valid                             |
| npb_tx_mac     | shift, crc, sent_length                       | 171  | loaded in the preamble, sent_length read under sent |

The walk's compare positions (type_low, length_low) keep their reset,
because the first byte of a frame is compared with them before the walk
start sets them.

## 6. Open

clk_tx out of context is limited by the DP16KD clock-to-output delay (5.05 ns
of the 6.02 ns period) into the neighbouring flop, which leaves under 1 ns
for one route. Runs 12 to 16 put that route between 0.95 and 1.14 ns, so the
166 MHz figure is met by a few picoseconds and depends on placement. No RTL
change that keeps a block RAM read on clk_tx can remove it. The ECP5 timing
code of nextpnr, as published, times every DP16KD with the delays of its
unregistered mode, so mapping the second register into the RAM's own output
register would not change the figure either (not tried). At 125 MHz the same
path has 2.9 ns of routing in hand.

The run has no I/O cells, so the DDR capture and the TXC path onto clk_tx90
are not timed here. The Gray buses and synchronizers are not constrained for
skew out of context, hold was not examined, and only the committed placer
setting was run. The routed figure of the whole design with these changes
has not been measured.

## 7. Block RAM output register

At READ_LATENCY 2 the FPGA side of `npb_sram_2p` now instantiates x36 DP16KD
cells with REGMODE OUTREG, so the TX FIFO's output register is the block
RAM's own. The commands of section 1 were run on commit e171769 (run 17) and
on the working tree after that commit with the block RAM output register
(run 18). The same command on commit ac829c4 gives the figures of run 16
exactly, so run 17 differs from run 16 through the commits that followed.
The figures of both runs are given below.

| Run                                          | LUT4 | TRELLIS_COMB | FF   | DP16KD | clk_core | clk_rx | clk_tx |
|----------------------------------------------|------|--------------|------|--------|----------|--------|--------|
| 17 Before (commit e171769, run again)        | 1704 | 1854         | 1747 | 8      | 125.23   | 166.94 | 164.55 |
| 18 TX FIFO read register in the block RAM    | 1704 | 1854         | 1613 | 8      | 126.23   | 182.48 | 179.69 |

Frequencies are in MHz. In run 17 clk_tx failed at 166 MHz on the path of
section 6, the DP16KD clock-to-output delay and one route into the fabric
register.

```
Info:   clk-to-q  4.85  4.85 Source u_tx_fifo.u_ram.mem.0.1.DOA5
Info:    routing  1.22  6.08 Net u_tx_fifo.u_ram.rd_word[41] (55,46) -> (53,43)
ERROR: Max frequency for clock   'clk_tx': 164.55 MHz (FAIL at 166.00 MHz)
```

Run 18 drops the 134 flops of that register and its enable. Contrary to the
expectation of section 6, nextpnr 0.11.1 times a DP16KD by its REGMODE, and
gives the registered output 0.86 ns from the clock (measured on a probe of
one wrapper feeding one flop), so the block RAM no longer starts a clk_tx
path at 4.85 ns. Every clock passes. clk_tx is now limited by the TX FIFO's
fetch pointer (u_tx_fifo.fetch_gray) through the empty compare and the fetch
decision, five LUTs, into the read enable of the block RAM
(u_tx_fifo.u_ram.g_out_reg.g_tile[1].u_bram.CEB), with 1.80 ns of logic and
3.77 ns of routing.

```
Info:   clk-to-q  0.46  0.46 Source u_tx_fifo.fetch_gray_TRELLIS_FF_Q_7.Q
...
Info:      setup  0.30  5.57 Source u_tx_fifo.u_ram.g_out_reg.g_tile[1].u_bram.CEB
Info: 1.80 ns logic, 3.77 ns routing
Info: Max frequency for clock   'clk_rx': 182.48 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'clk_core': 126.23 MHz (PASS at 73.00 MHz)
Info: Max frequency for clock   'clk_tx': 179.69 MHz (PASS at 166.00 MHz)
```

The other two paths do not pass through the changed register. clk_rx runs
from the receive nibble register (u_rx_mac.nibble_low) through six LUTs into
the FCS CRC (u_rx_mac.fcs_crc), with 1.71 ns of logic and 3.77 ns of
routing. clk_core runs from the RX FIFO's block RAM, which keeps read latency
1 (u_rx_fifo.u_ram.mem.0.0.DOA2), through the carry chain of the last-word
compare into its register (rx_last_word), with 6.00 ns of logic, of which
4.85 ns is the RAM, and 1.92 ns of routing. Their changes from run 17 come
from placement.

Only the committed placer setting and the default seed were run, and no
simulation was run for this record. The routed figure of the whole design
with the output register has not been measured here.

## 8. Divider tick and empty flag without an adder

The commands of section 1 were run again on commit 568a78d, the netlist of
release run release-2 B (run 19), which had added the registered empty flag
of the TX FIFO and the registered speed decode after run 18. clk_tx then
failed out of context. Its path ran from the fetch flag through the 10-bit
increment of the fetch pointer, its Gray code and the compare with the
published pointer into the empty flag. The same form showed in the whole
design (release-2 B, seed 3, port 4's fetch flag at 6.96 ns), and the worst
path of both routed seeds started at the divider's count and passed three
LUTs of its zero compare before the frame engine's enables.

Run 20 registered the tick as the zero compare of the next count, which put
the increment, the wrap compare and the zero compare in front of the tick
(6.59 ns). Run 21 registers the wrap decision itself, which equals a zero
count because the count never reaches 255, so the tick costs no logic of
its own. Run 22 adds to it a Gray fetch pointer kept one ahead: the empty
flag loads the compare of the published pointer with the fetch pointer or
with the one ahead, as the fetch selects, so no adder lies before it.

| Run                                          | LUT4 | TRELLIS_COMB | FF   | DP16KD | clk_core | clk_rx | clk_tx |
|----------------------------------------------|------|--------------|------|--------|----------|--------|--------|
| 19 Commit 568a78d, run again                 | 1710 | 1864         | 1618 | 8      | 123.72   | 174.89 | 150.58 |
| 20 Tick from the next count (cf064eb)        | 1700 | 1850         | 1619 | 8      | 120.60   | 174.73 | 151.63 |
| 21 Tick as the registered wrap decision      | 1700 | 1850         | 1619 | 8      | 119.73   | 177.43 | 157.90 |
| 22 Empty flag from a Gray pointer one ahead  | 1731 | 1885         | 1638 | 8      | 122.53   | 174.67 | 184.84 |

Frequencies are in MHz. Run 22 is commit 95daff2. Every clock passes with
the margin of section 1, and clk_tx is limited by the fetch flag through
the fetch pointer's increment into its own Gray register, 1.82 ns of logic
and 3.60 ns of routing.

```
Info:   clk-to-q  0.46  0.46 Source u_tx_fifo.fetch_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      logic  0.21  1.62 Source u_tx_fifo.fetch_LUT4_Z.F
Info:      setup  0.00  5.41 Source u_tx_fifo.fetch_gray_TRELLIS_FF_Q_3.DI
Info: Max frequency for clock   'clk_tx': 184.84 MHz (PASS at 166.00 MHz)
```

The tick was checked against the count's zero compare of commit f216e6f
with SymbiYosys, by a k-induction proof over both dividers with the divide
ratio free in every cycle. The invariants of the Gray pointer one ahead
(one more than the fetch pointer, and the Gray code of it) were proved by
k-induction on a four-word copy of each FIFO. These proofs were run by hand
on copies, and each failed on a deliberately wrong copy (a tick that skips
one ratio, a pointer reset to two). They were later rewritten on the RTL
files themselves as formal/proofs, which CI runs with a planted fault for
each.

## 9. Read pointers behind a clock enable

The TX FIFO's fetch pointer now loads only on a fetch, from an increment of
its own flops, and the empty flag loads the plain compare of the fetch
pointer with the published pointer. The flag loaded at a fetch compares the
old pointer and is wrong, but it is never used, because the fetch in flight
blocks the next cycle's fetch and the shown word the one after. The Gray
pointer one ahead of run 22 is removed. The commands of section 1 were run
on the working tree of commit a9538ab with this change (run 23).

| Run                                          | LUT4 | TRELLIS_COMB | FF   | DP16KD | clk_core | clk_rx | clk_tx |
|----------------------------------------------|------|--------------|------|--------|----------|--------|--------|
| 22 Empty flag from a Gray pointer one ahead  | 1731 | 1885         | 1638 | 8      | 122.53   | 174.67 | 184.84 |
| 23 Read pointers behind a clock enable       | 1702 | 1852         | 1619 | 8      | 124.21   | 175.44 | 183.28 |

The fetch no longer leads clk_tx. Its worst path is now the transmit MAC's
shift register into the CRC register, 1.71 ns of logic and 3.75 ns of
routing.

```
Info:   clk-to-q  0.46  0.46 Source u_tx_mac.shift_TRELLIS_FF_Q_119.Q
Info:      setup  0.00  5.46 Source u_tx_mac.crc_TRELLIS_FF_Q_12.DI
Info: Max frequency for clock   'clk_tx': 183.28 MHz (PASS at 166.00 MHz)
```

