# First Full Place and Route

## 1. Run

The whole design at commit 50b6352 was synthesized with `make synth`
(synth_ecp5 -nowidelut, 7.5 minutes) and placed and routed with
`scripts/pnr.sh` on seed 1: the static placer, router2, one thread, the
constraint files of the repository, no allow-fail option. A second run on the
same netlist used the heap placer with its density limit lowered to 0.6 and
`--timing-allow-fail`, only to see where routing congests
(`--router2-heatmap`). Neither run finished routing. Both were stopped after
52 minutes, the first after 20 router iterations and the second after 24.

## 2. Figures

Utilization after packing:

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 with carry and RAM) | 61,447 | 83,640 (73%) |
| TRELLIS_FF | 52,828 | 83,640 (63%) |
| DP16KD | 121 | 208 (58%) |
| TRELLIS_IO | 190 | 365 |
| DCCA (global clocks) | 14 | 56 |
| EHXPLLL | 2 | 4 |

The clocks as estimated after placement (the run did not reach routed timing):

```
Info: Max frequency for clock                   '$glbnet$clk_core': 41.17 MHz (FAIL at 55.00 MHz)
Info: Max frequency for clock                     '$glbnet$clk_tx': 49.05 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_sdram': 73.69 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_tx90': 110.53 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 77.63 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock      '$glbnet$usb_clk$TRELLIS_IO_IN': 79.05 MHz (PASS at 60.00 MHz)
```

The router's overused wires, every third iteration of the first run:

| Iteration | 1 | 4 | 7 | 10 | 13 | 16 | 19 |
|---|---|---|---|---|---|---|---|
| overused wires | 90,650 | 30,531 | 19,262 | 17,251 | 18,030 | 20,656 | 25,233 |

The heap run with density 0.6 came down to 9,000 overused wires by iteration
14 and then rose again. No bitstream was produced, so packing it was not
tried, and hold was not analysed.

The placement is drawn in runs/pnr-first-placement.png: lane 0 red, lane 1
blue, digest table green, selector orange, egress purple, trace cyan, host
olive, ports grey. The placer spread lane 0 across the middle band and lane 1
along the bottom, not left and right as the floorplan plans.

## 3. Cause and fix

The congestion heatmap of the second run puts one net far ahead of every
other: `core_rst_n_LUT4_D_Z`, the inverted core reset, which drives the LSR
of 40,417 flops through general routing (congestion score 335; the next nets,
the digest table's bank read-multiplexer selects, score 218 and 132, and the
lanes' stage-table write address 59 to 73). The fix puts the core reset on a
global line: the top level inverts it once and drives it through a DCCA, the
fifteenth of the sixteen global lines, and the flops' own inversion cancels
the added one in synthesis (checked on a small design, whose flops then take
LSR straight from the DCCA). The second run of the whole design carries this
fix (record pnr-second).

Not examined in this run: the routed critical paths (the report has none
before routing), hold, and the routed delays of the clock crossings.
