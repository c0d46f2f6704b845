#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/check
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status
STEPS=(platform tests bench-sizes bench-uxq bench-uxq_slice coverage-uxq coverage-uxq_slice mutants-uxq layout)

# Steps run side by side, so each one leaves its exit status in a file for the count at the end, and
# prints its report whole under a lock.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  echo "$status" > "$LOGS/$name.status"
  {
    flock 9
    if [ "$status" -eq 0 ]; then
      echo "PASS $name ($seconds s)"
    else
      echo "FAIL $name ($seconds s), last lines of $LOGS/$name.log:"
      tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
  } 9>> "$LOGS/print.lock"
}

# released copy of the platform, which every later step reads
step platform make platform

# LANES
# Three lanes run side by side with fixed thread counts, 15 in all on this 15-core machine. The
# sign-off steps read only the RTL and the testbench, so they need nothing from the layout.
#   layout    4   one flow stage on 2 threads beside one check on 2 (make -j 2)
#   mutants   6
#   bench     5   the tests, the re-search test at 4 and 8 receives a pass on two threads each,
#                 then five sign-off steps on one thread each

# layout of both levels and its checks
layout_lane() {
  step layout make -j 2 --output-sync=target ci-layout FLOW_CORES=2 ROUTE_CORES=2 SYNTH_THREADS=2 \
    EARLY_CORES=2 EQUIVALENCE_THREADS=2
}

# mutants of the RTL, judged by the top-level testbench
mutants_lane() {
  step mutants-uxq signoff run signoff/uxq.toml -j 6 --only mutants --out "$LOGS/signoff-uxq-mutants"
}

# tests, testbench and coverage
# The sign-off steps start together, before either level is finished, because a sign-off run also
# converts its level's final DEF where one exists, and could read it while the flow writes it.
bench_lane() {
  step tests python3 -m pytest -q tests tools/tests
  step bench-sizes make -j 2 bench-sizes
  step bench-uxq signoff run signoff/uxq.toml -j 1 --only lock,design,bench --out "$LOGS/signoff-uxq-bench" &
  step bench-uxq_slice signoff run signoff/uxq_slice.toml -j 1 --only lock,design,bench \
    --out "$LOGS/signoff-uxq_slice-bench" &
  step coverage-uxq signoff run signoff/uxq.toml -j 1 --only coverage --out "$LOGS/signoff-uxq-coverage" &
  step coverage-uxq_slice signoff run signoff/uxq_slice.toml -j 1 --only coverage \
    --out "$LOGS/signoff-uxq_slice-coverage" &
  wait
}

layout_lane &
mutants_lane &
bench_lane &
wait

# COUNT
# A step that left no status did not finish, and counts as failed.
passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
  if [ "$(cat "$LOGS/$name.status" 2> /dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
