# ---------------------------------------------------------------
# power_breakdown_lost_cell.tcl : clock root buffer missing from the sums
# ---------------------------------------------------------------

# The root buffer of clk reads no power by instance, as a cell left out
# of the walk over the instances would. power_breakdown must find that
# the Clock group no longer adds up to the report.
rename ::sta::instance_power ::sta::case_instance_power
proc ::sta::instance_power {inst scene} {
  if {[get_full_name $inst] eq "clkbuf_0_clk"} { return {0.0 0.0 0.0 0.0} }
  return [case_instance_power $inst $scene]
}
puts "case: clkbuf_0_clk reads no power by instance"
