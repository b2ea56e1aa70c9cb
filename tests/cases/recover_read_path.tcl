# ---------------------------------------------------------------
# recover_read_path.tcl : a read path pushed under the read guard
# ---------------------------------------------------------------

# The cells of the worst path to a read-data register go one Vt step
# slower, one at a time along the path, until the path keeps less than
# the read guard. The recovery's final check must refuse it.
set path [lindex [find_timing_paths -path_delay max -to $::read_endpoints -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq ""} { error "case: no path to a read-data register" }
set endpoint [get_property $path endpoint]
set before [get_property $endpoint slack_max]
set names {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[$pin is_top_level_port]} continue
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {$name ni $names} { lappend names $name }
}
set slowed {}
set slack $before
foreach name $names {
  if {[usfd_excluded $name] ne ""} continue
  set twin [usfd_slower [[[$::block findInst $name] getMaster] getName]]
  if {$twin eq ""} continue
  usfd_step $name $twin
  lappend slowed $name
  set slack [get_property $endpoint slack_max]
  if {$slack < $::read_guard} break
}
if {$slack >= $::read_guard} { error "case: [get_full_name $endpoint] keeps [format %.2f $slack] ps with its path slower" }
puts [format "case: %d cells on the path to %s slower, setup slack %.2f to %.2f ps" [llength $slowed] \
  [get_full_name $endpoint] $before $slack]
