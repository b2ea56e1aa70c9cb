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

# SRAM clock pins onto the register tree
# Each SRAM joins the free leaf whose buffer is nearest to its clock pin,
# so that it is clocked with its own registers.
foreach entry $::usfd_sram_clocks {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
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
  $pin connect $best
  puts [format "usfd cts: %s/clk on %s, buffer %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Constraints against the built tree
# The port budgets refer to the mean register arrival, which exists only
# now. SDC_FILE is gone at this stage, so the path comes from USFD_SDC.
set ::clock_tree_built 1
source $::env(USFD_SDC)
estimate_parasitics -placement

# Reports only, so a failure in them must not stop the stage
if {[catch {usfd_clock_report cts_pre_repair} message]} { puts "usfd cts: report failed: $message" }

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
