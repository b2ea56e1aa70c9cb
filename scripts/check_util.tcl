# ---------------------------------------------------------------
# check_util.tcl : utilization at the floorplan
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming the floorplan database.
# USFD_CASE may name a Tcl file that edits the database first.

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] util: $text"
  exit [expr {!$ok}]
}

if {![info exists ::env(USFD_DB)] || ![file exists $::env(USFD_DB)]} {
  verdict 0 "no database at '[expr {[info exists ::env(USFD_DB)] ? $::env(USFD_DB) : ""}]'"
}
read_db $::env(USFD_DB)
puts "database: $::env(USFD_DB)"
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

set block [ord::get_db_block]
if {$block eq "NULL"} { verdict 0 "the database holds no block" }
set unit [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------
# Areas
# ---------------------------------------------------------------

# Utilization is standard cells (spare clusters included), taps and
# macros over the core, as the outline is sized. Fill, decap and antenna cells are left out.
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set spares     0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
if {$core_area <= 0.0 || $cells == 0} { verdict 0 "empty core or no standard cells" }

# Row area is the core less the macros and their halos, which the flow
# cuts out of the rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $unit / $unit}]
}

set width       [expr {[$core dx] / $unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core %.3f x %.3f um, %.1f um2" $width [expr {[$core dy] / $unit}] $core_area]
puts [format "standard cells %d, %.1f um2; macros %.1f um2; rows %.1f um2" $cells $cell_area $macro_area $row_area]
puts [format "spare cells %d, %.1f um2, counted with the standard cells" $spares $spare_area]
puts [format "cell density in the rows %.2f%% (not judged)" [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]

# ---------------------------------------------------------------
# Limit
# ---------------------------------------------------------------

# The outline's width is rounded to the nearest 1.08 um step, which moves
# the core area by up to 1.08 / width of itself (height twice the width).
# Tie cells and the tap estimate of the outline add at most 0.1 point.
set target    53.0
set tolerance [expr {$target * 1.08 / $width + 0.1}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
verdict $ok [format "utilization %.2f%%, limit %.1f%% +- %.2f (%.2f to %.2f)" \
  $utilization $target $tolerance [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
