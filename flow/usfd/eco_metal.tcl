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

# The change is connected with each of the nearest free candidates of a
# spare in turn and timed on estimated parasitics, since the new
# connections have no wires yet. The candidate with the best slack at its
# own pins is kept, the nearer one on a tie. Paths through a touched net
# as a whole hide the choice, since a clock leaf or the scan enable
# carries many other paths. A spare's input also loads the net that it
# taps, and the wire to a far candidate slows every path through that
# net's driver (run e03: a tap on a page decode with 32 ps of setup slack
# ended at -44.18 ps). The setup slack at the driver of each net that the
# spare's inputs tap therefore counts as well; a clock or a constant has
# none and is left out.
proc eco_trial {spare} {
  eco_replay
  estimate_parasitics -placement
  set worst ""
  foreach term [[eco_inst $spare] getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq "CLK"} continue
    set name "$spare/[[$term getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_metal: timing has no pin $name" }
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {![$term isInputSignal]} continue
    set driver [eco_driver [$term getNet]]
    if {$driver eq "NULL"} continue
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_metal: timing has no pin $name" }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  eco_undo
  return $worst
}

set trials [expr {[info exists ::env(ECO_SPARE_TRIALS)] ? $::env(ECO_SPARE_TRIALS) : 3}]
dict for {label entry} $::eco_labels {
  lassign $entry type near candidates
  if {$type in {tiehi tielo}} continue
  set others {}
  dict for {other name} $::eco_choice {
    if {$other ne $label} { lappend others $name }
  }
  set tried {}
  foreach name $candidates {
    if {$name in $others} continue
    if {[llength $tried] == $trials} break
    dict set ::eco_choice $label $name
    set slack [eco_trial $name]
    puts "eco_metal: $label as $name, worst slack at its pins and tapped drivers [expr {$slack eq "" ? "unconstrained" : [format "%.2f ps" $slack]}]"
    lappend tried [list [expr {$slack eq "" ? 1e9 : $slack}] $name]
  }
  if {![llength $tried]} { error "eco_metal: no free candidate left for $label" }
  dict set ::eco_choice $label [lindex [lsort -real -decreasing -index 0 $tried] 0 1]
  puts "eco_metal: $label is [dict get $::eco_choice $label]"
}
eco_choices_write $::env(USFD_ECO_CHOICES)
