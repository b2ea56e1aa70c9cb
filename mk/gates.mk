# ---------------------------------------------------------------
# gates.mk : root clock-gate activity in the bench runs
# ---------------------------------------------------------------

.PHONY: gate_activity test_gate_activity

GATES_CASE := $(BUILD)/gates_case

gate_activity:
	NUM_CORES=$(NUM_CORES) bash scripts/gate_activity.sh . $(BUILD)/gates

# Each case is applied to a copy of the RTL and must fail with its line.
# $(call gate_reject,case,FAIL pattern)
define gate_reject
	@rm -rf $(GATES_CASE)/$(1)
	@mkdir -p $(GATES_CASE)/$(1)
	@cp -r rtl $(GATES_CASE)/$(1)/
	@patch -s -p1 -d $(GATES_CASE)/$(1) < tests/cases/$(1).patch
	@if NUM_CORES=$(NUM_CORES) bash scripts/gate_activity.sh $(GATES_CASE)/$(1) $(GATES_CASE)/$(1)/out > $(GATES_CASE)/$(1)/gates.log 2>&1; then \
		echo "FAIL test_gate_activity: gate_activity passed $(1)"; exit 1; \
	fi
	@grep -m 1 -E "$(2)" $(GATES_CASE)/$(1)/gates.log || { echo "FAIL test_gate_activity: no '$(2)' line for $(1)"; exit 1; }
	@echo "PASS test_gate_activity: gate_activity rejects $(1)"
endef

test_gate_activity:
	$(call gate_reject,gate_mac_open,BENCH FAIL gates: mac_clk pulsed after a cycle in IDLE)
	$(call gate_reject,gate_trace_open,BENCH FAIL gates: trace_clk pulsed after a cycle in IDLE)
	$(call gate_reject,trace_start_reset_high,BENCH FAIL gates: start pulse in IDLE while trace_clk was held)
