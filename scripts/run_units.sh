#!/usr/bin/env bash
# ============================================================================
# run_units.sh : every unit testbench, both sides, both simulators
# ============================================================================
# usage: scripts/run_units.sh <build_dir> [parallel jobs]
set -uo pipefail

build=$1
jobs=${2:-5}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

units=$(cd "$root/tb/unit" && ls -d */ 2>/dev/null | tr -d /)
[ -n "$units" ] || { echo "run_units: no unit testbenches" >&2; exit 1; }

list=$build/runs.txt
: > "$list"
for unit in $units; do
  for side in asic fpga; do
    for simulator in verilator icarus; do
      echo "$unit $simulator $side" >> "$list"
    done
  done
done

run_one() {
  local unit=$1 simulator=$2 side=$3
  local dir=$BUILD_DIR/$unit-$simulator-$side
  if timeout 900 "$ROOT/scripts/run_unit.sh" "$unit" "$simulator" "$side" "$dir" > "$dir.log" 2>&1; then
    echo "PASS $unit $simulator $side: $(grep -E "^tb_$unit: " "$dir.log" | tail -1)"
  else
    echo "FAIL $unit $simulator $side: $(grep -E "^tb_$unit: " "$dir.log" | tail -1)"
    tail -15 "$dir.log" | sed 's/^/    /'
  fi
}
export -f run_one
export BUILD_DIR=$build ROOT=$root

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$list" | tee "$build/summary.txt"

passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$(grep -c '^FAIL' "$build/summary.txt")
total=$(wc -l < "$list")
echo "units: $passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
