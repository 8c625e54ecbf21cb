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

## 4. Logic depth

Because no run reached routed timing, the netlist of commit 319fc22 was
measured for logic depth with `scripts/logic_depth.py` (LUT, carry and
distributed-RAM read levels between sequential cells; a carry-in hop counts
0.1). At 55 MHz a path has 18.2 ns, which on this device leaves room for
about ten to twelve levels once routing spreads across the die. The deepest
endpoint of each unit, from the tool's output:

```
  16.0  u_core.u_digest_table.gen_bank[0]  .gen_way[0].u_way.mem.0.0_ADA3_TRELLIS_FF_Q.DI
  16.0  u_core.u_digest_table.count_scrub_clear  ...
  15.0  u_core.g_lane[0].u_lane  .g_stage[3].u_stage.out_beat_TRELLIS_FF_Q_80.DI
  14.6  u_core.u_digest_table.count_q_late  _TRELLIS_FF_Q.DI
  14.0  u_core.g_port[1].u_port  .rx_last_word_..._TRELLIS_FF_Q.CE
  14.0  u_core.u_host.u_stats  .read_count_TRELLIS_FF_Q_11.DI
  13.0  u_core.u_host.table_data  _TRELLIS_FF_Q.CE
  12.0  u_core.u_egress.gen_lane[0]  .state_..._TRELLIS_FF_Q.CE
```

These depths agree with the estimate of 41 to 43 MHz for clk_core: the
digest table's grant-to-bank-address path, the stage pipeline and the ports'
RX read enable (which takes the lane's ready signal from across the die) are
each 14 to 16 levels. Out of context the same units met 73 MHz because their
placement was compact; the full device adds the routing that the rule of a
third faster was meant to cover, and these paths need a register stage each.

## 5. Further runs

Three more runs were made while this record was open, each changing one thing
that the data above pointed to:

| Run | Netlist | Placer, router | Lowest overuse (iteration) | Then |
|---|---|---|---|---|
| heap 0.5 | 319fc22, digest read select registered | heap at 0.5, router2 | 7,546 (13) | rose to 10,368 by 21, stopped |
| heap 0.6, no timing drive | b9ee6ca | heap at 0.6 with `--no-tmdriv`, router2 | 10,047 (11) | rose to 11,918 by 15, stopped |
| heap 0.5, router1 | b9ee6ca | heap at 0.5, router1 | 106,228 arcs left after 1,257 s, falling | see section 6 |

Router2 behaves the same way on every placement: it settles near 7,500
overused wires and then diverges, so the placement density and the timing
weights are not the cause. Router1 makes steady progress on the same design.

The changes that the congestion and the depths point to, not yet made, are
registered handshakes at the unit boundaries (the lanes' lookup and the
ports' RX and TX streams cross the die), register stages in the 14 to 16
level paths, fewer reset flops on pure datapath registers, and duplicated or
pipelined write buses of the stage tables.
