# ---------------------------------------------------------------
# route_edges.tcl : nets that stop an ECO route on DRT-1231
# ---------------------------------------------------------------

# Wire ends on a pin at a worker edge
# The first pass of the router works in boxes of seven gcells from the grid
# origin, as in the main route, which ended wires at those box edges. Such an
# end that lies on a pin of its own net ties the pin to the boxes on both
# sides, and the router stops (DRT-1231) in a box that holds none of the
# pin's access points: every run from r14 on stopped so at the scan enable
# of u_list/entries[777]. These nets are routed anew from their guides.
proc usfd_boxes {coord origin size} {
  set index [expr {($coord - $origin) / $size}]
  if {$index > 0 && ($coord - $origin) % $size == 0} { return [list [expr {$index - 1}] $index] }
  return [list $index]
}

proc usfd_across_edge {low high origin size} {
  set boxes [usfd_boxes $low $origin $size]
  expr {[llength $boxes] > 1 || $boxes ne [usfd_boxes $high $origin $size]}
}

proc usfd_edge_nets {block skip} {
  set grid    [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows    [$grid getGridY]
  set left    [lindex $columns 0]
  set bottom  [lindex $rows 0]
  set width   [expr {7 * ([lindex $columns 1] - $left)}]
  set height  [expr {7 * ([lindex $rows 1] - $bottom)}]

  # Macro pins carry no preferred access point, so their own are read.
  set master_access {}
  foreach point [$block getAccessPoints] {
    if {[$point getMPin] ne "NULL"} { dict lappend master_access [$point getMPin] [$point getPoint] }
  }

  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    set pins {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      if {![usfd_across_edge [$box xMin] [$box xMax] $left $width] && ![usfd_across_edge [$box yMin] [$box yMax] $bottom $height]} continue
      set points [lmap point [$term getPrefAccessPoints] { $point getPoint }]
      if {![llength $points]} {
        foreach mpin [[$term getMTerm] getMPins] {
          if {[dict exists $master_access $mpin]} { lappend points {*}[dict get $master_access $mpin] }
        }
      }
      lassign [[$term getInst] getLocation] ox oy
      set access {}
      foreach point $points {
        lassign $point ax ay
        lappend access [list [usfd_boxes [expr {$ox + $ax}] $left $width] [usfd_boxes [expr {$oy + $ay}] $bottom $height]]
      }
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName] $access]
    }
    if {![llength $pins]} continue
    $decoder begin [$net getWire]
    set hit ""
    while {$hit eq "" && [set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0} continue
      set end_columns [usfd_boxes $x $left $width]
      set end_rows    [usfd_boxes $y $bottom $height]
      if {[llength $end_columns] == 1 && [llength $end_rows] == 1} continue
      foreach pin $pins {
        lassign $pin xl yl xh yh name access
        if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} continue
        foreach column $end_columns {
          foreach row $end_rows {
            set reached 0
            foreach point $access {
              if {$column in [lindex $point 0] && $row in [lindex $point 1]} { set reached 1 }
            }
            if {!$reached} { set hit "$name at ($x, $y)" }
          }
        }
      }
    }
    if {$hit eq ""} continue
    dict set found [$net getName] $net
    puts "usfd_edge_nets: [$net getName] has a wire end on $hit at a worker edge"
  }
  return $found
}
