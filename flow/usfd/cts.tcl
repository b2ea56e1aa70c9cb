# ---------------------------------------------------------------
# cts.tcl : clock wires and SRAM clock pins before the tree
# ---------------------------------------------------------------

# Clock wire estimate
# Clock nets are routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), whose
# resistance is 12 ohm/um against the platform's clock estimate of 51.
set_wire_rc -clock -layer M7

# SRAM clock pins off the tree
# The tree builder puts macros on their own balanced tree, which clocks
# them well before their registers. The pins are left out here and hung on
# a register leaf in cts_post.tcl.
set ::usfd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::usfd_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "usfd cts: SRAM clock pins held off the tree: $::usfd_sram_clocks"

# One tie cell a load
# The floorplan's tie repair leaves a tie cell on each of three constant
# nets that cross from u_bm into u_list and u_regs, with 40 to 46 loads.
# A TIEHIx1 cannot drive that much wire: the routed loads saw 406 ps edges
# against the 320 ps limit (run r09). Each further load gets its own tie
# cell, placed on it, and the tree's detailed placement legalises them.
# The ties of the spare clusters are left alone, since their loads stand
# within 2 um of them.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} { lappend loads $term }
  }
  set count 0
  foreach term [lrange $loads 1 end] {
    incr count
    set load [$term getInst]
    set name "[$inst getName]_load$count"
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    [$tie getFirstOutput] connect $tie_net
    $term disconnect
    $term connect $tie_net
    lassign [$load getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr split
  }
}
puts "usfd cts: $split tie cells added, one a load"

# Spare threshold voltage
# Each cluster takes the Vt that most logic cells within 10 um of it have,
# and SLVT where most of them belong to the register bank, the bridge or
# the AHB slave, whose read path is among the tightest of the block.
# The cells of each Vt have the same footprint, so nothing moves.
set reach [expr {10.0 * [$block getDbUnitsPerMicron]}]
set clusters {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[$inst isPlaced] && ![[$inst getMaster] isBlock] \
      && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] \
      && ![string match TAP* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend logic [list $x $y $vt [lindex [split $name /] 0]]
  }
}
set swapped 0
dict for {cluster members} $clusters {
  lassign [[lindex $members 0] getLocation] cx cy
  set votes {L 0 R 0 SL 0}
  set bank 0
  set count 0
  foreach entry $logic {
    lassign $entry x y vt unit
    if {abs($x - $cx) > $reach || abs($y - $cy) > $reach} continue
    dict incr votes $vt
    if {$unit in {u_regs u_bridge u_ahb}} { incr bank }
    incr count
  }
  set choice [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  if {$count && 2 * $bank > $count} { set choice SL }
  foreach inst $members {
    set master [$inst getMaster]
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$choice" name
    if {$name eq [$master getName]} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $name]
    $inst setDoNotTouch $kept
    incr swapped
  }
  puts [format "usfd cts: %s takes %s (%d logic cells within 10 um, %d of the register bank, bridge and slave)" \
    $cluster $choice $count $bank]
}
puts "usfd cts: $swapped spare cells swapped to the Vt of their neighbours"
