#!/usr/bin/env bash
# ============================================================================
# check_txc_place.sh : self-test of constraints/npb_txc_place.py
# ============================================================================
# usage: scripts/check_txc_place.sh <build_dir>
# Synthesizes the test design tests/cases/txc_place/txc_probe.sv twice and
# places it with the placement script. The good design must place with each
# falling-edge TXC register on the flop that the script names, inside the
# first logic column beside its pad; the bad design (one port without its
# falling-edge registers) must make the script, and so nextpnr, fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: check_txc_place.sh <build_dir>}
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "check_txc_place: FAIL, $tool is not installed"; exit 1; }
done

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
fail=0
for variant in good bad; do
  define=""
  [ "$variant" = bad ] && define="-DTXC_PROBE_BAD"
  if ! yosys -q -l "$out/$variant-synth.log" -p "read_slang $define -v $cells --top txc_probe \
        $root/tests/cases/txc_place/txc_probe.sv; synth_ecp5 -top txc_probe -json $out/$variant.json" \
        > /dev/null 2>&1; then
    echo "check_txc_place: FAIL, synthesis of the $variant design failed"; exit 1
  fi
  rm -f "$out/$variant-bindings.txt" "$out/$variant-placed.json"
  NPB_TXC_REPORT="$out/$variant-bindings.txt" timeout 600 nextpnr-ecp5 --85k --package CABGA554 \
    --speed 7 --json "$out/$variant.json" --lpf "$root/constraints/npb_pins.lpf" \
    --pre-place "$root/constraints/npb_txc_place.py" --no-route \
    --write "$out/$variant-placed.json" --log "$out/$variant-pnr.log" > "$out/$variant-pnr.out" 2>&1
  echo $? > "$out/$variant-exit.txt"
done

# the good design: exit 0, sixteen bindings, each honoured by the placer
python3 - "$out" <<'PY' || fail=1
import json, re, sys
out = sys.argv[1]
problems = []
if open(f"{out}/good-exit.txt").read().strip() != "0":
    problems.append("nextpnr failed on the good design")
bindings = {}
try:
    for line in open(f"{out}/good-bindings.txt"):
        match = re.match(r"^port (\d) pad X(\d+)/Y(\d+)/\S+ register (\S+) -> (X(\d+)/Y(\d+)/SLICEA\.FF[01])$",
                         line.strip())
        if match is None:
            problems.append(f"unparsed binding line: {line.strip()}")
            continue
        port, pad_x, pad_y, cell, bel, x, y = match.groups()
        if y != pad_y or int(x) != (2 if pad_x == "0" else 124):
            problems.append(f"port {port}: {bel} is not beside pad X{pad_x}/Y{pad_y}")
        bindings[cell] = bel
except OSError:
    problems.append("no binding report")
if len(bindings) != 16:
    problems.append(f"{len(bindings)} registers bound, 16 expected")
try:
    placed = {}
    for module in json.load(open(f"{out}/good-placed.json"))["modules"].values():
        for name, cell in module["cells"].items():
            placed[name] = cell["attributes"].get("NEXTPNR_BEL")
    for cell, bel in bindings.items():
        if placed.get(cell) != bel:
            problems.append(f"{cell} placed at {placed.get(cell)}, bound to {bel}")
except (OSError, ValueError, KeyError):
    problems.append("no placed netlist of the good design")
for problem in problems:
    print(f"check_txc_place: good design: {problem}")
print(f"check_txc_place: good design: {len(bindings)} registers bound and placed beside their pads"
      if not problems else "check_txc_place: good design: FAIL")
sys.exit(1 if problems else 0)
PY

# the bad design: nextpnr must stop with the script's message
bad_exit=$(cat "$out/bad-exit.txt")
if [ "$bad_exit" != 0 ] && grep -q "npb_txc_place: .*port 3: 0 falling-edge TXC registers found" "$out/bad-pnr.out" \
    && [ ! -s "$out/bad-placed.json" ]; then
  echo "check_txc_place: bad design: refused as expected (nextpnr exit $bad_exit)"
else
  echo "check_txc_place: bad design: FAIL, not refused (nextpnr exit $bad_exit)"
  fail=1
fi
[ $fail -eq 0 ] && echo "check_txc_place: PASS" || echo "check_txc_place: FAIL"
exit $fail
