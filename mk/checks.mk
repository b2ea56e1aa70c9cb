# ---------------------------------------------------------------
# checks.mk : checks of the targets that sign-off does not measure
# ---------------------------------------------------------------

.PHONY: checks test_checks check_slvt check_util check_clock check_power \
	test_check_slvt test_check_util test_check_clock test_check_power power_sim

# The final database goes with its extracted parasitics.
CHECK_DB   ?= $(BUILD)/final.odb
CHECK_SPEF ?= $(if $(filter $(BUILD)/final.odb,$(CHECK_DB)),$(BUILD)/final.spef)
CHECKS     := $(BUILD)/checks
SLVT_DB    ?= $(CHECK_DB)
UTIL_DB    ?= $(BUILD)/floorplan.odb
CLOCK_DB   ?= $(CHECK_DB)
CLOCK_SPEF ?= $(CHECK_SPEF)
POWER_DB   ?= $(CHECK_DB)
POWER_SPEF ?= $(CHECK_SPEF)

OPENROAD_CHECK = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(NUM_CORES)

checks: check_slvt check_util check_clock check_power

test_checks: test_check_slvt test_check_util test_check_clock test_check_power

# A case must make its check fail with the named FAIL line.
# $(call reject,check,case file,log,FAIL pattern,database,extra environment)
define reject
	@mkdir -p $(CHECKS)
	@if $(6) USFD_CASE=$(2) USFD_DB=$(5) $(OPENROAD_CHECK) scripts/$(1).tcl > $(3) 2>&1; then \
		echo "FAIL test_$(1): $(1) passed $(2)"; exit 1; \
	fi
	@grep -E "$(4)" $(3) || { echo "FAIL test_$(1): no '$(4)' line in $(3)"; exit 1; }
	@echo "PASS test_$(1): $(1) rejects $(2)"
endef

# ---------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------

check_slvt:
	@mkdir -p $(CHECKS)
	USFD_DB=$(SLVT_DB) $(OPENROAD_CHECK) scripts/check_slvt.tcl 2>&1 | tee $(CHECKS)/slvt.log

test_check_slvt:
	$(call reject,check_slvt,tests/cases/slvt_one_over.tcl,$(CHECKS)/slvt_case.log,^FAIL slvt: SLVT,$(SLVT_DB))

# ---------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------

check_util:
	@mkdir -p $(CHECKS)
	USFD_DB=$(UTIL_DB) $(OPENROAD_CHECK) scripts/check_util.tcl 2>&1 | tee $(CHECKS)/util.log

test_check_util:
	$(call reject,check_util,tests/cases/util_wide_core.tcl,$(CHECKS)/util_case.log,^FAIL util: utilization,$(UTIL_DB))

# ---------------------------------------------------------------
# Clock insertion delay and skew
# ---------------------------------------------------------------

check_clock:
	@mkdir -p $(CHECKS)
	USFD_DB=$(CLOCK_DB) USFD_SPEF=$(CLOCK_SPEF) $(OPENROAD_CHECK) scripts/check_clock.tcl 2>&1 | tee $(CHECKS)/clock.log

test_check_clock:
	$(call reject,check_clock,tests/cases/clock_weak_root.tcl,$(CHECKS)/clock_case.log,^FAIL clock: clk insertion,$(CLOCK_DB),USFD_SPEF=$(CLOCK_SPEF))

# ---------------------------------------------------------------
# Idle power against full load
# ---------------------------------------------------------------

# The netlist of POWER_DB runs the workload bench in Verilator once to
# find its windows, then once for each window with a VCD dump. Cell
# models come from the SS Liberty functions, apart from the clock gate,
# whose Liberty view is a state table, and the SRAMs.
POWER     := $(BUILD)/power
POWER_VT  := L R SL
POWER_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(POWER_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
POWER_MODELS = $(POWER)/cells.v $(foreach vt,L SL,$(POWER)/ICGx1_ASAP7_75t_$(vt).sv) \
	sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
POWER_BENCH = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PYTHON_EXE ?= python3
POWER_SOURCES = sim/usfd_activity.vlt sim/usfd_activity.sv

# The bench builds into a folder of its own for each case, so that a
# case netlist never replaces the design's.
POWER_CASE ?=
POWER_RUN  ?= $(POWER)/design

$(POWER)/cells.v:
	@mkdir -p $(POWER)/liberty
	for lib in $(POWER_LIBERTY); do \
		case $$lib in *.gz) zcat $$lib > $(POWER)/liberty/$$(basename $$lib .gz) ;; \
		*) cp $$lib $(POWER)/liberty/ ;; esac; \
	done
	yosys -q -p "$(foreach lib,$(notdir $(POWER_LIBERTY:.gz=)),read_liberty -ignore_miss_func $(POWER)/liberty/$(lib);) write_verilog -noattr $@"

$(POWER)/ICGx1_ASAP7_75t_%.sv: sim/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(POWER)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/' $< > $@

# Verilator 5.046 stops on the flat netlist with an internal error in its
# localize step, and crashes with that step alone switched off. Without
# localize, gate and DFG optimization it builds.
POWER_VERILATOR_FLAGS ?= -fno-localize -fno-gate -fno-dfg

power_sim: $(POWER_MODELS)
	@mkdir -p $(POWER_RUN)
	USFD_DB=$(POWER_DB) USFD_NETLIST=$(POWER_RUN)/usfd.v.new USFD_CASE=$(POWER_CASE) \
		$(OPENROAD_CHECK) scripts/power_netlist.tcl 2>&1 | tee $(POWER_RUN)/netlist.log

	# The bench is built again only when the netlist or a source changes.
	if cmp -s $(POWER_RUN)/usfd.v.new $(POWER_RUN)/usfd.v && [ -x $(POWER_RUN)/obj/sim ] \
		&& [ -z "$$(find $(POWER_BENCH) $(POWER_SOURCES) $(POWER_MODELS) -newer $(POWER_RUN)/obj/sim)" ]; then \
		rm $(POWER_RUN)/usfd.v.new; echo "netlist unchanged, $(POWER_RUN)/obj/sim kept"; \
	else \
		mv $(POWER_RUN)/usfd.v.new $(POWER_RUN)/usfd.v; rm -rf $(POWER_RUN)/obj; \
		verilator --binary --timing --trace -j $(NUM_CORES) $(POWER_VERILATOR_FLAGS) \
			-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --Mdir $(POWER_RUN)/obj -o sim \
			-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
			$(POWER_SOURCES) $(POWER_BENCH) $(POWER_RUN)/usfd.v $(addprefix -v ,$(POWER_MODELS)) \
			> $(POWER_RUN)/build.log 2>&1 || { tail -20 $(POWER_RUN)/build.log; echo "FAIL power: netlist bench does not build"; exit 1; }; \
	fi

	# Full run for the windows, then one run for each window
	$(POWER_RUN)/obj/sim +test=workload +period_ns=1.25 > $(POWER_RUN)/workload.log 2>&1 || true
	tail -n 12 $(POWER_RUN)/workload.log
	@for figure in load_start_ns load_end_ns idle_start_ns idle_end_ns; do \
		grep -q "^FIGURE $$figure [0-9]" $(POWER_RUN)/workload.log || { echo "FAIL power: no FIGURE $$figure in $(POWER_RUN)/workload.log"; exit 1; }; \
	done
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER_RUN)/workload.log; }; \
	for window in load idle; do \
		$(POWER_RUN)/obj/sim +test=workload +period_ns=1.25 +activity_file=$(POWER_RUN)/$$window.vcd \
			+activity_from_ns=$$(figure $${window}_start_ns) +activity_to_ns=$$(figure $${window}_end_ns) \
			> $(POWER_RUN)/$$window.log 2>&1; \
		grep -q "^ACTIVITY to" $(POWER_RUN)/$$window.log || { echo "FAIL power: $$window window not dumped"; exit 1; }; \
	done

check_power: power_sim
	@mkdir -p $(CHECKS)
	USFD_DB=$(POWER_DB) USFD_SPEF=$(POWER_SPEF) USFD_RUN=$(POWER_RUN) \
		$(OPENROAD_CHECK) scripts/check_power.tcl 2>&1 | tee $(CHECKS)/power.log

test_check_power:
	$(MAKE) --no-print-directory power_sim POWER_CASE=tests/cases/power_gates_open.tcl POWER_RUN=$(POWER)/case
	$(call reject,check_power,tests/cases/power_gates_open.tcl,$(CHECKS)/power_case.log,^FAIL power: idle,$(POWER_DB),USFD_RUN=$(POWER)/case USFD_SPEF=$(POWER_SPEF))

	# Each dump case takes the case run's load window and a changed idle window.
	@for dump in real cut; do \
		mkdir -p $(POWER)/dump_$$dump; \
		cp $(POWER)/case/workload.log $(POWER)/dump_$$dump/; \
		ln -sfn $(POWER)/case/load.vcd $(POWER)/dump_$$dump/load.vcd; \
		awk -f tests/cases/power_dump_$$dump.awk $(POWER)/case/idle.vcd > $(POWER)/dump_$$dump/idle.vcd || exit 1; \
	done
	$(call reject,check_power,tests/cases/power_dump_real.awk,$(CHECKS)/power_dump_real.log,^FAIL power: .*idle.vcd declares job_cmd_ns.* as real,$(POWER_DB),USFD_RUN=$(POWER)/dump_real)
	$(call reject,check_power,tests/cases/power_dump_cut.awk,$(CHECKS)/power_dump_cut.log,^FAIL power: .*idle.vcd spans,$(POWER_DB),USFD_RUN=$(POWER)/dump_cut)
