# ---------------------------------------------------------------
# final.tcl : clock and timing figures on extracted parasitics
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl

# Extracted parasitics for both corners
# The flow's report reads its SPEF for the default corner only, which
# leaves the fast corner on the slow wires.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report final} message]} { puts "usfd final: $report failed: $message" }
}
