# ---------------------------------------------------------------
# eco_route.tcl : resized and split cells placed and routed
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_apply.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits
set touched {}
proc usfd_swap {name master} {}

proc usfd_resize {name master} {
  set inst [$::block findInst $name]
  set cell [$::db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} { error "eco_route: no $name or no $master" }
  $inst swapMaster $cell
  dict set ::touched $name 1
}

# The loads of the net farthest from its driver, half of them, move to a
# new buffer placed at their centre.
proc usfd_split {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_route: no net $name" }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term } else { lappend loads $term }
  }
  if {$driver eq "" || [llength $loads] < 4} { error "eco_route: $name has no driver or too few loads to split" }
  lassign [[$driver getInst] getLocation] dx dy
  set ranked {}
  foreach term $loads {
    lassign [[$term getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $term]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4f_ASAP7_75t_SL] "eco_split_[llength [dict keys $::touched]]"]
  set new_net [odb::dbNet_create $::block "[$buffer getName]_net"]
  set sx 0
  set sy 0
  foreach entry $far {
    set term [lindex $entry 1]
    lassign [[$term getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $term disconnect
    $term connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $buffer setPlacementStatus PLACED
  dict set ::touched [$buffer getName] 1
  dict set ::touched [[$driver getInst] getName] 1
}

source $::env(USFD_SWAPS)
puts "eco_route: [dict size $touched] cells resized or added"
if {![dict size $touched]} {
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
  exit
}
global_connect

# Legalization
# Only the touched cells may move. Every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $touched [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of the touched nets
set nets {}
foreach name [dict keys $touched] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# A pin that the router found without an access point in an earlier
# attempt (DRT-1231, on nets that were not touched) has its net's wires
# destroyed too, so that the router builds that net anew.
# A pin listed twice was not freed by its own net, so every net of the
# cells within 2 um of it loses its wires as well.
proc usfd_neighbour_nets {inst} {
  set reach 2000
  set box [$inst getBBox]
  set found {}
  foreach other [$::block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
    if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set found [$net getName] $net
    }
  }
  return $found
}

set pins_file $::env(USFD_ECO_PINS)
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set listed {}
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {$pin ne ""} { dict incr listed $pin }
  }
  close $handle
  dict for {pin count} $listed {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} { set term [$block findITerm [string map [list "\\" ""] $pin]] }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco_route: no pin $pin" }
    dict set nets [[$term getNet] getName] [$term getNet]
    puts "eco_route: wires of [[$term getNet] getName] destroyed for $pin"
    if {$count > 1} {
      set around [usfd_neighbour_nets [$term getInst]]
      set nets [dict merge $nets $around]
      puts "eco_route: wires of [dict size $around] nets around $pin destroyed"
    }
  }
}

# Wire ends on a pin at a worker edge
# Every run from r14 on stopped on DRT-1231 at the scan enable of
# u_list/entries[777], whose wire ended on the pin at a worker edge of the
# router's first pass (run d01). Such nets are routed anew from their guides.
source $::env(USFD_FLOW)/route_edges.tcl
set edge_nets [usfd_edge_nets $block $nets]
dict for {name net} $edge_nets {
  dict set nets $name $net
  puts "eco_route: wires of $name destroyed, wire end on a pin at a worker edge"
}
puts "eco_route: [dict size $edge_nets] nets with a wire end on a pin at a worker edge"

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_route: [dict size $nets] nets rerouted"
global_route -end_incremental

set arguments {-verbose 1 -drc_report_iter_step 5}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} { set arguments $::env(DETAILED_ROUTE_ARGS) }
# A second detailed_route in the same session starts the whole route anew
# (run r14: 14,092 violations at 60% of its first pass), so a stop on
# DRT-1231 ends the session: its pins go to the list above and the
# Makefile starts the next attempt in a new session.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt {*}$arguments} message]} {
  set log [open $::env(USFD_ECO_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error "eco_route: $message" }
  set handle [open $pins_file a]
  foreach {match pin} $pins { puts $handle $pin }
  close $handle
  puts "eco_route: [expr {[llength $pins] / 2}] pins without access point, listed for the next attempt"
  exit 3
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb

# Limits after the route
# Extraction drops the router's patch shapes, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_route.spef
}
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators
puts [format "eco_route: after routing, setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
