# ---------------------------------------------------------------
# chains.tcl : stitch eight scan chains by location
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

set block  [usfd::block]
set db     [ord::get_db]
set buffer [$db findMaster $::env(USFD_SCAN_BUFFER)]

# Clock port that reaches a clock pin, through buffers and clock gates
proc usfd::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# ---------------------------------------------------------------
# Scan flip-flops by clock domain
# ---------------------------------------------------------------

# A synchronizer's stages stay together in shift order, first stage
# first, so that the first stage feeds only its own second stage and no
# chain ends on it.
# Spare flip-flops whose clock pin is on a tie cell hold no state and stay
# out of the chains until an ECO uses them.
set scan_flops {}
set sync_parents {}
set idle_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[usfd::idle_spare_flop $inst]} {
    incr idle_spares
    continue
  }
  lappend scan_flops $inst
  if {[regexp {^(.*)/meta\$} [$inst getName] -> parent]} { dict set sync_parents $parent 1 }
}

set units {}
set domains {}
foreach inst $scan_flops {
  set name [$inst getName]
  set root [usfd::clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} { utl::error FLW 931 "usfd chains: $name is clocked from '$root'" }
  set unit $name
  if {[regexp {^(.*)/[^/]+$} $name -> parent] && [dict exists $sync_parents $parent]} {
    set unit $parent
  }
  dict lappend units $unit $inst
  dict set domains $unit $root
}

proc usfd::unit_order {members} {
  set first {}
  set rest {}
  foreach inst $members {
    if {[regexp {/meta\$} [$inst getName]]} { lappend first $inst } else { lappend rest $inst }
  }
  return [concat $first $rest]
}

# Unit positions: {x y unit}
set clk_units {}
set hclk_units {}
dict for {unit members} $units {
  lassign [[lindex $members 0] getLocation] x y
  set entry [list $x $y $unit]
  if {[dict get $domains $unit] eq "clk"} { lappend clk_units $entry } else { lappend hclk_units $entry }
}

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------

# A chain climbs the west half of its stripe and comes back down the east
# half, so that it starts and ends near the scan ports on the south edge.
proc usfd::serpentine {entries} {
  set entries [lsort -integer -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  set up   [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  return [concat $up $down]
}

# clk stripes are cut west to east with equal numbers of units.
set chains {}
set clk_units [lsort -integer -index 0 $clk_units]
set stripes [llength $usfd::clk_chains]
set count [llength $clk_units]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set from [expr {$stripe * $count / $stripes}]
  set to   [expr {($stripe + 1) * $count / $stripes - 1}]
  dict set chains [lindex $usfd::clk_chains $stripe] [usfd::serpentine [lrange $clk_units $from $to]]
}
dict set chains [lindex $usfd::hclk_chains 0] [usfd::serpentine $hclk_units]

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

# A buffer at each scan port isolates it from the chain. It is created
# here and placed at its pin with the other port buffers below.
proc usfd::port_buffer {bterm name buffer x y} {
  set block [block]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {chain entries} $chains {
  set members {}
  foreach entry $entries {
    lappend members {*}[usfd::unit_order [dict get $units [lindex $entry 2]]]
  }
  if {![llength $members]} { utl::error FLW 932 "usfd chains: chain $chain is empty" }

  # Scan input through its buffer to the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input [usfd::port_buffer $scan_in "scan_in_buffer_$chain" $buffer 0 0]
  [$input findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm Y] connect $net

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Last QN through a buffer to the scan output, which leaves its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach pin [$tie_net getITerms] { odb::dbInst_destroy [$pin getInst] }
    odb::dbNet_destroy $tie_net
  }
  set output [usfd::port_buffer $scan_out "scan_out_buffer_$chain" $buffer 0 0]
  [$output findITerm A] connect $net
  set out_name "scan_out\[$chain\]"
  if {[$block findNet $out_name] ne "NULL"} { set out_name "scan_out_$chain" }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  [$output findITerm Y] connect $out_net

  set domain [dict get $domains [lindex [lindex $entries 0] 2]]
  puts $report [format "chain %d  %-4s  %5d flip-flops  first %s  last %s" \
    $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts [format "usfd chains: chain %d on %s, %d flip-flops" $chain $domain [llength $members]]
}
puts $report "idle spare flip-flops left out: $idle_spares"
close $report
puts "usfd chains: $idle_spares idle spare flip-flops left out"

# ---------------------------------------------------------------
# Port buffers at their pins
# ---------------------------------------------------------------

# The global placer puts a port's buffer anywhere between the pin and the
# logic, and the scan port buffers were first put on their chain's end
# flip-flop: the buffer of scan_out[6] stood 91 um from its pin (run r11).
# Each signal port's single cell moves to the pin, inside the core edge,
# and the detailed placement of the next stage legalises it there. The
# wire from the buffer to the logic is then internal, and the port's own
# net is kept from repair, so that no hold or repair buffer comes between
# the pin and its buffer. The clock ports get their root buffers at the
# pin after the tree (cts_post.tcl).
proc usfd::to_pin {inst bterm} {
  set block [block]
  set box  [$bterm getBBox]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set x [expr {$cx - $w / 2}]; set y [$core yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set x [expr {$cx - $w / 2}]; set y [expr {[$core yMax] - $h}]
  } elseif {[$box xMin] == [$die xMin]} {
    set x [$core xMin]; set y [expr {$cy - $h / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {[$core xMax] - $w}]; set y [expr {$cy - $h / 2}]
  } else {
    utl::error FLW 933 "usfd port buffers: [$bterm getName] is on no die edge"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  if {$name in {clk hclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { utl::error FLW 934 "usfd port buffers: $name has no net" }
  set cells [$net getITerms]
  # An input that the logic does not read (htrans[0]) has no cell.
  if {![llength $cells] && [$bterm getIoType] eq "INPUT"} {
    puts "usfd port buffers: $name drives no cell"
    continue
  }
  if {[llength $cells] != 1} {
    utl::error FLW 935 "usfd port buffers: $name has [llength $cells] cell pins on its net, not one buffer"
  }
  usfd::to_pin [[lindex $cells 0] getInst] $bterm
  $net setDoNotTouch 1
  incr moved
}
puts "usfd port buffers: $moved port cells placed at their pins, port nets kept from repair"
