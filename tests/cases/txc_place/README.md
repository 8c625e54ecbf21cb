TXC Register Placement Test Design
==================================

`txc_probe.sv` is written by hand for `scripts/check_txc_place.sh`, the
self-test of `constraints/npb_txc_place.py`. It builds eight TXC outputs on
the top level's pins as the top level does: a pattern register on one clock,
two registers on the falling edge of a second clock, and an `ODDRX1F` on the
second clock. The two input clocks stand in for clk_tx and clk_tx90.

| Variant | Define           | Expected result                                        |
|---------|------------------|--------------------------------------------------------|
| good    | none             | 16 registers bound, each placed on its bound flop      |
| bad     | `TXC_PROBE_BAD`  | port 3 has no falling-edge registers; the script fails |
