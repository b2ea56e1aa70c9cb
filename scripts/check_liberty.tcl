# ---------------------------------------------------------------
# check_liberty.tcl : Liberty models against the extracted macro
# ---------------------------------------------------------------

# Run from the project root in two steps a corner:
#   USFD_CHECK_STEP=macro  openroad -exit scripts/check_liberty.tcl
#     times the macro (flow/usfd/view_corner.tcl) at every pair of clock
#     slew (USFD_CLOCK_SLEWS) and data slew (USFD_DATA_SLEWS) and writes
#     USFD_ARCS
#   USFD_CHECK_STEP=model  sta -exit scripts/check_liberty.tcl
#     times the late model USFD_LIBERTY and the early model
#     USFD_LIBERTY_MIN under the same clocks, slews and load, and
#     compares them with USFD_ARCS
# Values are in ps. Setup and hold are the margins of the port against the
# clock pin (data delay less clock latency plus the register's own check),
# as a Liberty check arc states them. Delays are taken along each path from
# its start, so the edge that launched it does not count. The macro's setup
# and hold are timed with the derates of the constraints, as the models
# hold them, and every other arc without.

set limit 10.0

proc stop {message} {
  puts "FAIL $message"
  puts "check_liberty: could not run"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Launch clock and edge of a data path
proc launch_of {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
    stop "unparsed path tag: [$path tag]"
  }
  return [list $clock $edge]
}

# Keep the larger value of an arc, as the model keeps the worst margin
proc keep {key value} {
  upvar 1 arcs arcs
  if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} { dict set arcs $key $value }
}

# ---------------------------------------------------------------
# Arcs of the timed design
# ---------------------------------------------------------------

# A search from one input visits every endpoint of the macro unless the
# input's fanout endpoints are named, which makes it about 30 times faster.
proc check_arcs {fanout} {
  set arcs {}

  # Setup and hold from every data input
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set to {}
    if {[dict exists $fanout $name] && [llength [dict get $fanout $name]]} {
      set to [list -to [dict get $fanout $name]]
    }
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port {*}$to -path_delay min_max \
        -group_path_count 50 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_output_delay]} {
          stop "$name reaches an output without a register"
        }
        if {![$end is_check] && ![$end is_path_delay]} continue
        set clock [get_name [$end target_clk]]
        set path  [$end path]
        set data  [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set latency [ps [$end target_clk_delay]]
        set margin  [ps [$end margin]]
        if {[$end min_max] eq "max"} {
          keep "setup $name $clock $rf max" [expr {$data - $latency + $margin}]
        } else {
          keep "hold $name $clock $rf min" [expr {$latency - $data + $margin}]
        }
      }
    }
  }
  return $arcs
}

proc delay_arcs {} {
  set arcs {}

  # Clock to output, both the late and the early path
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach rf {rise fall} {
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay min_max -group_path_count 4] {
          if {![$end is_output_delay]} continue
          if {[lindex [launch_of [$end path]] 1] ne "^"} {
            stop "$name is launched by a falling edge of $clock_name"
          }
          set value [ps [[$end path] arrival]]
          set side [$end min_max]
          set key "clock_to_output $name $clock_name $rf $side"
          if {$side eq "min"} {
            if {![dict exists $arcs $key] || $value < [dict get $arcs $key]} { dict set arcs $key $value }
          } else {
            keep $key $value
          }
        }
      }
    }
  }

  # Insertion delay of each clock, as a tree above the macro sees it
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock
    set report [sta::redirect_string_end]
    set rf ""
    foreach line [split $report "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]
          || [regexp {^\s*min\s+max\s*$} $line] || [regexp {^Clock \S+$} $line]} continue
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set rf $from
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency} $line]} {
        continue
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+network latency} $line]} {
        continue
      } elseif {[regexp {^\s*(-?[0-9.]+)(\s+-?[0-9.]+)?\s+internal clock latency$} $line]} {
        continue
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        if {$rf eq ""} { stop "unparsed clock latency report of $name" }
        dict set arcs "clock_tree $name $name $rf min" $early
        dict set arcs "clock_tree $name $name $rf max" $late
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+skew$} $line]} {
        continue
      } else {
        stop "unparsed clock latency line: $line"
      }
    }
  }
  return $arcs
}

proc measure_arcs {fanout} {
  return [dict merge [check_arcs $fanout] [delay_arcs]]
}

# ---------------------------------------------------------------
# Macro step
# ---------------------------------------------------------------

set step [need USFD_CHECK_STEP]
set arcs_file [need USFD_ARCS]

proc slew_list {name} {
  set slews [need $name]
  foreach slew $slews {
    if {![string is double -strict $slew] || $slew <= 0} { stop "$name holds '$slew'" }
  }
  return $slews
}
set clock_slews [slew_list USFD_CLOCK_SLEWS]
set data_slews [slew_list USFD_DATA_SLEWS]

if {$step eq "macro"} {
  # view_corner.tcl sets the output load and the nominal input slew.
  set load [need USFD_OUTPUT_LOAD]
  need USFD_INPUT_SLEW
  set ::env(USFD_NO_DRIVING_CELL) 1
  if {[catch {source flow/usfd/view_corner.tcl} message]} { stop $message }

  # The port budgets of the constraints only launch the paths, as the
  # margins are taken from their starts.

  # Fanout endpoints through every arc, so that none is left out
  set fanout {}
  foreach port [all_inputs -no_clocks] {
    dict set fanout [get_full_name $port] [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_ports [get_full_name $source]] }
  }

  set out [open $arcs_file.new w]
  puts $out "slews clock $clock_slews"
  puts $out "slews data $data_slews"
  puts $out "load $load"
  foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
  }
  # Setup and hold with the derates, the rest without. Clock
  # reconvergence pessimism removal is turned off while derated, so that
  # the worst slack from an input is also its largest margin.
  set count 0
  foreach derated {1 0} {
    set ::sta_crpr_enabled [expr {!$derated}]
    if {!$derated} { unset_timing_derate }
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      foreach data_slew $data_slews {
        set_input_transition $data_slew [all_inputs -no_clocks]
        if {$derated} {
          set arcs [check_arcs $fanout]
          set kind "derated setup and hold"
        } else {
          set arcs [delay_arcs]
          set kind "delay"
        }
        dict for {key value} $arcs { puts $out "arc $clock_slew $data_slew $key [format %.3f $value]" }
        puts "check_liberty: [dict size $arcs] $kind arcs of the macro at clock $clock_slew ps, data $data_slew ps"
        incr count [dict size $arcs]
      }
    }
  }
  close $out
  file rename -force $arcs_file.new $arcs_file
  puts "check_liberty: $count arcs of the macro in $arcs_file"
  exit 0
}

if {$step ne "model"} { stop "USFD_CHECK_STEP is $step, not macro or model" }

# ---------------------------------------------------------------
# Model step
# ---------------------------------------------------------------

set liberty [need USFD_LIBERTY]
set liberty_min [need USFD_LIBERTY_MIN]
foreach file [list $liberty $liberty_min $arcs_file] {
  if {![file readable $file]} { stop "cannot read $file" }
}

# Macro arcs and the conditions they were timed at
set macro {}
set clocks {}
set load ""
set slews {clock {} data {}}
set in [open $arcs_file]
set number 0
while {[gets $in line] >= 0} {
  incr number
  if {[regexp {^arc ([0-9.]+ [0-9.]+ \S+ \S+ \S+ (?:rise|fall) (?:min|max)) (-?[0-9.]+)$} $line -> key value]} {
    dict set macro $key $value
  } elseif {[regexp {^clock (\S+) ([0-9.]+) (\S+)$} $line -> name period source]} {
    dict set clocks $name [list $period $source]
  } elseif {[regexp {^load ([0-9.]+)$} $line -> load]} {
  } elseif {[regexp {^slews (clock|data) ([0-9. ]+)$} $line -> kind values]} {
    dict set slews $kind $values
  } else {
    stop "$arcs_file line $number unparsed: $line"
  }
}
close $in
if {$load eq "" || ![dict size $clocks] || ![dict size $macro]} { stop "$arcs_file is incomplete" }

# The macro must have been timed at the points asked for.
foreach kind {clock data} {
  set asked [set ${kind}_slews]
  if {[dict get $slews $kind] ne $asked} {
    stop "$arcs_file holds $kind slews [dict get $slews $kind], not $asked"
  }
}

# Late and early models in a wrapper of their own. The late one is linked,
# and the early one serves the early (min) analysis.
if {[catch {read_liberty -max $liberty} message]} { stop "$liberty: $message" }
set cell [get_lib_cells -quiet */usfd]
if {[llength $cell] != 1} { stop "$liberty holds no single cell usfd" }
set library [[$cell liberty_library] name]

if {[catch {read_liberty -min $liberty_min} message]} { stop "$liberty_min: $message" }
set cell_min {}
foreach candidate [get_lib_cells -quiet */usfd] {
  if {[[$candidate liberty_library] name] ne $library} { lappend cell_min $candidate }
}
if {[llength $cell_min] != 1} { stop "$liberty_min holds no single cell usfd of its own library" }
set library_min [[$cell_min liberty_library] name]

# Both models must have the same ports, in the same directions.
proc port_list {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    lappend ports "[get_name $port] [get_property $port direction]"
  }
  $iterator finish
  return [lsort $ports]
}
if {[port_list $cell] ne [port_list $cell_min]} { stop "$library and $library_min differ in their ports" }

set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[([0-9]+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  } else {
    set range ""
  }
  switch $direction {
    input  { lappend declarations "  input $range$name;" }
    output { lappend declarations "  output $range$name;" }
    default { stop "port $name of the model is $direction" }
  }
  lappend connections "    .$name\($name\)"
  lappend names $name
}
$ports finish

set wrapper [file rootname $arcs_file]_wrapper.v
set out [open $wrapper w]
puts $out "module usfd_check ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  usfd model (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design usfd_check

# Same clocks, slews and load as the macro
set clock_ports {}
dict for {name clock} $clocks {
  lassign $clock period source
  create_clock -name $name -period $period [get_ports $source]
  lappend clock_ports [get_ports $source]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]
foreach clock [all_clocks] {
  set_input_delay  0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set model {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    dict for {key value} [measure_arcs {}] { dict set model "$clock_slew $data_slew $key" $value }
  }
}

# ---------------------------------------------------------------
# Every arc of the model is compared
# ---------------------------------------------------------------

set port_clocks {}
dict for {name clock} $clocks { dict set port_clocks [lindex $clock 1] $name }
set uncovered {}
foreach arc_set [concat [$cell timing_arc_sets] [$cell_min timing_arc_sets]] {
  set to [get_name [$arc_set to]]
  set from [expr {[$arc_set from] eq "NULL" ? $to : [get_name [$arc_set from]]}]
  switch [$arc_set role] {
    setup                 { set type setup }
    hold                  { set type hold }
    {Reg Clk to Q}        { set type clock_to_output }
    {min clock tree path} -
    {max clock tree path} { set type clock_tree }
    default               { set type "" }
  }
  set clock [expr {[dict exists $port_clocks $from] ? [dict get $port_clocks $from] : ""}]
  if {$type eq "" || $clock eq "" || ![llength [dict keys $model "* * [string map {[ \\[ ] \\] * \\* ? \\?} "$type $to $clock "]*"]]} {
    lappend uncovered "[$arc_set role] $from -> $to"
  }
}

# ---------------------------------------------------------------
# Comparison by arc group and by slew point
# ---------------------------------------------------------------

proc point_of {key} {
  lassign $key clock_slew data_slew
  return "clock $clock_slew ps, data $data_slew ps"
}

proc arc_of {key} {
  return [join [lrange $key 2 end]]
}

# Worst difference of a group or a point, with its arc
proc keep_worst {name difference key} {
  upvar 1 $name worst
  if {![info exists worst] || abs($difference) > abs([lindex $worst 0])} {
    set worst [list $difference $key]
  }
}

set groups {}
foreach key [lsort -unique [concat [dict keys $macro] [dict keys $model]]] {
  lassign [arc_of $key] type port clock rf side
  set base [regsub {\[[0-9]+\]$} $port ""]
  dict lappend groups "$type $base $clock $side" $key
}

set compared 0
set over 0
set missing 0
set point_compared {}
set point_over {}
dict for {group keys} $groups {
  unset -nocomplain group_worst
  set group_over 0
  set group_missing {}
  foreach key $keys {
    set point [lrange $key 0 1]
    dict incr point_compared $point 0
    dict incr point_over $point 0
    if {![dict exists $macro $key] || ![dict exists $model $key]} {
      lappend group_missing $key
      dict incr point_over $point
      continue
    }
    incr compared
    dict incr point_compared $point
    set difference [expr {[dict get $model $key] - [dict get $macro $key]}]
    keep_worst group_worst $difference $key
    keep_worst point_worst($point) $difference $key
    keep_worst worst $difference $key
    if {abs($difference) > $limit} {
      incr group_over
      dict incr point_over $point
      puts [format "  over: %s, %s: model %.3f macro %.3f" [arc_of $key] [point_of $key] \
        [dict get $model $key] [dict get $macro $key]]
    }
  }
  foreach key $group_missing {
    set side [expr {[dict exists $macro $key] ? "model" : "macro"}]
    puts "  missing in the $side: [arc_of $key], [point_of $key]"
  }
  incr over $group_over
  incr missing [llength $group_missing]
  set verdict [expr {$group_over || [llength $group_missing] ? "FAIL" : "PASS"}]
  set detail ""
  if {[info exists group_worst]} {
    lassign $group_worst difference key
    lassign [arc_of $key] type port clock rf side
    set detail [format "worst %+.2f ps at %s %s %s, %s" $difference $port $rf $side [point_of $key]]
  }
  puts [format "%s %-38s %4d arcs, %3d over, %2d missing, %s" $verdict $group \
    [llength $keys] $group_over [llength $group_missing] $detail]
}

# ---------------------------------------------------------------
# Summary by slew point
# ---------------------------------------------------------------

foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set point "$clock_slew $data_slew"
    if {![dict exists $point_compared $point]} {
      puts [format "FAIL point clock %5s ps, data %5s ps: no arc" $clock_slew $data_slew]
      incr missing
      continue
    }
    set detail ""
    if {[info exists point_worst($point)]} {
      lassign $point_worst($point) difference key
      set detail [format "worst %+.2f ps (%s)" $difference [arc_of $key]]
    }
    puts [format "%s point clock %5s ps, data %5s ps: %4d arcs, %3d over or missing, %s" \
      [expr {[dict get $point_over $point] ? "FAIL" : "PASS"}] $clock_slew $data_slew \
      [dict get $point_compared $point] [dict get $point_over $point] $detail]
  }
}

foreach arc $uncovered { puts "FAIL not compared: $arc" }

set worst_text "none"
if {[info exists worst]} {
  lassign $worst difference key
  set worst_text [format "%+.2f ps (%s, %s)" $difference [arc_of $key] [point_of $key]]
}
set passed [expr {!$over && !$missing && ![llength $uncovered] && $compared}]
puts [format "check_liberty %s %s: %d arcs compared at clock slews %s ps and data slews %s ps, %d over %.0f ps, %d missing, %d not compared, worst %s: %s" \
  $library $library_min $compared [join $clock_slews /] [join $data_slews /] $over $limit $missing \
  [llength $uncovered] $worst_text [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {!$passed}]
