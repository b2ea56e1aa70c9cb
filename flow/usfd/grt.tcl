# ---------------------------------------------------------------
# grt.tcl : clock and timing figures after global route
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl
source $::env(USFD_FLOW)/clock_slew.tcl

# Clock buffers with slow edges
# The wider buffers move clock arrivals, so timing is repaired again, in
# the same order as the flow's own repair after global route.
global_route -start_incremental
set upsized [usfd_upsize_clock_buffers grt]
detailed_placement
global_route -end_incremental
if {$upsized} {
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing

# SLVT share after the last repair
usfd_limit_slvt grt
estimate_parasitics -global_routing

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report grt} message]} { puts "usfd grt: $report failed: $message" }
}
