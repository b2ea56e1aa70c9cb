# ---------------------------------------------------------------
# kinds.mk : synthesized area by unit and kind of logic
# ---------------------------------------------------------------

.PHONY: synth_kinds test_synth_kinds

# KINDS_FROM names the build whose synthesis is measured, by default this
# one. Each run has a flow work folder of its own under $(KINDS).
KINDS_FROM       ?= $(BUILD)
KINDS_CHECKPOINT ?= $(KINDS_FROM)/orfs/results/asap7/usfd/base/1_1_yosys_canonicalize.rtlil
KINDS_NETLIST    ?= $(KINDS_FROM)/orfs/results/asap7/usfd/base/1_2_yosys.v
KINDS_TOLERANCE  ?= 25
KINDS            := $(BUILD)/area

# $(call kinds_run,folder,case,checkpoint,tolerance)
kinds_run = rm -rf $(1)/orfs && mkdir -p $(1) && \
	USFD_KINDS_CHECKPOINT=$(abspath $(3)) USFD_KINDS_NETLIST=$(abspath $(KINDS_NETLIST)) \
	USFD_KINDS_OUT=$(1)/kinds.csv USFD_KINDS_TOLERANCE=$(4) USFD_CASE=$(2) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(1)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS) \
	SYNTH_SCRIPT=$(ROOT)/scripts/synth_kinds.tcl do-yosys > $(1)/kinds.log 2>&1

synth_kinds:
	@rm -f $(KINDS)/kinds.csv
	@$(call kinds_run,$(KINDS),,$(KINDS_CHECKPOINT),$(KINDS_TOLERANCE)) \
		|| { grep "^FAIL" $(KINDS)/kinds.log || tail -n 20 $(KINDS)/kinds.log; exit 1; }
	@sed -n '/^unit /,/^synth_kinds: PASS/p' $(KINDS)/kinds.log

# Each bad input must make the script fail with its line.
# $(call kinds_reject,name,case,checkpoint,tolerance,FAIL pattern)
define kinds_reject
	@if $(call kinds_run,$(KINDS)/$(1),$(2),$(3),$(4)); then \
		echo "FAIL test_synth_kinds: synth_kinds passed $(1)"; exit 1; \
	fi
	@grep -m 1 -E "$(5)" $(KINDS)/$(1)/kinds.log \
		|| { echo "FAIL test_synth_kinds: no '$(5)' line in $(KINDS)/$(1)/kinds.log"; exit 1; }
	@echo "PASS test_synth_kinds: synth_kinds rejects $(1)"
endef

# The tolerance case holds the isolated sums to 1 % of the joint areas,
# which the mapping by kind never meets.
test_synth_kinds:
	$(call kinds_reject,no_checkpoint,,$(KINDS)/no_checkpoint/none.rtlil,$(KINDS_TOLERANCE),^FAIL synth_kinds: missing .*none.rtlil)
	$(call kinds_reject,kinds_empty_unit,$(ROOT)/tests/cases/kinds_empty_unit.tcl,$(KINDS_CHECKPOINT),$(KINDS_TOLERANCE),^FAIL synth_kinds: unit u_corr has no cells)
	$(call kinds_reject,kinds_arith_unmapped,$(ROOT)/tests/cases/kinds_arith_unmapped.tcl,$(KINDS_CHECKPOINT),$(KINDS_TOLERANCE),^FAIL synth_kinds: arith: [0-9]+ cells left unmapped)
	$(call kinds_reject,kinds_flop_as_other,$(ROOT)/tests/cases/kinds_flop_as_other.tcl,$(KINDS_CHECKPOINT),$(KINDS_TOLERANCE),^FAIL synth_kinds: u_rst_sync has [0-9.]+ um2 of flip-flops outside the ff kind)
	$(call kinds_reject,tight_tolerance,,$(KINDS_CHECKPOINT),1,^FAIL synth_kinds: [a-z_0-9]+ isolated .* beyond 1 %)
