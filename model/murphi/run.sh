#!/bin/sh
# ============================================================================
# run.sh  Build and run the Murphi models
# ============================================================================
#
# Usage: model/murphi/run.sh [build-folder]
# Exits non-zero when a model fails, a rule variant passes, or a run is cut
# off by the time limit.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
limit=300
status=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# ----------------------------------------------------------------------------
# Build one model, run it, and check the outcome
# ----------------------------------------------------------------------------
# expect is "pass" or the text of the error the run must report.
check() {
  name=$1
  source=$2
  expect=$3
  log=$build/$name.log

  if ! rumur --threads "$threads" --pack-state off --set-capacity 268435456 \
      --colour off --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    echo "FAIL  $name  rumur error (see $build/$name.rumur.log)"
    status=1
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      >"$build/$name.gcc.log" 2>&1; then
    echo "FAIL  $name  gcc error (see $build/$name.gcc.log)"
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -n 1 | awk '{print $1}')

  if [ "$rc" -eq 124 ]; then
    echo "FAIL  $name  cut off after ${limit} s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $name  ${explored:-?} states  ${seconds} s"
    else
      echo "FAIL  $name  $(awk 'found && NF { print; exit } /error trace for the error/ { found = 1 }' "$log")"
      status=1
    fi
  else
    if [ "$rc" -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "PASS  $name  fails as expected: $expect  ${explored:-?} states  ${seconds} s"
    else
      echo "FAIL  $name  expected \"$expect\", rc $rc"
      status=1
    fi
  fi
}

# Copy a model with its constants changed. The copy must differ from the
# source.
variant() {
  name=$1
  source=$2
  edit=$3
  sed "$edit" "$source" >"$build/$name.m"
  if cmp -s "$source" "$build/$name.m"; then
    echo "FAIL  $name  edit matched nothing: $edit"
    status=1
    return 1
  fi
  return 0
}

# ----------------------------------------------------------------------------
# Request model
# ----------------------------------------------------------------------------
requests=$here/requests.m
check requests "$requests" pass

variant requests_yield_any "$requests" 's/^  YIELD_RULE : 2;/  YIELD_RULE : 0;/' &&
  check requests_yield_any "$build/requests_yield_any.m" \
    'invariant "a request issues in every cycle the buffer is occupied" failed'

variant requests_yield_other_address "$requests" 's/^  YIELD_RULE : 2;/  YIELD_RULE : 1;/' &&
  check requests_yield_other_address "$build/requests_yield_other_address.m" \
    'invariant "a request issues in every cycle the buffer is occupied" failed'

variant requests_compare_sees_issue "$requests" \
    's/^  COMPARE_MASKS_ISSUE : true;/  COMPARE_MASKS_ISSUE : false;/' &&
  check requests_compare_sees_issue "$build/requests_compare_sees_issue.m" \
    'invariant "wait count equals older same-address entries" failed'

# ----------------------------------------------------------------------------
# Merge pipeline model
# ----------------------------------------------------------------------------
merge=$here/merge_pipeline.m
check merge_pipeline "$merge" pass

variant merge_no_hold "$merge" 's/^  HOLD_RULE : 3;/  HOLD_RULE : 0;/' &&
  check merge_no_hold "$build/merge_no_hold.m" \
    'invariant "a page read after the notice sees the final page" failed'

variant merge_hold_listed "$merge" 's/^  HOLD_RULE : 3;/  HOLD_RULE : 1;/' &&
  check merge_hold_listed "$build/merge_hold_listed.m" \
    'invariant "a page read after the notice sees the final page" failed'

variant merge_hold_open "$merge" 's/^  HOLD_RULE : 3;/  HOLD_RULE : 2;/' &&
  check merge_hold_open "$build/merge_hold_open.m" \
    'block unpacked with an exponent of another pass'

variant merge_hold_slots_only "$merge" 's/^  HOLD_SEES_BUFFER : true;/  HOLD_SEES_BUFFER : false;/' &&
  check merge_hold_slots_only "$build/merge_hold_slots_only.m" \
    'block unpacked with an exponent of another pass'

variant merge_no_host_hold "$merge" 's/^  HOST_HOLD : true;/  HOST_HOLD : false;/' &&
  check merge_no_host_hold "$build/merge_no_host_hold.m" \
    'invariant "a page read after the notice sees the final page" failed'

variant merge_no_flush "$merge" 's/^  CAPTURE_FLUSH : true;/  CAPTURE_FLUSH : false;/' &&
  check merge_no_flush "$build/merge_no_flush.m" \
    'a pass of an earlier capture completes after capture start'

# ----------------------------------------------------------------------------
# Channel hold model
# ----------------------------------------------------------------------------
hold=$here/channel_hold.m
check channel_hold "$hold" pass

variant channel_hold_other_lanes "$hold" \
    's/^  OTHER_LANES : false;/  OTHER_LANES : true;/;s/^  DEPTH    : 4;/  DEPTH    : 3;/;s/^  LATENCY  : 4;/  LATENCY  : 2;/' &&
  check channel_hold_other_lanes "$build/channel_hold_other_lanes.m" pass

variant channel_no_hold "$hold" 's/^  CHANNEL_HOLD : 2;/  CHANNEL_HOLD : 0;/' &&
  check channel_no_hold "$build/channel_no_hold.m" \
    'invariant "block 0'"'"'s exponent reads never wait at the read sender" failed'

variant channel_hold_slots_only "$hold" 's/^  CHANNEL_HOLD : 2;/  CHANNEL_HOLD : 1;/' &&
  check channel_hold_slots_only "$build/channel_hold_slots_only.m" \
    'invariant "block 0'"'"'s exponent reads never wait at the read sender" failed'

variant channel_pick_hit_page_only "$hold" \
    's/^  PICK_HIT_CHANNEL : true;/  PICK_HIT_CHANNEL : false;/' &&
  check channel_pick_hit_page_only "$build/channel_pick_hit_page_only.m" \
    'invariant "block 0'"'"'s exponent reads never wait at the read sender" failed'

variant channel_no_hold_no_guard "$hold" \
    's/^  CHANNEL_HOLD : 2;/  CHANNEL_HOLD : 0;/;s/^  SEND_GUARD : true;/  SEND_GUARD : false;/' &&
  check channel_no_hold_no_guard "$build/channel_no_hold_no_guard.m" \
    'block unpacked with an exponent of another pass'

# ----------------------------------------------------------------------------
# Lane queue model
# ----------------------------------------------------------------------------
queue=$here/lane_queue.m
check lane_queue "$queue" pass

variant queue_same_page_heads "$queue" 's/^  SAME_PAGE_RULE : 1;/  SAME_PAGE_RULE : 0;/' &&
  check queue_same_page_heads "$build/queue_same_page_heads.m" \
    'block 0 taken ahead of an earlier pass of its page'

variant queue_marks_kept "$queue" 's/^  MARK_CLEAR_RULE : 1;/  MARK_CLEAR_RULE : 0;/' &&
  check queue_marks_kept "$build/queue_marks_kept.m" \
    'a free head of another channel waits past the bound'

variant queue_switch_not_new "$queue" 's/^  SWITCH_IS_NEW : true;/  SWITCH_IS_NEW : false;/' &&
  check queue_switch_not_new "$build/queue_switch_not_new.m" \
    'block 0 taken without a compare in the cycle before'

variant queue_switch_own_channel "$queue" \
    's/^  SWITCH_OTHER_CHANNEL : true;/  SWITCH_OTHER_CHANNEL : false;/' &&
  check queue_switch_own_channel "$build/queue_switch_own_channel.m" \
    'entry taken ahead of an older entry of its channel'

if [ "$status" -eq 0 ]; then
  echo "MODEL PASS"
else
  echo "MODEL FAIL"
fi
exit "$status"
