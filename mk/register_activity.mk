# ---------------------------------------------------------------
# register_activity.mk : open and holding cycles per register
# ---------------------------------------------------------------

.PHONY: register_activity test_register_activity

# REGISTER_RUN holds workload.log and the two window dumps of the
# netlist bench (power_sim). The tables go to REGISTER_OUT, the flip-flop
# table and logs to REGISTER_WORK.
REGISTER_DB   ?= $(BUILD)/final.odb
REGISTER_RUN  ?= $(BUILD)/power/design
REGISTER_OUT  ?= $(BUILD)/register_activity
REGISTER_TAG  ?=
REGISTER_WORK := $(BUILD)/register_activity
REGISTER_CASE := $(BUILD)/register_case
REGISTER_MAP  := $(REGISTER_WORK)/register_map.csv
REGISTER_PY    = python3 scripts/register_activity.py --workload $(REGISTER_RUN)/workload.log \
	$(if $(REGISTER_TAG),--run $(REGISTER_TAG))

$(REGISTER_MAP): FORCE
	@mkdir -p $(REGISTER_WORK)
	USFD_DB=$(REGISTER_DB) USFD_MAP=$@ $(OPENROAD_CHECK) scripts/register_map.tcl 2>&1 | tee $(REGISTER_WORK)/map.log

register_activity: $(REGISTER_MAP)
	@mkdir -p $(REGISTER_OUT)
	for window in load idle; do \
		$(REGISTER_PY) --map $(REGISTER_MAP) --vcd $(REGISTER_RUN)/$$window.vcd --window $$window \
			--out $(REGISTER_OUT)/$$window 2>&1 | tee $(REGISTER_WORK)/$$window.log || exit 1; \
	done

# The IDLE window must pass as it is and fail with each case.
# $(call register_reject,case,map,dump,FAIL pattern)
define register_reject
	@if $(REGISTER_PY) --map $(2) --vcd $(3) --window idle --out $(REGISTER_CASE)/$(1) \
		> $(REGISTER_CASE)/$(1).log 2>&1; then \
		echo "FAIL test_register_activity: register_activity passed $(1)"; exit 1; \
	fi
	@grep -m 1 -E "$(4)" $(REGISTER_CASE)/$(1).log \
		|| { echo "FAIL test_register_activity: no '$(4)' line for $(1)"; exit 1; }
	@echo "PASS test_register_activity: register_activity rejects $(1)"
endef

test_register_activity: $(REGISTER_MAP)
	@rm -rf $(REGISTER_CASE)
	@mkdir -p $(REGISTER_CASE)
	@$(REGISTER_PY) --map $(REGISTER_MAP) --vcd $(REGISTER_RUN)/idle.vcd --window idle \
		--out $(REGISTER_CASE)/design > $(REGISTER_CASE)/design.log 2>&1 \
		|| { tail -n 5 $(REGISTER_CASE)/design.log; echo "FAIL test_register_activity: the design's IDLE window is refused"; exit 1; }
	@echo "PASS test_register_activity: the design's IDLE window is read"
	awk -f tests/cases/register_map_lost_net.awk $(REGISTER_MAP) > $(REGISTER_CASE)/lost_net.csv
	awk -f tests/cases/power_dump_cut.awk $(REGISTER_RUN)/idle.vcd > $(REGISTER_CASE)/idle_cut.vcd
	$(call register_reject,register_map_lost_net,$(REGISTER_CASE)/lost_net.csv,$(REGISTER_RUN)/idle.vcd,^FAIL register_activity: 1 net of the table not in scope)
	$(call register_reject,power_dump_cut,$(REGISTER_MAP),$(REGISTER_CASE)/idle_cut.vcd,^FAIL register_activity: VCD ends at)
