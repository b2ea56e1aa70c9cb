# ---------------------------------------------------------------
# array.mk : flat timing of four abutted copies
# ---------------------------------------------------------------

.PHONY: check_array test_check_array

ARRAY       := $(BUILD)/array
ARRAY_VIEWS := $(BUILD)/views
STA_ARRAY    = sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_array.tcl

# Netlists and models are timed at every corner, setup and hold at each,
# the netlists with the SPEF of the corner's model.
ARRAY_NETLIST_CORNERS := ss tt ff
ARRAY_MODEL_CORNERS   := ss tt ff

# A failing session leaves no figures, and the summary then fails on them.
# $(call array_run,folder,case)
define array_run
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; \
	step() { \
		log=$$1; shift; \
		if ! env USFD_CASE=$(2) "$$@" $(STA_ARRAY) > $(1)/$$log.log 2>&1; then \
			grep "^FAIL" $(1)/$$log.log || echo "FAIL $$log: sta stopped ($(1)/$$log.log)"; \
			status=1; \
		fi; \
	}; \
	step top USFD_ARRAY_STEP=top USFD_NETLIST=$(BUILD)/final.v USFD_TOP=$(1)/usfd_array.v; \
	$(foreach corner,$(ARRAY_NETLIST_CORNERS), \
	step netlist_$(corner) USFD_ARRAY_STEP=netlist USFD_CORNER=$(corner) USFD_INPUT_SLEW=$(SLEW_$(corner)) \
		USFD_NETLIST=$(BUILD)/final.v USFD_SPEF=$(ARRAY_VIEWS)/usfd_$(corner).spef USFD_SDC=$(ARRAY_VIEWS)/usfd.sdc \
		USFD_LIBS="$(call view_libs,$(corner))" USFD_TOP=$(1)/usfd_array.v USFD_FIGURES=$(1)/netlist_$(corner).figures;) \
	$(foreach corner,$(ARRAY_MODEL_CORNERS), \
	step model_$(corner) USFD_ARRAY_STEP=model USFD_CORNER=$(corner) USFD_INPUT_SLEW=$(SLEW_$(corner)) \
		USFD_LIBERTY=$(ARRAY_VIEWS)/usfd_$(corner).lib USFD_LIBERTY_MIN=$(ARRAY_VIEWS)/usfd_$(corner)_min.lib \
		USFD_TOP=$(1)/usfd_array.v USFD_FIGURES=$(1)/model_$(corner).figures;) \
	USFD_ARRAY_STEP=summary USFD_ARRAY_DIR=$(1) USFD_NETLIST_CORNERS="$(ARRAY_NETLIST_CORNERS)" \
		USFD_MODEL_CORNERS="$(ARRAY_MODEL_CORNERS)" $(STA_ARRAY) 2>&1 | tee $(1)/summary.log || status=1; \
	grep -q "^check_array: .*: PASS$$" $(1)/summary.log || status=1; \
	exit $$status
endef

check_array:
	$(call array_run,$(ARRAY),)

# The case adds a full clock period to bit 17 of the net from the second
# copy to the third. The check must fail on the setup of that path.
test_check_array:
	@if $(MAKE) --no-print-directory array_case > $(ARRAY)_case.log 2>&1; then \
		echo "FAIL test_check_array: check_array passed tests/cases/array_slow_sample.tcl"; exit 1; \
	fi
	@grep "^FAIL netlist ss setup u_copy2 -> u_copy3: .*(bit 17)" $(ARRAY)_case/summary.log
	@grep "^check_array: .*: FAIL$$" $(ARRAY)_case/summary.log
	@echo "PASS test_check_array: check_array rejects tests/cases/array_slow_sample.tcl"

.PHONY: array_case
array_case:
	$(call array_run,$(ARRAY)_case,$(ROOT)/tests/cases/array_slow_sample.tcl)

# The case lowers every smp_in setup arc of the SS model by 15 ps, as a
# model without the derates in its check arcs would read. Only SS is timed.
# The check must fail on the model-to-netlist difference there.
ARRAY_UNDERATED := $(ARRAY)_underated

.PHONY: test_check_array_underated array_underated
test_check_array_underated:
	@rm -rf $(ARRAY_UNDERATED)_views && mkdir -p $(ARRAY_UNDERATED)_views
	@for view in $(BUILD)/views/*; do ln -s $$view $(ARRAY_UNDERATED)_views/; done
	rm $(ARRAY_UNDERATED)_views/usfd_ss.lib
	awk -v shift=15 -f tests/cases/liberty_underated_setup.awk $(BUILD)/views/usfd_ss.lib \
		> $(ARRAY_UNDERATED)_views/usfd_ss.lib
	@if $(MAKE) --no-print-directory array_underated ARRAY_VIEWS=$(ARRAY_UNDERATED)_views \
		ARRAY_NETLIST_CORNERS=ss ARRAY_MODEL_CORNERS=ss > $(ARRAY_UNDERATED).log 2>&1; then \
		echo "FAIL test_check_array_underated: check_array passed tests/cases/liberty_underated_setup.awk"; exit 1; \
	fi
	@grep "^FAIL model-netlist ss setup u_copy1 -> u_copy2: " $(ARRAY_UNDERATED)/summary.log
	@grep "^check_array: .*: FAIL$$" $(ARRAY_UNDERATED)/summary.log
	@echo "PASS test_check_array_underated: check_array rejects tests/cases/liberty_underated_setup.awk"

array_underated:
	$(call array_run,$(ARRAY_UNDERATED),)
