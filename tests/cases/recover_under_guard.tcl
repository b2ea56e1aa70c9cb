# ---------------------------------------------------------------
# recover_under_guard.tcl : a swapped cell pushed under the guard
# ---------------------------------------------------------------

# The swapped cell with the least setup slack gets a late derate, raised
# in steps of 2% until its worst path keeps less than 20 ps. The
# recovery's final check must refuse it.
set tightest ""
set least 1e30
foreach name [lsort [dict keys $::history]] {
  set setup [lindex [usfd_slack [dict get $::sta_cells $name]] 0]
  if {$setup < $least} {
    set least $setup
    set tightest $name
  }
}
if {$tightest eq ""} { error "case: no swapped cell" }

set cell [dict get $::sta_cells $tightest]
set derate 1.05
while {[lindex [usfd_slack $cell] 0] >= 20.0} {
  set derate [expr {$derate + 0.02}]
  set_timing_derate -cell_delay -late $derate $cell
}
puts [format "case: %s derated late by %.2f, setup slack %.2f to %.2f ps" $tightest $derate $least \
  [lindex [usfd_slack $cell] 0]]
