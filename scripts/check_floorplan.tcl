# ---------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------

# Run from the project root:
#   USFD_FLOORPLAN=build/usfd/floorplan.odb USFD_PLACED=build/usfd/place.odb \
#     openroad -exit scripts/check_floorplan.tcl
# USFD_CASE may name a Tcl file that edits the placed database first.

set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# A check that cannot run fails.
proc need {value what} {
  if {$value eq "" || $value eq "NULL"} {
    check $what 0 "missing"
    finish
  }
}

foreach name {USFD_FLOORPLAN USFD_PLACED} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check inputs 0 "$name names no database"
    finish
  }
}

# Flow settings
set settings {}
foreach file {flow/usfd/config.mk flow/usfd/place.mk flow/usfd/route.mk} {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
  }
  close $config
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  need [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}] "setting $key"
}

# ---------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------

# The outline is sized for 53% from the synthesized area. Rounding its
# width to 1.08 um steps moves the figure by at most 0.6 points on a core
# 100 um wide or more, and tie cells and sizing at the floorplan add a few
# tenths, so 1.0 point is allowed.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(USFD_FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% of the core at the floorplan (53 +- 1.0)" $utilization]
odb::dbDatabase_destroy $floorplan

# ---------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------

read_db $::env(USFD_PLACED)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

proc um {dbu} { return [expr {$dbu / $::unit}] }

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set width  [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]

# Outline
check outline [expr {abs($height - 2.0 * $width) < 0.01}] \
  [format "core %.3f um wide, %.3f um tall" $width $height]

# Die: twice as tall as wide, within the frozen area (specification 6.1)
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
check die_aspect [expr {$aspect >= 1.99 && $aspect <= 2.01 && abs($die_height - 2.0 * $die_width) < 0.01}] \
  [format "die %.3f x %.3f um, height / width %.4f (1.99 to 2.01)" $die_width $die_height $aspect]
check die_area [expr {$die_width * $die_height <= 31932.0}] \
  [format "die %.1f um2 (at most 31,932)" [expr {$die_width * $die_height}]]

set west  [um [expr {[$core xMin] - [$die xMin]}]]
set east  [um [expr {[$die xMax] - [$core xMax]}]]
set south [um [expr {[$core yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [$core yMax]}]]
check margins [expr {abs($west - $east) < 0.001 && abs($south - $north) < 0.001 && abs($south - 2.0 * $west) < 0.001}] \
  [format "west %.3f, east %.3f, south %.3f, north %.3f um (north and south twice west and east)" $west $east $south $north]

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

# Edge, layer and centre of a port's pin
proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  return [list $edge $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box dx] [$box dy]]
}

set groups {
  north M5 {res_data res_valid res_ready}
  south M5 {clk rst_n hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp irq scan_en scan_in scan_out}
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set base [regsub {\[[0-9]+\]$} $name ""]
  if {$base in {smp_in smp_out}} continue
  incr checked
  lassign [pin_of $name] edge layer
  set expected ""
  foreach {side want ports} $groups {
    if {$base in $ports} { set expected "$side $want" }
  }
  if {"$edge $layer" ne $expected} { lappend misplaced "$name ($edge $layer, wants $expected)" }
}
check pin_sides [expr {![llength $misplaced]}] "$checked ports outside the sample bus; misplaced: [lrange $misplaced 0 5]"

lassign [pin_of clk] edge layer x
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
check clock_pin [expr {$edge eq "south" && abs($x - $centre) <= $unit}] \
  [format "clk %.3f um from the centre of the %s edge" [expr {($x - $centre) / $unit}] $edge]

# Sample bus: west and east, same offset, layer and shape, in the middle band
set unmatched {}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set band [expr {$height / 20.0 * $unit}]
for {set bit 0} {$bit < 36} {incr bit} {
  set in  [pin_of "smp_in\[$bit\]"]
  set out [pin_of "smp_out\[$bit\]"]
  lassign $in  in_edge  in_layer  in_x  in_y  in_dx  in_dy
  lassign $out out_edge out_layer out_x out_y out_dx out_dy
  if {$in_edge ne "west" || $out_edge ne "east" || $in_layer ne "M4" || $out_layer ne "M4"
      || $in_y != $out_y || $in_dx != $out_dx || $in_dy != $out_dy || abs($in_y - $middle) > $band} {
    lappend unmatched $bit
  }
}
check sample_pins [expr {![llength $unmatched]}] "36 bit pairs west/east on M4 in the middle band; unmatched bits: $unmatched"

# Port buffers beside their pins
# Each signal port drives or is driven by exactly one cell, which must
# stand within 5 um of its pin (specification section 6.2). Before the
# tree the clock ports drive their registers directly, so they are
# judged only on a database that holds the tree.
set port_limit 5.0
set has_tree [expr {[$block findInst clkbuf_0_clk] ne "NULL"}]
set worst 0.0
set worst_port ""
set far {}
set judged 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in {clk hclk} && !$has_tree} continue
  set net [$bterm getNet]
  set cells [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {![llength $cells] && [$bterm getIoType] eq "INPUT"} continue
  if {[llength $cells] != 1} {
    lappend unbuffered "$name ([llength $cells] cells)"
    continue
  }
  set box  [$bterm getBBox]
  set cell [[[lindex $cells 0] getInst] getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2)
                          + abs(([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
  incr judged
  if {$distance > $worst} {
    set worst $distance
    set worst_port "$name ([[[lindex $cells 0] getInst] getName])"
  }
  if {$distance > $port_limit} { lappend far [list $distance $name] }
}
set clocks [expr {$has_tree ? "clock ports included" : "clock ports left to the routed database"}]
set over {}
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 5] {
  lappend over [format "%s %.1f um" [lindex $entry 1] [lindex $entry 0]]
}
check port_buffers [expr {$judged > 0 && ![llength $far] && ![llength $unbuffered]}] \
  [format "%d ports, worst %.2f um at %s (at most %.1f), %s; over: %s; not one cell: %s" \
    $judged $worst $worst_port $port_limit $clocks [join $over ", "] [lrange $unbuffered 0 5]]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $aux > $blx && $aly < $buy && $auy > $bly}]
}

# Edge of the instance that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set lx [$box xMax]; set ly [$box yMax]; set ux [$box xMin]; set uy [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set lx [expr {min($lx, [$pin xMin])}]; set ux [expr {max($ux, [$pin xMax])}]
    set ly [expr {min($ly, [$pin yMin])}]; set uy [expr {max($uy, [$pin yMax])}]
  }
  if {$ux - $lx < $uy - $ly} {
    return [expr {$lx == [$box xMin] ? "west" : ($ux == [$box xMax] ? "east" : "")}]
  }
  return [expr {$ly == [$box yMin] ? "south" : ($uy == [$box yMax] ? "north" : "")}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check macro_count [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"

# Expected place of each SRAM: west, east or both flush edges, pin edge, band side
set plan {
  u_bb0 fakeram_256x64  {west}       east above
  u_bb1 fakeram_256x64  {west}       east below
  u_tb0 fakeram7_64x256 {west north} east north
  u_tb1 fakeram7_64x256 {east north} west north
}
set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $unit}]
set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $unit}]
foreach {prefix master flush facing side} $plan {
  set inst ""
  foreach candidate $macros {
    if {[string match "$prefix/*" [$candidate getName]]} { set inst $candidate }
  }
  if {$inst eq ""} { check "macro_$prefix" 0 "no instance"; continue }
  set box [$inst getBBox]
  set problems {}
  if {[[$inst getMaster] getName] ne $master} { lappend problems "master [[$inst getMaster] getName]" }
  if {![$inst isFixed]} { lappend problems "not fixed" }
  foreach edge $flush {
    switch $edge {
      west  { if {[$box xMin] != [$core xMin]} { lappend problems "not flush west" } }
      east  { if {[$box xMax] != [$core xMax]} { lappend problems "not flush east" } }
      north { if {[$box yMax] != [$core yMax]} { lappend problems "not flush north" } }
    }
  }
  set edge [pin_edge $inst]
  if {$edge ne $facing} { lappend problems "pins face $edge" }
  switch $side {
    above { if {[$box yMin] < $middle} { lappend problems "below the band" } }
    below { if {[$box yMax] > $middle} { lappend problems "above the band" } }
  }

  # Channel: 5 um in front of the pin edge, clear of the core edge and other SRAMs
  set reach [expr {5.0 * $unit}]
  switch $edge {
    east    { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    west    { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    default { set front "" }
  }
  if {$front ne ""} {
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} { lappend problems "channel leaves the core" }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_of $other]]} { lappend problems "channel meets [$other getName]" }
    }
  }
  check "macro_$prefix" [expr {![llength $problems]}] \
    "[$inst getName] [$inst getOrient] at [format %.3f,%.3f [um [$box xMin]] [um [$box yMin]]], pins $edge [join $problems {, }]"
}

# Keep-out: no standard cell inside a macro's halo
set intruders 0
set halos {}
foreach inst $macros {
  lassign [box_of $inst] lx ly ux uy
  lappend halos [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      incr intruders
      break
    }
  }
}
check keep_out [expr {$intruders == 0}] \
  "$intruders cells within the SRAM halos of [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um"

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------

set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
check routing_layers [expr {$layers eq "M2-M7"}] "signal routing on $layers, M1 for cell pins"

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set top [[$via getTopLayer] getName]
        if {$top in {M8 M9 Pad}} { lappend high "[$net getName] via to $top" }
      } elseif {[[$shape getTechLayer] getName] in {M8 M9 Pad}} {
        lappend high "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} { lappend high "pin [$bterm getName] $layer" }
      if {[$bterm getSigType] in {POWER GROUND}} { dict set supply_layers $layer 1 }
    }
  }
}
check top_layer [expr {![llength $high]}] "nothing above M7 ([llength $high] shapes: [lrange [lsort -unique $high] 0 3])"
check supply_pins [expr {[dict keys $supply_layers] eq "M7"}] "supply pins on [dict keys $supply_layers]"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan pins on a net, past buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$pin getMTerm] getName] eq "SI"} { lappend found $pin }
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------

# Each square of the 4 x 8 grid whose centre lies clear of the SRAMs, their
# halos and the channels in front of their pins holds one cluster within
# 10 um of its centre (specification section 6.4).
set spare_mix {
  sdf0 SDFHx1 sdf1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  xor0 XOR2x1 tielo0 TIELOx1 inv0 INVx1 inv1 INVx1 aoi0 AOI22x1 oai0 OAI22x1
  buf0 BUFx2 buf1 BUFx2 drive0 BUFx4f tiehi0 TIEHIx1
}
set keep_outs {}
foreach inst $macros {
  lassign [box_of $inst] lx ly ux uy
  set lx [expr {$lx - $halo_x}]; set ux [expr {$ux + $halo_x}]
  switch [pin_edge $inst] {
    east { set ux [expr {$ux + 5.0 * $unit}] }
    west { set lx [expr {$lx - 5.0 * $unit}] }
  }
  lappend keep_outs [list $lx [expr {$ly - $halo_y}] $ux [expr {$uy + $halo_y}]]
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> row col member]} {
    dict set clusters "${row}_$col" $member $inst
  }
}
set pitch_x [expr {[$core dx] / 4.0}]
set pitch_y [expr {[$core dy] / 8.0}]
set present 0
set spare_cells 0
set spare_area 0.0
set problems {}
for {set row 0} {$row < 8} {incr row} {
  for {set col 0} {$col < 4} {incr col} {
    set key "${row}_$col"
    set cx [expr {[$core xMin] + ($col + 0.5) * $pitch_x}]
    set cy [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set centre [list $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]
    set blocked 0
    foreach box $keep_outs { if {[overlaps $centre $box]} { set blocked 1 } }
    if {![dict exists $clusters $key]} {
      if {!$blocked} { lappend problems "square $key has no cluster" }
      continue
    }
    incr present
    set members [dict get $clusters $key]
    set tielo [expr {[dict exists $members tielo0] ? [[[dict get $members tielo0] findITerm L] getNet] : "NULL"}]
    set lx 1e12; set ly 1e12; set ux -1e12; set uy -1e12
    foreach {member cell} $spare_mix {
      if {![dict exists $members $member]} {
        lappend problems "spare_${key}_$member is missing"
        continue
      }
      set inst [dict get $members $member]
      set master [[$inst getMaster] getName]
      incr spare_cells
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      if {![string match "${cell}_ASAP7_75t_*" $master]} { lappend problems "spare_${key}_$member is $master" }
      if {![$inst isFixed]} { lappend problems "spare_${key}_$member is not fixed" }
      lassign [box_of $inst] ilx ily iux iuy
      set lx [expr {min($lx, $ilx)}]; set ly [expr {min($ly, $ily)}]
      set ux [expr {max($ux, $iux)}]; set uy [expr {max($uy, $iuy)}]
      foreach box $keep_outs {
        if {[overlaps [box_of $inst] $box]} { lappend problems "spare_${key}_$member stands in an SRAM keep-out" }
      }
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal]} {
          if {$net eq "NULL" || $net ne $tielo} { lappend problems "spare_${key}_$member/$pin is off its tie" }
          if {$pin eq "CLK" && [clock_root $term] ne ""} { lappend problems "spare_${key}_$member/$pin is on the clock" }
        } elseif {$net ne "NULL" && ![string match tie* $member]} {
          foreach load [$net getITerms] {
            if {$load ne $term} { lappend problems "spare_${key}_$member/$pin drives [[$load getInst] getName]" }
          }
        }
      }
    }
    if {[dict size $members] != [llength $spare_mix] / 2} { lappend problems "cluster $key holds [dict size $members] cells" }
    set distance [expr {abs(($lx + $ux) / 2.0 - $cx) + abs(($ly + $uy) / 2.0 - $cy)}]
    if {$distance > 11.0 * $unit} { lappend problems [format "cluster %s stands %.1f um from its square's centre" $key [um $distance]] }
  }
}
check spare_grid [expr {$present > 0 && ![llength $problems]}] \
  [format "%d clusters, %d spare cells, %.1f um2 %s" $present $spare_cells $spare_area [join [lrange $problems 0 5] {, }]]

# Spare flip-flops whose clock pin is on a tie cell are left out of the
# chains. Any other scan flip-flop counts.
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set scan_flops 0
set idle_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[idle_spare $inst]} { incr idle_spares } else { incr scan_flops }
}
# The two stages of the fabric reset synchronizer, which hresetn sets at
# once, are plain flip-flops with an asynchronous set (no scan flip-flop
# has one); every other flip-flop must be a scan flip-flop.
set plain 0
set reset_set 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_hrst_sync/(meta|rst)\M} [$inst getName]] && [string match DFFASRHQNx1_* $master]} {
    incr reset_set
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    incr plain
  }
}
check full_scan [expr {$plain == 0 && $reset_set == 2 && $scan_flops > 0}] \
  "$scan_flops scan flip-flops, $plain plain, $reset_set of 2 reset synchronizer stages set by hresetn, $idle_spares idle spares left out"

set seen 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set want [expr {$chain == 7 ? "hclk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set problems {}
  set length 0
  set domains {}
  set last ""
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
  } else {
    set loads [scan_loads [$port getNet]]
    while {[llength $loads] == 1 && $length <= $scan_flops} {
      set last [[lindex $loads 0] getInst]
      incr length
      dict set domains [clock_root [$last findITerm CLK]] 1
      set loads [scan_loads [[$last findITerm QN] getNet]]
      if {[regexp {/meta\$} [$last getName]] && [llength $loads] == 1} {
        set next [[lindex $loads 0] getInst]
        if {[file dirname [$next getName]] ne [file dirname [$last getName]]} {
          lappend problems "[$last getName] shifts into another flip-flop than its second stage"
        }
      }
    }
    if {[llength $loads] > 1} { lappend problems "[$last getName] forks into [llength $loads] scan inputs" }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
      lappend problems "does not end on scan_out\[$chain\]"
    } elseif {[regexp {/meta\$} [$last getName]]} {
      lappend problems "ends on the synchronizer first stage [$last getName]"
    }
  }
  if {[dict keys $domains] ne $want} { lappend problems "clock domains [dict keys $domains], wants $want" }
  incr seen $length
  if {![llength $problems]} { incr chains }
  check "scan_chain_$chain" [expr {![llength $problems]}] "$length flip-flops on [dict keys $domains] [join $problems {, }]"
}
check scan_cover [expr {$chains == 8 && $seen == $scan_flops}] "$chains good chains hold $seen of $scan_flops scan flip-flops"

finish
