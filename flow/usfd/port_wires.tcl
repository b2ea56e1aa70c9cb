# ---------------------------------------------------------------
# port_wires.tcl : routed port wires carried to the die edge
# ---------------------------------------------------------------

# The router ends each port's wire at its access point, 0.144 to 0.18 um
# inside the die edge, and the stream writes the port shape on the pin
# purpose only. A segment on the pin's layer is added from the access
# point to the edge, so that the DEF, the database and the GDS hold the
# metal that joins abutted copies.

read_db $::env(USFD_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc fail {message} {
  puts "port_wires: FAIL $message"
  exit 1
}

set extended [dict create]
set reached  [dict create]
set decoder  [odb::dbWireDecoder]
set encoder  [odb::dbWireEncoder]

foreach bterm [$block getBTerms] {
  set net  [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]

  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]

      # Edge of the pin shape
      if {[$box xMin] == [$die xMin]} {
        set edge {x xMin}
      } elseif {[$box xMax] == [$die xMax]} {
        set edge {x xMax}
      } elseif {[$box yMin] == [$die yMin]} {
        set edge {y yMin}
      } elseif {[$box yMax] == [$die yMax]} {
        set edge {y yMax}
      } else {
        fail "$name on [$layer getName] does not touch the die edge"
      }
      lassign $edge axis side
      set limit [$die $side]

      # Wire end on the pin layer nearest the edge
      set best ""
      if {$wire ne "NULL"} {
        set point ""
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
          } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
            continue
          }
          if {$point eq "" || [$decoder getLayer] ne $layer} {
            continue
          }
          lassign $point x y
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          set distance [expr {abs(($axis eq "x" ? $x : $y) - $limit)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
      }

      # Unloaded input
      # The router leaves a port without loads unrouted (htrans[0]). Its
      # wire then covers the whole pin shape, from the inner end.
      if {$best eq "" && $wire eq "NULL" && [llength [$net getITerms]] == 0} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $side {
          xMin { set x [$box xMax] }
          xMax { set x [$box xMin] }
          yMin { set y [$box yMax] }
          yMax { set y [$box yMin] }
        }
        set best [list [expr {abs(($axis eq "x" ? $x : $y) - $limit)}] $x $y]
        set wire [odb::dbWire_create $net]
      } elseif {$wire eq "NULL"} {
        fail "$name is not routed"
      } elseif {$best eq ""} {
        fail "$name has no wire end on [$layer getName] inside its pin shape"
      }

      # Segment to the edge
      # Both ends take no extension, so that the metal stops exactly at the
      # die edge and adds nothing beside the router's own wire end.
      # A database that holds the segments already (a metal-only ECO on
      # the release) keeps them.
      lassign $best distance x y
      if {$distance == 0} {
        dict incr reached [$layer getName]
        continue
      }
      if {$axis eq "x"} {
        set target [list $limit $y]
      } else {
        set target [list $x $limit]
      }
      $encoder append $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y 0
      $encoder addPoint {*}$target 0
      $encoder end
      dict incr extended [$layer getName]
    }
  }
}

if {[dict size $extended] == 0 && [dict size $reached] == 0} {
  fail "no port wire reaches the die edge"
}
foreach {what found} [list "carried to the die edge" $extended "at the die edge already" $reached] {
  set counts {}
  dict for {layer count} [lsort -stride 2 $found] {
    lappend counts "$layer $count"
  }
  puts "port_wires: [expr {[llength $counts] ? [join $counts {, }] : {no}}] port wires $what"
}

write_db $::env(USFD_DB)
