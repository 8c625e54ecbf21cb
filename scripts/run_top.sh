#!/usr/bin/env bash
# ============================================================================
# run_top.sh : top-level testbench run and trace check
# ============================================================================
# usage: scripts/run_top.sh --build DIR --side asic|fpga --simulator verilator|icarus
#                           --case NAME [--case-dir DIR] [--max-us N] [--jobs N] [--seed N]
#                           [--vflags FLAGS] [--design LIST] [--plusargs "ARG ..."]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=
side=
simulator=
case_name=
case_dir=
max_us=0
jobs=3
seed=
vflags=
design=
extra_plusargs=

while [ $# -gt 0 ]; do
  case $1 in
    --build)     build=$2; shift 2 ;;
    --side)      side=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --case)      case_name=$2; shift 2 ;;
    --case-dir)  case_dir=$2; shift 2 ;;
    --max-us)    max_us=$2; shift 2 ;;
    --jobs)      jobs=$2; shift 2 ;;
    --seed)      seed=$2; shift 2 ;;
    --vflags)    vflags=$2; shift 2 ;;
    --design)    design=$2; shift 2 ;;
    --plusargs)  extra_plusargs=$2; shift 2 ;;
    *) echo "run_top: unknown option $1" >&2; exit 2 ;;
  esac
done

label="top ${case_name:-?} ${side:-?} ${simulator:-?}${seed:+ seed $seed}"

# A run that cannot finish still prints its summary line.
give_up() {
  echo "run_top: $1" >&2
  echo "$label: 0 passed, 1 failed"
  exit 1
}

[ -n "$build" ] && [ -n "$case_name" ] || give_up "--build and --case are required"
case $side in asic|fpga) ;; *) give_up "--side must be asic or fpga" ;; esac
case $simulator in verilator|icarus) ;; *) give_up "--simulator must be verilator or icarus" ;; esac
tools=(make g++ verilator)
[ "$simulator" = icarus ] && tools=(make g++ iverilog vvp)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || give_up "$tool is not installed"
done

mkdir -p "$build" || give_up "cannot create $build"
build=$(cd "$build" && pwd)
run=$build/$case_name-$side-$simulator${seed:+-seed$seed}
mkdir -p "$run"
rm -f "$run/trace.txt" "$run/tx.txt" "$run/sim.log" "$run/check.log"

# ----------------------------------------------------------------------------
# Reference model tools
# ----------------------------------------------------------------------------
# Runs that share a build folder take turns, so two makes never race.
command -v flock > /dev/null || give_up "flock is not installed"
flock "$build/model.lock" make -s -C "$root/model" BUILD="$build/model" all gen \
  > "$run/model.log" 2>&1 || { tail -20 "$run/model.log"; give_up "model build failed"; }
[ -x "$build/model/npb_check" ] || give_up "npb_check was not built"

# The testbench checks the build register against the model's stage count.
stages=$("$build/model/npb_check" --print-stages 2> "$run/stages.log") \
  || { tail -5 "$run/stages.log"; give_up "npb_check --print-stages failed"; }
[[ $stages =~ ^[0-9]+$ ]] || give_up "npb_check --print-stages gave '$stages', not a stage count"

# ----------------------------------------------------------------------------
# Stimulus, committed or generated
# ----------------------------------------------------------------------------
[ -n "$case_dir" ] || case_dir=$root/tests/cases/$case_name
case_dir=$(cd "$case_dir" 2> /dev/null && pwd) || case_dir=$root/tests/cases/$case_name
if [ ! -f "$case_dir/stimulus.txt" ]; then
  [ -x "$build/model/npb_gen" ] || give_up "no stimulus for $case_name and no npb_gen"
  if [ -f "$case_dir/generate" ]; then
    read -r -a gen_args < "$case_dir/generate"
  else
    gen_args=(--profile "$case_name" --seed 1)
  fi
  case_dir=$run/case
  mkdir -p "$case_dir"
  "$build/model/npb_gen" "${gen_args[@]}" --out "$case_dir" > "$run/gen.log" 2>&1 \
    || { tail -20 "$run/gen.log"; give_up "npb_gen failed for $case_name"; }
  [ -f "$case_dir/stimulus.txt" ] || give_up "npb_gen wrote no stimulus"
fi

# ----------------------------------------------------------------------------
# Sources, packages first
# ----------------------------------------------------------------------------
sources=("$root/rtl/core/npb_pkg.sv")
for file in "$root"/rtl/*/*_pkg.sv; do
  [ "$file" = "$root/rtl/core/npb_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/rtl/wrap/$side/*.sv)
for dir in common port lane dedup select egress host trace core fpga; do
  for file in "$root"/rtl/$dir/*.sv; do
    case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
  done
done

# A netlist run replaces everything after the shared package.
if [ -n "$design" ]; then
  [ -f "$design" ] || give_up "missing design list $design"
  sources=("$root/rtl/core/npb_pkg.sv")
  while read -r file; do
    [ -n "$file" ] && sources+=("$file")
  done < "$design"
fi
sources+=("$root/tb/models/ecp5_sim.sv" "$root/tb/models/rgmii_phy.sv" "$root/tb/models/sdram_model.sv"
          "$root/tb/models/usb_host.sv")
sources+=("$root/tb/top/tb_top.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || give_up "missing source $file"
done

plusargs=("+stimulus=$case_dir/stimulus.txt" "+out=$run" "+stages=$stages")
for arg in $extra_plusargs; do
  plusargs+=("+${arg#+}")
done
[ "$max_us" -gt 0 ] && plusargs+=("+max_ns=$((max_us * 1000))")
case $vflags in *--coverage*) plusargs+=("+verilator+coverage+file+$run/coverage.dat") ;; esac

# Random initial flop values, Verilator only
if [ -n "$seed" ]; then
  [ "$simulator" = verilator ] || give_up "--seed needs verilator"
  plusargs+=("+verilator+rand+reset+2" "+verilator+seed+$seed")
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
obj=$build/obj-$side-$simulator

# A stimulus beyond the testbench's default limits gets its own build with
# the limits raised to the next power of two.
read -r frames bytes < <(awk '/^F /{n++; b+=$5} END{print n+0, b+0}' "$case_dir/stimulus.txt")
sizes=()
if [ "$frames" -gt 16384 ] || [ "$bytes" -gt 4194304 ]; then
  max_frames=16384
  while [ "$max_frames" -lt $((frames + 1024)) ]; do max_frames=$((max_frames * 2)); done
  pool_bytes=4194304
  while [ "$pool_bytes" -lt "$bytes" ]; do pool_bytes=$((pool_bytes * 2)); done
  sizes=(MAX_FRAMES=$max_frames MAX_RECORDS=$max_frames POOL_BYTES=$pool_bytes)
  obj=$obj-$max_frames-$pool_bytes
fi
size_flags=()
for size in "${sizes[@]}"; do
  case $simulator in
    verilator) size_flags+=("-G$size") ;;
    icarus)    size_flags+=("-Ptb_top.$size") ;;
  esac
done
start=$(date +%s)
case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --build-jobs "$jobs" \
      -O2 -CFLAGS -O1 --timescale 1ns/1ps --top-module tb_top -Mdir "$obj" $vflags "${size_flags[@]}" \
      "${sources[@]}" > "$run/build.log" 2>&1 \
      || { tail -30 "$run/build.log"; give_up "verilator build failed"; }
    built=$(date +%s)
    "$obj/Vtb_top" "${plusargs[@]}" > "$run/sim.log" 2>&1
    ;;
  icarus)
    mkdir -p "$obj"
    iverilog -g2012 -o "$obj/sim.vvp" -s tb_top "${size_flags[@]}" "${sources[@]}" > "$run/build.log" 2>&1 \
      || { tail -30 "$run/build.log"; give_up "iverilog build failed"; }
    built=$(date +%s)
    vvp -n "$obj/sim.vvp" "${plusargs[@]}" > "$run/sim.log" 2>&1
    ;;
esac
done_at=$(date +%s)
grep -E '^tb_top|sdram_model|%Error|%Warning|ERROR' "$run/sim.log" | head -60
echo "run_top: build $((built - start)) s, simulation $((done_at - built)) s"

summary=$(grep -E '^tb_top: [0-9]+ passed, [0-9]+ failed' "$run/sim.log" | tail -1)
[ -n "$summary" ] || give_up "the testbench printed no summary"
tb_passed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
tb_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')

# ----------------------------------------------------------------------------
# Reference model check
# ----------------------------------------------------------------------------
for output in trace.txt tx.txt; do
  [ -f "$run/$output" ] || give_up "the testbench wrote no $output"
done
"$build/model/npb_check" --stages "$stages" "$case_dir" "$run/trace.txt" "$run/tx.txt" > "$run/check.log" 2>&1
check_status=$?
grep -E '^(MISS|NOTE)' "$run/check.log" | head -40
check_summary=$(grep -E '^npb_check: [0-9]+ passed, [0-9]+ failed' "$run/check.log" | tail -1)
echo "${check_summary:-npb_check: no summary}"
if [ -n "$check_summary" ]; then
  check_passed=$(echo "$check_summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  check_failed=$(echo "$check_summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
else
  check_passed=0
  check_failed=1
fi
[ "$check_status" -eq 0 ] || [ "$check_failed" -gt 0 ] || check_failed=1

passed=$((tb_passed + check_passed))
failed=$((tb_failed + check_failed))
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$tb_passed" -gt 0 ] && [ "$check_passed" -gt 0 ]
