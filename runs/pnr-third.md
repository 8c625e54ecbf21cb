# Third Full Place and Route: Routed

## 1. Run

The netlist of commit b9ee6ca (the core reset on a global line) was placed
with the heap placer at density 0.5 and routed with router1, through
`scripts/pnr.sh` on seed 1 with no allow-fail option. Router2 had settled near
7,500 overused wires and then diverged on every placement of this design
(records pnr-first and pnr-second), while router1 kept making progress.
Placement took about 25 minutes and routing 47 minutes (3,829 s in all).

```
Info: Routing complete.
ERROR: Max frequency for clock                     '$glbnet$clk_tx': 102.22 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_sdram': 91.81 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$clk_core': 54.61 MHz (FAIL at 55.00 MHz)
```

nextpnr exited with status 1 for the failing clocks after writing its
configuration, and `ecppack --compress` packed that configuration into a
1.6 MB bitstream without error. The bitstream is not committed.

## 2. Figures

Utilization: 61,529 of 83,640 LUT sites (TRELLIS_COMB), 52,870 flops, 121 of
208 DP16KD, 854 TRELLIS_RAMW, 190 I/O, 88 IOLOGIC, 15 of 56 DCCA, 2 EHXPLLL.

| Clock | Routed Fmax (MHz) | Target | Critical path | Logic / routing (ns) |
|---|---|---|---|---|
| clk_core | 54.61 | 55 | host statistics slot select to a pre-counter read, across the die | 3.16 / 15.15 |
| clk_tx | 102.22 | 125 | port 7 transmit MAC to its TX FIFO read side | 1.71 / 8.07 |
| clk_sdram | 91.81 | 125 | SDRAM controller state to the trace FIFO's block RAM | 2.01 / 8.89 |
| clk_tx90 | 144.03 | 125 | met | |
| rgmii_rxc[0..7] | 139.96 to 162.00 | 125 | met | |
| usb_clk | 131.72 | 60 | met | |

nextpnr printed no hold or min-time violation. Its hold analysis on this
device was not checked by any other means.

The routed crossings from clk_core into the receive domains (the Gray-coded
timestamp) take 2.83 to 5.12 ns, below one receive-clock period (8 ns); the
other crossings in the report take under 4.6 ns. The other Gray-coded buses
were not measured bit by bit.

The placement is in runs/pnr-third-placement.png (colours as in pnr-first):
lane 0 upper left, lane 1 right, the digest table in the middle.

## 3. Cause and what follows

Every failing path is dominated by routing (80% or more of its delay), and
each crosses a long distance: the host statistics pre-counters sit next to
their event sources while the slot select and read-count logic is in one
place, and the transmit and trace FIFO block RAMs are placed far from their
controllers. clk_core misses by 0.07 ns, so one register stage on the
statistics slot select would meet it on this placement; the transmit and
SDRAM paths need a register between the block RAM and the controller (a read
latency of two in the wrapper) or placement constraints that keep each FIFO
next to its MAC. The deeper paths of record pnr-second (14 to 16 LUT levels)
did not become the critical ones here, but they are close behind and remain
on the list. The project's default placer options are now those of this run.
