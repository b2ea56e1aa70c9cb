# ---------------------------------------------------------------
# change.tcl : drill on a start with its word decode altered
# ---------------------------------------------------------------

# The gate of the STATUS word decode gets its first input on the net of
# its second, as a synthesis that decodes the word differently would
# leave it. The drill's own change must then find no tap for the decode.
set output [eco_source [eco_tap_decode {u_bridge/reg_addr[3:0] != 8}]]
set gate [eco_inst [regsub {/[^/]+$} $output {}]]
set inputs {}
foreach term [$gate getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
}
set other [[lindex $inputs 1] getNet]
[lindex $inputs 0] disconnect
[lindex $inputs 0] connect $other

source [file join $::env(USFD_ROOT) eco drill change.tcl]
