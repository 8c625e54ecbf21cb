#!/usr/bin/env bash
# ============================================================================
# model_runs.sh : long model runs, tool-port shares and dedup
# ============================================================================
# usage: scripts/model_runs.sh [build_dir]   (SEED=n to change the seed)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "${1:-$root/build/model-runs}" && cd "${1:-$root/build/model-runs}" && pwd)
seed=${SEED:-1}

make -C "$root/model" BUILD="$build" gen > "$build/make.log" 2>&1 \
  || { tail -20 "$build/make.log"; exit 1; }
echo "model_runs: model built for $(cat "$build/stages.stamp") header stages"

status=0

# 100,000 flows, weights 4:3:2:1 on tool ports 2, 3, 6 and 7
"$build/npb_shares" --flows 100000 --seed "$seed" --weights 0,0,4,3,0,0,2,1 \
  | tee "$build/shares.txt" || status=1

# 10,000,000 frames at 11.9 Mpps, 500 us window, scrubbed and unscrubbed
"$build/npb_dedup" --frames 10000000 --seed "$seed" --window-us 500 \
  | tee "$build/dedup.txt" || status=1

# window switched between 100 us and 2 ms every millisecond, verdicts only
"$build/npb_dedup" --frames 2000000 --seed "$seed" --window-us 100 \
  --window2-us 2000 --switch-us 1000 --target verdicts --list-limit 20 \
  | tee "$build/dedup-window.txt" || status=1

echo "model_runs: figures in $build"

exit $status
