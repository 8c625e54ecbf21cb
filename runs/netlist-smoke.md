# netlist-smoke: smoke case on the synthesized netlist

## 1. Flow

The design is synthesized with the commands of the project flow
(`read_slang` with the ECP5 black boxes, `hierarchy`, `synth_ecp5 -nowidelut`)
and one added step. The thirteen nets that the top-level testbench probes
(`clk_core`, the four domain resets it waits on, and `trace_valid`, `trace`,
`count_q_late`, `generation`, `port_mode`, `health`, `link_up` and
`live_mask` of the core) are marked `keep` before `synth_ecp5`. Without it,
`port_mode`, `health` and `trace_valid` have no name left in the netlist and
the testbench cannot be connected. The netlist is written from the JSON with
`write_verilog -noattr`, with the probed nets brought out as extra ports of
`npb_top_netlist`. A generated wrapper named `npb_top` has the ports of the
RTL top level and a probe instance `u_core`, so the testbench finds every
signal at the same path as in the RTL run and is used unchanged.

The cell models are read from the Yosys installation and never copied. The
table below gives the source of each model.

| Cells                                              | Model                                            |
|----------------------------------------------------|--------------------------------------------------|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, DP16KD   | `$(yosys-config --datdir)/ecp5/cells_sim.v`      |
| EHXPLLL, IDDRX1F, ODDRX1F, DELAYG                  | `tb/models/ecp5_sim.sv`, the set of the RTL run  |

The ECP5 library has only black boxes for the PLL, DDR and delay cells, so
the testbench models are the only set that works and nothing conflicts. These
models take fewer parameters than the black boxes declare, so the script
drops the others from the netlist instances (GSR of the DDR cells and nine
PLL settings such as `PLL_LOCK_MODE`). The models ignore those settings in
the RTL run too. The tristate buffers of the bidirectional pins are written
as assignments, as in the RTL, so that Verilator resolves the pins the same
way. Only this comment of the script was changed after the second run. The smoke case then runs through `scripts/run_top.sh` with
the netlist in place of the RTL, so it ends with the same pass criteria as
the RTL run: the testbench summary and `npb_check`.

The runs were made on a clean export of commit `ae2b212` with the working
copies of the three scripts added, using the command below.

```
JOBS=2 scripts/netlist_smoke.sh BUILD
```

## 2. Synthesis

The keep step costs a few cells. The table below compares it with
`make synth` on the same commit.

| Cells           | `make synth` | Probes kept |
|-----------------|--------------|-------------|
| LUT4            | 43,783       | 43,873      |
| TRELLIS_FF      | 52,915       | 52,915      |
| CCU2C           | 4,555        | 4,556       |
| DP16KD          | 121          | 121         |
| TRELLIS_DPR16X4 | 854          | 854         |

Synthesis takes about 7 minutes either way. The netlist is 84 MB of Verilog,
and Verilator takes about 17 minutes to build it on two cores.

## 3. Results

The smoke case fails on the netlist. The script was run twice. The second
run had the tristate fix and reused the synthesis of the first, and it gave
the same summary lines as the first, given below.

```
npb_check: 2 passed, 530 failed
top smoke fpga verilator: 31 passed, 2778 failed
netlist_smoke: synthesis 0 s, netlist build and run 1152 s
```

The table below gives the time of each step and the failures of the second
run, grouped by kind.

| Item                                   | Value                                     |
|----------------------------------------|-------------------------------------------|
| Synthesis (first run)                  | about 7 min                               |
| Verilator build                        | 1,038 s (first run), about 17 min (second) |
| Simulation of 1.43 ms                  | 95 s                                      |
| Script, synthesis reused               | 19 min 12 s                               |
| Host requests failed                   | 2,231 (`status 00 opcode 00`)             |
| Register reads with a wrong value      | 3                                         |
| SDRAM protocol                         | 165,788 errors on each part               |
| Trace records read back wrong          | 4                                         |
| Records per port out of bounds         | 5 ports                                   |

The first host request is answered at 6,258 ns with status and opcode 0, and
so is every later one, so the design is never configured and `npb_check`
fails almost every record. The cause was not found in the time available. It
is not the tristate buffers of the USB data pins, because writing them as
assignments changed nothing. The bridge flops in the netlist have the
expected form (for example the `usb_wr_n` flop is set by the bridge reset and
clocked by `usb_clk`). The next step is a run with waveforms of the bridge
pins and the bridge reset, comparing the RTL and the netlist around the first
request. A synthesis fault of the kind found on `sdram_cke` below, or a
race between the host model and the bridge inputs, which are taken straight
from the pins, are the likely suspects.

The SDRAM errors and the wrong read-back have a cause that was found, given
in section 4.

## 4. SDRAM clock enable tied low

The synthesized netlist drives `sdram_cke` with a constant 0, so the SDRAM
parts never leave power-down and no trace record can reach them. The netlist
contains the lines below.

```
assign core_sdram_cke = 1'hx;
assign sdram_cke = 1'h0;
```

In `npb_trace_sdram` the `sdram_cke` flop is set to 1 by its reset and never
assigned after it, so its D input is its own Q. Synthesis takes such a flop
as undefined, and the I/O flop in `npb_top` that follows it (reset value 0,
D input undefined) then becomes a constant 0
(`Setting constant 0-bit at position 0 on $driver$g_sdram_out[36].io_bit`).
The RTL simulation shows CKE high after reset, so the fault is seen only on
the netlist. The SDRAM models report it from the end of their power-up wait
(`sdram_model 0: ERROR at 101072000: CKE low, power-down and clock suspend
are not modelled`), and the testbench fails it
(`SDRAM 0 protocol (165788 errors)`,
`record 0 read back 00000000000000000000000000000000, probed 000012b40000000524d17f6400000000`). The fix belongs in `npb_trace_sdram`, for example by
assigning `sdram_cke` in the clocked branch as well so that the flop has a
defined next state.

## 5. Faults found in the script

The first attempts failed for the reasons below, each fixed in the script.

| Failure                                                | Cause                                                | Fix                                               |
|--------------------------------------------------------|------------------------------------------------------|---------------------------------------------------|
| `u_core.trace_valid is not in the netlist`             | synthesis left no name for three probed nets         | probed nets marked `keep` before `synth_ecp5`     |
| `Can't resolve module reference: '$_TBUF_'`            | tristate pins stay as generic cells                  | cells written as assignments                      |
| `Parameter not found: 'GSR'` on IDDRX1F and ODDRX1F    | black-box defaults written into the netlist          | parameters unknown to the testbench models dropped |
| every host request answered with `status 00 opcode 00` | not found, see section 3                             | none yet                                          |

The probe check was seen to fail on bad input. Given the JSON of
`make synth`, which lacks the three names, the script stopped with
`netlist_smoke: u_core.trace_valid is not in the netlist` and status 1.

## 6. Not checked

The release requirement that the smoke test passes on the synthesized
netlist is not met. The simulation has zero delay and no timing annotation, so it can show only
that synthesis kept the function. Flops start at their reset value in the
cell models, so a missing reset would not show here. The ASIC wrapper side
has no netlist, and Icarus was not tried on the netlist.
