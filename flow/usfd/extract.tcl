# ---------------------------------------------------------------
# extract.tcl : parasitics of the macro for its views
# ---------------------------------------------------------------

foreach name {USFD_DB USFD_PARASITICS USFD_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
}
read_db $::env(USFD_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "extract: $routed nets with detailed routing"

switch $::env(USFD_PARASITICS) {
  extract {
    if {!$routed} { error "extract: $::env(USFD_DB) has no detailed routing" }
    # The kit's rules hold a single process corner, so one extraction
    # serves the three views.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(USFD_SPEF_OUT)
  }
  placement -
  global_routing {
    # Estimates for databases before detailed routing
    foreach lib $::env(USFD_LIBS) { read_liberty $lib }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(USFD_PARASITICS) -spef_file $::env(USFD_SPEF_OUT)
  }
  default { error "extract: unknown USFD_PARASITICS $::env(USFD_PARASITICS)" }
}
