# Second Full Place and Route

## 1. Runs

The whole design at commit b9ee6ca, which carries the core reset on a global
line (record pnr-first), was synthesized with `make synth` and placed and
routed twice on seed 1 with `scripts/pnr.sh`: the static placer with router2
(the project's default), and the heap placer with its density limit at 0.6
with router2, because the heap run of the first netlist had come down to a
third of the static run's overuse. Packing reported 15 of 56 DCCA, the
fifteenth being the core reset. Neither run finished routing. Both were
stopped after 40 minutes of routing, when their overuse had been rising for
several iterations.

## 2. Figures

Utilization is that of the first run within 100 cells (61,529 TRELLIS_COMB,
121 DP16KD). The clocks as estimated after placement:

| Clock | Static | Heap 0.6 | Target |
|---|---|---|---|
| clk_core | 38.12 | 43.27 | 55 |
| clk_tx | 57.91 | 75.15 | 125 |
| clk_tx90 | 98.20 | 91.21 | 125 |
| clk_sdram | 90.72 | 65.43 | 125 |
| rgmii_rxc, worst of eight | 56.02 | 114.12 | 125 |
| usb_clk | 83.26 | 134.50 | 60 |

Router2's overused wires by iteration:

| Iteration | 1 | 4 | 7 | 10 | 14 | 17 | 20 | 23 |
|---|---|---|---|---|---|---|---|---|
| static | 91,588 | 33,785 | 25,865 | 26,974 | | | | |
| heap 0.6 | 86,878 | 25,485 | 12,058 | 8,612 | 7,780 | 8,322 | 9,858 | 11,974 |

The heap placement (runs/pnr-second-placement.png, colours as in pnr-first)
puts lane 0 in the upper left and lane 1 on the right, close to the planned
floorplan.

## 3. Result and what follows

Moving the reset to a global line did not let either placement route: the
heap run reached its lowest overuse (7,780 wires) at iteration 14, lower than
any run of the first netlist, and then diverged. No bitstream was produced
and no routed timing or hold figure exists. The estimates after placement
miss every clock but usb_clk, clk_core by a quarter, so the design also needs
timing work before it can close.

The next runs (under way when this was written) try the heap placer at
density 0.5 with the digest table's read-multiplexer select registered
(commit 319fc22), and router1 on this netlist at density 0.5. The changes
that the congestion and the estimates point to, not yet made, are registered
handshakes at the unit boundaries (the lanes' lookup and the ports' RX and TX
streams cross the die), fewer reset flops on pure datapath registers, and
duplicated or pipelined write buses of the stage tables, which are among the
most congested nets.
