# ---------------------------------------------------------------
# eco_metal.mk : metal-only ECO on the signed-off database
# ---------------------------------------------------------------

.PHONY: eco_metal eco_metal_route eco_metal_finish eco_metal_spares eco_metal_check eco_metal_connections test_eco_metal test_eco_metal_far \
	test_eco_metal_moved test_eco_metal_compare test_eco_metal_case test_eco_metal_check

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------

# The start is a file, so that the stage never rebuilds the release.
ECO_START      ?= build/usfd/final.odb
ECO_START_SPEF ?= $(ECO_START:.odb=.spef)
ECO_START_SDC  ?= $(ECO_START:.odb=.sdc)
ECO_SPARE_REACH ?= 40

ECO_NAME    = $(notdir $(patsubst %/,%,$(ECO)))
ECO_BUILD   = $(ROOT)/build/eco_$(ECO_NAME)
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/usfd/base
ECO_LOGS    = $(ECO_BUILD)/orfs/logs/asap7/usfd/base

# $(call eco_orfs,work folder)
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

ECO_ENV = USFD_ECO_CHANGE=$(abspath $(ECO))/change.tcl USFD_ECO_CHOICES=$(ECO_BUILD)/eco_spares.tcl \
	USFD_ECO_CELLS=$(ECO_BUILD)/start_cells.txt USFD_ECO_NETS=$(ECO_BUILD)/rerouted_nets.txt \
	USFD_ECO_PINS=$(ECO_RESULTS)/eco_metal_pins.txt USFD_ECO_START_SPEF=$(abspath $(ECO_START_SPEF)) \
	ECO_SPARE_REACH=$(ECO_SPARE_REACH)

# ---------------------------------------------------------------
# Stage
# ---------------------------------------------------------------

eco_metal:
	@test -n "$(ECO)" -a -f "$(ECO)/change.tcl" || { echo "eco_metal: ECO must name a folder with change.tcl"; exit 1; }
	@for file in $(ECO_START) $(ECO_START_SPEF) $(ECO_START_SDC); do \
		test -f $$file || { echo "eco_metal: no $$file"; exit 1; }; \
	done
	rm -rf $(ECO_BUILD)/orfs $(ECO_BUILD)/views $(ECO_BUILD)/final.* $(ECO_BUILD)/eco.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_START) $(ECO_RESULTS)/5_2_route.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_1_grt.sdc

	# Patched copy of the sources
	rm -rf $(ECO_BUILD)/src
	@mkdir -p $(ECO_BUILD)/src
	cp -a rtl tb design.json constraints flow $(ECO_BUILD)/src/
	@for patch in rtl bench; do \
		if [ -f $(ECO)/$$patch.patch ]; then \
			echo "eco_metal: applying $(ECO)/$$patch.patch"; \
			patch -p1 -d $(ECO_BUILD)/src < $(ECO)/$$patch.patch || exit 1; \
		fi; \
	done

	# Spare choice and timing before the change
	$(ECO_ENV) $(call eco_orfs,$(ECO_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco_metal.tcl \
		RUN_LOG_NAME_STEM=eco_metal_choice

	# Synthesis of the patched sources, for the equivalence of sign-off
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_BUILD)/src/flow/usfd/config.mk \
		WORK_HOME=$(ECO_BUILD)/synth NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" clean_synth synth
	cp $(ECO_BUILD)/synth/results/asap7/usfd/base/1_2_yosys.v $(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory eco_metal_route ECO=$(ECO)

# The route and the steps after it, which also restart a stage whose spare
# choice and synthesis stand in the ECO's build (a route ended from outside,
# for instance by the kernel for memory, since one route needs up to 31 GB).
eco_metal_route:
	@for file in $(ECO_BUILD)/eco_spares.tcl $(ECO_BUILD)/synth.v $(ECO_RESULTS)/5_2_route.odb; do \
		test -f $$file || { echo "eco_metal: no $$file"; exit 1; }; \
	done

	# Route of the touched nets, again after a DRT-1231 stop
	rm -f $(ECO_RESULTS)/eco_metal_pins.txt $(ECO_RESULTS)/5_2_eco_route.odb
	for attempt in 1 2 3 4 5; do \
		status=0; \
		$(ECO_ENV) USFD_ECO_LOG=$(ECO_LOGS)/eco_metal_route_$$attempt.log \
			$(call eco_orfs,$(ECO_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco_metal_route.tcl \
			RUN_LOG_NAME_STEM=eco_metal_route_$$attempt || status=$$?; \
		if [ $$status = 0 ] && [ -f $(ECO_RESULTS)/5_2_eco_route.odb ]; then break; fi; \
		grep -q "listed for the next attempt" $(ECO_LOGS)/eco_metal_route_$$attempt.log \
			|| { echo "eco_metal: route attempt $$attempt failed ($$status)"; exit 1; }; \
	done; \
	[ $$status = 0 ] && [ -f $(ECO_RESULTS)/5_2_eco_route.odb ] || { echo "eco_metal: no route after five attempts"; exit 1; }
	cp $(ECO_RESULTS)/5_2_eco_route.odb $(ECO_BUILD)/eco.odb
	$(MAKE) --no-print-directory eco_metal_finish ECO=$(ECO)

# The steps after the route, which also restart a stage whose route
# database stands in the ECO's build.
eco_metal_finish:
	@test -f $(ECO_BUILD)/eco.odb || { echo "eco_metal: no routed database $(ECO_BUILD)/eco.odb"; exit 1; }

	# Timing with extraction, before the final database is written
	$(ECO_ENV) $(call eco_orfs,$(ECO_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco_metal_timing.tcl \
		RUN_LOG_NAME_STEM=eco_metal_timing

	# Fill, extraction and stream as the release's final stage. A threshold
	# swap changes the implant layers, so this stage recovers nothing.
	$(MAKE) --no-print-directory -C $(ROOT) -o $(ECO_BUILD)/eco.odb final BUILD=$(ECO_BUILD) VT_RECOVER=0

	# Every cell against the start
	$(ECO_ENV) USFD_DB=$(ECO_BUILD)/final.odb openroad -exit -no_splash -threads $(NUM_CORES) \
		flow/usfd/eco_metal_compare.tcl 2>&1 | tee $(ECO_BUILD)/eco_compare.log \
		|| { mv $(ECO_BUILD)/final.odb $(ECO_BUILD)/final_rejected.odb; exit 1; }

	# Views
	$(MAKE) --no-print-directory -C $(ROOT) -j$(VIEW_JOBS) views BUILD=$(ECO_BUILD)

# ---------------------------------------------------------------
# Check without a route
# ---------------------------------------------------------------

# The change is applied to any database, a synthesis trial's placed one
# for instance, with its taps and functions checked, its spares chosen
# and its timing estimated, and nothing is written back. A start without
# its own SDC is timed with the block's constraints, and one without its
# own SPEF on placement parasitics.
ECO_CHECK_NAME    = $(ECO_NAME)_$(basename $(notdir $(ECO_START)))
ECO_CHECK_BUILD   = $(ROOT)/build/eco_check_$(ECO_CHECK_NAME)
ECO_CHECK_RESULTS = $(ECO_CHECK_BUILD)/orfs/results/asap7/usfd/base
ECO_CHECK_LOG     = $(ECO_CHECK_BUILD)/orfs/logs/asap7/usfd/base/eco_metal_check.log
ECO_CHECK_SDC     = $(firstword $(wildcard $(ECO_START_SDC)) $(ROOT)/constraints/usfd_func.sdc)
ECO_CHECK_SPEF    = $(wildcard $(ECO_START_SPEF))

eco_metal_check:
	@test -n "$(ECO)" -a -f "$(ECO)/change.tcl" || { echo "eco_metal_check: ECO must name a folder with change.tcl"; exit 1; }
	@test -f "$(ECO_START)" || { echo "eco_metal_check: no $(ECO_START)"; exit 1; }
	rm -rf $(ECO_CHECK_BUILD)
	@mkdir -p $(ECO_CHECK_RESULTS)
	ln -s $(abspath $(ECO_START)) $(ECO_CHECK_RESULTS)/5_2_route.odb
	cp $(ECO_CHECK_SDC) $(ECO_CHECK_RESULTS)/5_1_grt.sdc
	USFD_ECO_CHANGE=$(abspath $(ECO))/change.tcl USFD_ECO_CHOICES=$(ECO_CHECK_BUILD)/eco_spares.tcl \
		USFD_ECO_CELLS=$(ECO_CHECK_BUILD)/start_cells.txt USFD_ECO_CONNECTIONS=$(ECO_CHECK_BUILD)/connections.txt \
		USFD_ECO_START_SPEF=$(if $(ECO_CHECK_SPEF),$(abspath $(ECO_CHECK_SPEF))) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
		$(call eco_orfs,$(ECO_CHECK_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/flow/usfd/eco_metal_check.tcl \
		RUN_LOG_NAME_STEM=eco_metal_check
	@grep -q "^PASS eco_metal_check" $(ECO_CHECK_LOG) || { echo "FAIL eco_metal_check: no PASS line in $(ECO_CHECK_LOG)"; exit 1; }

# The connections of the used spares and the moved pins against a
# database on which the same change was routed, with that run's choice.
ECO_REFERENCE         ?= $(ECO_BUILD)/final.odb
ECO_REFERENCE_CHOICES ?= $(dir $(ECO_REFERENCE))eco_spares.tcl

eco_metal_connections:
	@for file in $(ECO_REFERENCE) $(ECO_REFERENCE_CHOICES) $(ECO_CHECK_BUILD)/connections.txt; do \
		test -f $$file || { echo "eco_metal_connections: no $$file"; exit 1; }; \
	done
	USFD_DB=$(ECO_REFERENCE) USFD_ECO_CHOICES=$(ECO_REFERENCE_CHOICES) USFD_ECO_CONNECTIONS=$(ECO_CHECK_BUILD)/connections.txt \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/usfd/eco_metal_connections.tcl 2>&1 \
		| tee $(ECO_CHECK_BUILD)/connections.log
	@grep -q "^PASS eco_metal_connections" $(ECO_CHECK_BUILD)/connections.log

# ---------------------------------------------------------------
# Test database with spare clusters
# ---------------------------------------------------------------

# The release has no spares, so the cases run on a copy of it with four
# clusters added in the free sites of its fill.
SPARES_BUILD   ?= $(ROOT)/build/spares
SPARES_RESULTS  = $(SPARES_BUILD)/orfs/results/asap7/usfd/base

# The clusters are placed and filled in one session and their ties are
# routed in a second, since the detailed route of the whole block needs
# up to 30 GB.
eco_metal_spares:
	@mkdir -p $(SPARES_RESULTS)
	cp $(ECO_START) $(SPARES_RESULTS)/5_2_route.odb
	cp $(ECO_START_SDC) $(SPARES_RESULTS)/5_1_grt.sdc
	$(call eco_orfs,$(SPARES_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/tests/cases/eco_metal_spares.tcl \
		RUN_LOG_NAME_STEM=spares
	USFD_SPARES_DB=$(SPARES_BUILD)/final.odb USFD_SPARES_SPEF=$(SPARES_BUILD)/final.spef \
		$(call eco_orfs,$(SPARES_BUILD)/orfs) run RUN_SCRIPT=$(ROOT)/tests/cases/eco_metal_spares_route.tcl \
		RUN_LOG_NAME_STEM=spares_route
	cp $(ECO_START_SDC) $(SPARES_BUILD)/final.sdc

# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

# The cases run on a database with spares, the release's own from release
# 1.1 on (the one above serves a release without spares). The first asks
# for a spare beyond a reach of 1 um and the second moves a cell, and the
# stage must stop on each for that reason. The cell comparison must also
# reject the release's routed database before its timing ECO, whose cells
# the ECO resized and split, against the start. The last case is a legal
# change, which must pass to the views.
ECO_CASES_START ?= $(ECO_START)
ECO_CASES       := $(ROOT)/build/eco_cases
ECO_CASES_ROUTED ?= $(dir $(ECO_START))route.odb
ECO_CASE_RUN     = $(MAKE) --no-print-directory eco_metal ECO_START=$(ECO_CASES_START)

test_eco_metal: test_eco_metal_far test_eco_metal_moved test_eco_metal_compare test_eco_metal_check test_eco_metal_case

test_eco_metal_far:
	@test -f $(ECO_CASES_START) || { echo "FAIL test_eco_metal: no database $(ECO_CASES_START)"; exit 1; }
	@mkdir -p $(ECO_CASES)
	@if $(ECO_CASE_RUN) ECO=tests/cases/eco_metal_far ECO_SPARE_REACH=1 > $(ECO_CASES)/far.log 2>&1; then \
		echo "FAIL test_eco_metal: eco_metal passed tests/cases/eco_metal_far"; exit 1; \
	fi
	@grep "eco_spare: no free xor spare within 1 um of u_tb1/u_ram" $(ECO_CASES)/far.log
	@echo "PASS test_eco_metal: eco_metal stops on tests/cases/eco_metal_far"

test_eco_metal_moved:
	@mkdir -p $(ECO_CASES)
	@if $(ECO_CASE_RUN) ECO=tests/cases/eco_metal_moved > $(ECO_CASES)/moved.log 2>&1; then \
		echo "FAIL test_eco_metal: eco_metal passed tests/cases/eco_metal_moved"; exit 1; \
	fi
	@grep -E 'eco_metal: moved u_bm/s1_product_i\\?\[28\\?\]\S* from' $(ECO_CASES)/moved.log
	@grep "eco_metal: the change adds, removes, resizes or moves cells" $(ECO_CASES)/moved.log
	@echo "PASS test_eco_metal: eco_metal stops on tests/cases/eco_metal_moved"

# The start cells of the moved case, which has spares, against the release
test_eco_metal_compare: test_eco_metal_moved
	@test -f $(ECO_CASES_ROUTED) || { echo "FAIL test_eco_metal: no database $(ECO_CASES_ROUTED)"; exit 1; }
	@if USFD_DB=$(ECO_CASES_ROUTED) USFD_ECO_CELLS=$(ROOT)/build/eco_eco_metal_moved/start_cells.txt USFD_ECO_NETS=/dev/null \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/usfd/eco_metal_compare.tcl > $(ECO_CASES)/compare.log 2>&1; then \
		echo "FAIL test_eco_metal: the cell comparison passed $(ECO_CASES_ROUTED)"; exit 1; \
	fi
	@grep "^eco_metal: route.odb against the start, cells added [0-9]*, *removed [0-9]*, *resized [1-9]" $(ECO_CASES)/compare.log
	@grep "^FAIL eco_metal: cells differ from the start" $(ECO_CASES)/compare.log
	@echo "PASS test_eco_metal: the cell comparison rejects $(ECO_CASES_ROUTED)"

test_eco_metal_case:
	@mkdir -p $(ECO_CASES)
	$(ECO_CASE_RUN) ECO=tests/cases/eco_metal_case 2>&1 | tee $(ECO_CASES)/case.log
	@grep "^PASS eco_metal: no cell added, removed, resized or moved" $(ECO_CASES)/case.log
	@echo "PASS test_eco_metal: tests/cases/eco_metal_case"

# The check must stop on a tap or a changed net whose function is not the
# one asked for: a select built from the STATUS decodes but expected at
# word 0x009, the drill on a start whose word decode is altered, and a read
# word expected at 0 in STATUS bit 7 (RES_FULL).
ECO_CHECK_RUN = $(MAKE) --no-print-directory eco_metal_check ECO_START=$(ECO_CASES_START)

test_eco_metal_check:
	@test -f $(ECO_CASES_START) || { echo "FAIL test_eco_metal: no database $(ECO_CASES_START)"; exit 1; }
	@mkdir -p $(ECO_CASES)
	@if $(ECO_CHECK_RUN) ECO=tests/cases/eco_metal_wrong_word > $(ECO_CASES)/wrong_word.log 2>&1; then \
		echo "FAIL test_eco_metal: eco_metal_check passed tests/cases/eco_metal_wrong_word"; exit 1; \
	fi
	@grep "eco_check: drill_case_select is not 'u_bridge/reg_addr\[9:0\] == 9'" $(ECO_CASES)/wrong_word.log
	@echo "PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_wrong_word"
	@if $(ECO_CHECK_RUN) ECO=tests/cases/eco_metal_altered_decode > $(ECO_CASES)/altered_decode.log 2>&1; then \
		echo "FAIL test_eco_metal: eco_metal_check passed tests/cases/eco_metal_altered_decode"; exit 1; \
	fi
	@grep "eco_tap: no net in the fan-out of .* carries 'u_bridge/reg_addr\[3:0\] != 8'" $(ECO_CASES)/altered_decode.log
	@echo "PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_altered_decode"
	@if $(ECO_CHECK_RUN) ECO=tests/cases/eco_metal_used_bit > $(ECO_CASES)/used_bit.log 2>&1; then \
		echo "FAIL test_eco_metal: eco_metal_check passed tests/cases/eco_metal_used_bit"; exit 1; \
	fi
	@grep "eco_check: \S* is not '0' with u_bridge/response_q=1, u_bridge/reg_addr\[9:0\]=8 (it gives 0 or 1, not 0)" $(ECO_CASES)/used_bit.log
	@echo "PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_used_bit"

# ---------------------------------------------------------------
# Drill bench
# ---------------------------------------------------------------

# The case is the drill's RTL without RES_PHASE, and the drill run of the
# patched bench must fail on its first STATUS read after a result load.
.PHONY: test_eco_drill_bench

DRILL_CASE := $(BUILD)/eco_drill_case
DRILL_FAIL := BENCH FAIL drill: STATUS: STATUS 030005da read from 45655.709 to 45679.709 ns, RES_PHASE expected 1
DRILL_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

test_eco_drill_bench:
	@rm -rf $(DRILL_CASE)
	@mkdir -p $(DRILL_CASE)
	@cp -r rtl tb $(DRILL_CASE)/
	@patch -s -p1 -d $(DRILL_CASE) < tests/cases/eco_drill_no_phase.patch
	@patch -s -p1 -d $(DRILL_CASE) < eco/drill/bench.patch
	@verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--Mdir $(DRILL_CASE)/obj --top-module usfd_tb -o bench \
		sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
		$(addprefix $(DRILL_CASE)/,$(DRILL_RTL)) $(DRILL_CASE)/tb/usfd_tb.sv > $(DRILL_CASE)/build.log 2>&1 \
		|| { tail -n 20 $(DRILL_CASE)/build.log; echo "FAIL test_eco_drill_bench: bench build error"; exit 1; }
	@timeout 120 $(DRILL_CASE)/obj/bench +test=drill +seed=12 +period_ns=1.25 > $(DRILL_CASE)/run.log 2>&1; \
	if tail -n 1 $(DRILL_CASE)/run.log | grep -q "^BENCH PASS"; then \
		echo "FAIL test_eco_drill_bench: the drill run passed without RES_PHASE"; exit 1; \
	fi
	@grep -m 1 -F "$(DRILL_FAIL)" $(DRILL_CASE)/run.log \
		|| { echo "FAIL test_eco_drill_bench: no '$(DRILL_FAIL)' line"; exit 1; }
	@echo "PASS test_eco_drill_bench: the drill run rejects tests/cases/eco_drill_no_phase.patch"
