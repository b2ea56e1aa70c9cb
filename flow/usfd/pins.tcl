# ---------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

lassign [usfd::die]  die_lx die_ly die_ux die_uy
lassign [usfd::core] core_lx core_ly core_ux core_uy
# Track positions (um) of a layer across its direction
proc usfd::tracks {layer} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  foreach position $positions { lappend found [um $position] }
  return $found
}

# Free tracks on an edge layer, outside the power straps that cross the edge
proc usfd::free_tracks {layer lx ux} {
  variable m5_strap
  variable pin_clearance
  set spans [strap_spans $m5_strap $lx $ux]
  set free {}
  foreach x [tracks $layer] {
    if {$x < $lx || $x > $ux} continue
    set clear 1
    foreach span $spans {
      lassign $span left right
      if {$x > $left - $pin_clearance && $x < $right + $pin_clearance} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
  }
  return $free
}

# Ports of the given names in order, bus bits from 0 up
proc usfd::ports {names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [[block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} { utl::error FLW 902 "usfd pins: no port $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
  }
  return $found
}

# Pins along the north or south edge, from x on, one pitch apart or more
proc usfd::edge_row {ports y from step} {
  variable edge_layer
  variable edge_pitch
  variable pin_depth
  lassign [core] lx ly ux uy
  set free [free_tracks $edge_layer $lx $ux]
  if {$step < 0} { set free [lreverse $free] }
  set last ""
  foreach port $ports {
    while {[llength $free]} {
      set x [lindex $free 0]
      set free [lrange $free 1 end]
      if {($x - $from) * $step < -1e-6} continue
      if {$last eq "" || abs($x - $last) > $edge_pitch - 1e-6} break
    }
    if {![info exists x] || ($last ne "" && abs($x - $last) < $edge_pitch - 1e-6)} {
      utl::error FLW 903 "usfd pins: no room on the edge for $port"
    }
    place_pin -pin_name $port -layer $edge_layer -location [list $x $y] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set last $x
  }
}

# ---------------------------------------------------------------
# Sample bus, west and east at identical offsets on M4
# ---------------------------------------------------------------

# The bus straddles the middle of the long edges, bit 0 lowest. Bit k of
# smp_out takes the same track as bit k of smp_in, so that abutted copies
# connect without routing.
set middle  [expr {($core_ly + $core_uy) / 2.0}]
set tracks  [usfd::tracks $usfd::sample_layer]
set first   [expr {$middle - 17.5 * $usfd::sample_pitch}]
set start   [lsearch -sorted -real -bisect $tracks $first]
set stride  [expr {round($usfd::sample_pitch / $usfd::m4_pitch)}]
set size    [list $usfd::pin_depth 0.024]
set bit 0
foreach in_port [usfd::ports smp_in] out_port [usfd::ports smp_out] {
  set y [lindex $tracks [expr {$start + $bit * $stride}]]
  place_pin -pin_name $in_port  -layer $usfd::sample_layer -location [list $die_lx $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name $out_port -layer $usfd::sample_layer -location [list $die_ux $y] -pin_size $size -force_to_die_boundary
  incr bit
}

# ---------------------------------------------------------------
# Result port, north on M5
# ---------------------------------------------------------------

set result [usfd::ports {res_valid res_ready res_data}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
set from   [expr {$centre - 0.5 * ([llength $result] - 1) * $usfd::edge_pitch}]
usfd::edge_row $result $die_uy $from 1

# ---------------------------------------------------------------
# Clocks, resets, scan and AHB-Lite, south on M5
# ---------------------------------------------------------------

# clk takes the free track nearest the centre of the edge. The scan ports
# and rst_n run west of it, hclk, hresetn and the AHB-Lite slave east.
set free [usfd::free_tracks $usfd::edge_layer $core_lx $core_ux]
set clk_x [lindex $free 0]
foreach x $free {
  if {abs($x - $centre) < abs($clk_x - $centre)} { set clk_x $x }
}
usfd::edge_row clk $die_ly $clk_x 1

set west_ports [usfd::ports {rst_n scan_en scan_in scan_out}]
usfd::edge_row $west_ports $die_ly [expr {$clk_x - $usfd::edge_pitch}] -1

set east_ports [usfd::ports {hclk hresetn hsel htrans hwrite hsize hready haddr hwdata hrdata hreadyout hresp irq}]
usfd::edge_row $east_ports $die_ly [expr {$clk_x + $usfd::edge_pitch}] 1
