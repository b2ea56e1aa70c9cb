# ---------------------------------------------------------------
# util_wide_core.tcl : floorplan core widened by one tenth
# ---------------------------------------------------------------

# The core grows east by a tenth of its width, as an outline sized for
# about 48% would be. check_util must reject it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set wider [expr {[$core xMax] + [$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $wider [$core yMax]]
