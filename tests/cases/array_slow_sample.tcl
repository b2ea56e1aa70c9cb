# ---------------------------------------------------------------
# array_slow_sample.tcl : one sample wire slowed between two copies
# ---------------------------------------------------------------

# A wire delay of one clk period on bit 17 from u_copy2 to u_copy3.
# The wire is found along the timing path, so the case fits the netlists
# and the models alike. check_array must reject the setup of that path.
set end [lindex [find_timing_paths -through [get_pins {u_copy3/smp_in[17]}]] 0]
if {$end eq ""} { error "no path through u_copy3/smp_in\[17\]" }
set driver ""
set load ""
foreach pin [[$end path] pins] {
  set name [get_full_name $pin]
  if {[string match u_copy3/* $name]} { set load $pin }
  if {[string match u_copy2/* $name] && $driver eq ""} { set driver $pin }
}
if {$driver eq "" || $load eq ""} { error "no wire from u_copy2 to u_copy3 on bit 17" }
set_assigned_delay -net -from $driver -to $load 1250
puts "case: 1250 ps from [get_full_name $driver] to [get_full_name $load]"
