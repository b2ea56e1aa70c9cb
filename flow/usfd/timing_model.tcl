# ---------------------------------------------------------------
# timing_model.tcl : late and early Liberty models at one corner
# ---------------------------------------------------------------

foreach name {USFD_CORNER USFD_LIBERTY USFD_LIBERTY_MIN USFD_SPEF USFD_INPUT_SLEW
              USFD_DATA_SLEWS USFD_CLOCK_SLEWS} {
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
proc written_model {file} {
  write_timing_model -library_name usfd -cell_name usfd $file.written
  set in [open $file.written]
  set lines [split [read $in] "\n"]
  close $in
  file delete $file.written
  return $lines
}

set model [written_model $::env(USFD_LIBERTY)]

# ---------------------------------------------------------------
# Setup, hold and insertion delay over the slew axes
# ---------------------------------------------------------------

# Each table is timed at every point of the data slew axis with the clocks
# at the nominal slew, and at every point of the clock slew axis with the
# data inputs at the nominal slew. A data slew moves only the input's own
# path and a clock slew only the clock arrival at the registers, so each
# table entry is the nominal value plus both changes.

proc scalar_arcs {lines} {
  set arcs {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related $pin
      set type ""
      set template ""
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
      set related $pin
      set type ""
      set template ""
    } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
    } elseif {$pin ne "" && $template eq "scalar" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      dict set arcs "$pin $related $type $table" $value
    }
  }
  return $arcs
}

set nominal $::env(USFD_INPUT_SLEW)
set data_slews $::env(USFD_DATA_SLEWS)
set clock_slews $::env(USFD_CLOCK_SLEWS)
set data_ports [all_inputs -no_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_ports [get_full_name $source]] }
}

set nominal_arcs [scalar_arcs $model]
if {![dict size $nominal_arcs]} { error "timing_model: no setup, hold or insertion arc from write_timing_model" }

# ---------------------------------------------------------------
# Setup and hold with the sign-off derates
# ---------------------------------------------------------------

# write_timing_model sets the derates aside, and a derate at the chip
# reaches the delay arcs of the model but not its check arcs. Setup and
# hold are therefore timed here on the derated macro, with the data path
# late and the capture clock early for setup and the other way for hold,
# so that each check arc holds the macro's own variation. Clock
# reconvergence pessimism removal is turned off, so that the worst slack
# from an input is also its largest margin.
set ::sta_crpr_enabled 0

set fanout {}
foreach port $data_ports {
  dict set fanout [get_full_name $port] [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
}

set clock_port_of {}
foreach clock [all_clocks] {
  dict set clock_port_of [get_name $clock] [get_full_name [get_property $clock sources]]
}

# Largest setup and hold margin of every data input against each clock
proc check_arcs {} {
  set arcs {}
  foreach port $::data_ports {
    set name [get_full_name $port]
    set to {}
    if {[llength [dict get $::fanout $name]]} { set to [list -to [dict get $::fanout $name]] }
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port {*}$to -path_delay min_max \
                     -group_path_count 50 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set path [$end path]
        set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        set related [dict get $::clock_port_of [get_name [$end target_clk]]]
        if {[$end min_max] eq "max"} {
          set key "$name $related setup_rising ${rf}_constraint"
          set value [expr {$data - $latency + $margin}]
        } else {
          set key "$name $related hold_rising ${rf}_constraint"
          set value [expr {$latency - $data + $margin}]
        }
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} { dict set arcs $key $value }
      }
    }
  }
  return $arcs
}

# The derated arcs must be those that write_timing_model found.
set check_keys [lsort [dict keys [dict filter $nominal_arcs script {key value} {
  expr {![string match *_clock_tree_path [lindex $key 2]]}
}]]]
proc same_checks {arcs label} {
  if {[lsort [dict keys $arcs]] ne $::check_keys} {
    error "timing_model: other setup and hold arcs with derates at $label than from write_timing_model"
  }
  return $arcs
}

set check_nominal [same_checks [check_arcs] "the nominal slews"]
foreach type {setup hold} {
  set shifts {}
  dict for {key value} $check_nominal {
    if {[lindex $key 2] eq "${type}_rising"} { lappend shifts [expr {$value - [dict get $nominal_arcs $key]}] }
  }
  puts [format "timing_model: derates add %+.2f to %+.2f ps to the %s arcs at the nominal slews" \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] $type]
}

set check_data {}
foreach slew $data_slews {
  set_input_transition $slew $data_ports
  dict set check_data $slew [same_checks [check_arcs] "data slew $slew ps"]
}
set_input_transition $nominal $data_ports

set check_clock {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_ports
  dict set check_clock $slew [same_checks [check_arcs] "clock slew $slew ps"]
}
set_input_transition $nominal $clock_ports

# Clock-to-output and insertion delay stay without derates, since the chip
# derates them as delay arcs.
set ::sta_crpr_enabled 1
unset_timing_derate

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
# load on the pin. The clock slew axis is timed at zero load and added to
# the load axis, since a clock slew changes the arrival at every load
# alike.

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

# Late and early arrival and slew of every clocked output
proc clocked_outputs {} {
  set values {max {} min {}}
  foreach group [dict keys $::groups] {
    lassign $group name related
    if {![dict exists $::clock_of $related]} { error "timing_model: $related of $name is no clock source" }
    set port [get_ports $name]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arrival ""
        foreach end [find_timing_paths -from [dict get $::clock_of $related] -${rf}_to $port \
                       -path_delay $side -group_path_count 4] {
          if {![$end is_output_delay]} continue
          set value [expr {[[$end path] arrival] * 1e12}]
          if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
          }
        }
        if {$arrival eq ""} { error "timing_model: no $side path from $related to $name $rf" }
        dict set values $side "$name $related cell_$rf" $arrival
        dict set values $side "$name $related ${rf}_transition" [get_property $port slew_${side}_$rf]
      }
    }
  }
  return $values
}

# Clock slew axis at zero load, with setup, hold and insertion delay
set clock_arcs {}
set clock_steps {}
set zero_load [clocked_outputs]
foreach slew $clock_slews {
  set_input_transition $slew $clock_ports
  dict set clock_arcs $slew [scalar_arcs [written_model $::env(USFD_LIBERTY)]]
  if {[dict size [dict get $clock_arcs $slew]] != [dict size $nominal_arcs]} {
    error "timing_model: other arcs at clock slew $slew than at $nominal ps"
  }
  dict set clock_steps $slew [clocked_outputs]
}
set_input_transition $nominal $clock_ports

# The SPEF is read again after each load, as in view_corner.tcl, so that
# the reduced parasitics see it.
set tables {max {} min {}}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(USFD_SPEF)
  set values [clocked_outputs]
  foreach side {max min} {
    set table [dict get $tables $side]
    dict for {key value} [dict get $values $side] { dict lappend table $key $value }
    dict set tables $side $table
  }
}

# ---------------------------------------------------------------
# Tables of both models
# ---------------------------------------------------------------

proc row {values} {
  return [join [lmap value $values { format %.5f $value }] ,]
}

# Setup and hold over clock slew (rows) and data slew, insertion delay
# over clock slew
set slew_tables {}
dict for {key value} $nominal_arcs {
  lassign $key pin related type table
  set rows {}
  foreach clock_slew $clock_slews {
    if {[string match *_clock_tree_path $type]} {
      if {![dict exists $clock_arcs $clock_slew $key]} { error "timing_model: no $key at clock slew $clock_slew" }
      lappend rows [dict get $clock_arcs $clock_slew $key]
      continue
    }
    set clock_value [dict get $check_clock $clock_slew $key]
    set value [dict get $check_nominal $key]
    set row {}
    foreach data_slew $data_slews {
      lappend row [expr {[dict get $check_data $data_slew $key] + $clock_value - $value}]
    }
    lappend rows [row $row]
  }
  if {[string match *_clock_tree_path $type]} { set rows [list [row $rows]] }
  dict set slew_tables $key $rows
}

# Clock-to-output over clock slew (rows) and load
set output_tables {max {} min {}}
foreach side {max min} {
  dict for {key values} [dict get $tables $side] {
    set reference [dict get $zero_load $side $key]
    set rows {}
    foreach clock_slew $clock_slews {
      set step [expr {[dict get $clock_steps $clock_slew $side $key] - $reference}]
      lappend rows [row [lmap value $values { expr {$value + $step} }]]
    }
    dict set output_tables $side $key $rows
  }
}

# ---------------------------------------------------------------
# Late and early models
# ---------------------------------------------------------------

proc write_model {model library loads slew_tables output_tables file} {
  set data_axis [join $::data_slews ", "]
  set clock_axis [join $::clock_slews ", "]
  set out [open $file w]
  set pin ""
  set skip 0
  set replaced 0
  set templates 0
  foreach line $model {
    if {$skip} {
      if {[regexp {^\s*\}} $line]} { set skip 0 }
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {!$templates && [regexp {^\s*(type|cell) \(} $line]} {
      puts $out "  lu_table_template(clock_output) \{"
      puts $out "    variable_1 : input_net_transition;"
      puts $out "    variable_2 : total_output_net_capacitance;"
      puts $out "    index_1(\"$clock_axis\");"
      puts $out "    index_2(\"[join $loads {, }]\");"
      puts $out "  \}"
      puts $out "  lu_table_template(clock_insertion) \{"
      puts $out "    variable_1 : input_net_transition;"
      puts $out "    index_1(\"$clock_axis\");"
      puts $out "  \}"
      puts $out "  lu_table_template(constraint) \{"
      puts $out "    variable_1 : related_pin_transition;"
      puts $out "    variable_2 : constrained_pin_transition;"
      puts $out "    index_1(\"$clock_axis\");"
      puts $out "    index_2(\"$data_axis\");"
      puts $out "  \}"
      set templates 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance ""
      set related $pin
      set type ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
      set related $pin
      set type ""
    } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^(\s*)(\w+)\((\w+)\) \{} $line -> indent table template]} {
      if {$type eq "rising_edge"} {
        set key "$pin $related $table"
        if {![dict exists $output_tables $key]} { error "timing_model: no values for $key in $library" }
        if {$capacitance eq ""} { error "timing_model: $pin has no capacitance" }
        set index {}
        foreach load $loads { lappend index [format %.5f [expr {$capacitance + $load}]] }
        set header "${indent}$table\(clock_output\) \{"
        set body [list "index_1(\"$clock_axis\");" "index_2(\"[join $index {, }]\");"]
        set rows [dict get $output_tables $key]
        dict unset output_tables $key
      } else {
        set key "$pin $related $type $table"
        if {![dict exists $slew_tables $key]} { error "timing_model: no table for $key in $library" }
        set kind [expr {[string match *_clock_tree_path $type] ? "clock_insertion" : "constraint"}]
        set header "${indent}$table\($kind\) \{"
        set body [list "index_1(\"$clock_axis\");"]
        if {$kind eq "constraint"} { lappend body "index_2(\"$data_axis\");" }
        set rows [dict get $slew_tables $key]
      }
      puts $out $header
      foreach text $body { puts $out "$indent  $text" }
      set last [expr {[llength $rows] - 1}]
      for {set i 0} {$i <= $last} {incr i} {
        set lead [expr {$i ? "$indent         " : "$indent  values("}]
        set tail [expr {$i < $last ? ", \\" : ");"}]
        puts $out "$lead\"[lindex $rows $i]\"$tail"
      }
      puts $out "$indent\}"
      incr replaced
      set skip 1
      continue
    }
    puts $out $line
  }
  close $out
  if {[dict size $output_tables]} { error "timing_model: tables left out of $library: [dict keys $output_tables]" }
  puts "timing_model: $replaced tables over [llength $::clock_slews] clock slews, [llength $::data_slews] data slews\
        and [llength $loads] loads in $library"
}

write_model $model usfd_$corner $loads $slew_tables [dict get $output_tables max] $::env(USFD_LIBERTY)
write_model $model usfd_${corner}_min $loads $slew_tables [dict get $output_tables min] $::env(USFD_LIBERTY_MIN).new
file rename -force $::env(USFD_LIBERTY_MIN).new $::env(USFD_LIBERTY_MIN)
