# ---------------------------------------------------------------
# timing_model.tcl : late and early Liberty models at one corner
# ---------------------------------------------------------------

foreach name {USFD_CORNER USFD_LIBERTY USFD_LIBERTY_MIN USFD_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing_model: $name is not set" }
}
set corner $::env(USFD_CORNER)

# A driving cell on clk would add its delay to every arc of the model.
set ::env(USFD_NO_DRIVING_CELL) 1
source flow/usfd/view_corner.tcl

# ---------------------------------------------------------------
# Late model
# ---------------------------------------------------------------

# The model leaves out port delays, loads and derates by itself.
write_timing_model -library_name usfd_$corner -cell_name usfd $::env(USFD_LIBERTY)

# ---------------------------------------------------------------
# Early model
# ---------------------------------------------------------------

# write_timing_model keeps the late arrival of each clock-to-output arc
# only, so a parent's hold check against it would be optimistic. The early
# model repeats the late one with those tables taken from the early
# analysis of the macro, timed at every load of the table axis. The axis
# then counts the model's output pin capacitance, which a parent adds to
# the load on the pin.

unset_timing_derate

# Clock-to-output groups of the late model
set in [open $::env(USFD_LIBERTY)]
set late [split [read $in] "\n"]
close $in

set pin ""
set groups {}
set axes {}
foreach line $late {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {$pin ne "" && [regexp {^\s*timing_type : rising_edge;} $line]} {
    dict set groups "$pin $related" 1
  } elseif {$pin ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    dict set axes [join [split [string map {" " ""} $axis] ,]] 1
  }
}
if {![dict size $groups]} { error "timing_model: no clock-to-output arc in $::env(USFD_LIBERTY)" }
if {[dict size $axes] != 1} { error "timing_model: [dict size $axes] load axes in $::env(USFD_LIBERTY)" }
set loads [lindex [dict keys $axes] 0]

set clock_of {}
foreach clock [all_clocks] {
  dict set clock_of [get_full_name [get_property $clock sources]] $clock
}

# Early arrival and slew at every load. The SPEF is read again after each
# load, as in view_corner.tcl, so that the reduced parasitics see it.
set early {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(USFD_SPEF)
  foreach group [dict keys $groups] {
    lassign $group name related
    if {![dict exists $clock_of $related]} { error "timing_model: $related of $name is no clock source" }
    set port [get_ports $name]
    foreach rf {rise fall} {
      set arrival ""
      foreach end [find_timing_paths -from [dict get $clock_of $related] -${rf}_to $port \
                     -path_delay min -group_path_count 4] {
        if {![$end is_output_delay]} continue
        set value [expr {[[$end path] arrival] * 1e12}]
        if {$arrival eq "" || $value < $arrival} { set arrival $value }
      }
      if {$arrival eq ""} { error "timing_model: no early path from $related to $name $rf" }
      dict lappend early "$name $related cell_$rf" [format %.5f $arrival]
      dict lappend early "$name $related ${rf}_transition" \
        [format %.5f [get_property $port slew_min_$rf]]
    }
  }
}

# Late model text with the early tables
set out [open $::env(USFD_LIBERTY_MIN).new w]
set pin ""
set capacitance ""
set table ""
set replaced 0
foreach line $late {
  if {[regexp {^library \(} $line]} {
    set line "library (usfd_${corner}_min) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
    set related ""
    set clocked 0
  } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
  } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
    set related ""
    set clocked 0
  } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {$pin ne "" && [regexp {^\s*timing_type : rising_edge;} $line]} {
    set clocked 1
  } elseif {$pin ne "" && $clocked
            && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> indent table]} {
  } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
    if {$capacitance eq ""} { error "timing_model: $pin has no capacitance" }
    set index {}
    foreach load $loads { lappend index [format %.5f [expr {$capacitance + $load}]] }
    set line "${indent}index_1(\"[join $index {, }]\");"
  } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set key "$pin $related $table"
    if {![dict exists $early $key]} { error "timing_model: no early values for $key" }
    set line "${indent}values(\"[join [dict get $early $key] ,]\");"
    dict unset early $key
    set table ""
    incr replaced
  }
  puts $out $line
}
close $out
if {[dict size $early]} { error "timing_model: early tables left out: [dict keys $early]" }
file rename -force $::env(USFD_LIBERTY_MIN).new $::env(USFD_LIBERTY_MIN)
puts "timing_model: $replaced early tables over [llength $loads] loads in $::env(USFD_LIBERTY_MIN)"
