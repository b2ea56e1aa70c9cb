# ---------------------------------------------------------------
# floorplan_missing_spare.tcl : one spare cluster removed
# ---------------------------------------------------------------

# Every cell of the cluster in square 3_1 is deleted, with its tie nets.
# check_floorplan must reject this database.

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[string match spare_3_1_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_3_1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets { odb::dbNet_destroy $net }
if {!$removed} { error "floorplan_missing_spare: no cluster spare_3_1" }
puts "case: $removed cells of spare_3_1 removed"
