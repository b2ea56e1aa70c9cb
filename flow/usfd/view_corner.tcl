# ---------------------------------------------------------------
# view_corner.tcl : routed macro at one corner
# ---------------------------------------------------------------

foreach name {USFD_DB USFD_LIBS USFD_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "view_corner: $name is not set"
  }
}
foreach file [concat $::env(USFD_DB) $::env(USFD_LIBS) $::env(USFD_SPEF)] {
  if {![file readable $file]} { error "view_corner: cannot read $file" }
}

# Libraries, database and parasitics
foreach lib $::env(USFD_LIBS) { read_liberty $lib }
read_db $::env(USFD_DB)
read_spef $::env(USFD_SPEF)
report_parasitic_annotation

# Functional constraints against the built tree
set ::env(USFD_CONSTRAINTS) [file normalize constraints]
set ::clock_tree_built 1
source constraints/usfd_func.sdc
set_propagated_clock [all_clocks]

# Views and their check share one input slew per corner (ps).
if {[info exists ::env(USFD_INPUT_SLEW)] && $::env(USFD_INPUT_SLEW) ne ""} {
  set_input_transition $::env(USFD_INPUT_SLEW) [all_inputs]
}

# Output load of the views and their check (fF). A load is folded into the
# reduced parasitics when the design is first timed, and a later set_load
# does not reach them, so the SPEF is read again once the load is set.
if {[info exists ::env(USFD_OUTPUT_LOAD)] && $::env(USFD_OUTPUT_LOAD) ne ""} {
  set_load $::env(USFD_OUTPUT_LOAD) [all_outputs]
  read_spef $::env(USFD_SPEF)
}
