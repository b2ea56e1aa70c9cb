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

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(USFD_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export POST_SYNTH_TCL     = $(USFD_FLOW)/synth_names.tcl

# Logic off the speed cones of synth_groups.tcl is mapped for area.
export USFD_ABC_AREA_SCRIPT ?= $(USFD_FLOW)/abc_area.script

# The stock adder map (FAx1, HAxp5) gives slow ripple carries at 800 MHz.
export ADDER_MAP_FILE =

# ---------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------

# Kept apart so that a change to them does not count as a change to
# synthesis.
include $(USFD_FLOW)/place.mk
include $(USFD_FLOW)/route.mk
