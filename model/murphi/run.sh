#!/bin/sh
set -eu

top=$(cd "$(dirname "$0")/../.." && pwd)
out=$top/build/model
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi

# check NAME MODEL DEADLOCK EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or a part of the error line the run must stop on. A variant runs on
# one thread, so that its trace is the shortest one.
check() {
  name=$1
  model=$2
  deadlock=$3
  expected=$4
  shift 4

  cp "$top/model/murphi/$model.m" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant: \)[^;]*;/\1$value;/" "$out/$name.m"
    if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
      echo "$name: constant $constant not found in $model.m" >&2
      exit 1
    fi
  done

  threads=2
  if [ "$expected" != pass ]; then
    threads=1
  fi
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  status=0
  timeout 900 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  totals=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$/\1 \2/p' "$out/$name.log" | tail -n 1)
  states=${totals% *}
  seconds=${totals#* }
  error=$(sed -n -e '/error trace for the error:/{n;n;s/^[[:space:]]*//;s/^Assertion failed: [^ ]*: /assertion "/;s/^assertion ".*/&"/;p;q;}' \
                 -e 's/^[[:space:]]*\(liveness property .* violated\):$/\1/p' "$out/$name.log" | head -n 1)
  rm -f "$out/$name.events"
  if [ -n "$error" ]; then
    grep -E '^(Startstate|Rule) ' "$out/$name.log" > "$out/$name.events" || true
  fi

  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result="no error"
    else
      result="FAILED (exit $status): ${error:-see $name.log}"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -eq 1 ] && [ -n "$error" ] && echo "$error" | grep -qF "$expected"; then
      result="fails as expected: $error"
      variants=$((variants + 1))
    elif [ "$status" -eq 0 ]; then
      result="PASSED, but this variant must fail"
      failed=$((failed + 1))
    else
      result="FAILED (exit $status) on another error: ${error:-see $name.log}"
      failed=$((failed + 1))
    fi
  fi
  printf '%-34s %9s states %4s s  %s\n' "$name" "${states:-?}" "${seconds:-?}" "$result" >> "$out/runs.txt"
  printf '%-34s %9s states %4s s  %s\n' "$name" "${states:-?}" "${seconds:-?}" "$result" >&2
}

: > "$out/runs.txt"
: > "$out/summary.txt"
total_failed=0

# MESSAGES
failed=0
variants=0
check messages uxq_messages stuck pass
safety=$states
check messages_liveness uxq_messages stuck pass PASS=2 RECEIVES=2 CHECK_LIVENESS=true
liveness=$states
check messages_wait_for_appends uxq_messages stuck "slot bound below the head" WAIT_FOR_APPENDS=false
check messages_same_winner uxq_messages stuck "entry taken twice" SAME_WINNER=false
check messages_older_than_lost uxq_messages stuck "hit differs" OLDER_THAN_LOST=false
check messages_partial_pass uxq_messages stuck "every receive is answered" \
  PARTIAL_PASS=false PASS=2 RECEIVES=2 CHECK_LIVENESS=true
check messages_slot_bound uxq_messages stuck "descriptor differs" SLOT_BOUND=false
check messages_wrap_compare uxq_messages stuck "descriptor differs" \
  WRAP_COMPARE=false ROTATE=false PASS=1 RECEIVES=1
check messages_bound_rounds_down uxq_messages stuck "slot bound below the head" BOUND_ROUNDS_DOWN=false
if [ "$failed" -eq 0 ]; then verdict=pass; else verdict=FAIL; fi
echo "uxq_messages: $safety states (P=3), $liveness with liveness (P=2), $variants of 7 variants fail as expected: $verdict" >> "$out/summary.txt"
total_failed=$((total_failed + failed))

# PIPELINE
failed=0
variants=0
check pipeline uxq_pipeline off pass
safety=$states
check pipeline_liveness uxq_pipeline off pass RECEIVES=2 CHECK_LIVENESS=true
liveness=$states
check pipeline_head_after_writes uxq_pipeline off pass HEAD_AT_CLAIM=false
check pipeline_no_idle_head_read uxq_pipeline off pass IDLE_HEAD_READ=false RECEIVES=2 CHECK_LIVENESS=true
check pipeline_tail_copies uxq_pipeline off "a live entry keeps its valid bit" TAIL_COPIES=false
check pipeline_head_limit_latched uxq_pipeline off "head never moves past a live entry" HEAD_LIMIT_LATCHED=false
check pipeline_scan_waits_for_removals uxq_pipeline off "entry taken twice" SCAN_WAITS_FOR_REMOVALS=false
check pipeline_removals_never_wait uxq_pipeline off "a valid bit belongs to a live entry" REMOVALS_NEVER_WAIT=false
check pipeline_lap_match uxq_pipeline off "a live entry keeps its valid bit" LAP_MATCH=false
check pipeline_drop_refilled_write uxq_pipeline off "a live entry keeps its valid bit" DROP_REFILLED_WRITE=false
check pipeline_partial_pass uxq_pipeline off "every receive is answered" \
  PARTIAL_PASS=false RECEIVES=2 CHECK_LIVENESS=true
check pipeline_wrap_compare uxq_pipeline off "descriptor differs" WRAP_COMPARE=false ROTATE=false RECEIVES=1
check pipeline_copy_at_write uxq_pipeline off "a live entry keeps its valid bit" COPY_AT_WRITE=false
check pipeline_tail_register_update uxq_pipeline off "a valid bit belongs to a live entry" TAIL_REGISTER_UPDATE=false
if [ "$failed" -eq 0 ]; then verdict=pass; else verdict=FAIL; fi
echo "uxq_pipeline: $safety states (3 receives), $liveness with liveness (2 receives), $variants of 10 variants fail as expected: $verdict" >> "$out/summary.txt"
total_failed=$((total_failed + failed))

cat "$out/summary.txt"
[ "$total_failed" -eq 0 ]
