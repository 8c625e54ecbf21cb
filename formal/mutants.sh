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
digest_cycle@c_release_at_write@s/^       | stage_uses(stage2.valid, stage2.owner, stage2.bank_a, b);/       | false;/@ownership: one owner a bank
digest_cycle@c_release_at_decide@s/^       | stage_uses(stage1.valid, stage1.owner, stage1.bank_a, b)$/       | false/@ownership: one owner a bank
digest_cycle@c_wait_by_stamp@s/^    lane1_first := lane1_first_q;/    lane1_first := offset_of(requests[1].stamp) > offset_of(requests[0].stamp);/@order: granted past an earlier request
digest_cycle@c_tie_by_lane@s/^       | (time_of(1) = time_of(0) \& requests\[1\]\.port < requests\[0\]\.port);/       | false;/@order: granted past an earlier request
digest_cycle@c_tie_higher_port@s/requests\[1\]\.port < requests\[0\]\.port/requests[1].port > requests[0].port/@order: granted past an earlier request
digest_cycle@c_tie_by_stamp@s/^  return requests\[l\]\.stamp \* PHASES + requests\[l\]\.phase;/  return requests[l].stamp * PHASES;/@order: granted past an earlier request
digest_cycle@c_lost_write@s/      table\[stage3.bank\]\[stage3.way\] := stage3.entry;/      table[stage3.bank] := table[stage3.bank];/@data: live entries agree with the unscrubbed table
digest_arbiter@a_tie_by_lane@s/^  return ts_older1 | (ts_equal \& port_lower1);/  return ts_older1;/@order: granted past an earlier request
digest_arbiter@a_tie_higher_port@s/^  return ts_older1 | (ts_equal \& port_lower1);/  return ts_older1 | (ts_equal \& !port_lower1);/@order: granted past an earlier request
digest_arbiter@a_tie_port_only@s/^  return ts_older1 | (ts_equal \& port_lower1);/  return ts_equal \& port_lower1;/@order: granted past an earlier request
digest_arbiter@a_wait_order_lost@s/^      lane1_first := lane1_first_q;/      lane1_first := false;/@order: granted past an earlier request
digest_arbiter@a_patience_late@s/^  wait_t   : 0..SCRUB_PATIENCE;/  wait_t   : 0..SCRUB_PATIENCE + 1;/;s/scrub_wait >= SCRUB_PATIENCE;/scrub_wait >= SCRUB_PATIENCE + 1;/@progress: scrubber waits too long
digest_arbiter@a_period_long@s/^  gap_t    : 0..SCRUB_PERIOD-1;/  gap_t    : 0..SCRUB_PERIOD;/;s/scrub_gap   := SCRUB_PERIOD - 1;/scrub_gap   := SCRUB_PERIOD;/@progress: scrubber waits too long
digest_arbiter@a_scrub_yields@s/^    scrub_turn   := urgent | !pick_valid;/    scrub_turn   := !pick_valid;/;s/ \& !urgent \& slot_free/ \& slot_free/@progress: scrubber waits too long
digest_arbiter@a_no_after_lookup@s/^    grant        := pick_valid \& !after_lookup \& !urgent/    grant        := pick_valid \& !urgent/@hazard: read multiplexer shared
digest_arbiter@a_release_at_write@s/ \& !stage_uses(stage2, b);/;/@ownership: one owner a bank
digest_arbiter@a_lane1_starved@s/(!requests\[0\].valid | lane1_first) then pick := 1;/!requests[0].valid then pick := 1;/;s/assert !ahead\[x\]\[pick\]/assert true/@progress: lane waits too long
egress_order@e_no_head_check@s/    \& tool_fifo\[commands\[l\]\[0\].tool\]\[0\] = l/    \& true/@order: frame written ahead of an earlier one
egress_order@e_tail_check@s/    \& tool_fifo\[commands\[l\]\[0\].tool\]\[0\] = l/    \& tool_fifo[commands[l][0].tool][tool_cnt[commands[l][0].tool] - 1] = l/@order: frame written ahead of an earlier one
egress_order@e_tool1_stuck@s/^    command_cnt\[l\] > 0$/    command_cnt[l] > 0 \& commands[l][0].tool = 0/@deadlock
egress_order@e_tool1_spins@s/^    t := commands\[l\]\[0\]\.tool;$/    t := commands[l][0].tool; if t = 1 then return; end;/@liveness property "progress: every lane drains" violated
EOF

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
