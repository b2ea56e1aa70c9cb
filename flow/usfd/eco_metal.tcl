# ---------------------------------------------------------------
# eco_metal.tcl : spare choice and timing before the change
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/eco_metal_change.tcl
set_propagated_clock [all_clocks]

eco_cells_write $::env(USFD_ECO_CELLS)

# Change, listed
set ::eco_mode record
source $::env(USFD_ECO_CHANGE)
if {![llength $::eco_ops]} { error "eco_metal: $::env(USFD_ECO_CHANGE) makes no change" }
puts "eco_metal: [llength $::eco_ops] commands, [dict size $::eco_labels] spares"

# Start with its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(USFD_ECO_START_SPEF)
}
eco_figures before

# ---------------------------------------------------------------
# Spare choice
# ---------------------------------------------------------------

eco_choose
eco_choices_write $::env(USFD_ECO_CHOICES)

# Function checks of the changed netlist
eco_replay
eco_undo
puts "eco_metal: $::eco_checks function checks passed"
