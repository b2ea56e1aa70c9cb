# ---------------------------------------------------------------
# eco_metal_compare.tcl : cells of the ECO against its start
# ---------------------------------------------------------------

foreach name {USFD_DB USFD_ECO_CELLS USFD_ECO_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_metal_compare: $name is not set" }
}
read_db $::env(USFD_DB)
source [file dirname [info script]]/eco_metal_change.tcl

set counts [eco_cells_compare $::env(USFD_ECO_CELLS)]
set handle [open $::env(USFD_ECO_NETS)]
set nets [llength [lsearch -all -inline -not [split [read $handle] "\n"] {}]]
close $handle
puts "eco_metal: [file tail $::env(USFD_DB)] against the start, cells added [dict get $counts added],\
  removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved],\
  nets rerouted $nets"
if {[tcl::mathop::+ {*}[dict values $counts]]} {
  puts "FAIL eco_metal: cells differ from the start"
  exit 1
}
puts "PASS eco_metal: no cell added, removed, resized or moved"
