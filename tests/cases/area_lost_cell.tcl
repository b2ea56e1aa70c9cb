# ---------------------------------------------------------------
# area_lost_cell.tcl : a synthesized cell missing from placement
# ---------------------------------------------------------------

# The placed database loses one register that synthesis and the final
# database hold, as a build folder mixed from two runs would.
foreach name [lsort [dict keys $at(synth)]] {
  if {[string match u_ctrl/state* $name] && [dict exists $at(final) $name]} {
    dict unset at(place) $name
    puts "case: $name left out of the placed database"
    break
  }
}
