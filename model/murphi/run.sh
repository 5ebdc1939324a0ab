#!/usr/bin/env bash
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$model_dir/../../build/model}
mkdir -p "$work"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install -y rumur)"
  exit 1
fi

passed=0
failed=0

# check NAME MODEL THREADS EXPECT SED_SCRIPT
# EXPECT is "pass" or the error text that the changed model must report.
check() {
  local name=$1 source=$2 threads=$3 expect=$4 edit=$5
  local model=$work/$name.m log=$work/$name.log
  local start rc verdict

  sed -e "$edit" "$source" > "$model"
  start=$(date +%s)
  if ! rumur --deadlock-detection off --pack-state off --threads "$threads" \
        "$model" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $work/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
        > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $work/$name.gcc.log)"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$work/$name" > "$log" 2>&1
  rc=$?

  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=PASS
    else
      verdict=FAIL
    fi
  elif [ $rc -ne 0 ] && [ $rc -ne 124 ] && grep -qF "$expect" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi

  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$verdict $name: $(grep -oE '[0-9]+ states' "$log" | tail -1), $(( $(date +%s) - start )) s, exit $rc"
  if [ $verdict = FAIL ]; then
    echo "  expected: $expect"
    awk '/error trace for the error/ { found = 1; next } found && NF { print "  found: " $0; exit }' "$log"
    grep -E "violated|not hit" "$log" | head -3 | sed 's/^/  /'
  fi
}

messages=$model_dir/replay_messages.m
pipeline=$model_dir/replay_pipeline.m

# MODELS AS SPECIFIED
check messages "$messages" 4 pass ''
check pipeline "$pipeline" 4 pass ''

# EACH PROTECTION REMOVED
check messages_no_hold "$messages" 1 \
  "ownership: committed batch read from a freed buffer" \
  's/^  HOLD_READ: true;/  HOLD_READ: false;/'
check messages_no_timer "$messages" 1 \
  'liveness property "every posted batch is delivered and freed" violated' \
  's/^  RTX_TIMER: true;/  RTX_TIMER: false;/'
check messages_no_epoch_check "$messages" 1 \
  'invariant "peer never ahead of what was sent" failed' \
  's/^  EPOCH_CHECK: true;/  EPOCH_CHECK: false;/'
check messages_window_not_dividing "$messages" 1 \
  "ownership: post takes the slot of a live batch" \
  's/^  SEQ_SPACE: 12;/  SEQ_SPACE: 8; /'
check pipeline_bit_only_commit "$pipeline" 1 \
  "ownership: release point moved back" \
  's/^  RANGE_CHECK_AT_COMMIT: true;/  RANGE_CHECK_AT_COMMIT: false;/; s/^  HOLD_QUEUED: true;/  HOLD_QUEUED: false;/'
check pipeline_late_release "$pipeline" 1 \
  "ownership: buffer word of a committed batch reused before its last read" \
  's/^  RELEASE_FROM_REGISTERS: true;/  RELEASE_FROM_REGISTERS: false;/; s/^  HOLD_QUEUED: true;/  HOLD_QUEUED: false;/'
check pipeline_no_hold "$pipeline" 1 \
  "ownership: buffer word of a committed batch reused before its last read" \
  's/^  HOLD_READ: true;/  HOLD_READ: false;/'
check pipeline_hold_older_only "$pipeline" 1 \
  "ownership: release point moved back" \
  's/^  HOLD_YOUNGER: true;/  HOLD_YOUNGER: false;/'
check pipeline_younger_first "$pipeline" 1 \
  'invariant "first transmissions queued in sequence order" failed' \
  's/^  OLDEST_FIRST: true;/  OLDEST_FIRST: false;/'
check pipeline_search_keeps_older "$pipeline" 1 \
  'invariant "no batch in two entries or in an entry and next" failed' \
  's/^  EXCLUDE_OLDER: true;/  EXCLUDE_OLDER: false;/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
