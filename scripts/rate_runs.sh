#!/usr/bin/env bash
# ============================================================================
# rate_runs.sh : full-length rate cases on both wrapper sides
# ============================================================================
# usage: scripts/rate_runs.sh <build_dir> [side ...]   (CASES="..." and JOBS=n to narrow)
set -uo pipefail

[ $# -ge 1 ] || { echo "usage: scripts/rate_runs.sh <build_dir> [asic|fpga ...]" >&2; exit 2; }
build=$1
shift
sides=("$@")
[ ${#sides[@]} -gt 0 ] || sides=(fpga asic)
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build" || exit 2
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Line-rate check
# ----------------------------------------------------------------------------
# Each port is compared with its own frames sent back to back at 1000 Mb/s,
# every frame taking its length plus 24 bytes (preamble, FCS and gap). The
# offered rate spans first start to last start and the record rate first
# end-of-frame stamp to last, so each is compared with the frames inside its
# span. A missing figure fails.
check_rate() {
  local log=$1 stimulus=$2
  [ -f "$stimulus" ] || { echo "rate_check: no stimulus $stimulus"; return 1; }
  [ -f "$log" ] || { echo "rate_check: no log $log"; return 1; }
  awk -v tolerance=0.005 '
    function hex(text,    value, i) {
      value = 0
      for (i = 1; i <= length(text); i++)
        value = value * 16 + index("0123456789abcdef", tolower(substr(text, i, 1))) - 1
      return value
    }
    FNR == NR && $1 == "W" && $3 == "000004" && !framed { tools = hex($4) }
    FNR == NR && $1 == "F" {
      framed = 1
      port = $2 + 0
      slot = ($5 + 24) * 8
      if (count[port] > 0) last_span[port] += slot
      first_span[port] += slot
      final_slot[port] = slot
      count[port]++
      next
    }
    FNR == NR { next }
    /^tb_top: rate receive [0-7]:/ { split($4, p, ":"); offered[p[1]] = $8 }
    /^tb_top: rate port [0-7]:.* Mpps/ { split($4, p, ":"); records[p[1]] = $10 }
    END {
      bad = 0
      checked = 0
      for (port = 0; port < 8; port++) {
        if (count[port] < 2) continue
        expect_offered = (count[port] - 1) / (first_span[port] - final_slot[port]) * 1000
        expect_records = (count[port] - 1) / last_span[port] * 1000
        tool = int(tools / 2 ^ port) % 2
        line = sprintf("rate_check: port %d: %d frames, line rate %.4f Mpps", port, count[port],
                       expect_records)
        if (!(port in offered)) {
          line = line ", no offered figure"; bad++
        } else {
          error = offered[port] / expect_offered - 1
          line = line sprintf(", offered %.4f (%+.2f%%)", offered[port], 100 * error)
          if (error > tolerance || error < -tolerance) { line = line " OFF"; bad++ }
        }
        if (tool) {
          line = line ", tool port"
        } else if (!(port in records)) {
          line = line ", no record figure"; bad++
        } else {
          error = records[port] / expect_records - 1
          line = line sprintf(", records %.4f (%+.2f%%)", records[port], 100 * error)
          if (error > tolerance || error < -tolerance) { line = line " OFF"; bad++ }
        }
        print line
        checked++
      }
      if (checked == 0) { print "rate_check: no port with frames"; bad++ }
      printf "rate_check: %d ports, %d figures off line rate\n", checked, bad
      exit bad > 0
    }' "$stimulus" "$log"
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case reads back a sample of the trace, checks every counter and
# prints its rates.
read -r -a cases <<< "${CASES:-rate64 rate_trace rate_mixed rate_deep}"
plusargs="statistics readback=300 rates"
jobs=${JOBS:-3}

failed=()
passed=0
for side in "${sides[@]}"; do
  for name in "${cases[@]}"; do
    log=$build/$name-$side.log
    start=$(date +%s)
    "$root/scripts/run_top.sh" --build "$build/top" --side "$side" --simulator verilator \
      --case "$name" --plusargs "$plusargs" --jobs "$jobs" > "$log" 2>&1
    status=$?
    echo "== $name $side: $(($(date +%s) - start)) s wall"
    grep -E '^tb_top: (rate|statistics|trace read-back|simulated|[0-9]+ records)|FAIL|^MISS|^NOTE|^npb_check|^top ' "$log"

    stimulus=$root/tests/cases/$name/stimulus.txt
    [ -f "$stimulus" ] || stimulus=$build/top/$name-$side-verilator/case/stimulus.txt
    check_rate "$build/top/$name-$side-verilator/sim.log" "$stimulus" | tee -a "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1

    if [ $status -eq 0 ]; then
      passed=$((passed + 1))
    else
      failed+=("$name $side")
    fi
  done
done

[ ${#failed[@]} -eq 0 ] || echo "rate_runs: failed: ${failed[*]}"
echo "rate_runs: $passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ] && [ $passed -gt 0 ]
