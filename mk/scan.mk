# ---------------------------------------------------------------
# scan.mk : scan shift simulation and its rejection cases
# ---------------------------------------------------------------

.PHONY: scan_shift test_scan_shift

USFD_DB ?= $(BUILD)/final.odb

SCAN_SHIFT = USFD_DB=$(USFD_DB) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh

scan_shift:
	@mkdir -p $(BUILD)
	USFD_SCAN_DIR=$(BUILD)/scan_shift $(SCAN_SHIFT) 2>&1 | tee $(BUILD)/scan_shift.log

# The first case opens one scan input, which the trace must report. The
# second ties one scan enable low, which still traces, so the shift itself
# must fail on that chain. The third clocks a spare flip-flop that no chain
# holds, which the trace must count.
test_scan_shift:
	@mkdir -p $(BUILD)
	@if USFD_CASE=tests/cases/scan_chain_broken.tcl USFD_SCAN_DIR=$(BUILD)/scan_shift_case \
		$(SCAN_SHIFT) > $(BUILD)/scan_shift_broken.log 2>&1; then \
		echo "FAIL scan_shift passed the broken chain"; exit 1; \
	fi
	@grep "^FAIL trace: chain [0-7]: broken" $(BUILD)/scan_shift_broken.log
	@echo "PASS scan_shift rejects the broken chain"
	@if USFD_CASE=tests/cases/scan_enable_tied.tcl USFD_SCAN_DIR=$(BUILD)/scan_shift_case \
		$(SCAN_SHIFT) > $(BUILD)/scan_shift_tied.log 2>&1; then \
		echo "FAIL scan_shift passed the tied scan enable"; exit 1; \
	fi
	@grep "^trace: 8 chains hold all" $(BUILD)/scan_shift_tied.log
	@test "$$(grep -c '^chain [0-7] .* FAIL' $(BUILD)/scan_shift_tied.log)" -eq 1
	@grep "^chain [0-7] .* FAIL" $(BUILD)/scan_shift_tied.log
	@echo "PASS scan_shift rejects the tied scan enable"
	@if USFD_CASE=tests/cases/spare_flop_clocked.tcl USFD_SCAN_DIR=$(BUILD)/scan_shift_case \
		$(SCAN_SHIFT) > $(BUILD)/scan_shift_spare.log 2>&1; then \
		echo "FAIL scan_shift passed the clocked spare flip-flop"; exit 1; \
	fi
	@grep "^FAIL trace: chains hold [0-9]* of [0-9]* scan flip-flops" $(BUILD)/scan_shift_spare.log
	@echo "PASS scan_shift rejects the clocked spare flip-flop"
