# ---------------------------------------------------------------
# grt.tcl : clock and timing figures after global route
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl

# SLVT share after the last repair
usfd_limit_slvt grt
estimate_parasitics -global_routing

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report grt} message]} { puts "usfd grt: $report failed: $message" }
}
