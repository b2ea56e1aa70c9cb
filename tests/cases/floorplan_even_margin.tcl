# ---------------------------------------------------------------
# floorplan_even_margin.tcl : die with one margin on every side
# ---------------------------------------------------------------

# The die is widened to the 2.16 um margin of runs r11 and r12 on all four
# sides around the same core, which makes it 1.966 times as tall as wide.
# check_floorplan must reject this database.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set margin [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect \
  [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
  [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
