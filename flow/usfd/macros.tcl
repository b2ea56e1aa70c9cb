# ---------------------------------------------------------------
# macros.tcl : SRAM placement around the sample band
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

lassign [usfd::core] core_lx core_ly core_ux core_uy
set middle [expr {($core_ly + $core_uy) / 2.0}]

# Rows of SRAM pins sit 0.06 um above a multiple of the M4 pitch, so a
# macro bottom on that pitch puts every pin on a track.
proc usfd::on_track {y} {
  variable m4_pitch
  return [expr {round($y / $m4_pitch) * $m4_pitch}]
}

proc usfd::place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "usfd macro %-16s %-16s %8.3f %8.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

# ---------------------------------------------------------------
# Burst buffers, west edge, above and below the sample band
# ---------------------------------------------------------------

# Both are mirrored (MY), so that their pins face east into the MAC lanes.
set buffers [usfd::instances_of fakeram_256x64]
if {[llength $buffers] != 2} { utl::error FLW 911 "usfd macros: [llength $buffers] burst buffers" }
lassign $buffers upper lower
set height [usfd::um [[$upper getMaster] getHeight]]
usfd::place $upper $core_lx [usfd::on_track [expr {$middle + $usfd::band / 2.0}]] MY
usfd::place $lower $core_lx [usfd::on_track [expr {$middle - $usfd::band / 2.0 - $height}]] MY

# ---------------------------------------------------------------
# Traceback memories, north corners
# ---------------------------------------------------------------

# The west one is mirrored and the east one not, so that both pin edges
# face the traceback logic between them.
set memories [usfd::instances_of fakeram7_64x256]
if {[llength $memories] != 2} { utl::error FLW 912 "usfd macros: [llength $memories] traceback memories" }
lassign $memories west east
set width  [usfd::um [[$west getMaster] getWidth]]
set height [usfd::um [[$west getMaster] getHeight]]
usfd::place $west $core_lx [expr {$core_uy - $height}] MY
usfd::place $east [expr {$core_ux - $width}] [expr {$core_uy - $height}] R0
