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
# Model from write_timing_model
# ---------------------------------------------------------------

# The model leaves out port delays, loads and derates by itself.
set written $::env(USFD_LIBERTY).written
write_timing_model -library_name usfd_$corner -cell_name usfd $written

set in [open $written]
set model [split [read $in] "\n"]
close $in
file delete $written

# ---------------------------------------------------------------
# Clock-to-output tables
# ---------------------------------------------------------------

# write_timing_model keeps one clock-to-output table, the late one, built
# from the arrival at zero load plus the port buffer's own change of delay
# with load. A parent's hold check needs the early arrival, and the wire
# from the buffer to the pin adds delay with load that the buffer's table
# leaves out. Both models therefore take these tables from the macro,
# timed late and early at every load of the table axis. The axis then
# counts the model's output pin capacitance, which a parent adds to the
# load on the pin.

unset_timing_derate

set pin ""
set groups {}
set axes {}
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {$pin ne "" && [regexp {^\s*timing_type : rising_edge;} $line]} {
    dict set groups "$pin $related" 1
  } elseif {$pin ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    dict set axes [join [split [string map {" " ""} $axis] ,]] 1
  }
}
if {![dict size $groups]} { error "timing_model: no clock-to-output arc from write_timing_model" }
if {[dict size $axes] != 1} { error "timing_model: [dict size $axes] load axes from write_timing_model" }
set loads [lindex [dict keys $axes] 0]

set clock_of {}
foreach clock [all_clocks] {
  dict set clock_of [get_full_name [get_property $clock sources]] $clock
}

# The SPEF is read again after each load, as in view_corner.tcl, so that
# the reduced parasitics see it.
set tables {max {} min {}}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(USFD_SPEF)
  foreach group [dict keys $groups] {
    lassign $group name related
    if {![dict exists $clock_of $related]} { error "timing_model: $related of $name is no clock source" }
    set port [get_ports $name]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arrival ""
        foreach end [find_timing_paths -from [dict get $clock_of $related] -${rf}_to $port \
                       -path_delay $side -group_path_count 4] {
          if {![$end is_output_delay]} continue
          set value [expr {[[$end path] arrival] * 1e12}]
          if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
          }
        }
        if {$arrival eq ""} { error "timing_model: no $side path from $related to $name $rf" }
        dict with tables {
          dict lappend $side "$name $related cell_$rf" [format %.5f $arrival]
          dict lappend $side "$name $related ${rf}_transition" \
            [format %.5f [get_property $port slew_${side}_$rf]]
        }
      }
    }
  }
}

# ---------------------------------------------------------------
# Late and early models
# ---------------------------------------------------------------

proc write_model {model library loads values file} {
  set out [open $file w]
  set pin ""
  set table ""
  set replaced 0
  foreach line $model {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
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
              && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
      if {$capacitance eq ""} { error "timing_model: $pin has no capacitance" }
      set index {}
      foreach load $loads { lappend index [format %.5f [expr {$capacitance + $load}]] }
      set line "${indent}index_1(\"[join $index {, }]\");"
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set key "$pin $related $table"
      if {![dict exists $values $key]} { error "timing_model: no values for $key in $library" }
      set line "${indent}values(\"[join [dict get $values $key] ,]\");"
      dict unset values $key
      set table ""
      incr replaced
    }
    puts $out $line
  }
  close $out
  if {[dict size $values]} { error "timing_model: tables left out of $library: [dict keys $values]" }
  puts "timing_model: $replaced clock-to-output tables over [llength $loads] loads in $library"
}

write_model $model usfd_$corner $loads [dict get $tables max] $::env(USFD_LIBERTY)
write_model $model usfd_${corner}_min $loads [dict get $tables min] $::env(USFD_LIBERTY_MIN).new
file rename -force $::env(USFD_LIBERTY_MIN).new $::env(USFD_LIBERTY_MIN)
