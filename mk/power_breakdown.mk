# ---------------------------------------------------------------
# power_breakdown.mk : power and slack breakdowns of a build
# ---------------------------------------------------------------

.PHONY: power_breakdown test_power_breakdown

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

# Each case reads both windows in full, about 5 minutes.
test_power_breakdown:
	$(call reject,power_breakdown,tests/cases/power_breakdown_nan_row.tcl,$(BREAKDOWN)/power_nan_row.log,^FAIL power_breakdown: unparsed power line 'Clock,$(BREAKDOWN_DB),$(BREAKDOWN_INPUTS) USFD_OUT=$(BREAKDOWN)/power_nan_row)
	$(call reject,power_breakdown,tests/cases/power_breakdown_lost_cell.tcl,$(BREAKDOWN)/power_lost_cell.log,^FAIL power_breakdown: Clock .* instances sum to,$(BREAKDOWN_DB),$(BREAKDOWN_INPUTS) USFD_OUT=$(BREAKDOWN)/power_lost_cell)
