# ---------------------------------------------------------------
# spares.tcl : spare cell clusters on a fixed grid
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

set db    [ord::get_db]
set block [usfd::block]
set site  [usfd::dbu 0.054]
set row_h [usfd::dbu 0.27]
set core  [$block getCoreArea]

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------

# Each SRAM with its row halo, and the channel in front of its pin edge
set halo    [usfd::dbu $::env(MACRO_ROWS_HALO_X)]
set channel [usfd::dbu $usfd::channel]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set west_pins [expr {[tcl::mathfunc::max {*}$pins_x] < $mid}]
  set lx [expr {[$box xMin] - $halo - ($west_pins ? $channel : 0)}]
  set ux [expr {[$box xMax] + $halo + ($west_pins ? 0 : $channel)}]
  lappend keep_outs [list $lx [expr {[$box yMin] - $halo}] $ux [expr {[$box yMax] + $halo}]]
}

# Placed cells so far: taps and end caps
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc usfd::overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $aux > $blx && $aly < $buy && $auy > $bly}]
}

# ---------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------

# Cells of one row of a cluster: {name_suffix master width}
set vt $::env(PRIMARY_VT_TAG)
set rows_of_cluster {}
set counts {}
set width 0
foreach row [list $usfd::spare_row_0 $usfd::spare_row_1] {
  set cells {}
  set row_width 0
  foreach {type count cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { utl::error FLW 941 "usfd spares: no ${cell}_ASAP7_75t_$vt" }
    for {set n 0} {$n < $count} {incr n} {
      set index [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
      dict set counts $type [expr {$index + 1}]
      lappend cells [list $type$index $master]
      incr row_width [$master getWidth]
    }
  }
  lappend rows_of_cluster $cells
  set width [expr {max($width, $row_width)}]
}
set height [expr {2 * $row_h}]

# A row of the core that starts at y and spans x to x + w
proc usfd::row_at {x y w} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $w} { return $row }
  }
  return ""
}

# A cluster at x y must lie on two rows, clear of keep-outs and taps
proc usfd::cluster_fits {x y obstacles} {
  upvar keep_outs keep_outs width width height height row_h row_h
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  foreach other [concat $keep_outs $obstacles] {
    if {[overlaps $box $other]} { return 0 }
  }
  return [expr {[row_at $x $y $width] ne "" && [row_at $x [expr {$y + $row_h}] $width] ne ""}]
}

# ---------------------------------------------------------------
# Grid
# ---------------------------------------------------------------

# The cluster stands at the centre of its square, or at the nearest
# position on the site and row-pair grid within spare_reach of it. A
# square with no such position, under an SRAM, gets no cluster.
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($usfd::spare_cols)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($usfd::spare_rows)}]
set reach   [usfd::dbu $usfd::spare_reach]
set placed  0
set members {}
set skipped {}
set area    0
for {set r 0} {$r < $usfd::spare_rows} {incr r} {
  for {set c 0} {$c < $usfd::spare_cols} {incr c} {
    set cx [expr {[$core xMin] + ($c + 0.5) * $pitch_x - $width / 2.0}]
    set cy [expr {[$core yMin] + ($r + 0.5) * $pitch_y - $row_h}]
    set x0 [expr {[$core xMin] + round(($cx - [$core xMin]) / $site) * $site}]
    set y0 [expr {[$core yMin] + round(($cy - [$core yMin]) / (2.0 * $row_h)) * 2 * $row_h}]

    # Candidate positions nearest first, against the obstacles in reach
    set near {}
    set span [list [expr {$x0 - $reach - $width}] [expr {$y0 - $reach - $height}] \
      [expr {$x0 + $reach + 2 * $width}] [expr {$y0 + $reach + 2 * $height}]]
    foreach other $obstacles {
      if {[usfd::overlaps $span $other]} { lappend near $other }
    }
    set candidates {}
    for {set dy [expr {-($reach / (2 * $row_h)) * 2 * $row_h}]} {$dy <= $reach} {incr dy [expr {2 * $row_h}]} {
      for {set dx [expr {-($reach / $site) * $site}]} {$dx <= $reach} {incr dx $site} {
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance <= $reach} { lappend candidates [list $distance $dx $dy] }
      }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance dx dy
      if {[usfd::cluster_fits [expr {$x0 + $dx}] [expr {$y0 + $dy}] $near]} {
        set best [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
        break
      }
    }
    if {$best eq ""} {
      lappend skipped "${r}_$c"
      continue
    }
    lassign $best x y

    # Cells and their tie net
    set prefix "spare_${r}_$c"
    set tielo_net [odb::dbNet_create $block "${prefix}_tielo"]
    set tiehi_net [odb::dbNet_create $block "${prefix}_tiehi"]
    set inputs {}
    foreach cells $rows_of_cluster {
      set row [usfd::row_at $x $y $width]
      set cell_x $x
      foreach entry $cells {
        lassign $entry suffix master
        set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        set area [expr {$area + [usfd::um [$master getWidth]] * [usfd::um [$master getHeight]]}]
        foreach term [$inst getITerms] {
          if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$term isInputSignal]} {
            lappend inputs $term
          } elseif {[string match tielo* $suffix]} {
            $term connect $tielo_net
          } elseif {[string match tiehi* $suffix]} {
            $term connect $tiehi_net
          }
        }
        lappend members $inst
      }
      incr y $row_h
    }
    foreach term $inputs { $term connect $tielo_net }
    incr placed
  }
}

# Supplies, joined before dont_touch locks the pins
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  foreach inst $members {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq $type} { $term connect $net }
    }
  }
}

# Flip-flops stay free of dont_touch, which stops the tree builder
# (ODB-0370). The other cells and the tie nets are kept from the
# placement-stage buffer removal and repair.
foreach inst $members {
  if {![string match spare_*_sdf* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

set cluster_cells [expr {[llength [lindex $rows_of_cluster 0]] + [llength [lindex $rows_of_cluster 1]]}]
puts [format "usfd spares: %d clusters of %d cells (%d cells, %.1f um2), cluster %.3f x %.3f um" \
  $placed $cluster_cells [expr {$placed * $cluster_cells}] $area [usfd::um $width] [usfd::um $height]]
puts "usfd spares: no cluster in squares [expr {[llength $skipped] ? [join $skipped {, }] : {none}}]"
