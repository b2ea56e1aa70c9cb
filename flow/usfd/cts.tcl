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
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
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
