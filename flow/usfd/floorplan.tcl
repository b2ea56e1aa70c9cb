# ---------------------------------------------------------------
# floorplan.tcl : core outline sized from the synthesized area
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

# An outline given on the command line wins.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "usfd outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA) as given"
  return
}

# Cell and macro area, with every plain flip-flop at its scan size
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [[usfd::block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[usfd::um [$master getWidth]] * [usfd::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + [usfd::um [expr {[$scan getWidth] - [$master getWidth]}]] * 0.27}]
  }
}

# Spare clusters, at most one a grid square (spares.tcl)
set spare_area 0.0
foreach {type count cell} [concat $usfd::spare_row_0 $usfd::spare_row_1] {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set spare_area [expr {$spare_area + $count * [usfd::um [$master getWidth]] * [usfd::um [$master getHeight]]}]
}
set spare_area [expr {$spare_area * $usfd::spare_cols * $usfd::spare_rows}]

# tapcell -distance 25 leaves an interior tap every 50 um of a row, since
# each tap serves the rows above and below, and an end cap at each row end.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[usfd::um [$tap getWidth]] * [usfd::um [$tap getHeight]]}]

# Core area for the target utilization, with the taps of the outline found
set width 0.0
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set total [expr {$cell_area + $scan_extra + $spare_area + $macro_area + $tap_total}]
  set area  [expr {$total / $usfd::utilization}]
  set width [expr {round(sqrt($area / 2.0) / $usfd::width_step) * $usfd::width_step}]
  set rows  [expr {int(2.0 * $width / 0.27)}]
  set tap_total [expr {$rows * (floor($width / 50.0) + 2) * $tap_area}]
}
if {abs($width - $usfd::frozen_width) > 1e-6} {
  puts [format "usfd outline: computed core width %.3f um, frozen width %.3f um kept" $width $usfd::frozen_width]
  set width $usfd::frozen_width
}
set height [expr {2.0 * $width}]

# The traceback SRAMs share the north edge with a channel in front of each.
set tb_width [usfd::um [[$db findMaster fakeram7_64x256] getWidth]]
if {$width < 2 * ($tb_width + $usfd::channel)} {
  utl::error FLW 901 "usfd core width $width um leaves no channel between the traceback SRAMs"
}

set mx $usfd::margin_x
set my $usfd::margin_y
if {abs($my - 2.0 * $mx) > 1e-6} {
  utl::error FLW 905 "usfd margins $mx um west and east, $my um north and south: the die would not be 2:1"
}
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $mx}] [expr {$height + 2 * $my}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $mx $my [expr {$mx + $width}] [expr {$my + $height}]]

puts [format "usfd outline: cells %.1f um2, scan flops +%.1f, spares %.1f, macros %.1f, taps %.1f, total %.1f" \
  $cell_area $scan_extra $spare_area $macro_area $tap_total $total]
puts [format "usfd outline: core %.3f x %.3f um, %.2f%% utilization expected" \
  $width $height [expr {100.0 * $total / ($width * $height)}]]
puts [format "usfd outline: die %.3f x %.3f um (%.1f um2), aspect %.4f" \
  [expr {$width + 2 * $mx}] [expr {$height + 2 * $my}] \
  [expr {($width + 2 * $mx) * ($height + 2 * $my)}] [expr {($height + 2 * $my) / ($width + 2 * $mx)}]]
