# ---------------------------------------------------------------
# place.mk : floorplan and placement settings of the usfd macro
# ---------------------------------------------------------------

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
export POST_TAPCELL_TCL    = $(USFD_FLOW)/spares.tcl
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

