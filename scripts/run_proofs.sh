#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh : SymbiYosys proofs of formal/proofs, and their mutants
# ============================================================================
# usage: scripts/run_proofs.sh [--mutants] <build_dir>
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mutants=0
build=

for arg in "$@"; do
  case $arg in
    --mutants) mutants=1 ;;
    -*)        echo "run_proofs: unknown option $arg" >&2; exit 2 ;;
    *)         [ -z "$build" ] || { echo "run_proofs: one build folder only" >&2; exit 2; }
               build=$arg ;;
  esac
done
[ -n "$build" ] || { echo "usage: scripts/run_proofs.sh [--mutants] <build_dir>" >&2; exit 2; }
mkdir -p "$build" && build=$(cd "$build" && pwd) || exit 1

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || { echo "run_proofs: $tool is missing" >&2; exit 1; }
done

proofs=$(cd "$root/formal/proofs" && ls -1 *.sby 2> /dev/null | sed 's/\.sby$//')
[ -n "$proofs" ] || { echo "run_proofs: no proof in formal/proofs" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Planted faults, one a proof
# ----------------------------------------------------------------------------
# name @ proof @ file @ text @ replacement, each text exactly once in its file
mutant_table=$(cat << 'EOF'
tick_after_divide@npb_clock_divider_fpga@rtl/wrap/fpga/npb_clock_divider.sv@count + 8'd1 >= divide@count + 8'd1 > divide
tick_reset_clear@npb_clock_divider_asic@rtl/wrap/asic/npb_clock_divider.sv@tick  <= 1'b1;@tick  <= 1'b0;
fetch_ignores_in_flight@npb_async_fifo@rtl/common/npb_async_fifo.sv@assign fetch = !ram_empty && !rd_valid && !in_flight;@assign fetch = !ram_empty && !rd_valid;
level_ignores_push@npb_async_fifo_now@rtl/common/npb_async_fifo.sv@wr_level <= wr_push ? wr_used_after : wr_used;@wr_level <= wr_used;
pointer_ignores_fetch@npb_frame_fifo@rtl/port/npb_frame_fifo.sv@end else if (fetch) begin@end else begin
slice_writes_when_full@npb_lane_skid@rtl/lane/npb_lane_skid.sv@if (!full && !wr_sel) entry0 <= in_data;@if (!wr_sel) entry0 <= in_data;
EOF
)

# ----------------------------------------------------------------------------
# Job list
# ----------------------------------------------------------------------------
# Each line: label, proof, folder holding the .sby, work folder, expected.
list=$build/jobs.txt
: > "$list"
setup_failed=0

for proof in $proofs; do
  echo "$proof $proof $root/formal/proofs $build/$proof PASS" >> "$list"
done

if [ "$mutants" -eq 1 ]; then
  for proof in $proofs; do
    grep -q "^[^@]*@$proof@" <<< "$mutant_table" \
      || { echo "FAIL  $proof: no mutant in the table"; setup_failed=$((setup_failed + 1)); }
  done

  while IFS='@' read -r name proof file text replacement; do
    [ -n "$name" ] || continue
    tree=$build/mutants/$name
    rm -rf "$tree"
    mkdir -p "$tree/formal"
    cp -r "$root/rtl" "$tree/rtl"
    cp -r "$root/formal/proofs" "$tree/formal/proofs"

    # Bash strips the last newline in $(<file), so it is written back.
    original=$(< "$tree/$file")
    changed=${original/"$text"/"$replacement"}
    count=$(grep -cF -- "$text" "$tree/$file" 2> /dev/null)
    if [ "$changed" == "$original" ] || [ "${count:-0}" != 1 ]; then
      echo "FAIL  $proof mutant $name: the substitution changed nothing or is ambiguous"
      setup_failed=$((setup_failed + 1))
      continue
    fi
    printf '%s\n' "$changed" > "$tree/$file"
    diff "$root/$file" "$tree/$file" > "$tree/change.diff"

    echo "$proof/$name $proof $tree/formal/proofs $tree/run FAIL" >> "$list"
  done <<< "$mutant_table"
fi

# ----------------------------------------------------------------------------
# Runs, two at a time
# ----------------------------------------------------------------------------
# Each run takes one process (sby -j 1), so basecase and induction go in turn.
run_one() {
  local label=$1 proof=$2 source=$3 work=$4 expected=$5
  local start=$EPOCHREALTIME
  rm -rf "$work" "$work.log"
  (cd "$source" && timeout -k 10 "$PROOF_TIMEOUT" sby -j 1 -f -d "$work" "$proof.sby") > "$work.log" 2>&1
  local rc=$?
  local seconds
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

  local status=ERROR
  [ -s "$work/status" ] && status=$(awk '{ print $1; exit }' "$work/status")
  [ "$rc" -eq 124 ] || [ "$rc" -eq 137 ] && status=TIMEOUT
  # Every harness file of the proof must give the solver an assertion.
  local model=$work/model/design_smt2.smt2 asserts empty= file count
  asserts=$(grep -c '^; yosys-smt2-assert ' "$model" 2> /dev/null)
  asserts=${asserts:-0}
  for file in $(awk '/^\[/ { files = /^\[files\]/; next } files && NF && !/^#/ && !/\// { print $1 }' "$source/$proof.sby"); do
    count=$(grep -c "^; yosys-smt2-assert .* $file:" "$model" 2> /dev/null)
    [ "${count:-0}" -gt 0 ] || empty="$empty $file"
  done
  local failed
  failed=$(grep -m 1 'failed assertion' "$work.log" | sed 's/.* at //')

  local verdict=FAIL detail
  if [ "$asserts" -eq 0 ] || [ -n "$empty" ]; then
    detail="$status, no assertion of${empty:- any file} reached the solver"
  elif [ "$expected" == PASS ]; then
    detail="$status, $asserts assertions"
    [ "$status" == PASS ] && [ "$rc" -eq 0 ] && verdict=PASS
  else
    detail="mutant $status, $asserts assertions"
    [ "$status" == FAIL ] && verdict=PASS && detail="$detail, caught at $failed"
  fi

  printf '%-4s  %-40s %6s s  %s\n' "$verdict" "$label" "$seconds" "$detail"
  if [ "$verdict" == FAIL ]; then
    if [ "$status" == UNKNOWN ]; then
      echo "      undecided, induction step fails at $failed, trace in $work/engine_0"
    elif [ -n "$failed" ]; then
      echo "      failed assertion at $failed, trace in $work/engine_0"
    fi
    [ "$status" == PASS ] || [ -n "$failed" ] || tail -5 "$work.log" | sed 's/^/      /'
  fi
}
export -f run_one
export PROOF_TIMEOUT=${PROOF_TIMEOUT:-120}

xargs -P 2 -L 1 bash -c 'run_one "$@"' _ < "$list" | tee "$build/summary.txt"

total=$(wc -l < "$list")
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$((total - passed + setup_failed))
echo "proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
