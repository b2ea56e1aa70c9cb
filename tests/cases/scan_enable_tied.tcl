# ---------------------------------------------------------------
# scan_enable_tied.tcl : one scan flip-flop with its enable tied low
# ---------------------------------------------------------------

# The middle scan flip-flop in name order loses scan_en and gets a tie
# cell instead. Its chain still traces from SI to QN, but in shift mode the
# flip-flop loads its functional input, so the scan shift simulation must
# fail on that chain alone.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [$inst getName] $inst] }
}
set flop [lindex [lsort -index 0 $flops] [expr {[llength $flops] / 2}] 1]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan case: SE of [$flop getName] tied low"
