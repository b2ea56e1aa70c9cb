# ---------------------------------------------------------------
# recover_read_path.tcl : a read path pushed under the read guard
# ---------------------------------------------------------------

# A swapped cell on the worst path to a read-data register gets a late
# derate, raised in steps of 2% until the path keeps less than the read
# guard. A whole Vt step can cost more than the 20 ps between the two
# guards, so the derate keeps the path above the 20 ps guard. The
# recovery's final check must refuse it.
set path [lindex [find_timing_paths -path_delay max -to $::read_endpoints -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq ""} { error "case: no path to a read-data register" }
set endpoint [get_property $path endpoint]
set chosen ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[$pin is_top_level_port]} continue
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $::history $name]} {
    set chosen $name
    break
  }
}
if {$chosen eq ""} { error "case: no swapped cell on the worst path to [get_full_name $endpoint]" }
set before [get_property $endpoint slack_max]
set cell [dict get $::sta_cells $chosen]
set derate 1.0
while {[get_property $endpoint slack_max] >= $::read_guard} {
  set derate [expr {$derate + 0.02}]
  set_timing_derate -cell_delay -late $derate $cell
}
puts [format "case: %s derated late by %.2f, %s setup slack %.2f to %.2f ps" $chosen $derate \
  [get_full_name $endpoint] $before [get_property $endpoint slack_max]]
