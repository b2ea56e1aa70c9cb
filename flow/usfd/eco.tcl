# ---------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/clock_report.tcl
source $::env(USFD_FLOW)/clock_slew.tcl
set block [ord::get_db_block]

# Extracted parasitics
proc usfd_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set_propagated_clock [all_clocks]
usfd_extract
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "usfd eco: before repair, setup %.2f ps, hold %.2f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

if {$setup >= 0 && $hold >= 0} {
  puts "usfd eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# Threshold swap on the failing paths
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so the
# cells of each failing setup path become SLVT without moving a wire.
proc usfd_swap_failing_paths {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr swapped
    }
  }
  return $swapped
}
set swapped [usfd_swap_failing_paths]

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "usfd eco: %d cells to SLVT, setup %.2f ps, hold %.2f ps" $swapped [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup >= 0 && $hold >= 0} {
  usfd_timing_report eco
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# Cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
usfd_upsize_clock_buffers eco

# Repair on the extracted wires
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# New, resized or moved cells lose the wires of their nets, which the
# incremental global route and the detailed router then route again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "usfd eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
usfd_extract
usfd_timing_report eco
usfd_clock_report eco
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
