#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD_DIR:-$root/build/count/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$work"

passed=0
failed=0
misses=()

note_fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
  misses+=("$1")
}

# Run one configuration. expect is "pass" or the message that must appear.
check() {
  local name=$1
  local model=$2
  local expect=$3
  shift 3
  local source=$work/$name.m
  local log=$work/$name.log

  # set the constants of this configuration
  cp "$here/$model" "$source"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: .*;\$" "$source"; then
      note_fail "$name" "$model has no constant $key"
      return
    fi
    sed -i "s/^  $key: .*;\$/  $key: $value;/" "$source"
  done

  # generate and compile the verifier
  echo "$name: generating the verifier ($model${*:+, $*})"
  if ! rumur --quiet --threads "$threads" --deadlock-detection off -o "$work/$name.c" "$source" > "$work/$name.gen.log" 2>&1; then
    cat "$work/$name.gen.log"
    note_fail "$name" "rumur failed"
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    note_fail "$name" "compile failed"
    return
  fi

  # explore, with the time limit
  echo "$name: exploring (limit $limit s)"
  local start=$SECONDS
  local status=0
  timeout "$limit" "$work/$name" > "$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)

  if [ "$status" -eq 124 ]; then
    note_fail "$name" "time-out after $limit s"
    return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
      echo "PASS $name: $states ($elapsed s)"
      grep -F 'cover "' "$log" | sed 's/^[[:space:]]*/  /' || true
      passed=$((passed + 1))
    else
      grep -E 'failed|error' "$log" | head -n 5 || true
      note_fail "$name" "exit $status, see $log"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "PASS $name: fails as it must with \"$expect\" ($elapsed s)"
      passed=$((passed + 1))
    else
      note_fail "$name" "expected a failure with \"$expect\", got exit $status"
    fi
  fi
}

# count pipeline, two rows and one row
check count_two_rows count_pipeline.m pass
check count_one_row count_pipeline.m pass DESTS=1 CELLS=7

# count pipeline with a fault put in, each must fail
check count_no_write_forward count_pipeline.m 'invariant "every pending row equals the golden row" failed' FORWARD_WRITE=false
check count_no_saved_forward count_pipeline.m 'poisoned macro word used' FORWARD_SAVED=false
check count_no_fifo_forward count_pipeline.m 'invariant "every pending row equals the golden row" failed' FORWARD_FIFO=false
check count_short_fifo count_pipeline.m 'FIFO overflow' DESTS=1 CELLS=7 DEPTH=5
check count_short_skid count_pipeline.m 'skid overflow' DESTS=1 CELLS=7 SKID=3
check count_four_ahead count_pipeline.m 'too many cells in flight ahead' DESTS=1 CELLS=7 AHEAD=4

# link ranking with a fault put in, each must fail
check count_no_direct_term count_pipeline.m 'rank count differs from the row plus the cells in flight ahead' DIRECT_STAGE=0
check count_direct_at_stage_one count_pipeline.m 'in-flight entry missing at rank stage 1' DIRECT_STAGE=1
check count_no_direct_halve count_pipeline.m 'halve in flight ahead missed at rank stage 2' DIRECT_HALVE=false
check count_no_halve_suppress count_pipeline.m 'row halved twice for one crossing' HALVE_SUPPRESS=false
check count_freed_at_write count_pipeline.m 'in-flight entry missing at rank stage 2' KEEP_AFTER_WRITE=false
check count_late_window count_pipeline.m 'rank count differs from the count after the write-backs ahead' WINDOW_LATE=true
check count_short_table count_pipeline.m 'in-flight entry overwritten while live' TABLE=4
check count_ties_high count_pipeline.m 'link is not the lowest rank count' TIE_LOW=false
check count_hold_on_skid count_pipeline.m 'pipeline stuck with the credits back' HOLD_ON_SKID=true

# credits, and the overflow drop with a counter smaller than the receiver
check credit_two_links credit_protocol.m pass
check credit_overflow credit_protocol.m pass CREDIT_MAX=1

# credits with a fault put in, each must fail
check credit_early_receiver credit_protocol.m 'credit pulse lost in reset' RECEIVER_START=5
check credit_stale_rows credit_protocol.m 'queue credit taken at zero' STALE_CREDITS=true

if [ "$failed" -gt 0 ]; then
  echo "misses: ${misses[*]}"
fi
echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
