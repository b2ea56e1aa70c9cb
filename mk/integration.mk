# ---------------------------------------------------------------
# integration.mk : placement figures of the integration notes
# ---------------------------------------------------------------

.PHONY: integration_figures test_integration_figures spare_table

PYTHON_EXE          ?= python3
INTEGRATION_SIGNOFF ?= $(dir $(BUILD))signoff/usfd
INTEGRATION_FIGURES  = $(PYTHON_EXE) scripts/integration_figures.py

# RUN names the run of BUILD, since every table carries its figures.
integration_figures:
	@test -n "$(RUN)" || { echo "integration_figures: RUN must name the run of $(BUILD)"; exit 1; }
	$(INTEGRATION_FIGURES) $(BUILD) --run $(RUN) --signoff $(INTEGRATION_SIGNOFF) --doc doc/integration.rst

# Spare cluster table of section 8.1 from the final database
spare_table:
	@test -n "$(RUN)" || { echo "spare_table: RUN must name the run of $(BUILD)"; exit 1; }
	USFD_DB=$(BUILD)/final.odb USFD_RUN=$(RUN) USFD_DOC=doc/integration.rst \
		openroad -exit -no_init -no_splash -threads 1 scripts/spare_table.tcl

# The case build links every input of BUILD and cuts one line of the clock
# check's log. The script must stop on that line, and on a missing model.
INTEGRATION_CASE := $(BUILD)/integration_case

test_integration_figures:
	@rm -rf $(INTEGRATION_CASE) && mkdir -p $(INTEGRATION_CASE)/checks
	ln -s $(BUILD)/views $(BUILD)/final.odb $(INTEGRATION_CASE)/
	ln -s $(BUILD)/checks/power.log $(INTEGRATION_CASE)/checks/
	awk -f tests/cases/integration_cut_clock.awk $(BUILD)/checks/clock.log > $(INTEGRATION_CASE)/checks/clock.log
	@if $(INTEGRATION_FIGURES) $(INTEGRATION_CASE) --run case --signoff $(INTEGRATION_SIGNOFF) --print \
		> $(INTEGRATION_CASE)/cut.log 2>&1; then \
		echo "FAIL integration_figures passed the cut clock log"; exit 1; \
	fi
	@grep "^integration_figures: FAIL .*clock.log line [0-9]*: unparsed line 'hclk registers" $(INTEGRATION_CASE)/cut.log
	@rm $(INTEGRATION_CASE)/views && mkdir $(INTEGRATION_CASE)/views
	@for view in $(BUILD)/views/*; do ln -s $$view $(INTEGRATION_CASE)/views/; done
	rm $(INTEGRATION_CASE)/views/usfd_tt_min.lib
	@cp $(BUILD)/checks/clock.log $(INTEGRATION_CASE)/checks/clock.log
	@if $(INTEGRATION_FIGURES) $(INTEGRATION_CASE) --run case --signoff $(INTEGRATION_SIGNOFF) --print \
		> $(INTEGRATION_CASE)/missing.log 2>&1; then \
		echo "FAIL integration_figures passed the missing early model"; exit 1; \
	fi
	@grep "^integration_figures: FAIL cannot read .*usfd_tt_min.lib" $(INTEGRATION_CASE)/missing.log
	@echo "PASS integration_figures rejects the cut clock log and the missing early model"
