# ---------------------------------------------------------------
# eco_metal_timing.tcl : routed change timed with extraction
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/eco_metal_change.tcl
set_propagated_clock [all_clocks]

# Extraction drops the router's patch shapes, so this session writes no
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_route.spef
}

set handle [open $::env(USFD_ECO_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle

set after [eco_figures after]
set through [eco_through $nets]
set text {}
foreach kind {setup hold} {
  set slack [dict get $through $kind]
  lappend text [expr {$slack eq "" ? "unconstrained" : [format "%.2f ps" $slack]}]
}
puts "eco_metal: through the [llength $nets] rerouted nets, setup [lindex $text 0] (slow), hold [lindex $text 1] (fast)"
report_checks -through [eco_sta_nets $nets] -path_delay max -scenes slow -format full_clock -digits 2
report_checks -through [eco_sta_nets $nets] -path_delay min -scenes fast -format full_clock -digits 2

set failed 0
foreach kind {setup hold} {
  if {[dict get $after $kind] < 0} { set failed 1 }
  if {[dict get $through $kind] ne "" && [dict get $through $kind] < 0} { set failed 1 }
}
if {$failed} { error "eco_metal: negative slack after the change" }

# Slew and capacitance
# A spare of small drive on a long new net breaks the Liberty limits
# that sign-off holds (the drill's flag at 456 ps against 320 ps).
report_check_types -max_slew -max_capacitance -violators
set slews [sta::max_slew_violation_count]
set caps  [sta::max_capacitance_violation_count]
puts "eco_metal: after the change, $slews slew and $caps capacitance violations"
if {$slews || $caps} { error "eco_metal: slew or capacitance over the limit after the change" }
puts "eco_metal: timing met after the change"
