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

# Every net of a free clock branch below the root net
proc usfd_free_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net ne $root} { lappend nets $net }
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set output [[$sink getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $nets
}

proc usfd_pin_distance {net x y} {
  set best 1e12
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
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

  # The tree builder's clock net repair can put buffers between the port
  # and the root buffer. They are taken out first, since the root buffer
  # moves to the pin, and moving their inputs onto its output would close
  # a loop that stops the clock.
  set removed 0
  while {[[$root findITerm A] getNet] ne $port_net} {
    set feed [[$root findITerm A] getNet]
    set driver ""
    foreach term [$feed getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 934 "usfd cts: [$root getName] is not fed from the $clock pin through buffers"
    }
    set upstream [[$driver findITerm A] getNet]
    foreach term [$feed getITerms] {
      if {[$term getInst] eq $driver} continue
      $term disconnect
      $term connect $upstream
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    incr removed
  }
  if {$removed} { puts "usfd cts: $removed buffers between the $clock pin and [$root getName] removed" }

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

# Repeaters on long free leaf feeds
# A free leaf far from its parent buffer sits at the end of a long star
# net: nine bridge and reset registers by the clk pin read 349 ps against
# 262 to 316 ps for the rest (run r21). A repeater halfway along the
# wire isolates the leaf from the parent's other loads.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set repeated 0
set ::usfd_repeaters {}
foreach leaf [usfd_free_leaves [$block findNet clk]] {
  set leaf_driver ""
  foreach term [$leaf getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set leaf_driver [$term getInst] }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
  set input [$leaf_driver findITerm A]
  set feed [$input getNet]
  set parent ""
  foreach term [$feed getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set parent [$term getInst] }
  }
  if {$parent eq ""} continue
  lassign [$parent getLocation] px py
  lassign [$leaf_driver getLocation] lx ly
  if {abs($px - $lx) + abs($py - $ly) <= 80.0 * [$block getDbUnitsPerMicron]} continue
  set name [$leaf_driver getName]_repeater
  set repeater [odb::dbInst_create $block $sram_buffer $name]
  set repeated_net [odb::dbNet_create $block [$leaf getName]_repeater]
  $repeated_net setSigType CLOCK
  [$repeater findITerm A] connect $feed
  $input disconnect
  $input connect $repeated_net
  [$repeater findITerm Y] connect $repeated_net
  $repeater setLocation [expr {($px + $lx) / 2}] [expr {($py + $ly) / 2}]
  $repeater setPlacementStatus PLACED
  incr repeated
  lappend ::usfd_repeaters [list $repeater $leaf]
  puts [format "usfd cts: %s fed through %s, %.1f um from %s" [$leaf getName] $name \
    [expr {(abs($px - $lx) + abs($py - $ly)) / double([$block getDbUnitsPerMicron])}] [$parent getName]]
}
puts "usfd cts: $repeated repeaters on long free leaf feeds"
detailed_placement

# Constraints against the built tree
# The port budgets refer to the mean register arrival, which exists only
# now. SDC_FILE is gone at this stage, so the path comes from USFD_SDC.
set ::clock_tree_built 1
source $::env(USFD_SDC)
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from a net
# of the free branch within 60 um. The SRAM must be clocked close to the
# earliest registers: its inputs need 50 ps of hold after its own edge,
# and its read data takes over 100 ps. Once the fine gates took the free
# registers near the traceback SRAMs, the nearest free leaf stood 120 um
# off, and a SRAM clocked 120 ps after its registers or 140 ps before them
# failed over 3,300 hold checks at the tree (run r21). The candidates are
# tried in the order of their own arrival against the target, and the
# first that puts the SRAM's clock pin within 20 ps of it is kept, else
# the closest.
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {[string is double -strict $arrival]} { lappend arrivals $arrival }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 20.0}]
set reach [expr {60.0 * [$block getDbUnitsPerMicron]}]
puts [format "usfd cts: SRAM clock target %.1f ps" $target]

proc usfd_net_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

foreach entry $::usfd_sram_clocks {
  lassign $entry name root
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach candidate [usfd_free_nets [$block findNet $root]] {
    set distance [usfd_pin_distance $candidate $x $y]
    set arrival [usfd_net_arrival $candidate]
    if {$distance > $reach || ![string is double -strict $arrival]} continue
    lappend candidates [list [expr {abs($arrival + 25.0 - $target)}] $distance $candidate]
  }
  if {![llength $candidates]} { utl::error FLW 933 "usfd cts: no free clock net within 60 um of $name/clk" }

  set label [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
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

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate order distance feed
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $feed $distance $arrival] }
    if {$error <= 20.0} break
  }
  lassign $best error feed distance arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  puts [format "usfd cts: %s/clk on %s from %s, %.1f um away, %.1f ps against the target of %.1f ps" $name \
    [$net getName] [$feed getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $arrival $target]
}

# Feeds of the repeaters by arrival
# The parent's arrival leaves no room for the wire to a far leaf: through
# the repeater the nine registers still read 341 ps (run r21). Each
# repeater is tried on the free nets within 80 um, in the order of their
# arrival, and keeps the feed whose leaf registers come nearest the
# target plus the 20 ps that the SRAMs are set ahead.
set reach [expr {80.0 * [$block getDbUnitsPerMicron]}]
foreach entry $::usfd_repeaters {
  lassign $entry repeater leaf
  lassign [$repeater getLocation] x y
  set sinks {}
  foreach term [$leaf getITerms] {
    if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getName] eq "CLK"} { lappend sinks [[$term getInst] getName]/CLK }
  }
  set candidates {}
  foreach candidate [usfd_free_nets [$block findNet clk]] {
    if {$candidate eq $leaf || $candidate eq [[$repeater findITerm Y] getNet]} continue
    set distance [usfd_pin_distance $candidate $x $y]
    set arrival [usfd_net_arrival $candidate]
    if {$distance > $reach || ![string is double -strict $arrival]} continue
    lappend candidates [list [expr {abs($arrival + 80.0 - $target - 20.0)}] $candidate]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set feed [lindex $candidate 1]
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $feed
    estimate_parasitics -placement
    set latest 0.0
    foreach sink $sinks { set latest [expr {max($latest, [get_property [get_pins $sink] arrival_max_rise])}] }
    set error [expr {abs($latest - $target - 20.0)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $feed $latest] }
  }
  if {$best eq ""} continue
  lassign $best error feed latest
  [$repeater findITerm A] disconnect
  [$repeater findITerm A] connect $feed
  puts [format "usfd cts: %s on %s, leaf registers at %.1f ps" [$repeater getName] [$feed getName] $latest]
}

detailed_placement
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
if {[usfd_attach_far_registers cts 50.0 [expr {$target + 20.0}]]} {
  detailed_placement
  estimate_parasitics -placement
}
usfd_split_clock_nets cts 40.0 4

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
