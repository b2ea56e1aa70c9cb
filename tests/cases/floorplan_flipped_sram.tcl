# ---------------------------------------------------------------
# floorplan_flipped_sram.tcl : north-east SRAM turned to face the edge
# ---------------------------------------------------------------

# The north-east traceback memory is mirrored in place, so its pins face
# the east core edge instead of the traceback logic. check_floorplan must
# reject this database.

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![string match u_tb1/* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
