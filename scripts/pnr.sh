#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place, route and pack the whole design on one seed
# ============================================================================
# usage: scripts/pnr.sh <out_dir> <seed> [synth_json]
# PLACER overrides the placer options (default: the static placer, whose
# placements route faster than the heap placer's; its strict legaliser
# needs the netlist well inside the device, record release-8), ROUTER the
# router (default: router1); router2 does not converge on this design. NPB_FLOORPLAN=off drops the unit regions and NPB_FLOORPLAN=all
# constrains every logic cell, for experiments only.
set -uo pipefail

out=$1
seed=$2
json=${3:-build/synth/npb_top.json}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
placer=${PLACER:---placer static}
router=${ROUTER:-router1}
echo "pnr: placer options $placer, router $router" | tee "$out/status.txt"

floorplan=()
if [ "${NPB_FLOORPLAN:-on}" = off ]; then
  echo "pnr: floorplan off" | tee -a "$out/status.txt"
else
  # NPB_FLOORPLAN=all constrains every logic cell of a unit, which legalized
  # on one seed of four; the default constrains the block RAMs alone, and
  # the lane receive slices are bound beside their ports in either case.
  export NPB_FLOORPLAN_CELLS=memories
  [ "${NPB_FLOORPLAN:-on}" = all ] && export NPB_FLOORPLAN_CELLS=all
  floorplan=(--pre-place "$root/constraints/npb_floorplan.py")
  echo "pnr: floorplan on, constraints/npb_floorplan.py, cells: $NPB_FLOORPLAN_CELLS" | tee -a "$out/status.txt"
fi

# The falling-edge TXC registers are bound beside their pads on every run,
# with the floorplan or without it.
floorplan+=(--pre-place "$root/constraints/npb_txc_place.py")
echo "pnr: TXC registers bound by constraints/npb_txc_place.py" | tee -a "$out/status.txt"

[ -f "$json" ] || { echo "pnr: no netlist $json" >&2; exit 2; }

start=$(date +%s)
NPB_PLACEMENT=$out/placement.txt NPB_FLOORPLAN_REPORT=$out/floorplan.txt NPB_TXC_REPORT=$out/txc_place.txt \
  timeout -k 60 4h nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" \
  --lpf "$root/constraints/npb_pins.lpf" --lpf "$root/constraints/npb_clocks.lpf" \
  $placer --router "$router" --seed "$seed" --threads 1 \
  "${floorplan[@]}" --pre-route "$root/scripts/dump_placement.py" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --write "$out/routed.json" \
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

# clock crossings, hold and interface budgets, from the routed delays
python3 "$root/scripts/check_crossings.py" "$out/report.json" --sdf "$out/routed.sdf" --verbose \
  > "$out/crossings.txt" 2>&1 || status=1
python3 "$root/scripts/check_hold.py" "$out/routed.sdf" --paths 3 \
  --expect clk_core --expect clk_tx --expect clk_sdram --expect usb_clk > "$out/hold.txt" 2>&1 || status=1
python3 "$root/scripts/io_budget.py" "$out" > "$out/io_budget.txt" 2>&1 || status=1

python3 "$root/scripts/pnr_summary.py" "$out" | tee "$out/summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
python3 "$root/scripts/placement_png.py" "$out/placement.txt" "$out/placement.png" || true
exit $status
