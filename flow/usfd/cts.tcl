# ---------------------------------------------------------------
# cts.tcl : clock wires and SRAM clock pins before the tree
# ---------------------------------------------------------------

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, well above the M5 that
# the tree is routed on, which lengthens the tree for no gain.
set_wire_rc -clock -layer M5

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
