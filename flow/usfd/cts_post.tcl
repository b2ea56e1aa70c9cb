# ---------------------------------------------------------------
# cts_post.tcl : SRAM clocks, timing repair and clock figures
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl

set block [ord::get_db_block]

# Leaf nets of a free clock branch
# Walks down from the root net through clock buffers and stops at the
# root clock gates, because the SRAMs must see the free clock.
proc usfd_free_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set master [[$sink getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$sink getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {![string match ICG* [$master getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        set clocks_register 1
      }
    }
    if {$clocks_register} { lappend leaves $net }
  }
  return $leaves
}

proc usfd_driver_distance {net x y} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lassign [[$term getInst] getLocation] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  return 1e12
}

# Root buffers at the clock pins
# The tree builder puts its root buffer at the centre of its sinks, so
# the port alone drives the 115 um trunk from the south edge (clk), and
# hclk's root buffer stood 20 um from its pin (run r11). Each root buffer
# moves to its pin and takes over the port's other loads, so that the port
# drives a single input and the trunk gets a strong driver.
set core [$block getCoreArea]
foreach clock {clk hclk} {
  set clk_port [$block findBTerm $clock]
  set port_net [$clk_port getNet]
  set root [$block findInst clkbuf_0_$clock]
  if {$root eq "NULL"} { utl::error FLW 932 "usfd cts: no root buffer clkbuf_0_$clock" }
  set root_net [[$root getFirstOutput] getNet]
  foreach term [$port_net getITerms] {
    if {[$term getInst] ne $root} {
      $term disconnect
      $term connect $root_net
    }
  }
  set pin_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
  set width [[$root getMaster] getWidth]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}] [$core yMin]
  $port_net setDoNotTouch 1
  puts "usfd cts: root buffer [$root getName] at the $clock pin, [llength [$root_net getITerms]] pins on its net"
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest free leaf buffer. The SRAM is then clocked
# one buffer below that net, like the registers of the leaf, without the
# long leaf wire that a direct connection would need.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach entry $::usfd_sram_clocks {
  lassign $entry name root
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf [usfd_free_leaves [$block findNet $root]] {
    set distance [usfd_driver_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed ""
  foreach term [$best getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set feed [[[$term getInst] findITerm A] getNet]
    }
  }

  set label [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # In front of the pin edge, in the SRAM's channel
  set width [[$buffer getMaster] getWidth]
  set outline [$sram getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set location [expr {[$outline xMin] - 2 * $width}]
  } else {
    set location [expr {[$outline xMax] + $width}]
  }
  $buffer setLocation $location $y
  $buffer setPlacementStatus PLACED
  puts [format "usfd cts: %s/clk on %s from %s, leaf buffer %.1f um away" $name \
    [$net getName] [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Constraints against the built tree
# The port budgets refer to the mean register arrival, which exists only
# now. SDC_FILE is gone at this stage, so the path comes from USFD_SDC.
set ::clock_tree_built 1
source $::env(USFD_SDC)
estimate_parasitics -placement

# Reports only, so a failure in them must not stop the stage
if {[catch {usfd_clock_report cts_pre_repair} message]} { puts "usfd cts: report failed: $message" }

# Clock buffers with slow edges
# The placement estimate reads clock edges 15 to 20 ps faster than the
# routed layout at the typical corner (run r09), hence the low limits here.
source $::env(USFD_FLOW)/clock_slew.tcl
if {[usfd_upsize_clock_buffers cts 40.0]} {
  detailed_placement
  estimate_parasitics -placement
}
if {[usfd_split_clock_leaves cts 45.0]} {
  detailed_placement
  estimate_parasitics -placement
}

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLVT share
usfd_limit_slvt cts
estimate_parasitics -placement

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report cts} message]} { puts "usfd cts: $report failed: $message" }
}
