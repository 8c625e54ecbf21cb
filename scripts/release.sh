#!/usr/bin/env bash
# ============================================================================
# release.sh : full-size runs for a release, from a clean checkout
# ============================================================================
# usage: scripts/release.sh <build_dir>
set -uo pipefail

build=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

failed=()

make synth BUILD="$build" || { echo "release: synthesis failed"; exit 1; }

# committed seed and three others, side by side, one core each
for seed in 1 2 3 4; do
  scripts/pnr.sh "$build/pnr-seed$seed" "$seed" "$build/synth/npb_top.json" \
    > "$build/pnr-seed$seed.log" 2>&1 &
done
wait
met=0
for seed in 1 2 3 4; do
  echo "== seed $seed"
  cat "$build/pnr-seed$seed/summary.txt"
  grep -q "pnr_summary: met" "$build/pnr-seed$seed/summary.txt" && met=$((met + 1))
done
grep -q "pnr_summary: met" "$build/pnr-seed1/summary.txt" || failed+=("committed seed")
[ $met -ge 2 ] || failed+=("no other seed met")

scripts/coverage.sh "$build/coverage"       || failed+=(coverage)
scripts/netlist_smoke.sh "$build/netlist"   || failed+=("netlist smoke")
scripts/model_runs.sh "$build/model-runs"   || failed+=("model runs")
scripts/run_top.sh --build "$build/top" --side fpga --simulator verilator --case rate \
                                            || failed+=("rate case")

[ ${#failed[@]} -eq 0 ] || echo "release: failed: ${failed[*]}"
echo "release: $((6 - ${#failed[@]})) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
