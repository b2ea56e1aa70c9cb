# ---------------------------------------------------------------
# synth_names.tcl : unit paths of the flat netlist's cells
# ---------------------------------------------------------------

set block [ord::get_db_block]

# The flat netlist escapes the '/' between levels (\u_regs/x), which the
# database keeps as part of a flat name. Cells and nets take the names
# that a hierarchical netlist linked flat would give (u_regs/x), so that
# the constraints, the scripts and sign-off find them by unit.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {\/} $name] < 0} continue
  $inst rename [string map {\\/ /} $name]
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first {\/} $name] < 0} continue
  $net rename [string map {\\/ /} $name]
  incr renamed
}
puts "usfd synthesis: $renamed cell and net names given '/' between levels"

# ---------------------------------------------------------------
# Units of the mapped logic
# ---------------------------------------------------------------

# The mapper names its cells _N_ at the top. Each takes the unit that
# most of its named neighbours have, found outwards from the registers
# in rounds: the net that it drives and the cells on it count twice, the
# cells that drive it once. Drivers of nets with more than 16 loads (a
# reset, an enable) and SRAMs do not count, so that such logic stays in
# the unit that uses it. Every instance path then reads u_unit/... as in
# a hierarchical netlist.
proc unit_of_name {name} {
  set slash [string first / $name]
  if {$slash <= 0} { return "" }
  return [string range $name 0 [expr {$slash - 1}]]
}

set ::usfd_unit [dict create]
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set found [unit_of_name $name]
  if {$found ne ""} {
    dict set ::usfd_unit $name $found
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend open $inst
  }
}

proc vote {inst} {
  set votes [dict create]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set output [$term isOutputSignal]
    set others [$net getITerms]
    if {$output} {
      set named [unit_of_name [$net getName]]
      if {$named ne ""} { dict incr votes $named 2 }
    } elseif {[llength $others] > 17} {
      continue
    }
    foreach other $others {
      if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      if {[[[$other getInst] getMaster] isBlock]} continue
      set name [[$other getInst] getName]
      if {[dict exists $::usfd_unit $name]} { dict incr votes [dict get $::usfd_unit $name] [expr {$output ? 2 : 1}] }
    }
  }
  set best ""
  set most 0
  foreach {candidate count} [lsort -stride 2 -index 0 $votes] {
    if {$count > $most} { set best $candidate; set most $count }
  }
  return $best
}

while {[llength $open]} {
  set found {}
  set left {}
  foreach inst $open {
    set best [vote $inst]
    if {$best eq ""} { lappend left $inst } else { lappend found [$inst getName] $best }
  }
  if {![llength $found]} break
  foreach {name best} $found { dict set ::usfd_unit $name $best }
  set open $left
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^_[0-9]+_$} $name] || ![dict exists $::usfd_unit $name]} continue
  $inst rename "[dict get $::usfd_unit $name]/$name"
  incr moved
}
puts "usfd synthesis: $moved mapped cells named by unit, [llength $open] left at the top"

source $::env(USFD_FLOW)/synth_hierarchy.tcl
