#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh : checks run on every landing
# ---------------------------------------------------------------
set -u

passed=0
failed=0
mkdir -p build/ci

run() {
  local name=$1
  shift
  rm -f "build/ci/$name.status"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
  else
    echo fail > "build/ci/$name.status"
  fi
}

result() {
  local name=$1
  echo "=== $name"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = pass ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
  grep -E "^SIGNOFF " "build/ci/$name.log" || true
}

step() {
  run "$@"
  result "$1"
}

# Reference model
step model python3 model/test_model.py

# Function checks on the RTL, and the flow through placement beside them
run signoff_function signoff run signoff/usfd.toml -j 8 \
  --only "${USFD_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/ci/signoff_function &
run place make place NUM_CORES=6
wait
result signoff_function
result place

# Floorplan and scan targets on the placed design, and the check's own case
step check_floorplan make check_floorplan NUM_CORES=4
step test_check_floorplan make test_check_floorplan NUM_CORES=4

# Name users on the placed netlist, and the check's own case
step check_names make check_names NUM_CORES=4
step test_check_names make test_check_names NUM_CORES=4

# Constraints and taps on the placed database
step early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
