# ---------------------------------------------------------------
# setup.tcl : floorplan numbers and queries shared by stages
# ---------------------------------------------------------------

namespace eval usfd {

  # Outline
  variable utilization 0.53
  # Die margins around the core. The core is twice as tall as wide, so the
  # die is twice as tall as wide only when the north and south margins are
  # twice the west and east ones (specification section 6.1). The west
  # margin lies on the site grid (0.054 um), the south margin on the row
  # (0.27 um) and M4 track (0.048 um) grids.
  variable margin_x    1.08
  variable margin_y    2.16
  # Core widths step by 1.08 um and heights by 2.16 um, so that every core
  # corner lies on the row (0.27), site (0.054) and M4 track (0.048) grids.
  variable width_step  1.08
  # Core width frozen with the outline, derived again at release 1.3 from
  # the recovered synthesis. The width computed from the synthesized area
  # is still reported, and check_util judges the utilization against the
  # frozen core.
  variable frozen_width 118.80

  # Macros
  variable band         16.0
  variable channel      5.0
  variable m4_pitch  0.048

  # Pins
  variable sample_layer  M4
  variable sample_pitch  0.288
  variable edge_layer    M5
  variable edge_pitch    0.384
  variable pin_depth     0.192
  variable pin_clearance 0.1

  # Power grid: evenly spread straps, {width pitch offset}
  variable m5_strap {0.12  5.4  1.35}
  variable m6_strap {0.288 5.4  1.35}
  variable m7_strap {0.544 10.8 2.7}

  # Scan
  variable clk_chains  {0 1 2 3 4 5 6}
  variable hclk_chains {7}

  # Spare clusters: a 4 x 8 grid of 29.70 um squares over the core, one
  # cluster at the centre of each square that is clear of the SRAMs and
  # their channels (specification section 6.4). Each entry is type, count
  # and cell, in the order that the cells stand in the cluster's two rows.
  variable spare_cols    4
  variable spare_rows    8
  variable spare_row_0   {sdf 1 SDFHx1 nand 2 NAND2x1 nor 2 NOR2x1 xor 1 XOR2x1 tielo 1 TIELOx1}
  variable spare_row_1   {sdf 1 SDFHx1 inv 2 INVx1 aoi 1 AOI22x1 oai 1 OAI22x1 buf 2 BUFx2 drive 1 BUFx4f tiehi 1 TIEHIx1}
  variable spare_reach   10.0

  # Spare flip-flop left out of the scan chains: one of the grid whose
  # clock pin is still on a tie cell
  proc idle_spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
  }

  # A stage of the fabric reset synchronizer, which hresetn sets at once
  # (RTL usfd_reset_sync with ASYNC_ASSERT): a plain flip-flop with an
  # asynchronous set, outside the scan chains
  proc async_sync_flop {inst} {
    return [expr {[regexp {^u_hrst_sync/(meta|rst)\M} [$inst getName]]
                  && [string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]}]
  }

  proc block {} { return [ord::get_db_block] }

  proc um {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }

  proc dbu {um} { return [expr {round($um * [[block] getDbUnitsPerMicron])}] }

  # Instances of a master, sorted by name
  proc instances_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    set sorted {}
    foreach pair [lsort -index 0 $found] { lappend sorted [lindex $pair 1] }
    return $sorted
  }

  # Core box in um: {lx ly ux uy}
  proc core {} {
    set box [[block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  proc die {} {
    set box [[block] getDieArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # x ranges (um) that the straps of one layer cover, both nets
  proc strap_spans {strap lx ux} {
    lassign $strap width pitch offset
    set spans {}
    for {set x [expr {$lx + $offset}]} {$x < $ux} {set x [expr {$x + $pitch / 2}]} {
      lappend spans [list $x [expr {$x + $width}]]
    }
    return $spans
  }
}
