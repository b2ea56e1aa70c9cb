#!/usr/bin/env bash
# ---------------------------------------------------------------
# gate_activity.sh : bench runs with the root clock-gate monitor
# ---------------------------------------------------------------
# Usage: scripts/gate_activity.sh [SOURCE_ROOT [OUT_DIR]]
# SOURCE_ROOT holds the RTL named in design.json (default: the checkout).
set -uo pipefail

cd "$(dirname "$0")/.."
source_root=${1:-.}
out=${2:-build/gates}
threads=${NUM_CORES:-4}
mkdir -p "$out"

fail() {
  echo "GATES FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"

# Sources and runs
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
[ -n "$rtl" ] || fail "design.json names no RTL"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "design.json names no bench run"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "design.json has no clock period"

sources=()
for file in $rtl; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources+=("$source_root/$file")
done
models=(sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv)
for file in "${models[@]}" tb/usfd_tb.sv tb/usfd_gate_monitor.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Build
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --Mdir "$out/obj" --top-module usfd_tb -o usfd_gates \
    "${models[@]}" "${sources[@]}" tb/usfd_tb.sv tb/usfd_gate_monitor.sv \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "build error (log $out/build.log)"
fi

# Runs
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/usfd_gates" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL $name: exit status $status (log $log)"
    failed=1
  elif grep -q "BENCH FAIL" "$log"; then
    grep -m 3 "BENCH FAIL" "$log" | sed "s/^/FAIL $name: /"
    failed=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL $name: no verdict (log $log)"
    failed=1
  else
    echo "PASS $name: $(grep "^GATE " "$log" | sed 's/^GATE //' | paste -sd ';' | sed 's/;/; /g')"
  fi
done

[ $failed -eq 0 ] || fail "gate activity outside the working states (logs in $out)"
echo "GATES PASS"
exit 0
