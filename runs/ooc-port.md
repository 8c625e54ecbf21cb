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
          synth_ecp5 -nowidelut -top npb_port -json npb_port.json"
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
| 10 Frames sent counted on clk_tx (final)     | 1753 | 1899         | 1290 | 8      | 123.44   | 174.58 | 165.65 |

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

The remaining clk_tx path is the bare block RAM read into a flip-flop (the
name is one that Yosys gave the TX FIFO's output register after merging). The
DP16KD clock-to-output delay leaves 1 ns for routing.

```
Info:   clk-to-q  5.05  5.05 Source u_tx_fifo.u_ram.mem.0.0.DOB12
Info:    routing  0.99  6.04 Net u_tx_fifo.ram_data[30] (49,46) -> (48,44)
Info:      setup  0.00  6.04 Source u_tx_mac.out_low_TRELLIS_FF_Q_DI_LUT4_Z_3_D_...
Info: 5.05 ns logic, 0.99 ns routing
ERROR: Max frequency for clock   'clk_tx': 165.65 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock   'clk_rx': 174.58 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'clk_core': 123.44 MHz (PASS at 73.00 MHz)
```

## 4. Open

clk_tx misses the 166 MHz target by 0.2%, on a path that only the RAM's own
output register would shorten, and that needs a read latency of two in the
memory wrapper. It meets its real 125 MHz with 33% margin. The figures move
by several percent from run to run with placement alone (runs 5 and 6), and
only the committed placer setting was run.

The run has no I/O cells, so the DDR capture and the TXC path onto clk_tx90
are not timed here. The Gray buses and synchronizers are not constrained for
skew out of context, and hold was not examined.
