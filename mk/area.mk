# ---------------------------------------------------------------
# area.mk : area breakdowns and the netlist's name users
# ---------------------------------------------------------------

.PHONY: area_breakdown test_area_breakdown synth_area check_names test_check_names

AREA_FROM ?= $(BUILD)
AREA_OUT  := $(BUILD)/area

# Every stage database of a build, by unit, kind and step
area_breakdown:
	@mkdir -p $(AREA_OUT)
	USFD_BUILD=$(AREA_FROM) USFD_OUT=$(AREA_OUT) $(OPENROAD_CHECK) scripts/area_breakdown.tcl \
		2>&1 | tee $(AREA_OUT)/breakdown.log
	@grep -q "^PASS area_breakdown" $(AREA_OUT)/breakdown.log

# The case leaves a synthesized cell out of the placed database, as a
# build mixed from two runs would.
test_area_breakdown:
	@mkdir -p $(AREA_OUT)
	@if USFD_BUILD=$(AREA_FROM) USFD_OUT=$(AREA_OUT)/case USFD_CASE=tests/cases/area_lost_cell.tcl \
		$(OPENROAD_CHECK) scripts/area_breakdown.tcl > $(AREA_OUT)/case.log 2>&1; then \
		echo "FAIL test_area_breakdown: area_breakdown passed tests/cases/area_lost_cell.tcl"; exit 1; \
	fi
	@grep -E "^FAIL area_breakdown: cell .* of synth is missing from place" $(AREA_OUT)/case.log \
		|| { echo "FAIL test_area_breakdown: no missing-cell line in $(AREA_OUT)/case.log"; exit 1; }
	@echo "PASS test_area_breakdown: area_breakdown rejects tests/cases/area_lost_cell.tcl"

# Synthesis alone, by unit and kind, with the outline rule's count
synth_area:
	@mkdir -p $(AREA_OUT)
	USFD_SYNTH=$(AREA_FROM)/synth.odb USFD_OUT=$(AREA_OUT)/synth.csv $(OPENROAD_CHECK) scripts/synth_area.tcl \
		2>&1 | tee $(AREA_OUT)/synth.log
	@grep -q "^counted" $(AREA_OUT)/synth.log

# Name users on the placed netlist
NAMES_DB ?= $(BUILD)/place.odb

check_names:
	@mkdir -p $(CHECKS)
	USFD_DB=$(NAMES_DB) $(OPENROAD_CHECK) scripts/check_names.tcl 2>&1 | tee $(CHECKS)/names.log
	@grep -q "^PASS check_names" $(CHECKS)/names.log

test_check_names:
	$(call reject,check_names,tests/cases/names_escaped.tcl,$(CHECKS)/names_case.log,^FAIL check_names: [0-9]+ of [0-9]+ name patterns,$(NAMES_DB))
