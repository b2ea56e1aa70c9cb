# ---------------------------------------------------------------
# config.mk : flow settings of the usfd macro
# ---------------------------------------------------------------

export DESIGN_NAME     = usfd
export DESIGN_NICKNAME = usfd
export PLATFORM        = asap7

USFD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export USFD_ROOT
export USFD_FLOW = $(USFD_ROOT)/flow/usfd

# ---------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------

PYTHON_EXE ?= python3
USFD_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(USFD_ROOT)/design.json"))["files"]))')

export VERILOG_FILES    = $(addprefix $(USFD_ROOT)/,$(USFD_RTL))
export SDC_FILE         = $(USFD_ROOT)/constraints/usfd_func.sdc
export USFD_SDC         = $(SDC_FILE)
export USFD_CONSTRAINTS = $(USFD_ROOT)/constraints

USFD_MACROS = fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach m,$(USFD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(USFD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ---------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------

# The first threshold voltage named gives the flip-flops, clock buffers,
# ties and taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Repair sees the slow and the fast corner at once. The SRAM views are
# typical only and serve both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# The stock adder map (FAx1, HAxp5) gives slow ripple carries at 800 MHz.
export ADDER_MAP_FILE =

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# The outline is derived from the synthesized area in floorplan.tcl.
# Pins and macros are placed by script, which also skips the flow's own
# pin placer.
export PRE_FLOORPLAN_TCL   = $(USFD_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(USFD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(USFD_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(USFD_FLOW)/macros.tcl
export PDN_TCL             = $(USFD_FLOW)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(USFD_FLOW)/chains.tcl
export USFD_SCAN_BUFFER      = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The flow's repair after the tree would count port budgets from an
# ideal clock. POST_CTS_TCL sources the SDC against the built tree and
# repairs there instead.
export PRE_CTS_TCL            = $(USFD_FLOW)/cts.tcl
export POST_CTS_TCL           = $(USFD_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of SLVT buffers, which took about 30 ps off the slow
# corner insertion delay of an LVT tree. Its 800 or so buffers count
# against the SLVT share.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# Flat timing of the abutted copies reads hold a few ps worse than the
# block alone, so hold is repaired with margin (ps).
export HOLD_SLACK_MARGIN = 10

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(USFD_FLOW)/grt.tcl
