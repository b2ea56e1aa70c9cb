#!/usr/bin/env bash
# ---------------------------------------------------------------
# xsim.sh : four-state Icarus simulation after reset
# ---------------------------------------------------------------
# Usage: scripts/xsim.sh [SOURCE_ROOT [OUT_DIR]]
# SOURCE_ROOT holds the RTL named in design.json (default: the checkout).
set -uo pipefail

cd "$(dirname "$0")/.."
source_root=${1:-.}
out=${2:-build/xsim}
mkdir -p "$out"

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"

# RTL list
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
[ -n "$rtl" ] || fail "design.json names no RTL"

sources=()
for file in $rtl; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources+=("$source_root/$file")
done
shopt -s nullglob
models=(sim/*.sv)
[ ${#models[@]} -gt 0 ] || fail "no models in sim/"
[ -f tb/usfd_xsim_tb.sv ] || fail "missing tb/usfd_xsim_tb.sv"

# Compile
if ! iverilog -g2012 -s usfd_xsim_tb -o "$out/usfd_xsim.vvp" \
    "${models[@]}" "${sources[@]}" tb/usfd_xsim_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "compile error (log $out/compile.log)"
fi

# Simulate
timeout 300 vvp -n "$out/usfd_xsim.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "vvp exit status $status (log $out/sim.log)"
grep -q "^XSIM FAIL" "$out/sim.log" && fail "unknown control output (log $out/sim.log)"
grep -q "^XSIM PASS" "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
