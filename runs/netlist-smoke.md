# netlist-smoke: smoke case on the synthesized netlist

## 1. Flow

The design is synthesized with the commands of the project flow
(`read_slang` with the ECP5 black boxes, `hierarchy`, `synth_ecp5 -nowidelut`)
and one added step. The seventeen nets that the top-level testbench probes
(`clk_core`, the four domain resets it waits on, `trace_valid`, `trace`,
`count_q_late`, `generation`, `port_mode`, `health`, `link_up` and
`live_mask` of the core, and `capturing`, `trace_full`, `first_pending` and
`trace_wr_in_reset` of `u_core.u_trace`) are marked `keep` before
`synth_ecp5`. Without it, `port_mode`, `health`, `trace_valid`, `capturing`
and `trace_full` have no name left in the netlist and the testbench cannot be
connected. The netlist is written from the JSON with `write_verilog -noattr`,
with the probed nets brought out as extra ports of `npb_top_netlist`. A
generated wrapper named `npb_top` has the ports of the RTL top level and a
probe instance `u_core` with its own `u_trace`, so the testbench finds every
signal at the same path as in the RTL run and is used unchanged.

The cell models are read from the Yosys installation and never copied. The
table below gives the source of each model.

| Cells                                    | Model                                             |
|------------------------------------------|---------------------------------------------------|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | `$(yosys-config --datdir)/ecp5/cells_sim.v`       |
| DP16KD                                   | `dp16kd_model`, written by the script (section 6) |
| EHXPLLL, IDDRX1F, ODDRX1F, DELAYG, DCCA  | `tb/models/ecp5_sim.sv`, the set of the RTL run   |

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

The results in this section are those of the first two runs. The run after
the fix is given in section 6. The smoke case failed on the netlist. The
script was run twice. The second run had the tristate fix and reused the synthesis of the first, and it gave
the same summary lines as the first, given below.

```
npb_check: 2 passed, 530 failed
top smoke fpga verilator: 31 passed, 2778 failed
netlist_smoke: synthesis 0 s, netlist build and run 1152 s
```

The table below gives the time of each step and the failures of the second
run, grouped by kind.

| Item                              | Value                                      |
|-----------------------------------|--------------------------------------------|
| Synthesis (first run)             | about 7 min                                |
| Verilator build                   | 1,038 s (first run), about 17 min (second) |
| Simulation of 1.43 ms             | 95 s                                       |
| Script, synthesis reused          | 19 min 12 s                                |
| Host requests failed              | 2,231 (`status 00 opcode 00`)              |
| Register reads with a wrong value | 3                                          |
| SDRAM protocol                    | 165,788 errors on each part                |
| Trace records read back wrong     | 4                                          |
| Records per port out of bounds    | 5 ports                                    |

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

| Failure                                                | Cause                                              | Fix                                                |
|--------------------------------------------------------|----------------------------------------------------|----------------------------------------------------|
| `u_core.trace_valid is not in the netlist`             | synthesis left no name for three probed nets       | probed nets marked `keep` before `synth_ecp5`      |
| `Can't resolve module reference: '$_TBUF_'`            | tristate pins stay as generic cells                | cells written as assignments                       |
| `Parameter not found: 'GSR'` on IDDRX1F and ODDRX1F    | black-box defaults written into the netlist        | parameters unknown to the testbench models dropped |
| every host request answered with `status 00 opcode 00` | DP16KD is an empty black box in `cells_sim.v`      | block RAMs retyped to a model, see section 6       |
| `Can't find definition of 'u_trace'` in `tb_top.sv`    | testbench now probes four nets of `u_core.u_trace` | four nets kept and brought out as well             |

The probe check was seen to fail on bad input. Given the JSON of
`make synth`, which lacks the three names, the script stopped with
`netlist_smoke: u_core.trace_valid is not in the netlist` and status 1.

## 6. Block RAM black box

The fault of section 3 is in the simulation set-up, not in the RTL. In the
Yosys ECP5 library `DP16KD` is declared as a black box with ports and
parameters only, so every block RAM output in the netlist run is undriven and
Verilator reads it as 0. Every byte that crosses the two FIFOs of
`npb_usb_bridge` therefore comes out as 0, so the host receives `00 00` for
each request and no register is ever written. The same holds for the other
119 block RAMs of the design.

The fault was reproduced on the bridge alone. `npb_usb_bridge` and
`npb_host` were each synthesized with `read_slang` and
`synth_ecp5 -nowidelut` and written with `write_verilog -noattr`, and the
unit testbench `tb_usb_bridge` was run on the two netlists with `cells_sim.v`
in Verilator. The first failures match the top-level run, as shown below.

```
FAIL 525000: first access after power-up
usb_host 575000: echo 00 for opcode 01
FAIL 975000: PORT_MODE read: 000004 = 00000000 status 00, expected 000000c3
```

The script now retypes every `DP16KD` of the netlist to `dp16kd_model`, a
behavioural block RAM that it writes into the build folder next to the
netlist, so nothing from the Yosys installation is copied. The model covers
the two modes that synthesis uses in this design, which are listed in the
table below. Port A writes and port B reads in both, with the pin use of the
Yosys ECP5 mapping (in x36 mode the word is `{DIB, DIA}` on write and
`{DOB, DOA}` on read, and `ADA[3:0]` are byte enables). A read at the edge of
a write to the same word returns the old word, as the FPGA wrapper
`npb_sram_2p` does in the RTL run.

| Mode | Cells | Used by                                              |
|------|-------|------------------------------------------------------|
| x36  | 116   | every other `npb_sram_2p` instance, 512 words a cell |
| x9   | 5     | bridge FIFOs and bucket table, 2,048 words a cell    |

Before retyping, the script checks every cell and stops with
`block RAM NAME is in a mode dp16kd_model lacks` if both widths are not the
same x9 or x36 setting, if an output register, inverted clock, chip select,
port reset or port B write is used, or if any `INITVAL` is not zero. This
check was seen to fail on bad input. With `REGMODE_B` set to `OUTREG` on one
cell of the JSON, the script stopped with the message for
`u_core.g_lane[0].u_lane.u_buffer.mem.0.0` and status 1.

The model was compared with the RTL of `npb_sram_2p` outside the repository.
The wrapper was synthesized at 36 by 512, 8 by 2,048 and 24 by 2,048 and the
netlist and the RTL were driven with the same random writes and reads, with
one clock and with two unrelated clocks. The table below gives the results,
and a model with two byte lanes swapped and a wrong x9 read address failed
every case.

| Wrapper size | One clock               | Two clocks              |
|--------------|-------------------------|-------------------------|
| 36 x 512     | 10,030 passed, 0 failed | 13,582 passed, 0 failed |
| 8 x 2,048    | 10,030 passed, 0 failed | 13,582 passed, 0 failed |
| 24 x 2,048   | 10,030 passed, 0 failed | 13,582 passed, 0 failed |

The unit testbench on the bridge and host netlists gives the results below.

| Run                         | Verilator            | Icarus               |
|-----------------------------|----------------------|----------------------|
| RTL                         | 796 passed, 0 failed | not run              |
| netlist, `DP16KD` black box | 9 passed, 524 failed | not run              |
| netlist, `dp16kd_model`     | 796 passed, 0 failed | 796 passed, 0 failed |

No RTL file was changed.

The full script was then run again on the working tree at commit `d1bf065`,
which differed from the commit only in this script and this record, with the
command below.

```
JOBS=3 scripts/netlist_smoke.sh BUILD
```

The first attempt stopped in the Verilator build, because the top-level
testbench now also reads four nets of `u_core.u_trace` (section 5). With
those nets kept and brought out, the smoke case passes on the netlist. The
run ended with the lines below, and the SDRAM models and the testbench
reported no error.

```
tb_top: 293 records, 250 frames transmitted, 2239 host requests
tb_top: 47 passed, 0 failed
npb_check: 543 passed, 0 failed
top smoke fpga verilator: 590 passed, 0 failed
netlist_smoke: synthesis 448 s, netlist build and run 1086 s
```

The table below compares the run with the runs of section 3. The RTL and the
testbench changed between the two commits (the `sdram_cke` flop of section 4
now has a defined next state), so the table compares the runs and not the
block RAM fix alone.

| Item                       | Before (`ae2b212`)            | After (`d1bf065`)    |
|----------------------------|-------------------------------|----------------------|
| Host requests failed       | 2,231 (`status 00 opcode 00`) | 0                    |
| SDRAM protocol errors      | 165,788 on each part          | 0                    |
| `npb_check`                | 2 passed, 530 failed          | 543 passed, 0 failed |
| Smoke summary              | 31 passed, 2778 failed        | 590 passed, 0 failed |
| `sdram_cke` in the netlist | constant 0                    | constant 1           |
| Synthesis                  | about 7 min                   | 448 s                |
| Netlist build and run      | 1,152 s                       | 1,086 s              |

The cell counts of this synthesis are 43,788 LUT4, 52,961 TRELLIS_FF,
4,557 CCU2C, 854 TRELLIS_DPR16X4, 121 DP16KD and one DCCA.

## 7. Not checked

The smoke case passes on the netlist of the FPGA side in Verilator, with one
run and the default seed. The simulation has zero delay and no timing
annotation, so it can show only that synthesis kept the function. Flops start
at their reset value in the cell models, so a missing reset would not show
here. The ASIC wrapper side has no netlist. Icarus was run on the bridge and
host netlists only, not on the full netlist.

`dp16kd_model` follows the pin use of the Yosys mapping and was compared
only with the RTL wrapper, not with a Lattice simulation library, which is
not installed. It leaves out the x1, x2, x4 and x18 modes, output registers,
port resets, chip selects and writes on port B, and the script stops if the
netlist uses any of them. The behaviour of the real block RAM when both
ports reach one word in the same cycle is not modelled beyond the old-word
read of the wrapper.
