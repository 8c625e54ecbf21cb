# ooc-timestamp: timestamp counter and reset control, out of context

## 1. Run

The units `npb_timestamp` and `npb_reset_ctrl` were synthesized alone and
placed and routed out of context at the core target of 73 MHz. Neither holds a
memory or a wrapper.

```
yosys -p "read_slang rtl/core/npb_timestamp.sv; \
          synth_ecp5 -nowidelut -top npb_timestamp -json npb_timestamp.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json npb_timestamp.json --out-of-context \
             --freq 73 --placer static --threads 1 --log npb_timestamp.log

yosys -p "read_slang rtl/common/npb_reset_sync.sv rtl/core/npb_reset_ctrl.sv; \
          synth_ecp5 -nowidelut -top npb_reset_ctrl -json npb_reset_ctrl.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json npb_reset_ctrl.json --out-of-context \
             --freq 73 --placer static --threads 1 --log npb_reset_ctrl.log
```

## 2. Results

The figures below are taken from the nextpnr logs. Both units pass at the
first run, so no change was made for timing.

| Unit             | TRELLIS_COMB | FF  | DP16KD | Fmax clk_core (MHz) |
|------------------|--------------|-----|--------|---------------------|
| `npb_timestamp`  | 102          | 96  | 0      | 246.61              |
| `npb_reset_ctrl` | 23           | 19  | 0      | 315.46              |

The critical path of the counter is its 64-bit carry chain.

```
Info:      logic  0.35  3.93 Source timestamp_TRELLIS_FF_Q_DI_CCU2C_S1_27$CCU2_COMB1.F
Info:    routing  0.12  4.05 Net timestamp_TRELLIS_FF_Q_DI[63] (64,47) -> (64,47)
Info: Max frequency for clock 'clk': 246.61 MHz (PASS at 73.00 MHz)
```

In `npb_reset_ctrl` the only logic on clk_core is the 9-bit settling counter
that holds the bridge in reset after the core leaves it. The other clocks
carry only the two-stage release synchronizers, which report above 1,100 MHz.

## 3. Not checked

The release synchronizers are asynchronous at their reset inputs, and the out
of context run does not time recovery or removal against the clocks of the
full design.
