#!/bin/bash
# ============================================================================
# run.sh        Build and run the protocol model checks
# ============================================================================
#
# Usage: protocol/run.sh [configuration ...]
#
# A configuration sets constants of one model. Those marked "pass" must
# explore their whole state space without an error. The others switch one
# rule back to an earlier form of the specification, or one interlock off,
# and must stop on the recorded error. Any other outcome, a time-out
# included, fails the run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work="$root/build/protocol"
threads=4
limit=300

mkdir -p "$work" || exit 1
command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

# ----------------------------------------------------------------------------
# Configurations: name, model, expected result, constant settings
# ----------------------------------------------------------------------------

configs=(
  "epochs|messages|pass|RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1"
  "joins|messages|pass|CHIPLETS=2 RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=3 READ_LIMIT=2"
  "notice_reset|messages|pass|CORE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=1 RESETS_LAST=1"
  "core_reset|messages|pass|NOTICE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=0 RESETS_LAST=1"
  "both_resets|messages|pass|EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=1 RESETS_LAST=1 RESET_LIMIT=2"
  "channels|messages|pass|LINES=2 CHIPLETS=2 BOUNDARIES=false RESET_LIMIT=0 QUEUE_DEPTH=1 FILL_INBOX=2 VALUES=4 READ_LIMIT=2 READERS_LAST=1 WRITERS_LAST=1 RESETS_LAST=1"
  "shared_memory_channel|messages|deadlock|LINES=2 CHIPLETS=2 BOUNDARIES=false RESET_LIMIT=0 QUEUE_DEPTH=1 FILL_INBOX=2 VALUES=4 READ_LIMIT=2 READERS_LAST=1 WRITERS_LAST=1 RESETS_LAST=1 MEMORY_CHANNEL=false"
  "joins_across_walk_start|messages|stale data|CHIPLETS=2 RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=3 READ_LIMIT=2 WALK_MARKS_MISSES=false"
  "clear_all_without_freeze|messages|stale data|CORE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=1 RESETS_LAST=1 CLEAR_ALL_FREEZES=false"
  "reset_clear_opens_none|messages|deadlock|CORE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=1 RESETS_LAST=1 RESET_OPENS_BOTH=false"
  "walk_start_before_done|messages|stale data|RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 SYSTEM_WAITS_DONE=false"
  "reset_drops_requests|messages|fabric dropped|NOTICE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=2 WRITERS_LAST=2 RESETS_FIRST=0 RESETS_LAST=1 QUIESCED_RESET=false"
  "home_reset_forwards|messages|pass|NOTICE_RESETS=false BOUNDARIES=false FILL_INBOX=1 VALUES=3 READ_LIMIT=2 READERS_FIRST=0 READERS_LAST=2 WRITERS_FIRST=0 WRITERS_LAST=2 RESETS_FIRST=0 RESETS_LAST=0 RESET_LIMIT=2"
  "home_reset_drops_forwards|messages|open miss entry|NOTICE_RESETS=false BOUNDARIES=false FILL_INBOX=1 VALUES=3 READ_LIMIT=2 READERS_FIRST=0 READERS_LAST=2 WRITERS_FIRST=0 WRITERS_LAST=2 RESETS_FIRST=0 RESETS_LAST=0 RESET_LIMIT=2 QUIESCE_FORWARDS=false"
  "home_reset_drops_reads|messages|open miss entry|NOTICE_RESETS=false BOUNDARIES=false FILL_INBOX=1 VALUES=3 READ_LIMIT=2 READERS_FIRST=0 READERS_LAST=2 WRITERS_FIRST=0 WRITERS_LAST=2 RESETS_FIRST=0 RESETS_LAST=0 RESET_LIMIT=2 QUIESCE_INBOUND=false"
  "memory_line_order|messages|pass|LINES=2 CHIPLETS=2 HOME_CHIPLETS=1 BOUNDARIES=false RESET_LIMIT=1 RESETS_FIRST=1 RESETS_LAST=1 FILL_INBOX=2 VALUES=4 READ_LIMIT=2"
  "memory_reorders_line|messages|home copy current|LINES=2 CHIPLETS=2 HOME_CHIPLETS=1 BOUNDARIES=false RESET_LIMIT=1 RESETS_FIRST=1 RESETS_LAST=1 FILL_INBOX=2 VALUES=4 READ_LIMIT=2 ORDER_CHECK=false MEMORY_ORDER=ANY_ORDER"
  "filter_off_core_reset|messages|pass|NOTICE_RESETS=false RESET_LIMIT=2 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false CHIPLETS=2 READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=0 WRITERS_LAST=0 RESETS_FIRST=1 RESETS_LAST=1 FILTER_OFF_PACKETS=true LINK_FAULTS=true LINKS_FIRST=1 LINKS_LAST=1"
  "filter_off_notice_reset|messages|pass|CORE_RESETS=false EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false CHIPLETS=2 READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=0 WRITERS_LAST=0 RESETS_FIRST=1 RESETS_LAST=1 FILTER_OFF_PACKETS=true LINK_FAULTS=true LINKS_FIRST=1 LINKS_LAST=1"
  "clear_trusts_while_off|messages|stale data|RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false CHIPLETS=2 READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=0 WRITERS_LAST=0 RESETS_FIRST=1 RESETS_LAST=1 FILTER_OFF_PACKETS=true LINK_FAULTS=true LINKS_FIRST=1 LINKS_LAST=1 OFF_GATES_TRUST=false"
  "filter_off_before_clear|messages|fewer than two clear-all walks|RESET_LIMIT=0 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false CHIPLETS=2 READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=0 WRITERS_LAST=0 RESETS_FIRST=1 RESETS_LAST=1 FILTER_OFF_PACKETS=true LINK_FAULTS=true LINKS_FIRST=1 LINKS_LAST=1 OFF_WAITS_CLEAR=false"
  "filter_off_not_resent|messages|stale data|NOTICE_RESETS=false RESET_LIMIT=2 EVICTIONS=false QUEUE_DEPTH=1 FILL_INBOX=1 VALUES=2 READ_LIMIT=1 ORDER_CHECK=false CHIPLETS=2 READERS_FIRST=1 READERS_LAST=1 WRITERS_FIRST=0 WRITERS_LAST=0 RESETS_FIRST=1 RESETS_LAST=1 FILTER_OFF_PACKETS=true LINK_FAULTS=true LINKS_FIRST=1 LINKS_LAST=1 SYSTEM_SENDS_OFF=false"
  "lookups|pipeline|pass|WALK_STARTS=false WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false OUTSTANDING_LIMIT=3"
  "remote_requests|pipeline|pass|LINES=1 FILTER_PATTERNS=2 WALK_STARTS=false WAY_DISABLES=false NOTICE_RESETS=false"
  "way_disables|pipeline|pass|WALK_STARTS=false REMOTE_OPS=false NOTICE_RESETS=false PARTIAL_WRITES=false"
  "walks|pipeline|pass|WAY_DISABLES=false REMOTE_OPS=false PARTIAL_WRITES=false"
  "walks_one_way|pipeline|pass|WAYS=1 WAY_DISABLES=false REMOTE_OPS=false FALSE_POSITIVES=true"
  "walks_remote|pipeline|pass|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false OUTSTANDING_LIMIT=1"
  "filter_off_walks|pipeline|pass|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false FILTER_OFF_PACKETS=true LINK_FAULTS=true"
  "filter_off_remote|pipeline|pass|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false NOTICE_RESETS=false PARTIAL_WRITES=false OUTSTANDING_LIMIT=1 PACKET_WAIT_LIMIT=3 FILTER_OFF_PACKETS=true LINK_FAULTS=true"
  "partial_without_interlock|pipeline|stale data|WALK_STARTS=false WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false OUTSTANDING_LIMIT=3 PARTIAL_INTERLOCK=false"
  "compare_without_flight|pipeline|stale data|WALK_STARTS=false WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false OUTSTANDING_LIMIT=3 COMPARE_IN_FLIGHT=false"
  "fill_ignores_writes|pipeline|stale data|WALK_STARTS=false WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false OUTSTANDING_LIMIT=3 FILL_SEES_WRITES=false"
  "reserve_after_slot|pipeline|queue overflow|WALK_STARTS=false WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false OUTSTANDING_LIMIT=3 RESERVE_AT_T0=false"
  "walker_without_interlock|pipeline|data of another line|WAYS=1 WAY_DISABLES=false REMOTE_OPS=false FALSE_POSITIVES=true WALKER_INTERLOCK=false"
  "writes_skip_unusable|pipeline|stale data|WAYS=1 WAY_DISABLES=false REMOTE_OPS=false FALSE_POSITIVES=true WRITES_UNUSABLE=false"
  "packet_behind_remote|pipeline|pass|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false NOTICE_RESETS=false PARTIAL_WRITES=false OUTSTANDING_LIMIT=1 PACKET_WAIT_LIMIT=3"
  "south_behind_remote_writes|pipeline|pass|WAYS=1 LINES=1 FILTER_PATTERNS=2 WALK_STARTS=false WAY_DISABLES=false NOTICE_RESETS=false PARTIAL_WRITES=false REQUEST_WAIT_LIMIT=3"
  "walks_trust_while_off|pipeline|stale data|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false REMOTE_OPS=false NOTICE_RESETS=false FILTER_OFF_PACKETS=true LINK_FAULTS=true OFF_GATES_TRUST=false"
  "packet_without_hold|pipeline|starved: a configuration packet|WAYS=1 LINES=1 FILTER_PATTERNS=2 WAY_DISABLES=false NOTICE_RESETS=false PARTIAL_WRITES=false OUTSTANDING_LIMIT=1 PACKET_WAIT_LIMIT=3 PACKET_HOLDS_REMOTE=false"
  "south_without_turn|pipeline|starved: a south request|WAYS=1 LINES=1 FILTER_PATTERNS=2 WALK_STARTS=false WAY_DISABLES=false NOTICE_RESETS=false PARTIAL_WRITES=false REQUEST_WAIT_LIMIT=3 SOUTH_TURN=false"
)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

selected=("$@")
failures=0
summary=()

known=" $(for entry in "${configs[@]}"; do printf '%s ' "${entry%%|*}"; done)"
for name in "${selected[@]}"; do
  if [[ ! "$known" =~ " $name " ]]; then
    echo "$name: no such configuration"
    failures=$((failures + 1))
  fi
done

for entry in "${configs[@]}"; do
  IFS='|' read -r name model expect settings <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi

  source_file="$here/l2s_$model.m"
  variant="$work/$name.m"
  cp "$source_file" "$variant"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $key +: " "$variant"; then
      echo "$name: no constant $key in $source_file"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i -E "s/^(  $key +: ).*;/\1$value;/" "$variant"
  done

  echo "== $name ($model, expect $expect)"
  if ! rumur --threads $threads --pack-state off --deadlock-detection stuck --colour off \
         --output "$work/$name.c" "$variant" \
     || ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "$name: build failed"
    failures=$((failures + 1))
    summary+=("$(printf '%-26s %-9s %12s %6s  %s' "$name" "$model" "-" "-" "BUILD FAILED")")
    continue
  fi

  start=$(date +%s)
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | tr -dc '0-9')
  error=$(grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    states=$(grep -Eo '[0-9]+ states explored' "$work/$name.log" | tr -dc '0-9\n' | sort -n | tail -1)
    result="TIMEOUT after ${limit}s"
  elif [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      result="pass"
    else
      result="FAIL: ${error:-exit $status}"
    fi
  else
    if [ $status -ne 0 ] && grep -A2 'error trace for the error' "$work/$name.log" | grep -q "$expect"; then
      result="counterexample as recorded: $error"
    else
      result="FAIL: expected '$expect', got ${error:-exit $status}"
    fi
  fi
  case $result in
    pass|counterexample*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  echo "$name: $result (${states:-?} states, ${seconds}s, log $work/$name.log)"
  summary+=("$(printf '%-26s %-9s %12s %6s  %s' "$name" "$model" "${states:-?}" "${seconds}s" "$result")")
done

echo
printf '%-26s %-9s %12s %6s  %s\n' "configuration" "model" "states" "time" "result"
printf '%s\n' "${summary[@]}"
echo
if [ $failures -gt 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all as expected"
