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
export TMPDIR=/tmp

commit=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
dirty=$(git -C "$root" status --porcelain 2> /dev/null | grep -v '^??' | head -1)
summary=$build/summary.txt
echo "release: commit $commit${dirty:+ with uncommitted changes}, started $(date -u +%H:%M:%S)" | tee "$summary"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
make synth BUILD="$build" > "$build/synth.log" 2>&1 \
  || { tail -20 "$build/synth.log"; echo "release: synthesis failed" | tee -a "$summary"; exit 1; }
awk '/ cells$/ { found = 1 } found' "$build/synth/stat.txt" > "$build/synth-cells.txt"
[ -s "$build/synth-cells.txt" ] || echo "release: no cell counts in synth/stat.txt" | tee -a "$summary"

# ----------------------------------------------------------------------------
# Place and route, the committed seed and three others, side by side
# ----------------------------------------------------------------------------
pnr_pids=()
for seed in 1 2 3 4; do
  scripts/pnr.sh "$build/pnr-seed$seed" "$seed" "$build/synth/npb_top.json" \
    > "$build/pnr-seed$seed.log" 2>&1 &
  pnr_pids+=($!)
done

# ----------------------------------------------------------------------------
# Simulation and model runs beside place and route
# ----------------------------------------------------------------------------
# Each job writes its own log and a last line with its verdict; three run at
# once on three cores each, next to the four place-and-route runs.
jobs_list=(
  "coverage|scripts/coverage.sh $build/coverage"
  "netlist-smoke|scripts/netlist_smoke.sh $build/netlist"
  "icarus-smoke-asic|scripts/run_top.sh --build $build/icarus --side asic --simulator icarus --case smoke"
  "icarus-smoke-fpga|scripts/run_top.sh --build $build/icarus --side fpga --simulator icarus --case smoke"
  "random-init-fpga|scripts/run_top.sh --build $build/random --side fpga --simulator verilator --case smoke --seed 3"
  "random-init-asic|scripts/run_top.sh --build $build/random --side asic --simulator verilator --case smoke --seed 4"
  "model-runs|scripts/model_runs.sh $build/model-runs"
  "rate-runs|scripts/rate_runs.sh $build/rate"
)
printf '%s\n' "${jobs_list[@]}" | xargs -P 3 -I{} bash -c '
  name=${1%%|*}; command=${1#*|}
  $command > "'"$build"'/$name.log" 2>&1
  echo "job $name exit $?" >> "'"$build"'/jobs.txt"
' _ {}

failed=()
for entry in "${jobs_list[@]}"; do
  name=${entry%%|*}
  line=$(grep "^job $name exit" "$build/jobs.txt" 2> /dev/null | tail -1)
  status=${line##* }
  echo "$name: ${status:-no result} $(tail -1 "$build/$name.log" 2> /dev/null)" | tee -a "$summary"
  [ "$status" = 0 ] || failed+=("$name")
done

# ----------------------------------------------------------------------------
# Place and route results
# ----------------------------------------------------------------------------
# A summary is written even after nextpnr was stopped at its time limit, so
# the verdict also needs the exit status of pnr.sh and the line in status.txt.
met=0
committed_met=0
for seed in 1 2 3 4; do
  wait "${pnr_pids[seed - 1]}"
  pnr_exit=$?
  echo "== seed $seed, pnr.sh exit $pnr_exit" | tee -a "$summary"
  if [ -f "$build/pnr-seed$seed/summary.txt" ]; then
    tee -a "$summary" < "$build/pnr-seed$seed/summary.txt"
  else
    echo "no summary" | tee -a "$summary"
  fi
  if python3 scripts/seed_verdict.py "$build/pnr-seed$seed" --pnr-exit "$pnr_exit" | tee -a "$summary"; then
    met=$((met + 1))
    [ "$seed" = 1 ] && committed_met=1
  fi
done
[ $committed_met = 1 ] || failed+=("committed seed")
[ $((met - committed_met)) -ge 1 ] || failed+=("no other seed met")
echo "seeds met: $met of 4" | tee -a "$summary"

total=$(( ${#jobs_list[@]} + 2 ))
echo "release: $(( ($(date +%s) - start) / 60 )) minutes" | tee -a "$summary"
[ ${#failed[@]} -eq 0 ] || echo "release: failed: ${failed[*]}" | tee -a "$summary"
echo "release: $((total - ${#failed[@]})) passed, ${#failed[@]} failed" | tee -a "$summary"
[ ${#failed[@]} -eq 0 ]
