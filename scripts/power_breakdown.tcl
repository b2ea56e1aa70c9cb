# ---------------------------------------------------------------
# power_breakdown.tcl : window power by group, Vt, unit and clock level
# ---------------------------------------------------------------

# Run from the project root with the variables of check_power.tcl and
# USFD_OUT naming the folder for the tables.

proc fail {text} {
  puts "FAIL power_breakdown: $text"
  exit 1
}

foreach name {USFD_DB USFD_RUN USFD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run $::env(USFD_RUN)
set out $::env(USFD_OUT)
foreach file [list $::env(USFD_DB) $run/workload.log $run/load.vcd $run/idle.vcd rtl/usfd.sv] {
  if {![file exists $file]} { fail "missing $file" }
}
set spef ""
if {[info exists ::env(USFD_SPEF)] && $::env(USFD_SPEF) ne ""} {
  set spef $::env(USFD_SPEF)
  if {![file exists $spef]} { fail "no parasitics at '$spef'" }
}
file mkdir $out

# ---------------------------------------------------------------
# Windows
# ---------------------------------------------------------------

# Windows and dump checks as in check_power.tcl
set log [open $run/workload.log]
set lines [split [string trim [read $log]] "\n"]
close $log
set windows {}
set passed 0
foreach line $lines {
  if {[regexp {^FIGURE (\w+_ns) ([0-9]+)$} $line -> name value]} { dict set windows $name $value }
  if {$line eq "BENCH PASS"} { set passed 1 }
  if {[string match "BENCH FAIL*" $line]} { set passed 0; break }
}
if {!$passed} { fail "the workload does not pass on the netlist ($run/workload.log)" }
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $windows $name]} { fail "no FIGURE $name in $run/workload.log" }
}

proc check_dump {window} {
  global run windows
  set file $run/$window.vcd
  set dump [open $file]
  set header ""
  while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    if {[string match {*$var wire *} $line]} continue
    if {[regexp {^\s*\$var\s+(\S+)\s+\S+\s+\S+\s+(\S+)} $line -> type name] && $type ni {wire reg}} {
      close $dump
      fail "$file declares $name as $type, which the VCD reader cannot parse"
    }
    append header $line "\n"
  }
  if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} {
    close $dump
    fail "no 1 ps timescale in $file"
  }
  set first ""
  while {[gets $dump line] >= 0} {
    if {[regexp {^#([0-9]+)$} $line -> first]} break
  }
  seek $dump [expr {max(0, [file size $file] - 1000000)}]
  set last [lindex [regexp -all -line -inline {^#([0-9]+)$} [read $dump]] end]
  close $dump
  if {$last eq ""} { fail "no time in the last megabyte of $file, so the dump is cut short" }
  set start [expr {[dict get $windows ${window}_start_ns] * 1000}]
  set end [expr {[dict get $windows ${window}_end_ns] * 1000}]
  if {$first ne $start || $last > $end || $last < $end - 1250} {
    fail "$file spans #$first to #$last ps, not the $window window #$start to #$end"
  }
}

check_dump load
check_dump idle

# ---------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(USFD_DB)
puts "database: $::env(USFD_DB)"
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

set ::clock_tree_built 1
read_sdc constraints/usfd_func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} elseif {[llength [[[ord::get_db_block] findNet clk] getGuides]]} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# ---------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------

# Units of the top level, from its instances in the RTL
set rtl [open rtl/usfd.sv]
set found [regexp -all -line -inline {^\s*usfd_\w+\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($} [read $rtl]]
close $rtl
set units [lsort -unique [lmap {match unit} $found { set unit }]]
set gates [lsearch -all -inline -glob $units u_gate_*]
if {![llength $gates]} { fail "no root clock gate u_gate_* in rtl/usfd.sv" }

# Cells at the top belong to the flow's steps by their names.
proc bucket {name} {
  if {[string match u_gate_*/* $name]} { return "root clock gates" }
  if {[string first / $name] > 0} { return [lindex [split $name /] 0] }
  switch -regexp -- $name {
    {^(clkbuf|clkload|delaybuf)_?[0-9a-z_]*$} { return "clock tree" }
    {^hold[0-9]+$} { return "hold buffers" }
    {^(input|output)[0-9]+$} { return "port buffers" }
    {^scan_(in|out)_buffer_[0-9]+$} { return "port buffers" }
    {^(place|wire|load_slew|clone|rebuffer|split)[0-9]+$} { return "repair buffers" }
    {^spare_} { return "spare cells" }
    {^_[0-9]+_$} { return "top-level logic" }
  }
  return "other top-level cells"
}

# The clock input of a cell is the input on a clock net.
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {[[$term getNet] getSigType] eq "CLOCK"} { return $term }
  }
  return "NULL"
}

# A clock net's branch is the root gate or clock port above it.
proc clock_branch {net} {
  global branch_of
  set key [$net getName]
  if {[info exists branch_of($key)]} { return $branch_of($key) }
  set branch ""
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { set branch [$term getName] }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [lindex [split [$inst getName] /] 0]
    } else {
      set input [clock_input $inst]
      if {$input ne "NULL"} { set branch [clock_branch [$input getNet]] }
    }
  }
  set branch_of($key) $branch
  return $branch
}

# Flip-flops: the registers apart from the clock gates' latches
set registers {}
foreach cell [all_registers -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
}

# A clock buffer that drives a flip-flop or an SRAM is a leaf, one whose
# output drives nothing is a dummy load of the tree.
proc clock_level {cell} {
  global registers
  set loads 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
      set inst [$load instance]
      if {[dict exists $registers [get_full_name $inst]] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return "leaf buffers"
      }
    }
  }
  return [expr {$loads ? "trunk buffers" : "dummy loads"}]
}

# Each entry: cell, name, Vt, bucket, kind, clock branch, report group,
# clock level
set classes {}
set flops {}
set macros 0
set gates_found {}
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set name [get_full_name $cell]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set on_clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} { set on_clock 0 }
  }
  if {[[$inst getMaster] isBlock]} {
    incr macros
    lappend classes [list $cell $name "" "" "" "" Macro ""]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { fail "no threshold voltage in the master $master of $name" }
  set input [clock_input $inst]
  set branch [expr {$input eq "NULL" ? "" : [clock_branch [$input getNet]]}]
  if {[string match ICG* $master]} {
    set kind "clock cells"
    set branch [lindex [split $name /] 0]
    dict set gates_found $branch 1
  } elseif {[dict exists $registers $name]} {
    set kind "flip-flops"
    lappend flops [list $cell $branch]
  } elseif {$input ne "NULL" || $on_clock} {
    set kind "clock cells"
  } else {
    set kind "other logic"
  }
  # The report's groups: clock network first, then sequential cells
  if {$on_clock} {
    set group Clock
  } elseif {$kind eq "flip-flops"} {
    set group Sequential
  } else {
    set group Combinational
  }
  set level [expr {$kind eq "clock cells" && ![string match ICG* $master] ? [clock_level $cell] : ""}]
  lappend classes [list $cell $name $vt [bucket $name] $kind $branch $group $level]
}
if {!$macros} { fail "no SRAM macro in $::env(USFD_DB)" }
if {![llength $flops]} { fail "no flip-flop in $::env(USFD_DB)" }

set cells_of {}
foreach entry $classes {
  lassign $entry cell name vt bucket kind branch group level
  if {$group ne "Macro"} { dict incr cells_of $bucket }
}
foreach unit $units {
  if {[string match u_gate_* $unit]} continue
  if {![dict exists $cells_of $unit]} { fail "no standard cell of the unit $unit" }
}
foreach gate $gates {
  if {![dict exists $gates_found $gate]} { fail "no clock gate cell of $gate" }
}
puts "standard cells: [expr {[llength $classes] - $macros}], flip-flops [llength $flops], SRAMs $macros"
dict for {bucket count} $cells_of { puts [format "  %-22s %6d" $bucket $count] }

# ---------------------------------------------------------------
# Power of each window
# ---------------------------------------------------------------

set scene [sta::cmd_scene]
set parts {internal switching leakage total}
set number {[0-9]\.[0-9]+e[-+][0-9]+}

proc finite {value} {
  return [expr {[string is double -strict $value] && $value == $value && abs($value) < 1.0}]
}

proc add {key power} {
  global sums counts
  foreach part {0 1 2 3} value $power {
    if {![info exists sums($key,$part)]} { set sums($key,$part) 0.0 }
    set sums($key,$part) [expr {$sums($key,$part) + $value}]
  }
  incr counts($key)
}

proc window_power {window} {
  global run scene number parts classes flops sums counts report
  array unset sums
  array unset counts

  if {[catch {read_vcd -scope usfd_tb/dut $run/$window.vcd} message]} {
    fail "read_vcd stopped on $run/$window.vcd: $message"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> missing]} {
    fail "unparsed activity annotation of the $window window"
  }
  if {$annotated < 0.95 * ($annotated + $missing)} {
    fail "the $window window annotates $annotated of [expr {$annotated + $missing}] pins, under 95%"
  }
  puts "$window window: $annotated pins annotated, $missing not"

  # Report rows
  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set groups {}
  foreach line [split $text "\n"] {
    if {![regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s} $line -> group]} continue
    if {![regexp "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[0-9.\]+%\$" $line -> internal switching leakage total]} {
      fail "unparsed power line '$line' in the $window window"
    }
    if {[dict exists $groups $group]} { fail "two $group rows in the power report of the $window window" }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { fail "no $group row in the power report of the $window window" }
  }
  set report($window) $groups

  # Instances
  foreach entry $classes {
    lassign $entry cell name vt bucket kind branch group level
    set power [sta::instance_power $cell $scene]
    if {[llength $power] != 4} { fail "instance power of $name is '$power' in the $window window" }
    foreach value $power {
      if {![finite $value]} { fail "instance power of $name is '$power' in the $window window" }
    }
    add "group $group" $power
    add "group Total" $power
    if {$group eq "Macro"} continue
    add "cells" $power
    add "vt $vt" $power
    add "unit $bucket all" $power
    add "unit $bucket $kind" $power
    if {$bucket eq "root clock gates"} {
      add [list clock "root clock gates" $branch] $power
    } elseif {$kind eq "clock cells"} {
      add [list clock $level $branch] $power
    } elseif {$kind eq "flip-flops"} {
      add [list clock flip-flops $branch] $power
    }
  }

  # Sums against the report, to 0.1% of each group's total
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set row [dict get $groups $group]
    set key "group $group"
    set allowed [expr {max(1e-3 * abs([lindex $row 3]), 1e-12)}]
    foreach part {0 1 2 3} {
      set sum [expr {[info exists sums($key,$part)] ? $sums($key,$part) : 0.0}]
      if {abs($sum - [lindex $row $part]) > $allowed} {
        fail [format "%s %s power of the %s window: instances sum to %.5e W, the report reads %.5e W" \
          $group [lindex $parts $part] $window $sum [lindex $row $part]]
      }
    }
  }
  set cell_total [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] - [lindex [dict get $groups Pad] 3]}]
  if {abs($sums(cells,3) - $cell_total) > 1e-3 * $cell_total} {
    fail [format "standard cells of the %s window sum to %.5e W, the report reads %.5e W" $window $sums(cells,3) $cell_total]
  }
  puts [format "%s window: standard-cell power %.3f mW, instances %.3f mW" $window [expr {$cell_total * 1e3}] [expr {$sums(cells,3) * 1e3}]]

  # Flip-flop clock pins
  # OpenSTA reports power by instance only. With every other pin of the
  # flip-flops at zero density, their internal power is that of the
  # clock pin, whose duty-weighted tables keep the other pins' duty.
  set zeroed {}
  set rates {}
  foreach pair $flops {
    lassign $pair cell branch
    set clock_density 0.0
    set output_density 0.0
    foreach pin [get_pins -of_objects $cell] {
      lassign [get_property $pin activity] density duty origin
      if {![string is double -strict $density] || !($density >= 0.0 && $density < 1e12)
          || ![string is double -strict $duty] || !($duty >= 0.0 && $duty <= 1.0)} {
        fail "activity '[get_property $pin activity]' of [get_full_name $pin] in the $window window"
      }
      if {[get_property $pin is_clock]} {
        set clock_density $density
        continue
      }
      if {[get_property $pin direction] eq "output"} { set output_density [expr {max($output_density, $density)}] }
      if {$density != 0.0} {
        dict lappend zeroed $duty $pin
      }
    }
    lappend rates [list $cell $branch $clock_density $output_density]
  }
  dict for {duty pins} $zeroed { set_power_activity -pins $pins -density 0 -duty $duty }
  foreach rate $rates {
    lassign $rate cell branch clock_density output_density
    set internal [lindex [sta::instance_power $cell $scene] 0]
    if {![finite $internal]} { fail "clock pin power of [get_full_name $cell] is '$internal' in the $window window" }
    # Held power: the clock cycles (two clock pin toggles) in which the
    # output does not toggle
    set held 0.0
    if {$clock_density > 0.0} {
      set held [expr {$internal * max(0.0, 1.0 - $output_density / ($clock_density / 2.0))}]
    }
    add [list pins $branch] [list $internal 0.0 0.0 $internal]
    add [list held $branch] [list $held 0.0 0.0 $held]
    add "pins all" [list $internal 0.0 0.0 $internal]
  }
  dict for {duty pins} $zeroed { unset_power_activity -pins $pins }
  set flop_internal 0.0
  foreach key [array names sums {unit * flip-flops,0}] { set flop_internal [expr {$flop_internal + $sums($key)}] }
  if {$sums(pins all,0) > $flop_internal * 1.001} {
    fail [format "flip-flop clock pins of the %s window take %.5e W, more than the flip-flops' internal %.5e W" \
      $window $sums(pins all,0) $flop_internal]
  }

  global results
  set results($window) [array get sums]
  set results($window,counts) [array get counts]
}

window_power load
window_power idle

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

proc mw {value} { return [format %.5f [expr {$value * 1e3}]] }

proc row {key} {
  upvar sums sums
  return [lmap part {0 1 2 3} { mw [expr {[info exists sums($key,$part)] ? $sums($key,$part) : 0.0}] }]
}

set files {}
foreach table {groups vt units clock} {
  set csv($table) [open $out/power_$table.csv w]
  lappend files $out/power_$table.csv
}
puts $csv(groups) "window,group,internal_mw,switching_mw,leakage_mw,total_mw"
puts $csv(vt) "window,vt,cells,internal_mw,switching_mw,leakage_mw,total_mw"
puts $csv(units) "window,unit,kind,cells,internal_mw,switching_mw,leakage_mw,total_mw"
puts $csv(clock) "window,level,branch,cells,internal_mw,switching_mw,leakage_mw,total_mw,held_mw"

set summary [open $out/power_summary.txt w]
lappend files $out/power_summary.txt
foreach window {load idle} {
  array unset sums
  array unset counts
  array set sums $results($window)
  array set counts $results($window,counts)
  set groups $report($window)

  foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $csv(groups) [join [concat $window $group [lmap value [dict get $groups $group] { mw $value }]] ,]
  }
  set cell_row [lmap part {0 1 2 3} {
    expr {[lindex [dict get $groups Total] $part] - [lindex [dict get $groups Macro] $part] - [lindex [dict get $groups Pad] $part]}
  }]
  puts $csv(groups) [join [concat [list $window "Standard cells"] [lmap value $cell_row { mw $value }]] ,]

  foreach vt {LVT RVT SLVT} suffix {L R SL} {
    set key "vt $suffix"
    if {![info exists counts($key)]} { fail "no $vt cell in the $window window" }
    puts $csv(vt) [join [concat $window $vt $counts($key) [row $key]] ,]
  }

  set ranked {}
  foreach key [array names counts {unit * all}] {
    regexp {^unit (.*) all$} $key -> bucket
    lappend ranked [list $bucket $sums($key,3)]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach pair $ranked {
    set bucket [lindex $pair 0]
    foreach kind {all flip-flops "clock cells" "other logic"} {
      set key "unit $bucket $kind"
      set count [expr {[info exists counts($key)] ? $counts($key) : 0}]
      puts $csv(units) [join [concat $window [list $bucket $kind $count] [row $key]] ,]
    }
  }

  set branches [lsort -unique [lmap key [array names counts {clock *}] { lindex $key end }]]
  foreach level {"root clock gates" "trunk buffers" "leaf buffers" "dummy loads" "flip-flops"} {
    foreach branch $branches {
      set key [list clock $level $branch]
      if {![info exists counts($key)]} continue
      set label [expr {$branch eq "" ? "none" : $branch}]
      set count $counts($key)
      if {$level eq "flip-flops"} {
        set pins [row [list pins $branch]]
        set held [mw $sums([list held $branch],0)]
        puts $csv(clock) [join [list $window "flip-flop clock pins" $label $count [lindex $pins 0] 0.00000 0.00000 [lindex $pins 0] $held] ,]
      } else {
        puts $csv(clock) [join [concat $window [list $level $label $count] [row $key] [list ""]] ,]
      }
    }
  }

  puts $summary [format "%s window: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAMs %.3f mW" \
    $window [expr {[lindex $cell_row 3] * 1e3}] [expr {[lindex $cell_row 0] * 1e3}] [expr {[lindex $cell_row 1] * 1e3}] \
    [expr {[lindex $cell_row 2] * 1e3}] [expr {[lindex [dict get $groups Macro] 3] * 1e3}]]
  foreach vt {SLVT LVT RVT} key {SL L R} {
    puts $summary [format "  %-4s %6d cells %8.3f mW, leakage %.3f mW" $vt $counts(vt $key) [expr {$sums(vt $key,3) * 1e3}] [expr {$sums(vt $key,2) * 1e3}]]
  }
  foreach pair [lrange $ranked 0 5] {
    lassign $pair bucket total
    puts $summary [format "  %-22s %8.3f mW" $bucket [expr {$total * 1e3}]]
  }
  puts $summary [format "  flip-flop clock pins %.3f mW internal, %.3f mW of it in cycles that keep the output" \
    [expr {$sums(pins all,0) * 1e3}] [expr {[tcl::mathop::+ {*}[lmap key [array names sums {held *,0}] { set sums($key) }]] * 1e3}]]
}
foreach table {groups vt units clock} { close $csv($table) }
close $summary
puts [exec cat $out/power_summary.txt]
puts "PASS power_breakdown: [join [lmap path $files { file tail $path }] {, }] in $out"
