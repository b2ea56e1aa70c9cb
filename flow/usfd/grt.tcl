# ---------------------------------------------------------------
# grt.tcl : clock and timing figures after global route
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl
source $::env(USFD_FLOW)/clock_slew.tcl
set block [ord::get_db_block]

# Slow clock leaves
# The placement estimate misses how global route lays out a leaf. In a
# trial build before run r22, 13 leaves of 40 registers read 50.4 to
# 66.5 ps here at the slow corner, two of them the store and soft-value
# leaves that gave 65.0 and 58.5 ps at TT after detailed route in run r21,
# against sign-off's limit of 60 ps. A leaf whose registers read more than
# 45 ps is split once. Only the new buffers are legalized, and their nets
# are routed into the global route.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set split [usfd_split_clock_nets grt 45.0 1 global_routing]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[info exists ::usfd_incremental]} { global_route -end_incremental }
puts "usfd grt: $split slow clock leaves split"

# Timing after the split
# A split leaf clocks its registers a few ps sooner, which took setup from
# +11.99 to +0.29 ps and hold from +14.79 to +4.72 ps in the trial, so
# timing is repaired again as in the stage itself. repair_timing stopped
# with EST-0104 (inconsistent parasitics state) on the global-route
# estimate taken straight after the split, and ran once a placement
# estimate was taken ahead of it.
if {$split} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# SLVT share after the last repair
usfd_limit_slvt grt
estimate_parasitics -global_routing

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report grt} message]} { puts "usfd grt: $report failed: $message" }
}
