#!/usr/bin/env bash

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$here/../build/murphi
limit=300
mkdir -p "$work"

spec=0
if [ "${1:-}" = "--spec" ]; then
  spec=1
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--spec]"
  exit 2
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "error: $tool not found (apt-get install rumur)"
    exit 2
  fi
done

passed=0
failed=0

# copy a model with some constants or lines changed: name source sed-script
variant() {
  sed -e "$3" "$here/$2" > "$work/$1.m"
  if cmp -s "$here/$2" "$work/$1.m"; then
    echo "error: $1 changes nothing in $2"
    exit 2
  fi
}

# build and run one model: name expected-message ("" for no error)
run() {
  local name=$1
  local expect=$2
  local log=$work/$name.log
  local start=$SECONDS
  local verdict

  if ! rumur --threads 2 --deadlock-detection stuck "$work/$name.m" -o "$work/$name.c" > "$log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    verdict="FAIL (build)"
  else
    timeout "$limit" "$work/$name" --colour off >> "$log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
      verdict="FAIL (over $limit s)"
    elif [ -z "$expect" ]; then
      if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
        verdict=PASS
      else
        verdict="FAIL ($(grep -m1 -E 'failed|violated|deadlock' "$log" | sed 's/^[[:space:]]*//'))"
      fi
    elif [ $status -ne 0 ] && grep -q "$expect" "$log"; then
      verdict="PASS (fails as expected: $expect)"
    else
      verdict="FAIL (expected: $expect)"
    fi
  fi

  local states
  local checked
  states=$(grep -o '[0-9]* states' "$log" | tail -1)
  checked=$(grep -o 'fired in [0-9]*s' "$log" | tail -1)
  printf '%-28s %-62s %16s, %s, %d s with build\n' "$name" "$verdict" "${states:-no states}" "${checked:-not run}" $((SECONDS - start))
  case $verdict in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# models as written
cp "$here/pending.m" "$work/pending.m"
run pending ""
variant chain3_loss chain.m 's/^  RESETS: .*/  RESETS: 0;/'
run chain3_loss ""
variant chain3_reset chain.m 's/^  LOSSES: .*/  LOSSES: 0;/'
run chain3_reset ""
variant chain2 chain.m 's/^  CHIPS: .*/  CHIPS: 2;/; s/^  DELAY_MAX: .*/  DELAY_MAX: 2;/; s/^  MATRICES: .*/  MATRICES: 3;/; s/^  MAX_PASS: .*/  MAX_PASS: 14;/'
run chain2 ""
timed='s/^  FRAME: .*/  FRAME: 2;/; s/^  SKEW_TICKS: .*/  SKEW_TICKS: 1;/; s/^  LEAD: .*/  LEAD: 4;/'
two='s/^  CHIPS: .*/  CHIPS: 2;/; s/^  DELAY_MAX: .*/  DELAY_MAX: 2;/'
variant chain2_timed chain.m "$timed; $two"
run chain2_timed ""
variant chain3_timed chain.m "$timed"
run chain3_timed ""

# seeded bugs
variant pending_no_bypass pending.m 's/^  BYPASS: .*/  BYPASS: 0;/'
run pending_no_bypass "lookup misses the latest local field"
variant chain3_join_now chain.m 's/^  JOIN_PASS_AHEAD: .*/  JOIN_PASS_AHEAD: 0;/; s/^  RESETS: .*/  RESETS: 0;/'
run chain3_join_now "unexpected word"
variant chain2_short_lead chain.m "$timed; $two; s/^  LEAD: .*/  LEAD: 2;/"
run chain2_short_lead "start after its group has begun"

# the specification as written
if [ $spec -eq 0 ]; then
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

variant pending_one_slot pending.m 's/^  BUFFER_SLOTS: .*/  BUFFER_SLOTS: 1;/'
run pending_one_slot "write buffer overflow"
variant pending_write_when_complete pending.m 's/^  WRITE_RULE: .*/  WRITE_RULE: 0;/; s/^  ENTRIES: .*/  ENTRIES: 2;/; s/^  DRAIN_LIMIT: .*/  DRAIN_LIMIT: 16;/'
run pending_write_when_complete "write buffer does not drain"
variant pending_write_after_gamma_im pending.m 's/^  WRITE_RULE: .*/  WRITE_RULE: 1;/; s/^  ENTRIES: .*/  ENTRIES: 2;/; s/^  DRAIN_LIMIT: .*/  DRAIN_LIMIT: 16;/'
run pending_write_after_gamma_im "write buffer does not drain"
variant pending_gap4 pending.m 's/^  STREAM_GAP: .*/  STREAM_GAP: 4;/'
run pending_gap4 "write buffer overflow"

chain2='s/^  CHIPS: .*/  CHIPS: 2;/; s/^  DELAY_MAX: .*/  DELAY_MAX: 2;/'
variant chain2_any_start chain.m "$chain2; s/^  START_ONLY_WHILE_SYNCING: .*/  START_ONLY_WHILE_SYNCING: 0;/"
run chain2_any_start "watchdog fires without a fault"
variant chain2_no_start_timeout chain.m "$chain2; s/^  START_TIMEOUT: .*/  START_TIMEOUT: 0;/"
run chain2_no_start_timeout "liveness property"
variant chain2_drop_unexpected chain.m "$chain2; s/^  RESTART_ON_UNEXPECTED: .*/  RESTART_ON_UNEXPECTED: 0;/"
run chain2_drop_unexpected "liveness property"
variant chain2_late_start chain.m "$chain2; s/^  RESTART_ON_PASSED_GROUP: .*/  RESTART_ON_PASSED_GROUP: 0;/"
run chain2_late_start "liveness property"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
