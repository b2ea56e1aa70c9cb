# ---------------------------------------------------------------
# views.mk : hand-off views and the checks on them
# ---------------------------------------------------------------

.PHONY: views clean_views check_liberty test_check_liberty check_pins test_check_pins pin_table

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------

# The views are taken from the final database. Any other stage may be
# named for a trial, with estimated parasitics before detailed routing
# (USFD_PARASITICS = placement or global_routing).
USFD_DB         ?= $(BUILD)/final.odb
USFD_GDS        ?= $(BUILD)/final.gds
USFD_PARASITICS ?= extract
VIEWS           := $(BUILD)/views

# A SPEF given for a corner replaces the extraction.
USFD_SPEF_ss ?= $(wildcard $(BUILD)/final_slow.spef)
USFD_SPEF_tt ?= $(wildcard $(BUILD)/final_typ.spef)
USFD_SPEF_ff ?= $(wildcard $(BUILD)/final_fast.spef)
view_spef = $(or $(USFD_SPEF_$(1)),$(VIEWS)/work/usfd.spef)

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------

# Cell lists of the platform. The SRAM views are typical only and serve
# every corner.
LIBS_ss := WC
LIBS_tt := TC
LIBS_ff := BC
view_libs = $$($(ORFS) print-$(LIBS_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

# Input slew of the models and of their check (ps). It is the output
# slew of BUFx4_ASAP7_75t_R, the specification's driver, into 2.88 fF.
SLEW_ss := 21
SLEW_tt := 14
SLEW_ff := 10

# Slew axes of the setup, hold, clock-to-output and insertion delay tables
# (ps). The data axis is that of the cell libraries up to the sign-off
# limit, the clock axis covers a chip tree held to 60 ps at TT.
DATA_SLEWS  := 5 10 20 40 80 160 320
CLOCK_SLEWS := 5 10 20 40 60 90

.SECONDEXPANSION:

VIEW_THREADS ?= 1
OPENROAD_VIEW = openroad -exit -no_splash -threads $(VIEW_THREADS)

VIEWS_INPUTS = $(USFD_DB) $(foreach corner,ss tt ff,$(USFD_SPEF_$(corner))) \
	$(addprefix flow/usfd/,view_corner.tcl timing_model.tcl abstract.tcl extract.tcl) \
	$(wildcard constraints/*)

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

VIEW_FILES := $(addprefix $(VIEWS)/,usfd.gds usfd.lef usfd.v usfd.sdc \
	usfd_ss.lib usfd_tt.lib usfd_ff.lib usfd_ss_min.lib usfd_tt_min.lib usfd_ff_min.lib \
	usfd_ss.spef usfd_tt.spef usfd_ff.spef)

views: $(VIEW_FILES)

$(VIEWS)/usfd.gds: $(USFD_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/work/usfd.spef: $(BUILD)/views.sha
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	USFD_DB=$(USFD_DB) USFD_PARASITICS=$(USFD_PARASITICS) USFD_SPEF_OUT=$@.new \
	USFD_LIBS="$(call view_libs,ss)" RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_VIEW) flow/usfd/extract.tcl 2>&1 | tee $(VIEWS)/logs/extract.log
	mv $@.new $@

$(VIEWS)/usfd.lef $(VIEWS)/usfd.v $(VIEWS)/usfd.sdc &: $(BUILD)/views.sha $(call view_spef,ss)
	@mkdir -p $(VIEWS)/logs
	USFD_DB=$(USFD_DB) USFD_SPEF=$(call view_spef,ss) USFD_LIBS="$(call view_libs,ss)" \
	USFD_VIEWS=$(VIEWS) \
		$(OPENROAD_VIEW) flow/usfd/abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

# One session a corner writes the late and the early (_min) model, since a
# model written with several corners loaded takes the slow corner's
# clock-to-output. write_timing_model runs without output load, and the
# clock-to-output tables are then timed at each load of their axis.
define timing_model
$(VIEWS)/usfd_$(1).lib $(VIEWS)/usfd_$(1)_min.lib &: $(BUILD)/views.sha $(call view_spef,$(1))
	@mkdir -p $(VIEWS)/logs
	USFD_DB=$(USFD_DB) USFD_SPEF=$(call view_spef,$(1)) USFD_LIBS="$$(call view_libs,$(1))" \
	USFD_CORNER=$(1) USFD_INPUT_SLEW=$(SLEW_$(1)) USFD_OUTPUT_LOAD=0 \
	USFD_DATA_SLEWS="$(DATA_SLEWS)" USFD_CLOCK_SLEWS="$(CLOCK_SLEWS)" \
	USFD_LIBERTY=$(VIEWS)/usfd_$(1).lib.new USFD_LIBERTY_MIN=$(VIEWS)/usfd_$(1)_min.lib \
		$(OPENROAD_VIEW) flow/usfd/timing_model.tcl 2>&1 | tee $(VIEWS)/logs/timing_model_$(1).log
	mv $(VIEWS)/usfd_$(1).lib.new $(VIEWS)/usfd_$(1).lib
endef
$(foreach corner,ss tt ff,$(eval $(call timing_model,$(corner))))

$(VIEWS)/usfd_%.spef: $$(call view_spef,$$*)
	cp $< $@

# ---------------------------------------------------------------
# Liberty models against the extracted macro
# ---------------------------------------------------------------

# The macro is timed once a corner, at every pair of the lowest, nominal
# and highest clock-pin slew and data input slew that the chip may present.
# Its late arcs are compared with the model of that corner and its early
# arcs with the early model, at the same slews and at the specification's
# output load of 10 fF. Setup and hold are timed with the derates of the
# constraints, since the models hold them in their check arcs.
OUTPUT_LOAD := 10
CLOCK_SLEW_HIGH_ss := 85
CLOCK_SLEW_HIGH_tt := 60
CLOCK_SLEW_HIGH_ff := 50
check_slews = USFD_CLOCK_SLEWS="5 $(SLEW_$(1)) $(CLOCK_SLEW_HIGH_$(1))" USFD_DATA_SLEWS="5 $(SLEW_$(1)) 320"

define macro_arcs
$(VIEWS)/check/macro_$(1).arcs: $(BUILD)/views.sha $(call view_spef,$(1)) scripts/check_liberty.tcl mk/views.mk
	@mkdir -p $(VIEWS)/check
	USFD_CHECK_STEP=macro USFD_ARCS=$$@ USFD_DB=$(USFD_DB) USFD_SPEF=$(call view_spef,$(1)) \
	USFD_LIBS="$$(call view_libs,$(1))" USFD_INPUT_SLEW=$(SLEW_$(1)) USFD_OUTPUT_LOAD=$(OUTPUT_LOAD) \
	$(call check_slews,$(1)) \
		$(OPENROAD_VIEW) scripts/check_liberty.tcl > $(VIEWS)/check/macro_$(1).log 2>&1 \
		|| { tail -20 $(VIEWS)/check/macro_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call macro_arcs,$(corner))))

CHECK_MODEL = USFD_CHECK_STEP=model sta -no_init -no_splash -exit scripts/check_liberty.tcl

# $(call check_model,corner,late model,early model)
check_model = USFD_LIBERTY=$(2) USFD_LIBERTY_MIN=$(3) USFD_ARCS=$(VIEWS)/check/macro_$(1).arcs \
	$(call check_slews,$(1)) $(CHECK_MODEL)

check_liberty: $(foreach corner,ss tt ff,$(VIEWS)/usfd_$(corner).lib $(VIEWS)/usfd_$(corner)_min.lib \
		$(VIEWS)/check/macro_$(corner).arcs)
	@failed=0; \
	$(foreach corner,ss tt ff,$(call check_model,$(corner),$(VIEWS)/usfd_$(corner).lib,$(VIEWS)/usfd_$(corner)_min.lib) \
		2>&1 | tee $(VIEWS)/check/check_liberty_$(corner).log || failed=1;) \
	exit $$failed

# The first case moves one setup table of the slow late model by 20 ps,
# the second one early clock-to-output table of the slow early model, and
# the third sets every entry of one setup table to its value at the
# nominal slews. The check must fail on each, and on that arc.
test_check_liberty: $(VIEWS)/usfd_ss.lib $(VIEWS)/usfd_ss_min.lib $(VIEWS)/check/macro_ss.arcs
	awk -f tests/cases/liberty_shifted_arc.awk $(VIEWS)/usfd_ss.lib > $(VIEWS)/check/usfd_ss_shifted.lib
	@if $(call check_model,ss,$(VIEWS)/check/usfd_ss_shifted.lib,$(VIEWS)/usfd_ss_min.lib) \
		> $(VIEWS)/check/check_liberty_case.log 2>&1; then \
		echo "FAIL check_liberty passed the shifted arc"; exit 1; \
	fi
	@grep "^  over: setup smp_in\[17\] clk rise max, clock $(SLEW_ss) ps, data $(SLEW_ss) ps" $(VIEWS)/check/check_liberty_case.log
	@grep "^check_liberty .*: FAIL$$" $(VIEWS)/check/check_liberty_case.log
	awk -f tests/cases/liberty_shifted_early_arc.awk $(VIEWS)/usfd_ss_min.lib > $(VIEWS)/check/usfd_ss_min_shifted.lib
	@if $(call check_model,ss,$(VIEWS)/usfd_ss.lib,$(VIEWS)/check/usfd_ss_min_shifted.lib) \
		> $(VIEWS)/check/check_liberty_early_case.log 2>&1; then \
		echo "FAIL check_liberty passed the shifted early arc"; exit 1; \
	fi
	@grep "^  over: clock_to_output res_data\[0\] clk rise min, clock $(SLEW_ss) ps" $(VIEWS)/check/check_liberty_early_case.log
	@grep "^check_liberty .*: FAIL$$" $(VIEWS)/check/check_liberty_early_case.log
	awk -v clock=$(SLEW_ss) -v data=$(SLEW_ss) -f tests/cases/liberty_flat_setup.awk $(VIEWS)/usfd_ss.lib \
		> $(VIEWS)/check/usfd_ss_flat.lib
	@if $(call check_model,ss,$(VIEWS)/check/usfd_ss_flat.lib,$(VIEWS)/usfd_ss_min.lib) \
		> $(VIEWS)/check/check_liberty_flat_case.log 2>&1; then \
		echo "FAIL check_liberty passed the flat setup table"; exit 1; \
	fi
	@grep "^  over: setup smp_in\[17\] clk rise max, clock $(SLEW_ss) ps, data 320 ps" $(VIEWS)/check/check_liberty_flat_case.log
	@grep "^check_liberty .*: FAIL$$" $(VIEWS)/check/check_liberty_flat_case.log
	@echo "PASS check_liberty rejects the shifted late and early arcs and the flat setup table"

# ---------------------------------------------------------------
# Sample pins on the abstract
# ---------------------------------------------------------------

PYTHON_EXE ?= python3
USFD_LEF   ?= $(VIEWS)/usfd.lef

check_pins: $(USFD_LEF)
	@mkdir -p $(VIEWS)/check
	$(PYTHON_EXE) scripts/check_pins.py $(USFD_LEF) 2>&1 | tee $(VIEWS)/check/check_pins.log

# The cases move smp_out[17] onto the offset of bit 18, add a statement
# that the check does not read, add an M8 obstruction and remove the VSS
# pin. The check must fail on each, for that reason.
test_check_pins: $(USFD_LEF)
	@mkdir -p $(VIEWS)/check
	awk -f tests/cases/lef_moved_pin.awk $(USFD_LEF) > $(VIEWS)/check/usfd_moved_pin.lef
	@if $(PYTHON_EXE) scripts/check_pins.py $(VIEWS)/check/usfd_moved_pin.lef \
		> $(VIEWS)/check/check_pins_moved.log 2>&1; then \
		echo "FAIL check_pins passed the moved pin"; exit 1; \
	fi
	@grep "^FAIL smp_in\[17\] at .*, smp_out\[17\] at " $(VIEWS)/check/check_pins_moved.log
	@grep "^FAIL abutment: smp_out\[17\] of the west copy touches smp_in\[18\]" $(VIEWS)/check/check_pins_moved.log
	awk -f tests/cases/lef_unknown_statement.awk $(USFD_LEF) > $(VIEWS)/check/usfd_unknown_statement.lef
	@if $(PYTHON_EXE) scripts/check_pins.py $(VIEWS)/check/usfd_unknown_statement.lef \
		> $(VIEWS)/check/check_pins_unknown.log 2>&1; then \
		echo "FAIL check_pins passed the unknown statement"; exit 1; \
	fi
	@grep "^FAIL .*PROPERTY in PIN smp_in\[0\] is not read" $(VIEWS)/check/check_pins_unknown.log
	awk -f tests/cases/lef_m8_obstruction.awk $(USFD_LEF) > $(VIEWS)/check/usfd_m8_obstruction.lef
	@if $(PYTHON_EXE) scripts/check_pins.py $(VIEWS)/check/usfd_m8_obstruction.lef \
		> $(VIEWS)/check/check_pins_m8.log 2>&1; then \
		echo "FAIL check_pins passed the M8 obstruction"; exit 1; \
	fi
	@grep "^FAIL obstruction on M8: " $(VIEWS)/check/check_pins_m8.log
	awk -f tests/cases/lef_missing_vss.awk $(USFD_LEF) > $(VIEWS)/check/usfd_missing_vss.lef
	@if $(PYTHON_EXE) scripts/check_pins.py $(VIEWS)/check/usfd_missing_vss.lef \
		> $(VIEWS)/check/check_pins_vss.log 2>&1; then \
		echo "FAIL check_pins passed the missing VSS pin"; exit 1; \
	fi
	@grep "^FAIL VSS: no such pin" $(VIEWS)/check/check_pins_vss.log
	@echo "PASS check_pins rejects the moved pin, the unknown statement, the M8 obstruction and the missing VSS pin"

# Abstract and pin tables of the integration notes. RUN names the run
# that wrote the LEF, since the tables carry its figures.
pin_table: $(USFD_LEF)
	@test -n "$(RUN)" || { echo "pin_table: RUN must name the run of the LEF"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py $(USFD_LEF) --run $(RUN) --doc doc/integration.rst

clean_views:
	rm -rf $(VIEWS) $(BUILD)/views.sha
