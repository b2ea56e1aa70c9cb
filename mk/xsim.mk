# ---------------------------------------------------------------
# xsim.mk : four-state Icarus simulation after reset
# ---------------------------------------------------------------

.PHONY: xsim test_xsim

XSIM_CASE := $(BUILD)/xsim_case

xsim:
	bash scripts/xsim.sh . $(BUILD)/xsim

# The case removes the fabric reset of the slave's wait flag from a copy of
# the RTL, which leaves hreadyout unknown. The simulation must fail on it.
test_xsim:
	@rm -rf $(XSIM_CASE)
	@mkdir -p $(XSIM_CASE)
	@cp -r rtl $(XSIM_CASE)/
	@patch -s -p1 -d $(XSIM_CASE) < tests/cases/xsim_no_wait_reset.patch
	@if bash scripts/xsim.sh $(XSIM_CASE) $(XSIM_CASE)/out > $(XSIM_CASE)/xsim.log 2>&1; then \
		echo "FAIL xsim passed the RTL without the wait flag reset"; exit 1; \
	fi
	@grep "^XSIM FAIL hreadyout" $(XSIM_CASE)/xsim.log | head -n 1
	@echo "PASS xsim rejects the RTL without the wait flag reset"
