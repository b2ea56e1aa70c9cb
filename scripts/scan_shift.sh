#!/usr/bin/env bash
# ---------------------------------------------------------------
# scan_shift.sh : scan shift simulation through every chain
# ---------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

database=${USFD_DB:-build/usfd/final.odb}
case_script=${USFD_CASE:-}
work=${USFD_SCAN_DIR:-build/usfd/scan_shift}
threads=${NUM_CORES:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
started=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

step() {
  echo "scan shift: $1 ($((SECONDS - started)) s)"
}

# ---------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------

for tool in openroad yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

[ -f "$database" ] || fail "no database $database"
[ -z "$case_script" ] || [ -f "$case_script" ] || fail "no case $case_script"

models="sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv"
for file in $models tb/usfd_scan_tb.sv scripts/scan_netlist.tcl scripts/scan_trace.py; do
  [ -f "$file" ] || fail "no file $file"
done

# The platform's typical-corner views of the three threshold voltages
# that the flow uses. Function is the same at every corner.
library=$flow_home/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
  for view in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$library/asap7sc7p5t_$view" ] || fail "no Liberty view $library/asap7sc7p5t_$view"
    liberty="$liberty $library/asap7sc7p5t_$view"
  done
done

rm -rf "$work"
mkdir -p "$work"
echo "scan shift: database $database${case_script:+, case $case_script}"

# ---------------------------------------------------------------
# Netlist and cell models
# ---------------------------------------------------------------

step "writing the netlist"
USFD_DB=$database USFD_CASE=$case_script USFD_NETLIST=$work/usfd.v \
  openroad -exit -no_splash -threads "$threads" scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "openroad stopped ($work/netlist.log)"
grep -q "^usfd scan netlist: wrote" "$work/netlist.log" || fail "no netlist written ($work/netlist.log)"
grep "^scan case:" "$work/netlist.log"

step "reading cell functions from Liberty"
read_commands=""
for view in $liberty; do
  read_commands="$read_commands read_liberty -ignore_miss_func $view;"
done
yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys stopped ($work/cells.log)"

# ---------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------

step "tracing the chains"
python3 scripts/scan_trace.py --netlist "$work/usfd.v" --models "$work/cells.v" $models \
  --table "$work/chains.txt" --plusargs "$work/plusargs.txt" | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced ($work/trace.log)"

# ---------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------

step "building the simulation"
verilator --binary --timing -j "$threads" --top-module usfd_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" \
  tb/usfd_scan_tb.sv "$work/usfd.v" "$work/cells.v" $models > "$work/verilate.log" 2>&1 \
  || fail "verilator stopped ($work/verilate.log)"

step "shifting"
# shellcheck disable=SC2046
"$work/obj/Vusfd_scan_tb" $(cat "$work/plusargs.txt") > "$work/sim.log" 2>&1
status=$?
grep -v "^- \|^SCAN SHIFT " "$work/sim.log"

verdict=$(grep "^SCAN SHIFT " "$work/sim.log" | tail -n 1)
[ "$status" -eq 0 ] || fail "simulation exited with $status ($work/sim.log)"
[ -n "$verdict" ] || fail "simulation ended without a verdict ($work/sim.log)"
[[ $verdict == "SCAN SHIFT PASS"* ]] || fail "${verdict#SCAN SHIFT FAIL: } ($work/sim.log)"
[ "$(grep -c "^chain [0-7] .* PASS$" "$work/sim.log")" -eq 8 ] || fail "not every chain passed ($work/sim.log)"

flops=$(awk '{sum += $3} END {print sum}' "$work/chains.txt")
echo "SCAN SHIFT PASS: 8 chains, $flops scan flip-flops, $database, $((SECONDS - started)) s"
