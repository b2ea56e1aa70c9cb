# ---------------------------------------------------------------
# eco_metal_check.tcl : change applied and timed without a route
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/eco_metal_change.tcl
set block [ord::get_db_block]

# A placed database has no clock tree, so its clocks stay ideal. The
# extracted parasitics of a routed start are used where they are given.
set spef $::env(USFD_ECO_START_SPEF)
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
eco_cells_write $::env(USFD_ECO_CELLS)

# Change, listed, with its taps checked
set ::eco_mode record
source $::env(USFD_ECO_CHANGE)
if {![llength $::eco_ops]} { error "eco_metal_check: $::env(USFD_ECO_CHANGE) makes no change" }
puts "eco_metal_check: [llength $::eco_ops] commands, [dict size $::eco_labels] spares, $::eco_checks taps and functions checked"

# Nets that the change taps, timed before it
set tapped {}
foreach op $::eco_ops {
  set argument [lindex $op end]
  if {[lindex $op 0] in {eco_connect eco_move} && [$block findNet $argument] ne "NULL"} { lappend tapped $argument }
}
set tapped [lsort -unique $tapped]
set before [eco_figures before]
set through_before [eco_through $tapped]

# ---------------------------------------------------------------
# Spare choice and change
# ---------------------------------------------------------------

eco_choose
eco_choices_write $::env(USFD_ECO_CHOICES)
eco_replay
puts "eco_metal_check: $::eco_checks taps and functions checked in all"

# Connectivity
# Every touched net must keep exactly one driver, and an output that the
# change drives without a load is listed, since a case may leave one open.
set failed {}
set touched [lsort [dict keys $::eco_touched]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers } elseif {[$term isInputSignal]} { incr loads }
  }
  if {$drivers != 1} { lappend failed "net $name has $drivers drivers" }
  if {!$loads && ![llength [$net getBTerms]]} { puts "eco_metal_check: net $name has no load" }
}
set counts [eco_cells_compare $::env(USFD_ECO_CELLS)]
puts "eco_metal_check: [llength $touched] nets touched, cells added [dict get $counts added], removed [dict get $counts removed],\
  resized [dict get $counts resized], moved [dict get $counts moved]"
if {[tcl::mathop::+ {*}[dict values $counts]]} { lappend failed "the change adds, removes, resizes or moves cells" }

# Connections of the used spares and the moved pins
set handle [open $::env(USFD_ECO_CONNECTIONS) w]
dict for {label name} $::eco_choice {
  foreach term [[eco_inst $name] getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    puts $handle [list $label [[$term getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
foreach op $::eco_ops {
  if {[lindex $op 0] ne "eco_move"} continue
  puts $handle [list moved [lindex $op 1] [[[eco_iterm [lindex $op 1]] getNet] getName]]
}
close $handle

# ---------------------------------------------------------------
# Timing
# ---------------------------------------------------------------

# The new wires exist only as estimates, so the whole block is timed on
# placement parasitics after the change, as in the spare choice.
estimate_parasitics -placement
set after [eco_figures after]
set through [eco_through $touched]
set text {}
foreach kind {setup hold} {
  foreach figures [list $through_before $through] {
    set slack [dict get $figures $kind]
    lappend text [expr {$slack eq "" ? "unconstrained" : [format "%.2f ps" $slack]}]
  }
}
puts "eco_metal_check: through the [llength $tapped] tapped nets before and the [llength $touched] touched nets after,\
  setup [lindex $text 0] and [lindex $text 1] (slow), hold [lindex $text 2] and [lindex $text 3] (fast)"
report_checks -through [eco_sta_nets $touched] -path_delay max -scenes slow -format full_clock -digits 2

# A trial's placed database is not yet repaired, so its slack may be
# negative before the change. The check fails when the change makes a
# path through its nets negative, or more negative than before.
foreach kind {setup hold} {
  set old [dict get $through_before $kind]
  set new [dict get $through $kind]
  if {$new eq ""} continue
  set floor [expr {$old eq "" ? 0 : min(0.0, $old)}]
  if {$new < $floor} { lappend failed [format "%s slack through the change %.2f ps, below %.2f ps" $kind $new $floor] }
}
report_check_types -max_slew -max_capacitance -violators
set slews [sta::max_slew_violation_count]
set caps  [sta::max_capacitance_violation_count]
puts "eco_metal_check: after the change, $slews slew and $caps capacitance violations"

if {[llength $failed]} {
  foreach reason $failed { puts "eco_metal_check: $reason" }
  puts "FAIL eco_metal_check: [file tail $::env(USFD_ECO_CHANGE)] on the start"
  exit 1
}
puts "PASS eco_metal_check: change applied with $::eco_checks function checks, one driver on each of [llength $touched] nets, no cell changed"
