#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

# CHECKS
# name | model | constants | rumur options | expected: pass, or the assertion that the other rule breaks
checks=(
  "tracker_window|tracker_window|||pass"
  "tracker_window_24_entries|tracker_window|ENTRIES=3||pass"
  "tracker_restart_waiting|tracker_window|RESTART_RULE=0||lost count differs from the window"
  "tracker_skip_uncounted|tracker_window|SKIP_RULE=0||lost count differs from the window"
  "tracker_switch_pulse|tracker_window|SWITCH_RULE=0||verdict differs from the window"
  "tracker_index_modulo|tracker_window|INDEX_RULE=0 ENTRIES=3||verdict differs from the window"
  "tracker_pipeline|tracker_pipeline|||pass"
  "tracker_pipeline_spacing_2|tracker_pipeline|SPACING=2||pass"
  "tracker_pipeline_spacing_1|tracker_pipeline|SPACING=1||packet reads the window before an earlier packet has written it back"
  "tracker_pipeline_clear_wins|tracker_pipeline|DEPTH_RULE=0||REORDER_DEPTH differs from the largest distance since its clear"
  "buffer_net_reset|buffer_window|VIDEO_RESETS=0 MERGES=0||pass"
  "buffer_net_reset_merged|buffer_window|VIDEO_RESETS=0 ROW_WRITES=0 RELOCKS=0|--bound 240|pass"
  "buffer_video_reset|buffer_window|NET_RESETS=0||pass"
  "buffer_guard_2|buffer_window|GUARD=2 NET_RESETS=0||pass"
  "buffer_guard_1|buffer_window|GUARD=1 NET_RESETS=0||port 0 write meets a port 1 read of the same slot"
  "buffer_copy_net_reset|buffer_window|ALIGN_RULE=0 VIDEO_RESETS=0 MERGES=0||net position is not within one step of the read position"
  "buffer_copy_video_reset|buffer_window|ALIGN_RULE=0 NET_RESETS=0||net position is not within one step of the read position"
  "buffer_take_before_copy|buffer_window|TAKE_RULE=0 NET_RESETS=0||net position is not within one step of the read position"
  "buffer_stale_request|buffer_window|STALE_RULE=0 VIDEO_RESETS=0 MERGES=0||net position is not within one step of the read position"
  "buffer_missing_sync|buffer_window|BLACK_RULE=0 VIDEO_RESETS=0 MERGES=0||row read before it was cleared or written in this pass"
  "buffer_late_start|buffer_window|CATCH_UP_RULE=0 SEND_LAST=FRAME_STEPS-1 VIDEO_RESETS=0||row read before it was cleared or written in this pass"
  "buffer_late_only|buffer_window|CATCH_UP_RULE=0 VIDEO_RESETS=0 NET_RESETS=0||row read before it was cleared or written in this pass"
  "buffer_catch_up_no_guard|buffer_window|CATCH_UP_STEPS=0 VIDEO_RESETS=0||row read before it was cleared or written in this pass"
  "buffer_relock_run|buffer_window|RUN_RULE=0 NET_RESETS=0||row counted as lost but not played as black"
  "buffer_clear_past_edge|buffer_window|CLEAR_RULE=0 VIDEO_RESETS=0||row counted as lost but not played as black"
  "buffer_genlock_late|buffer_window|GENLOCK=14 NET_RESETS=0 RELOCKS=0||pass"
  "buffer_genlock_late_in_time|buffer_window|CATCH_UP_RULE=0 DELAY_STEPS=0 GENLOCK=14 SEND_LAST=14 NET_RESETS=0||row read before it was cleared or written in this pass"
  "buffer_row_traffic|buffer_window|DELAY_STEPS=FRAME_ROWS RELOCKS=0 VIDEO_RESETS=0 NET_RESETS=0||pass"
  "buffer_genlock_last|buffer_window|GENLOCK=19 DELAY_STEPS=FRAME_ROWS RELOCKS=0 VIDEO_RESETS=0 NET_RESETS=0||pass"
)

# TOOLS
missing=0
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tool $tool not found"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, ${#checks[@]} failed"
  exit 1
fi

# SELECTION
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  for check in "${checks[@]}"; do
    selected+=("${check%%|*}")
  done
fi

passed=0
failed=0
printf '%-34s %-6s %12s %8s  %s\n' check result states seconds outcome
for name in "${selected[@]}"; do
  entry=""
  for check in "${checks[@]}"; do
    if [ "${check%%|*}" = "$name" ]; then
      entry=$check
    fi
  done
  if [ -z "$entry" ]; then
    printf '%-34s %-6s %12s %8s  %s\n' "$name" FAIL - - "no such check"
    failed=$((failed + 1))
    continue
  fi
  IFS='|' read -r _ model constants options expected <<< "$entry"
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # model copy with its constants set
  cp "$here/$model.m" "$dir/$model.m"
  reason=""
  for setting in $constants; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key: )[^;]*;/\1$value;/" "$dir/$model.m"
    if ! grep -q -E "^  $key: $value;" "$dir/$model.m"; then
      reason="constant $key not found"
    fi
  done

  # verifier
  if [ -z "$reason" ]; then
    if ! rumur --threads $threads --pack-state off $options --output "$dir/$model.c" "$dir/$model.m" > "$dir/rumur.log" 2>&1; then
      reason="rumur failed, see $dir/rumur.log"
    elif ! cc -O2 -mcx16 -o "$dir/$model" "$dir/$model.c" -lpthread > "$dir/cc.log" 2>&1; then
      reason="cc failed, see $dir/cc.log"
    fi
  fi

  # run
  states=-
  seconds=-
  outcome=$reason
  if [ -z "$reason" ]; then
    start=$(date +%s)
    (cd "$dir" && timeout "$limit" "./$model" > "$dir/log.txt" 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$dir/log.txt" | tail -1)
    states=$(echo "$explored" | awk '{print $1}')
    [ -z "$states" ] && states=-
    assertion=$(grep -m1 -E 'Assertion failed: |invariant ".*" failed|deadlock' "$dir/log.txt" | sed -E 's/^[[:space:]]*//; s/^Assertion failed: .*: //')
    if [ $status -eq 124 ]; then
      outcome="time-out after $limit s"
    elif [ -z "$explored" ]; then
      outcome="no result line, status $status"
    elif grep -q 'No error found' "$dir/log.txt"; then
      [ $status -eq 0 ] && outcome=pass || outcome="status $status"
    elif [ -n "$assertion" ]; then
      outcome=$assertion
    else
      outcome="unparsed error, status $status"
    fi
  fi

  if [ "$outcome" = "$expected" ]; then
    result=ok
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    if [ "$expected" != pass ] && [ "$outcome" = pass ]; then
      outcome="pass, expected: $expected"
    fi
  fi
  printf '%-34s %-6s %12s %8s  %s\n' "$name" "$result" "$states" "$seconds" "$outcome"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
