# ---------------------------------------------------------------
# eco_apply.tcl : ECO swaps on the routed database
# ---------------------------------------------------------------

foreach name {USFD_ROUTED USFD_SWAPS USFD_ECO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_apply: $name is not set" }
}
read_db $::env(USFD_ROUTED)
set block [ord::get_db_block]

proc usfd_swap {name master} {
  set inst [$::block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} { error "eco_apply: no $name or no $master" }
  $inst swapMaster $cell
  incr ::swapped
}

# Resizes and splits change the footprint: eco_route.tcl does them.
proc usfd_resize {name master} { incr ::placed }
proc usfd_split {name} { incr ::placed }

set swapped 0
set placed 0
source $::env(USFD_SWAPS)
puts "eco_apply: $swapped cells swapped, $placed resizes and splits left to eco_route.tcl"
write_db $::env(USFD_ECO)
