# ---------------------------------------------------------------
# row.mk : deck on the seams of four abutted copies
# ---------------------------------------------------------------

.PHONY: check_row_drc test_check_row_drc

PYTHON_EXE   ?= python3
ROW_DRC      := $(BUILD)/row_drc
ROW_GDS      ?= $(BUILD)/final.gds
ROW_BAND     ?= 5
ROW_JOBS     ?= 2
ROW_TIMEOUT  ?= 1800
ROW_DRC_RUN   = $(PYTHON_EXE) scripts/row_drc.py $(ROW_GDS) --band $(ROW_BAND) --jobs $(ROW_JOBS) \
	--timeout $(ROW_TIMEOUT)

# The deck runs with one thread, ROW_JOBS runs at a time.
check_row_drc:
	@mkdir -p $(ROW_DRC)
	$(ROW_DRC_RUN) --out $(ROW_DRC) 2>&1 | tee $(ROW_DRC).log

# The first case draws an M4 bar under the minimum width across the second
# seam, whose marker must cross it. The second places the second copy
# 0.05 um too far west, which the die areas must reject. The third removes
# the drawn metal on the port shapes, which leaves every sample bit open
# at every seam.
test_check_row_drc:
	@mkdir -p $(ROW_DRC)_bridge $(ROW_DRC)_overlap $(ROW_DRC)_open
	@if $(ROW_DRC_RUN) --out $(ROW_DRC)_bridge --case tests/cases/row_metal_bridge.py \
		> $(ROW_DRC)_bridge.log 2>&1; then \
		echo "FAIL test_check_row_drc: check_row_drc passed tests/cases/row_metal_bridge.py"; exit 1; \
	fi
	@grep "^FAIL seam 2 M4\.W\.1: marker across the seam" $(ROW_DRC)_bridge.log
	@grep "^check_row_drc: .*: FAIL$$" $(ROW_DRC)_bridge.log
	@if $(ROW_DRC_RUN) --out $(ROW_DRC)_overlap --case tests/cases/row_overlap.py \
		> $(ROW_DRC)_overlap.log 2>&1; then \
		echo "FAIL test_check_row_drc: check_row_drc passed tests/cases/row_overlap.py"; exit 1; \
	fi
	@grep "^FAIL seam 1: overlap of 0.05 um" $(ROW_DRC)_overlap.log
	@grep "^check_row_drc: .*: FAIL$$" $(ROW_DRC)_overlap.log
	@if $(ROW_DRC_RUN) --out $(ROW_DRC)_open --case tests/cases/row_open_seam.py \
		> $(ROW_DRC)_open.log 2>&1; then \
		echo "FAIL test_check_row_drc: check_row_drc passed tests/cases/row_open_seam.py"; exit 1; \
	fi
	@for seam in 1 2 3; do \
		grep "^FAIL seam $$seam: 0 of 36 sample bits joined in drawn metal" $(ROW_DRC)_open.log || exit 1; \
		open=$$(grep -c "^FAIL seam $$seam: smp_out\[[0-9]*\] to smp_in\[[0-9]*\] open in drawn 40/0" \
			$(ROW_DRC)_open.log); \
		echo "seam $$seam: $$open sample bits open"; \
		if [ "$$open" != 36 ]; then echo "FAIL test_check_row_drc: $$open open bits at seam $$seam, not 36"; exit 1; fi; \
	done
	@grep "^check_row_drc: .*: FAIL$$" $(ROW_DRC)_open.log
	@echo "PASS test_check_row_drc: check_row_drc rejects tests/cases/row_metal_bridge.py, row_overlap.py and row_open_seam.py"
