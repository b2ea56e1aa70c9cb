# ---------------------------------------------------------------
# floorplan_moved_buffer.tcl : scan_out[6] buffer back in the core
# ---------------------------------------------------------------

# The buffer of scan_out[6] is moved 91 um north of its pin, where runs r11
# and r12 had it. check_floorplan must reject this database.

set block  [ord::get_db_block]
set buffer [$block findInst scan_out_buffer_6]
if {$buffer eq "NULL"} { error "floorplan_moved_buffer: no scan_out_buffer_6" }
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {$y + round(91.0 * [$block getDbUnitsPerMicron])}]
