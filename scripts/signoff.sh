#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${SIGNOFF_JOBS:-8}
LOGS=build/signoff-steps
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Only SIGNOFF PASS passes. An open run, with every failure on the pending list, is still a failed step.
signoff_level() {
  local level=$1
  shift
  signoff run "signoff/$level.toml" -j "$JOBS" "$@"
  local status=$?
  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict:", verdict); sys.exit(verdict != "PASS")' \
    "build/signoff/$level/report.json" && [ "$status" -eq 0 ]
}

# layouts and views
step layout-uxq_slice make uxq_slice-handoff
step layout-uxq make uxq-handoff

# sign-off, slice first, since the top's levels check reads the slice's run
step signoff-uxq_slice signoff_level uxq_slice ${SIGNOFF_RECORD:+--record}
step signoff-uxq signoff_level uxq ${SIGNOFF_RECORD:+--record}

# own checks
step equivalence make equivalence-routed
for level in uxq_slice uxq; do
  step "clock-$level" make "check-clock-$level" CLOCK_CHECK_STAGE=6_final
  step "scan-shift-$level" make "scan-shift-$level"
  step "reset-unknowns-$level" make "reset-unknowns-$level"
  step "utilization-$level" make "utilization-$level"
  step "vt-share-$level" make "vt-share-$level"
  step "hold-cells-$level" make "hold-cells-$level"
done
step flat-timing make flat-timing
step flat-clock make flat-clock
step idle-power make -j 4 idle-power

# hand-off views, listed with their size and commit in the last lines, then the memory release
# check, which reads them with every other netlist and layout
step handoff make handoff
step release make check-release

make --no-print-directory handoff-list || { failed=$((failed + 1)); failures+=("handoff-list"); }
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
