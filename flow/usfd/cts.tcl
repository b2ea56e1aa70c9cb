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
