# ---------------------------------------------------------------
# eco_metal_route.tcl : change applied and its nets routed
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/eco_metal_change.tcl
source $::env(USFD_ECO_CHOICES)
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Change
set ::eco_mode run
source $::env(USFD_ECO_CHANGE)
set touched [dict keys $::eco_touched]
puts "eco_metal: [llength $touched] nets touched by the change"

# A change file that places or sizes a cell stops here, before the route.
set counts [eco_cells_compare $::env(USFD_ECO_CELLS)]
puts "eco_metal: cells added [dict get $counts added], removed [dict get $counts removed],\
  resized [dict get $counts resized], moved [dict get $counts moved]"
if {[tcl::mathop::+ {*}[dict values $counts]]} { error "eco_metal: the change adds, removes, resizes or moves cells" }

# Wires of the touched nets
# A pin that the router found without an access point in an earlier
# attempt (DRT-1231) has its net's wires destroyed too, as in the timing
# ECO, so that the router builds that net anew.
set nets {}
foreach name $touched {
  dict set nets $name [$block findNet $name]
}
set pins_file $::env(USFD_ECO_PINS)
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  foreach pin [lsort -unique [split [string trim [read $handle]] "\n"]] {
    if {$pin eq ""} continue
    set term [$block findITerm $pin]
    if {$term eq "NULL"} { set term [$block findITerm [string map [list "\\" ""] $pin]] }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco_metal: no pin $pin" }
    dict set nets [[$term getNet] getName] [$term getNet]
    puts "eco_metal: wires of [[$term getNet] getName] destroyed for $pin"
  }
  close $handle
}
# Nets with a wire end on a pin at a worker edge of the router's first
# pass stop the route on DRT-1231 (run d01), the drill's first route among
# them (run e01), so they are routed anew as well.
source $::env(USFD_FLOW)/route_edges.tcl
dict for {name net} [usfd_edge_nets $block $nets] {
  dict set nets $name $net
  puts "eco_metal: wires of $name destroyed, wire end on a pin at a worker edge"
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $::env(USFD_ECO_NETS) w]
puts $handle [join [dict keys $nets] "\n"]
close $handle
puts "eco_metal: [dict size $nets] nets rerouted"
global_route -end_incremental

# Detailed route
# A stop on DRT-1231 ends the session, and the Makefile starts the next
# attempt in a new one, since a second detailed_route in a session
# routes the whole block again.
set arguments {-verbose 1 -drc_report_iter_step 5}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} { set arguments $::env(DETAILED_ROUTE_ARGS) }
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt {*}$arguments} message]} {
  set log [open $::env(USFD_ECO_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error "eco_metal: $message" }
  set handle [open $pins_file a]
  foreach {match pin} $pins { puts $handle $pin }
  close $handle
  puts "eco_metal: [expr {[llength $pins] / 2}] pins without access point, listed for the next attempt"
  exit 3
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
