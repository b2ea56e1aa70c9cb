# ---------------------------------------------------------------
# recover.mk : tests of the threshold recovery stage
# ---------------------------------------------------------------

.PHONY: test_recover test_recover_eco

RECOVER_CASES       := $(BUILD)/recover_cases
RECOVER_ECO         := $(BUILD)/recover_eco
RECOVER_ECO_RESULTS := $(RECOVER_ECO)/orfs/results/asap7/usfd/base

# ---------------------------------------------------------------
# Refusals
# ---------------------------------------------------------------

# Each case replays the stage's swaps on the ECO database, changes it and
# must make the recovery's final check fail with the named line.
# $(call recover_case,case,FAIL pattern)
define recover_case
	@mkdir -p $(RECOVER_CASES)
	cp $(BUILD)/eco.odb $(RESULTS)/5_2_eco.odb
	@if USFD_CASE=$(ROOT)/tests/cases/$(1).tcl USFD_RECOVER_REPLAY=$(RESULTS)/5_2_recover_swaps.tcl \
		USFD_RECOVER_SWAPS=$(RECOVER_CASES)/$(1)_swaps.tcl USFD_ECO_LOG=$(ECO_LOG) \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/usfd/vt_recover.tcl RUN_LOG_NAME_STEM=5_2_recover_$(1) \
		> $(RECOVER_CASES)/$(1).log 2>&1; then \
		echo "FAIL test_recover: the recovery passed $(1)"; exit 1; \
	fi
	@grep -E "$(2)" $(RECOVER_CASES)/$(1).log || { echo "FAIL test_recover: no '$(2)' line in $(RECOVER_CASES)/$(1).log"; exit 1; }
	@test ! -f $(RECOVER_CASES)/$(1)_swaps.tcl || { echo "FAIL test_recover: swaps written for $(1)"; exit 1; }
	@echo "PASS test_recover: the recovery refuses $(1)"
endef

test_recover: $(BUILD)/recover.odb
	$(call recover_case,recover_under_guard,^FAIL recover: .* below the 20 ps guard)
	$(call recover_case,recover_clock_buffer,^FAIL recover: .* is a clock-tree cell and was swapped)
	$(call recover_case,recover_read_path,^FAIL recover: .* is on a read path to .* under the 40 ps read guard)
	rm -f $(RESULTS)/5_2_eco.odb

# ---------------------------------------------------------------
# Nothing left for the timing ECO
# ---------------------------------------------------------------

# The timing ECO's analysis in a work folder of its own, so that its swap
# list and parasitics stay apart from the stage's.
# $(call recover_eco,database,name)
define recover_eco
	@mkdir -p $(RECOVER_ECO_RESULTS)
	cp $(1) $(RECOVER_ECO_RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RECOVER_ECO_RESULTS)/
	rm -f $(RECOVER_ECO_RESULTS)/5_2_eco_swaps.tcl
	USFD_ECO_RESIZE=1 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) \
		WORK_HOME=$(RECOVER_ECO)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
		run RUN_SCRIPT=$(ROOT)/flow/usfd/eco.tcl RUN_LOG_NAME_STEM=$(2) > $(RECOVER_ECO)/$(2).log 2>&1
	grep -E "^usfd eco: (before repair|round|.* cells to resize|not met)" $(RECOVER_ECO)/$(2).log
endef

# The ECO found nothing to do: an empty list, setup and hold met before
# its repair, no cell to swap and no pin over or near a limit.
eco_idle = swaps=$(RECOVER_ECO_RESULTS)/5_2_eco_swaps.tcl; log=$(RECOVER_ECO)/$(1).log; \
	test -f $$swaps && ! grep -q . $$swaps \
	&& grep -q -E "^usfd eco: before repair, setup [0-9.]+ ps, hold [0-9.]+ ps$$" $$log \
	&& grep -q -E "^usfd eco: round 1, 0 cells to SLVT, .*, 0 pins over the slew limit$$" $$log \
	&& grep -q "^usfd eco: 0 cells to resize, 0 nets to split$$" $$log \
	&& ! grep -q "not met by the threshold swap" $$log

test_recover_eco: $(BUILD)/recover.odb
	$(call recover_eco,$(BUILD)/recover.odb,recovered)
	@if $(call eco_idle,recovered); then \
		echo "PASS test_recover_eco: the timing ECO finds nothing to do on $(BUILD)/recover.odb"; \
	else \
		echo "FAIL test_recover_eco: the timing ECO would change $(BUILD)/recover.odb"; exit 1; \
	fi

	# The timing ECO's own swaps taken back must give it work again.
	USFD_ROUTED=$(BUILD)/recover.odb USFD_SWAPS=$(ROOT)/tests/cases/recover_eco_undone.tcl \
		USFD_ECO_SWAPS=$(RESULTS)/5_2_eco_swaps.tcl USFD_ECO=$(RECOVER_ECO)/undone.odb \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(ROOT)/flow/usfd/eco_apply.tcl
	$(call recover_eco,$(RECOVER_ECO)/undone.odb,undone)
	@if $(call eco_idle,undone); then \
		echo "FAIL test_recover_eco: the check passed tests/cases/recover_eco_undone.tcl"; exit 1; \
	else \
		echo "PASS test_recover_eco: the check rejects tests/cases/recover_eco_undone.tcl"; \
	fi

# ---------------------------------------------------------------
# The guard on the final timing
# ---------------------------------------------------------------

# Every cell of the stage's swap list keeps 20 ps of setup at SS on the
# final extraction, as sign-off times it.
.PHONY: swap_guard test_swap_guard
SWAP_GUARD := $(BUILD)/swap_guard

swap_guard:
	@mkdir -p $(SWAP_GUARD)
	USFD_DB=$(BUILD)/final.odb USFD_SPEF=$(BUILD)/final.spef USFD_MODE=func USFD_CORNER=SS \
		USFD_SWAPS=$(RESULTS)/5_2_recover_swaps.tcl USFD_OUT=$(SWAP_GUARD) \
		$(OPENROAD_CHECK) scripts/swap_guard.tcl 2>&1 | tee $(SWAP_GUARD)/swap_guard.log | grep -E "^(swap_guard|PASS|FAIL)"; \
		test $${PIPESTATUS[0]} = 0

# The case names another Vt than the database's in the first swap.
test_swap_guard:
	@mkdir -p $(SWAP_GUARD)/case
	awk -f tests/cases/swap_guard_master.awk $(RESULTS)/5_2_recover_swaps.tcl > $(SWAP_GUARD)/case/swaps.tcl
	@if USFD_DB=$(BUILD)/final.odb USFD_SPEF=$(BUILD)/final.spef USFD_MODE=func USFD_CORNER=SS \
		USFD_SWAPS=$(SWAP_GUARD)/case/swaps.tcl USFD_OUT=$(SWAP_GUARD)/case \
		$(OPENROAD_CHECK) scripts/swap_guard.tcl > $(SWAP_GUARD)/case/case.log 2>&1; then \
		echo "FAIL test_swap_guard: swap_guard passed tests/cases/swap_guard_master.awk"; exit 1; \
	fi
	@grep -E "^FAIL swap_guard: .* in the database, not .* as swapped" $(SWAP_GUARD)/case/case.log \
		|| { echo "FAIL test_swap_guard: no master line in $(SWAP_GUARD)/case/case.log"; exit 1; }
	@echo "PASS test_swap_guard: swap_guard rejects tests/cases/swap_guard_master.awk"
