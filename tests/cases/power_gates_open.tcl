# ---------------------------------------------------------------
# power_gates_open.tcl : root clock gates held open
# ---------------------------------------------------------------

# Every clock gate's enable is tied high, so the gated subtrees keep
# clocking while the detector is idle. check_power must reject it.
set block [ord::get_db_block]
set high  [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tie [odb::dbInst_create $block $high "case_tie_[incr count]"]
  set net [odb::dbNet_create $block "case_enable_$count"]
  [$tie findITerm H] connect $net
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
}
puts "case: $count clock gates held open"
