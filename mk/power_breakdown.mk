# ---------------------------------------------------------------
# power_breakdown.mk : power and slack breakdowns of a build
# ---------------------------------------------------------------

.PHONY: power_breakdown test_power_breakdown slack_histogram test_slack_histogram

# BREAKDOWN_FROM names the build folder that is measured, by default this
# one. Its power bench must have run (make power_sim), since the
# breakdown reads the same windows as check_power.
BREAKDOWN_FROM ?= $(BUILD)
BREAKDOWN      := $(BUILD)/breakdown
BREAKDOWN_DB   ?= $(BREAKDOWN_FROM)/final.odb
BREAKDOWN_SPEF ?= $(BREAKDOWN_FROM)/final.spef
BREAKDOWN_RUN  ?= $(BREAKDOWN_FROM)/power/design

# ---------------------------------------------------------------
# Power by group, Vt, unit and clock level
# ---------------------------------------------------------------

BREAKDOWN_INPUTS = USFD_SPEF=$(BREAKDOWN_SPEF) USFD_RUN=$(BREAKDOWN_RUN)

power_breakdown:
	@mkdir -p $(BREAKDOWN)
	USFD_DB=$(BREAKDOWN_DB) $(BREAKDOWN_INPUTS) USFD_OUT=$(BREAKDOWN)/power \
		$(OPENROAD_CHECK) scripts/power_breakdown.tcl 2>&1 | tee $(BREAKDOWN)/power.log

# Each case stops in the load window after its dump is read, in about
# 4.5 minutes.
test_power_breakdown:
	$(call reject,power_breakdown,tests/cases/power_breakdown_nan_row.tcl,$(BREAKDOWN)/power_nan_row.log,^FAIL power_breakdown: unparsed power line 'Clock,$(BREAKDOWN_DB),$(BREAKDOWN_INPUTS) USFD_OUT=$(BREAKDOWN)/power_nan_row)
	$(call reject,power_breakdown,tests/cases/power_breakdown_lost_cell.tcl,$(BREAKDOWN)/power_lost_cell.log,^FAIL power_breakdown: Clock .* instances sum to,$(BREAKDOWN_DB),$(BREAKDOWN_INPUTS) USFD_OUT=$(BREAKDOWN)/power_lost_cell)

# ---------------------------------------------------------------
# Endpoint and cell slack
# ---------------------------------------------------------------

SLACK_MODES   ?= func shift
SLACK_CORNERS ?= SS FF

slack_histogram:
	@mkdir -p $(BREAKDOWN)/slack
	@for mode in $(SLACK_MODES); do \
		for corner in $(SLACK_CORNERS); do \
			echo "slack_histogram: $$mode at $$corner"; \
			USFD_DB=$(BREAKDOWN_DB) USFD_SPEF=$(BREAKDOWN_SPEF) USFD_MODE=$$mode USFD_CORNER=$$corner \
				USFD_OUT=$(BREAKDOWN)/slack $(OPENROAD_CHECK) scripts/slack_histogram.tcl \
				> $(BREAKDOWN)/slack/$${mode}_$$corner.log 2>&1 \
				|| { tail -n 5 $(BREAKDOWN)/slack/$${mode}_$$corner.log; exit 1; }; \
			grep -E "^(worst|setup|hold|SLVT|LVT|RVT|clock|PASS)" $(BREAKDOWN)/slack/$${mode}_$$corner.log; \
		done; \
	done

# The case cuts the parasitics after half of their nets.
test_slack_histogram:
	@mkdir -p $(BREAKDOWN)/slack_case
	awk -f tests/cases/spef_half.awk $(BREAKDOWN_SPEF) > $(BREAKDOWN)/slack_case/half.spef
	@if USFD_DB=$(BREAKDOWN_DB) USFD_SPEF=$(BREAKDOWN)/slack_case/half.spef USFD_MODE=func USFD_CORNER=SS \
		USFD_OUT=$(BREAKDOWN)/slack_case $(OPENROAD_CHECK) scripts/slack_histogram.tcl \
		> $(BREAKDOWN)/slack_case/half.log 2>&1; then \
		echo "FAIL test_slack_histogram: slack_histogram passed tests/cases/spef_half.awk"; exit 1; \
	fi
	@grep -E "^FAIL slack_histogram: .* nets? without parasitics" $(BREAKDOWN)/slack_case/half.log \
		|| { echo "FAIL test_slack_histogram: no parasitics line in $(BREAKDOWN)/slack_case/half.log"; exit 1; }
	@echo "PASS test_slack_histogram: slack_histogram rejects tests/cases/spef_half.awk"
