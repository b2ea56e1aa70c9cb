# ---------------------------------------------------------------
# trace.mk : bench against reads granted in TRACE
# ---------------------------------------------------------------

.PHONY: test_trace_refusals

TRACE_CASE := $(BUILD)/trace_case
TRACE_FAIL := BENCH FAIL ahb_errors: errors burst 1: read of 294 in TRACE answered OKAY
BENCH_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The case grants TBDATA, LIST and SOFT reads in TRACE in a copy of the RTL,
# and the ahb_errors run must fail on its first timed read.
test_trace_refusals:
	@rm -rf $(TRACE_CASE)
	@mkdir -p $(TRACE_CASE)
	@cp -r rtl $(TRACE_CASE)/
	@patch -s -p1 -d $(TRACE_CASE) < tests/cases/trace_reads_granted.patch
	@verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--Mdir $(TRACE_CASE)/obj --top-module usfd_tb -o bench \
		sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
		$(addprefix $(TRACE_CASE)/,$(BENCH_RTL)) tb/usfd_tb.sv > $(TRACE_CASE)/build.log 2>&1 \
		|| { tail -n 20 $(TRACE_CASE)/build.log; echo "FAIL test_trace_refusals: bench build error"; exit 1; }
	@timeout 120 $(TRACE_CASE)/obj/bench +test=ahb_errors +seed=6 +period_ns=1.25 > $(TRACE_CASE)/run.log 2>&1; \
	if tail -n 1 $(TRACE_CASE)/run.log | grep -q "^BENCH PASS"; then \
		echo "FAIL test_trace_refusals: ahb_errors passed with reads granted in TRACE"; exit 1; \
	fi
	@grep -m 1 -F "$(TRACE_FAIL)" $(TRACE_CASE)/run.log \
		|| { echo "FAIL test_trace_refusals: no '$(TRACE_FAIL)' line"; exit 1; }
	@echo "PASS test_trace_refusals: ahb_errors rejects reads granted in TRACE"
