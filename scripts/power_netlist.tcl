# ---------------------------------------------------------------
# power_netlist.tcl : simulation netlist of a database
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming the database and
# USFD_NETLIST the Verilog file to write. USFD_CASE may edit it first.

foreach name {USFD_DB USFD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power: $name is not set"
    exit 1
  }
}
if {![file exists $::env(USFD_DB)]} {
  puts "FAIL power: no database at $::env(USFD_DB)"
  exit 1
}
read_db $::env(USFD_DB)
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

# Physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(USFD_NETLIST)
puts "netlist: $::env(USFD_NETLIST) from $::env(USFD_DB), [dict size $physical] physical masters left out"
