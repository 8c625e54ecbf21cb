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

# A unit's runs file names each run and its testbench parameters, otherwise
# the unit runs once under its own name.
list=$build/runs.txt
: > "$list"
for unit in $units; do
  runs=$root/tb/unit/$unit/runs
  for side in asic fpga; do
    for simulator in verilator icarus; do
      if [ -f "$runs" ]; then
        sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^$/d' -e "s/^/$unit $simulator $side /" "$runs" >> "$list"
      else
        echo "$unit $simulator $side $unit" >> "$list"
      fi
    done
  done
  grep -q "^$unit " "$list" || { echo "run_units: $runs lists no run" >&2; exit 1; }
done
repeated=$(awk '{print $4, $2, $3}' "$list" | sort | uniq -d)
[ -z "$repeated" ] || { echo "run_units: run named twice: $repeated" >&2; exit 1; }

run_one() {
  local unit=$1 simulator=$2 side=$3 name=$4
  shift 4
  local dir=$BUILD_DIR/$name-$simulator-$side
  if timeout 900 "$ROOT/scripts/run_unit.sh" "$unit" "$simulator" "$side" "$dir" "$@" > "$dir.log" 2>&1; then
    echo "PASS $name $simulator $side: $(grep -E "^tb_$unit: [0-9]+ passed" "$dir.log" | tail -1)"
  else
    echo "FAIL $name $simulator $side: $(grep -E "^tb_$unit: [0-9]+ passed" "$dir.log" | tail -1)"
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
