#!/usr/bin/env bash
# ============================================================================
# mutants.sh : planted faults that each model check must catch
# ============================================================================
# usage: formal/mutants.sh <build_dir>
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: formal/mutants.sh <build_dir>}
mkdir -p "$build"
command -v rumur > /dev/null || { echo "mutants: rumur is missing" >&2; exit 1; }

caught=0
missed=0

# model @ name @ sed expression @ text the verifier must print
while IFS='@' read -r model name edit expect; do
  [ -n "$model" ] || continue
  source=$root/formal/$model.m
  mutant=$build/$name.m
  sed -e "$edit" "$source" > "$mutant"
  if cmp -s "$source" "$mutant"; then
    echo "mutants: $name changed nothing" >&2
    missed=$((missed + 1))
    continue
  fi
  rumur --deadlock-detection stuck --threads 3 --pack-state off --colour off \
    --output "$build/$name.c" "$mutant" > /dev/null 2>&1 \
    && cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    && timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  if grep -q -- "$expect" "$build/$name.log" 2> /dev/null; then
    echo "caught  $name"
    caught=$((caught + 1))
  else
    echo "MISSED  $name"
    missed=$((missed + 1))
  fi
done << 'EOF'
digest_messages@m_no_reserve@s/reserved\[requests\[o\]\.bank_a\] := true;/reserved[requests[o].bank_a] := false;/@order: conflicting request overtaken
digest_messages@m_double_grant@s/if banks_free(o) \& !reserved/if !reserved/@ownership: bank granted twice
digest_messages@m_early_free@s/^    lookups\[o\]\.phase := L_DECIDED;/    release(a); release(b); lookups[o].phase := L_DECIDED;/@ownership: bank held only while granted
digest_messages@m_early_free_unseen@s/^    lookups\[o\]\.phase := L_DECIDED;/    release(a); release(b); lookups[o].phase := L_DECIDED;/;s/banks\[b\]\.busy -> arbiter_busy\[b\]/true/;s/!arbiter_busy\[b\] -> banks\[b\]\.data = reference\[b\]/true/@unexpected
digest_messages@m_lost_write@s/if write_msg\[b\]\.change then banks\[b\]\.data := write_msg\[b\]\.tag; end;/banks[b].data := banks[b].data;/@data: idle banks match the serial reference
digest_messages@m_lost_write_unseen@s/if write_msg\[b\]\.change then banks\[b\]\.data := write_msg\[b\]\.tag; end;/banks[b].data := banks[b].data;/;s/!arbiter_busy\[b\] -> banks\[b\]\.data = reference\[b\]/true/@data: verdict differs from the serial grant order
digest_messages@m_lane_overlap@s/^    lane_waiting\[l\] := true;/    lane_waiting[l] := false;/@order: lane order broken at the output
digest_messages@m_stuck_scrub@s/^    scrub_held := false;$/    scrub_held := true;/@deadlock
digest_cycle@c_scrub_without_q@s/^  SCRUB_AGE  : WINDOW_MAX + 2 \* Q_UNITS;/  SCRUB_AGE  : WINDOW_MAX;/@data: live entries agree with the unscrubbed table
digest_cycle@c_scrub_one_q@s/^  SCRUB_AGE  : WINDOW_MAX + 2 \* Q_UNITS;/  SCRUB_AGE  : WINDOW_MAX + Q_UNITS;/@data: live entries agree with the unscrubbed table
digest_cycle@c_slow_sweep@s/^  SWEEP_GAP  : WRAP - SCRUB_AGE - Q_UNITS - 1;/  SWEEP_GAP  : WRAP - SCRUB_AGE - Q_UNITS;/@reference:
digest_cycle@c_no_q_newer@s/return d <= window | d >= WRAP - Q_UNITS;/return d <= window;/@reference: verdict differs
digest_cycle@c_free_past_window@s/return d <= window + Q_UNITS | d >= WRAP - Q_UNITS;/return d <= window | d >= WRAP - Q_UNITS;/@reference: verdict differs
digest_cycle@c_release_at_write@s/       | stage_uses(stage3.valid, stage3.owner, stage3.bank, b);/       | false;/@hazard: read of a bucket in its write cycle
digest_cycle@c_release_at_decide@s/       | stage_uses(stage2.valid, stage2.owner, stage2.bank_a, b)$/       | false/@ownership: one owner a bank
digest_cycle@c_no_age_order@s/return !(exists x: lane_t do x != y \& requests\[x\].valid \& ahead\[x\]\[y\] end);/return true;/@order: granted past an earlier request
digest_cycle@c_scrub_yields@s/if picked \& !urgent \& !held(0)/if picked \& !held(0)/@progress: scrubber waits too long
digest_cycle@c_lost_write@s/      table\[stage3.bank\]\[stage3.way\] := stage3.entry;/      table[stage3.bank] := table[stage3.bank];/@data: live entries agree with the unscrubbed table
digest_cycle@c_lane1_starved@s/  if !requests\[y\].valid then return false; end;/  if !requests[y].valid | y = 1 then return false; end;/;s/assert !ahead\[x\]\[winner\]/assert true/@liveness property "progress: everything drains" violated
egress_order@e_no_head_check@s/    \& tool_fifo\[commands\[l\]\[0\].tool\]\[0\] = l/    \& true/@order: frame written ahead of an earlier one
egress_order@e_tail_check@s/    \& tool_fifo\[commands\[l\]\[0\].tool\]\[0\] = l/    \& tool_fifo[commands[l][0].tool][tool_cnt[commands[l][0].tool] - 1] = l/@order: frame written ahead of an earlier one
egress_order@e_tool1_stuck@s/^    command_cnt\[l\] > 0$/    command_cnt[l] > 0 \& commands[l][0].tool = 0/@deadlock
egress_order@e_tool1_spins@s/^    t := commands\[l\]\[0\]\.tool;$/    t := commands[l][0].tool; if t = 1 then return; end;/@liveness property "progress: every lane drains" violated
EOF

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
