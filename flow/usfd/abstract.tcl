# ---------------------------------------------------------------
# abstract.tcl : LEF abstract, netlist and constraints for hand-off
# ---------------------------------------------------------------

if {![info exists ::env(USFD_VIEWS)] || $::env(USFD_VIEWS) eq ""} { error "abstract: USFD_VIEWS is not set" }
set views $::env(USFD_VIEWS)

# The constraints are written with the driving cell, as signed off.
source flow/usfd/view_corner.tcl

# Abstract
write_abstract_lef -bloat_occupied_layers $views/usfd.lef

# Netlist without taps, fillers and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/usfd.v

# Constraints with every query resolved
write_sdc -no_timestamp $views/usfd.sdc
