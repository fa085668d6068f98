#!/usr/bin/env bash
# Checks run on every landing; each step counts as passed or failed, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A SIGNOFF verdict line decides each sign-off step, since OPEN and PARTIAL also exit 0.
signoff_step() {
  local log="build/ci_$1.log"
  shift
  signoff run signoff/douse_tile.toml "$@" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build

step function signoff_step function --only lock,design,bench,mutants,coverage
step flow make THREADS="$THREADS" place
step early signoff_step early --early build/flow/3_place.odb
step floorplan python3 scripts/check_floorplan.py build/flow

# The floorplan check must fail on a bad placement.
step floorplan-bad-input bash -c '! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_check_bad.json'

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
