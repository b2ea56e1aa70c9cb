# ---------------------------------------------------------------
# recover_eco_undone.tcl : the timing ECO's swaps taken back
# ---------------------------------------------------------------

# Applied by eco_apply.tcl in place of a swap list: every cell that the
# timing ECO made SLVT goes back to LVT, so the ECO's analysis must find
# its failing paths again. USFD_ECO_SWAPS names the ECO's swap list.
proc usfd_swap {name master} {
  regsub {_SL$} $master {_L} slower
  set inst [$::block findInst $name]
  set cell [[ord::get_db] findMaster $slower]
  if {$inst eq "NULL" || $cell eq "NULL"} { error "case: no $name or no $slower" }
  $inst swapMaster $cell
  incr ::swapped
}

source $::env(USFD_ECO_SWAPS)
if {!$::swapped} { error "case: the timing ECO made no swap to take back" }
