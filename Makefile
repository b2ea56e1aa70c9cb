# ---------------------------------------------------------------
# Makefile : build targets of the usfd macro
# ---------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= build/usfd
override BUILD := $(abspath $(BUILD))
NUM_CORES ?= 4

FLOW_HOME ?= /opt/orfs/flow
CONFIG    := $(ROOT)/flow/usfd/config.mk
RESULTS   := $(BUILD)/orfs/results/asap7/usfd/base

# DFFHQx4 has no scan twin, so it joins the platform's list. The platform
# sets this list with '=', which only the command line overrides.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

.PHONY: all synth floorplan place clean_synth clean_floorplan clean_place \
	check_floorplan check_floorplan_final test_check_floorplan early report_place \
	cts grt route eco recover final clean_cts clean_grt power_sources signoff test_checks

all: place

# Hand-off views and the project's own checks
-include $(ROOT)/mk/*.mk

# ---------------------------------------------------------------
# Implementation stages
# ---------------------------------------------------------------

# Each stage leaves its database under $(BUILD) and runs again from the
# previous one when the content of its inputs changes. A stage's inputs are
# hashed into a .sha file that is rewritten only when the hash moves, so a
# fresh checkout with new dates rebuilds nothing that is current.
SYNTH_INPUTS     := $(CONFIG) design.json $(wildcard rtl/*.sv) \
	$(addprefix flow/usfd/,synth.tcl synth_groups.tcl synth_names.tcl synth_hierarchy.tcl abc_area.script)
FLOORPLAN_INPUTS := $(addprefix flow/usfd/,place.mk setup.tcl floorplan.tcl pins.tcl macros.tcl spares.tcl pdn.tcl scan.tcl) \
	$(wildcard constraints/*)
PLACE_INPUTS     := flow/usfd/chains.tcl
CTS_INPUTS       := $(addprefix flow/usfd/,route.mk cts.tcl cts_post.tcl clock_report.tcl clock_slew.tcl)
GRT_INPUTS       := flow/usfd/grt_pre.tcl flow/usfd/grt.tcl flow/usfd/clock_slew.tcl
ROUTE_INPUTS     := flow/usfd/route.mk
ECO_INPUTS       := flow/usfd/eco.tcl flow/usfd/eco_apply.tcl flow/usfd/eco_route.tcl flow/usfd/route_edges.tcl flow/usfd/clock_slew.tcl
RECOVER_INPUTS   := flow/usfd/vt_recover.tcl flow/usfd/eco_apply.tcl flow/usfd/clock_report.tcl
FINAL_INPUTS     := flow/usfd/final.tcl flow/usfd/port_wires.tcl
ECO_VARS          = ECO=$(TIMING_ECO) ECO_RESIZE=$(ECO_RESIZE)
RECOVER_VARS      = RECOVER=$(VT_RECOVER)

.PHONY: FORCE
$(BUILD)/%.sha: FORCE
	@mkdir -p $(BUILD)
	@{ cat $($(shell echo $* | tr a-z A-Z)_INPUTS); printf '%s' "$($(shell echo $* | tr a-z A-Z)_VARS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.sha
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(BUILD)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.sha
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

grt: $(BUILD)/grt.odb

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(BUILD)/grt.sha
	$(ORFS) do-grt
	cp $(RESULTS)/5_1_grt.odb $@

route: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/grt.odb $(BUILD)/route.sha
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

# Repair on the routed database with extracted parasitics, then only the
# nets of new, resized or moved cells are routed again.
eco: $(BUILD)/eco.odb

# TIMING_ECO=0 passes the routed database on unchanged. ECO_RESIZE=0 leaves
# out the resizes and load splits that need placement and routing
# (eco_route.tcl).
TIMING_ECO ?= 1
ECO_RESIZE ?= 1

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.sha
ifeq ($(TIMING_ECO),1)
	cp $(BUILD)/route.odb $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_2_eco_swaps.tcl
	USFD_ECO_RESIZE=$(ECO_RESIZE) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	USFD_ROUTED=$(BUILD)/route.odb USFD_SWAPS=$(RESULTS)/5_2_eco_swaps.tcl USFD_ECO=$@ \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(ROOT)/flow/usfd/eco_apply.tcl
	rm -f $(RESULTS)/5_2_eco_pins.txt $(RESULTS)/5_2_eco_route.odb
	if grep -q -E "^usfd_(resize|split) " $(RESULTS)/5_2_eco_swaps.tcl; then \
		cp $@ $(RESULTS)/5_2_eco_apply.odb; \
		for attempt in 1 2 3 4 5; do \
			status=0; \
			USFD_SWAPS=$(RESULTS)/5_2_eco_swaps.tcl USFD_ECO_PINS=$(RESULTS)/5_2_eco_pins.txt \
			USFD_ECO_LOG=$(BUILD)/orfs/logs/asap7/usfd/base/5_2_eco_route_$$attempt.log \
				$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco_route.tcl \
				RUN_LOG_NAME_STEM=5_2_eco_route_$$attempt || status=$$?; \
			if [ $$status = 0 ] && [ -f $(RESULTS)/5_2_eco_route.odb ]; then break; fi; \
			grep -q "listed for the next attempt" $(BUILD)/orfs/logs/asap7/usfd/base/5_2_eco_route_$$attempt.log \
				|| { echo "eco_route: attempt $$attempt failed ($$status)"; exit 1; }; \
		done; \
		[ $$status = 0 ] && [ -f $(RESULTS)/5_2_eco_route.odb ] || { echo "eco_route: no route after five attempts"; exit 1; }; \
		cp $(RESULTS)/5_2_eco_route.odb $@; \
	fi
else
	cp $(BUILD)/route.odb $@
endif

# Threshold recovery after the timing ECO: cells with slack to spare go
# one or two Vt steps slower, which moves no wire. VT_RECOVER=0 passes the
# ECO's database on unchanged.
recover: $(BUILD)/recover.odb

VT_RECOVER ?= 1
LOGS       := $(BUILD)/orfs/logs/asap7/usfd/base

# The recovery first reads the timing ECO's last figures again: those of
# the ECO route where one ran, else those of the swaps.
ECO_LOG = $(if $(filter 1,$(TIMING_ECO)),$(shell \
	if grep -q -E "^usfd_(resize|split) " $(RESULTS)/5_2_eco_swaps.tcl 2>/dev/null; \
	then ls -t $(LOGS)/5_2_eco_route_*.log | head -1; else echo $(LOGS)/5_2_eco.log; fi))

$(BUILD)/recover.odb: $(BUILD)/eco.odb $(BUILD)/recover.sha
ifeq ($(VT_RECOVER),1)
	cp $(BUILD)/eco.odb $(RESULTS)/5_2_eco.odb
	rm -f $(RESULTS)/5_2_recover_swaps.tcl
	USFD_ECO_LOG=$(ECO_LOG) USFD_RECOVER_SWAPS=$(RESULTS)/5_2_recover_swaps.tcl \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/usfd/vt_recover.tcl RUN_LOG_NAME_STEM=5_2_recover
	USFD_ROUTED=$(BUILD)/eco.odb USFD_SWAPS=$(RESULTS)/5_2_recover_swaps.tcl USFD_ECO=$@ \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(ROOT)/flow/usfd/eco_apply.tcl
	rm -f $(RESULTS)/5_2_eco.odb
else
	cp $(BUILD)/eco.odb $@
endif

# Port wires to the die edge, fill, extraction and the stream. The final
# netlist leaves out the physical-only cells.
final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(BUILD)/recover.odb $(BUILD)/final.sha
	cp $(BUILD)/recover.odb $(RESULTS)/5_2_route.odb
	USFD_DB=$(RESULTS)/5_2_route.odb openroad -exit -no_init -no_splash -threads 1 \
		$(ROOT)/flow/usfd/port_wires.tcl 2>&1 | tee $(BUILD)/port_wires.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.spef $(BUILD)/final.spef
	cp $(RESULTS)/6_final.sdc $(BUILD)/final.sdc
	cp $(RESULTS)/6_final.odb $@

clean_cts:
	$(ORFS) clean_cts
	rm -f $(BUILD)/cts.odb

clean_grt:
	rm -f $(RESULTS)/5_1_grt.* $(BUILD)/grt.odb

clean_synth clean_floorplan clean_place:
	$(ORFS) $@
	rm -f $(BUILD)/$(patsubst clean_%,%,$@).*

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

CHECK_FLOORPLAN = USFD_FLOORPLAN=$(BUILD)/floorplan.odb USFD_PLACED=$(BUILD)/place.odb \
	openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

check_floorplan:
	$(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/check_floorplan.log

# The same targets on the routed database, where the clock ports have
# their root buffers and repair has added its cells
check_floorplan_final:
	USFD_FLOORPLAN=$(BUILD)/floorplan.odb USFD_PLACED=$(BUILD)/final.odb \
		openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The case mirrors the north-east SRAM so that its pins face the core
# edge. The check must fail on it.
test_check_floorplan:
	@if USFD_CASE=tests/cases/floorplan_flipped_sram.tcl $(CHECK_FLOORPLAN) \
		> $(BUILD)/check_floorplan_case.log 2>&1; then \
		echo "FAIL check_floorplan passed the flipped SRAM"; exit 1; \
	fi
	@grep "^FAIL macro_u_tb1" $(BUILD)/check_floorplan_case.log
	@echo "PASS check_floorplan rejects the flipped SRAM"
	@if USFD_CASE=tests/cases/floorplan_even_margin.tcl $(CHECK_FLOORPLAN) \
		> $(BUILD)/check_floorplan_margin.log 2>&1; then \
		echo "FAIL check_floorplan passed the even die margin"; exit 1; \
	fi
	@grep "^FAIL die_aspect" $(BUILD)/check_floorplan_margin.log
	@grep "^FAIL margins" $(BUILD)/check_floorplan_margin.log
	@echo "PASS check_floorplan rejects the even die margin"
	@if USFD_CASE=tests/cases/floorplan_moved_buffer.tcl $(CHECK_FLOORPLAN) \
		> $(BUILD)/check_floorplan_buffer.log 2>&1; then \
		echo "FAIL check_floorplan passed the moved port buffer"; exit 1; \
	fi
	@grep "^FAIL port_buffers" $(BUILD)/check_floorplan_buffer.log
	@echo "PASS check_floorplan rejects the moved port buffer"
	@if USFD_CASE=tests/cases/floorplan_missing_spare.tcl $(CHECK_FLOORPLAN) \
		> $(BUILD)/check_floorplan_spare.log 2>&1; then \
		echo "FAIL check_floorplan passed the missing spare cluster"; exit 1; \
	fi
	@grep "^FAIL spare_grid: .*square 3_1 has no cluster" $(BUILD)/check_floorplan_spare.log
	@echo "PASS check_floorplan rejects the missing spare cluster"
	@if USFD_CASE=tests/cases/spare_flop_clocked.tcl $(CHECK_FLOORPLAN) \
		> $(BUILD)/check_floorplan_clocked.log 2>&1; then \
		echo "FAIL check_floorplan passed the clocked spare flip-flop"; exit 1; \
	fi
	@grep "^FAIL spare_grid: .*spare_3_1_sdf0/CLK is on the clock" $(BUILD)/check_floorplan_clocked.log
	@grep "^FAIL scan_cover" $(BUILD)/check_floorplan_clocked.log
	@echo "PASS check_floorplan rejects the clocked spare flip-flop"

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# The layout from the committed sources, the sign-off command and the
# project's own checks. A failing check does not stop the ones after it;
# the target fails if any of them failed.
OWN_CHECKS := xsim gate_activity scan_shift check_clock check_slvt check_util check_power \
	check_pins check_liberty check_floorplan_final check_array check_row_drc check_names

# The corners' views are written in sessions of their own, VIEW_JOBS at a
# time. SIGNOFF_FLAGS=--release applies the release bars.
VIEW_JOBS     ?= 3
SIGNOFF_FLAGS ?=

signoff: final
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views
	@status=0; \
	signoff run signoff/usfd.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then \
			echo "PASS $$check"; \
		else \
			echo "FAIL $$check ($(BUILD)/$$check.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Each own check on its bad input, which it must reject
test_checks: test_xsim test_gate_activity test_trace_refusals test_scan_shift test_check_clock test_check_slvt \
	test_check_util test_check_power test_check_pins test_check_liberty test_check_array \
	test_check_array_underated test_check_row_drc test_integration_figures test_check_names \
	test_area_breakdown test_synth_kinds

# IR-drop feed points of the sign-off configuration, from the grid
power_sources:
	USFD_DB=$(BUILD)/floorplan.odb USFD_SOURCES=signoff/usfd_power.toml \
		openroad -exit -no_splash -threads $(NUM_CORES) scripts/power_sources.tcl

early:
	signoff run signoff/usfd.toml --early $(BUILD)/place.odb --out build/signoff_early

report_place:
	USFD_DB=$(BUILD)/place.odb FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(NUM_CORES) \
		flow/usfd/report.tcl 2>&1 | tee $(BUILD)/report_place.log
