#!/usr/bin/env bash
# ============================================================================
# run_unit.sh : build and run one unit testbench
# ============================================================================
# usage: scripts/run_unit.sh <unit> <verilator|icarus> <asic|fpga> <build_dir> [NAME=VALUE ...]
set -euo pipefail

unit=$1
simulator=$2
side=$3
build=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
dir=$root/tb/unit/$unit

[ -f "$dir/files.f" ] || { echo "run_unit: no $dir/files.f" >&2; exit 2; }
mkdir -p "$build"
build=$(cd "$build" && pwd)

sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -n "$line" ] || continue
  sources+=("$root/${line//SIDE/$side}")
done < "$dir/files.f"
sources+=("$dir/tb_$unit.sv")

# testbench parameters
param_flags=()
for param in "$@"; do
  [[ $param =~ ^[A-Z_][A-Z0-9_]*=-?[0-9]+$ ]] || { echo "run_unit: bad parameter $param" >&2; exit 2; }
  case $simulator in
    verilator) param_flags+=("-G$param") ;;
    icarus)    param_flags+=("-Ptb_$unit.$param") ;;
  esac
done

log=$build/run.log
case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
      -O2 -CFLAGS -O1 --top-module "tb_$unit" -Mdir "$build/obj" \
      "${param_flags[@]}" "+incdir+$dir" "${sources[@]}" > "$build/build.log" 2>&1 \
      || { tail -30 "$build/build.log"; exit 1; }
    (cd "$dir" && "$build/obj/Vtb_$unit") 2>&1 | tee "$log"
    ;;
  icarus)
    iverilog -g2012 -o "$build/sim.vvp" -s "tb_$unit" "${param_flags[@]}" "-I$dir" "${sources[@]}" \
      > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    (cd "$dir" && vvp -n "$build/sim.vvp") 2>&1 | tee "$log"
    ;;
  *) echo "run_unit: unknown simulator $simulator" >&2; exit 2 ;;
esac

# the summary line decides, never the exit code alone
summary=$(grep -E "^tb_$unit: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1 || true)
[ -n "$summary" ] || { echo "run_unit: $unit printed no summary" >&2; exit 1; }
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
passed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || exit 1
