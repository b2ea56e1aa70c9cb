# ---------------------------------------------------------------
# scan_chain_broken.tcl : one scan input left open
# ---------------------------------------------------------------

# The middle scan flip-flop in name order loses its scan input, so its
# chain ends in the middle. The trace must report the break.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [$inst getName] $inst] }
}
set flop [lindex [lsort -index 0 $flops] [expr {[llength $flops] / 2}] 1]

[$flop findITerm SI] disconnect
puts "scan case: SI of [$flop getName] left open"
