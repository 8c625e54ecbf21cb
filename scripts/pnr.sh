#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place, route and pack the whole design on one seed
# ============================================================================
# usage: scripts/pnr.sh <out_dir> <seed> [synth_json]
# PLACER overrides the placer options (default: the heap placer at density
# 0.5), ROUTER the router (default: router1); router2 does not converge on
# this design.
set -uo pipefail

out=$1
seed=$2
json=${3:-build/synth/npb_top.json}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
echo "pnr: placer options ${PLACER:---placer heap --placer-heap-beta 0.5}, router ${ROUTER:-router1}" | tee "$out/status.txt"

[ -f "$json" ] || { echo "pnr: no netlist $json" >&2; exit 2; }

start=$(date +%s)
NPB_PLACEMENT=$out/placement.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" \
  --lpf "$root/constraints/npb_pins.lpf" --lpf "$root/constraints/npb_clocks.lpf" \
  ${PLACER:---placer heap --placer-heap-beta 0.5} --router ${ROUTER:-router1} --seed "$seed" --threads 1 \
  --pre-route "$root/scripts/dump_placement.py" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/npb_top.config" \
  --log "$out/pnr.log" > /dev/null 2>&1
status=$?
echo "pnr: nextpnr exit $status after $(( $(date +%s) - start )) s" | tee -a "$out/status.txt"

# nextpnr writes the configuration even when a clock fails, so packing is
# tried whenever it exists; the run still fails on its timing
if [ -f "$out/npb_top.config" ]; then
  ecppack --compress "$out/npb_top.config" "$out/npb_top.bit" \
    && echo "pnr: bitstream packed" | tee -a "$out/status.txt" \
    || { echo "pnr: ecppack failed" | tee -a "$out/status.txt"; status=1; }
else
  echo "pnr: no configuration written, bitstream not packed" | tee -a "$out/status.txt"
fi

python3 "$root/scripts/pnr_summary.py" "$out" | tee "$out/summary.txt"
python3 "$root/scripts/placement_png.py" "$out/placement.txt" "$out/placement.png" || true
exit $status
