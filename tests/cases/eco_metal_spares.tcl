# ---------------------------------------------------------------
# eco_metal_spares.tcl : spare clusters on a copy of the release
# ---------------------------------------------------------------

# Four clusters of the release 1.1 kind are placed in the free sites
# around four points of the 20 um spare grid, with their ties routed, so
# that the metal-only ECO stage has a database to work on before the
# release itself has spares.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------

set core  [$block getCoreArea]
set pitch 20000
set site_width 54
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $row $x [[$row getBBox] xMax] {}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {y x0 x1} {
  if {![dict exists $::rows $y]} return
  lassign [dict get $::rows $y] row start end used
  lappend used [list $x0 $x1]
  dict set ::rows $y [list $row $start $end $used]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

# Nearest free stretch of a row for a cell of width w, as {cost x y}
proc nearest_site {px py width} {
  set best {}
  dict for {y entry} $::rows {
    if {abs($y - $py) > 8000} continue
    lassign $entry row start end used
    set x $start
    foreach interval [concat [lsort -integer -index 0 $used] [list [list $end $end]]] {
      lassign $interval from to
      set gap_end [expr {min($from, $end)}]
      if {$gap_end - $x >= $width} {
        set want [expr {min(max($px - $width / 2, $x), $gap_end - $width)}]
        set want [expr {$start + (($want - $start + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$want + $width <= $gap_end} {
          set cost [expr {abs($want - $px) + abs($y - $py)}]
          if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $want $y] }
        }
      }
      set x [expr {max($x, $to)}]
    }
  }
  return $best
}

# ---------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------

set clusters {
  2 2 R
  2 3 L
  3 2 SL
  3 3 R
}
set kinds {
  sdf0 SDFHx1   sdf1 SDFHx1   xor0 XOR2x1   aoi0 AOI22x1  oai0 OAI22x1
  drive0 BUFx4f nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1   nor1 NOR2x1
  buf0 BUFx2    buf1 BUFx2    inv0 INVx1    inv1 INVx1    tielo0 TIELOx1
  tiehi0 TIEHIx1
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

foreach {grid_row grid_col vt} $clusters {
  set px [expr {[$core xMin] + $pitch / 2 + $grid_col * $pitch}]
  set py [expr {[$core yMin] + $pitch / 2 + $grid_row * $pitch}]
  set prefix spare_${grid_row}_${grid_col}
  set low  [odb::dbNet_create $block ${prefix}_tielo]
  set high [odb::dbNet_create $block ${prefix}_tiehi]
  foreach {kind cell} $kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    set place [nearest_site $px $py [$master getWidth]]
    if {![llength $place]} { error "spares: no free site for ${prefix}_$kind" }
    lassign $place cost x y
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [[lindex [dict get $rows $y] 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    occupy $y $x [expr {$x + [$master getWidth]}]
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {$pin eq "VDD"} { $term connect $vdd } elseif {$pin eq "VSS"} { $term connect $vss } \
        elseif {$pin eq "L"} { $term connect $low } elseif {$pin eq "H"} { $term connect $high } \
        elseif {[$term isInputSignal]} { $term connect $low }
    }
  }
  puts "spares: $prefix ($vt) placed around ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
}
global_connect

# ---------------------------------------------------------------
# Global route of the ties and fill
# ---------------------------------------------------------------

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/spares_placed.odb
