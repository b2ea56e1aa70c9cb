#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh : checks run on every landing
# ---------------------------------------------------------------
set -u

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
  grep -E "^SIGNOFF " "build/ci/$name.log" || true
}

# Reference model
step model python3 model/test_model.py

# Function checks on the RTL
step signoff_function signoff run signoff/usfd.toml -j 8 \
  --only "${USFD_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/ci/signoff_function

# Flow through placement
step place make place NUM_CORES=6

# Floorplan and scan targets on the placed design, and the check's own case
step check_floorplan make check_floorplan NUM_CORES=4
step test_check_floorplan make test_check_floorplan NUM_CORES=4

# Constraints and taps on the placed database
step early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
