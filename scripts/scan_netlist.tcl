# ---------------------------------------------------------------
# scan_netlist.tcl : logical netlist of a database for scan shift
# ---------------------------------------------------------------

# USFD_CASE may name a Tcl file that edits the database in memory first.
# The database file itself is never written.

read_db $::env(USFD_DB)

if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "usfd scan netlist: applying $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

# Physical-only cells
# Taps, fillers and decaps have no signal pins and no simulation model, so
# they are dropped from this copy before the netlist is written.
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "usfd scan netlist: $dropped physical-only instances left out"

write_verilog $::env(USFD_NETLIST)
puts "usfd scan netlist: wrote $::env(USFD_NETLIST)"
