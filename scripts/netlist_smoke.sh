#!/usr/bin/env bash
# ============================================================================
# netlist_smoke.sh : smoke case on the synthesized netlist
# ============================================================================
# usage: scripts/netlist_smoke.sh BUILD_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] || { echo "usage: scripts/netlist_smoke.sh BUILD_DIR" >&2; exit 2; }
mkdir -p "$1" || exit 1
build=$(cd "$1" && pwd)
jobs=${JOBS:-3}

fail() {
  echo "netlist_smoke: $1" >&2
  echo "netlist smoke: 0 passed, 1 failed"
  exit 1
}

for tool in make yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || fail "no ECP5 cell models in $cells"

# ----------------------------------------------------------------------------
# Synthesis with the project flow, probed nets kept
# ----------------------------------------------------------------------------
# The commands are those of flow/synth.tcl with one step added. The nets that
# the testbench probes are marked keep before synth_ecp5, because synthesis
# otherwise drops the names of several of them (port_mode, health, trace_valid).
start=$(date +%s)
mkdir -p "$build/synth"
sources=$(make -s -C "$root" sources SIDE=fpga) || fail "cannot list the sources"
[ -n "$sources" ] || fail "empty source list"
core_nets="trace_valid trace count_q_late generation port_mode health link_up live_mask"
top_nets="clk_core core_rst_n tx_rst_n sdram_rst_n usb_rst_n"
keep=
for net in $core_nets; do keep="$keep npb_top/w:u_core.$net"; done
for net in $top_nets; do keep="$keep npb_top/w:$net"; done
json=$build/synth/npb_top.json
newer=$(cd "$root" && find $sources -newer "$json" 2> /dev/null)
if [ -s "$json" ] && [ -z "$newer" ]; then
  echo "netlist_smoke: reusing $json"
else
  rm -f "$json"
  (cd "$root" && yosys -q -l "$build/synth/yosys.log" -p "
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top npb_top $sources
    hierarchy -check -top npb_top
    select -assert-count 13 $keep
    setattr -set keep 1 $keep
    synth_ecp5 -nowidelut -top npb_top -json $json
    tee -o $build/synth/stat.txt stat") > "$build/synth.log" 2>&1 \
    || { tail -20 "$build/synth/yosys.log"; fail "synthesis failed"; }
fi
[ -s "$json" ] || fail "synthesis wrote no $json"
synthesized=$(date +%s)

# ----------------------------------------------------------------------------
# Netlist with the testbench probes as ports
# ----------------------------------------------------------------------------
# The flattened netlist keeps the probed core signals only under names such as
# u_core.trace, so they are brought out as extra ports and a wrapper named
# npb_top puts them back where the testbench looks for them.
netlist=$build/netlist
mkdir -p "$netlist"
python3 - "$json" "$netlist" "$root/tb/models/ecp5_sim.sv" <<'EOF' \
  || fail "cannot write the netlist wrapper"
import json, re, sys

source, out, models_file = sys.argv[1:4]
design = json.load(open(source))["modules"]["npb_top"]
names = design["netnames"]

probes = ["clk_core", "core_rst_n", "tx_rst_n", "sdram_rst_n", "usb_rst_n",
          "u_core.trace_valid", "u_core.trace", "u_core.count_q_late", "u_core.generation",
          "u_core.port_mode", "u_core.health", "u_core.link_up", "u_core.live_mask"]
core_types = {"u_core.trace": "npb_pkg::trace_record_t",
              "u_core.generation": "logic [npb_pkg::LANES-1:0][7:0]"}

def port_name(net):
    return "probe_" + net.replace(".", "_")

def vector(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)

# extra ports, added before the netlist is written
commands = ["read_json " + source, "rename npb_top npb_top_netlist"]
for net in probes:
    if net not in names:
        sys.exit("netlist_smoke: %s is not in the netlist" % net)
    bits = names[net]["bits"]
    if any(bit in ("x", "z") for bit in bits):
        sys.exit("netlist_smoke: %s has undriven bits in the netlist" % net)
    commands.append("add -output %s %d npb_top_netlist" % (port_name(net), len(bits)))
    commands.append("connect -set %s \\%s npb_top_netlist" % (port_name(net), net))
# The testbench models of the I/O and PLL cells take fewer parameters than the
# cell library declares, so the values they do not take are dropped.
models = open(models_file).read()
for cell_type in sorted({cell["type"] for cell in design["cells"].values()}):
    match = re.search(r"module %s\s*(#\s*\((.*?)\))?\s*\(" % cell_type, models, re.S)
    if not match:
        continue
    known = set(re.findall(r"parameter\s+\w+\s+(\w+)", match.group(2) or ""))
    extra = set()
    for cell in design["cells"].values():
        if cell["type"] == cell_type:
            extra |= set(cell["parameters"]) - known
    for name in sorted(extra):
        commands.append("setparam -unset %s t:%s" % (name, cell_type))
# The tristate buffers of the bidirectional pins are written as assignments,
# as in the RTL, so that Verilator resolves the pins the same way.
with open(out + "/tbuf_map.v", "w") as tbuf_map:
    tbuf_map.write("module \\$_TBUF_ (input A, input E, output Y);\n"
                   "  assign Y = E ? A : 1'bz;\n"
                   "endmodule\n")
commands.append("techmap -map %s/tbuf_map.v t:$_TBUF_" % out)
commands += ["write_verilog -noattr %s/npb_top_netlist.v" % out]
with open(out + "/netlist.ys", "w") as script:
    script.write("\n".join(commands) + "\n")

# wrapper with the ports of the RTL top level
ports = design["ports"]
lines = ["module npb_top ("]
lines.append(",\n".join("  %s %s%s" % ({"input": "input wire", "output": "output wire",
                                         "inout": "inout wire"}[port["direction"]],
                                        vector(len(port["bits"])), name)
                        for name, port in ports.items()))
lines.append(");")
for net in probes:
    lines.append("  wire %s%s;" % (vector(len(names[net]["bits"])), net.replace("u_core.", "core_")))
lines.append("  npb_top_netlist u_netlist (")
connections = ["    .%s(%s)" % (name, name) for name in ports]
connections += ["    .%s(%s)" % (port_name(net), net.replace("u_core.", "core_")) for net in probes]
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("  npb_core_probe u_core (")
lines.append(",\n".join("    .%s(core_%s)" % (net[7:], net[7:]) for net in probes if net.startswith("u_core.")))
lines.append("  );")
lines.append("endmodule\n")

lines.append("module npb_core_probe (")
lines.append(",\n".join("  input %s %s" % (core_types.get(net, "logic " + vector(len(names[net]["bits"]))), net[7:])
                        for net in probes if net.startswith("u_core.")))
lines.append(");")
lines.append("endmodule")
with open(out + "/npb_top_wrapper.sv", "w") as wrapper:
    wrapper.write("\n".join(lines) + "\n")
EOF

yosys -q -l "$netlist/yosys.log" -s "$netlist/netlist.ys" > /dev/null 2>&1 \
  || { tail -20 "$netlist/yosys.log"; fail "cannot write the netlist"; }
grep -q '^module npb_top_netlist' "$netlist/npb_top_netlist.v" || fail "netlist has no npb_top_netlist"

# The ECP5 library has no PLL, DDR or delay models, so the testbench set in
# ecp5_sim.sv stands in for them.
printf '%s\n' "$cells/cells_sim.v" "$netlist/npb_top_netlist.v" "$netlist/npb_top_wrapper.sv" \
  > "$netlist/design.f"

# ----------------------------------------------------------------------------
# Smoke case with the RTL pass criteria
# ----------------------------------------------------------------------------
"$root/scripts/run_top.sh" --build "$build/top" --side fpga --simulator verilator --case smoke \
  --jobs "$jobs" --design "$netlist/design.f" --vflags "-I$cells" \
  | tee "$build/smoke.log"
status=${PIPESTATUS[0]}
finished=$(date +%s)
echo "netlist_smoke: synthesis $((synthesized - start)) s, netlist build and run $((finished - synthesized)) s"
exit "$status"
