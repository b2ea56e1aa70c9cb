# ---------------------------------------------------------------
# area_breakdown.tcl : standard-cell area by unit, kind and stage
# ---------------------------------------------------------------

# Run from the project root with USFD_BUILD naming a build folder that
# holds every stage database (synth.odb to final.odb) and USFD_OUT the
# folder for the tables. USFD_CASE names a script sourced after the
# databases are read (tests/cases).
#
# Each cell of the final database is followed back through the stage
# databases by its name: the first stage that holds it is the step that
# added it, and each change of its master between stages is a resize by
# that step. The synthesized cells are split by what they do, and the
# cells that steps added are attributed to the unit of the logic that
# they serve. The outline rule of specification section 6.1 is computed
# on the synthesis.

proc fail {text} {
  puts "FAIL area_breakdown: $text"
  exit 1
}

# A dictionary entry, or a default where it is missing
proc dget1 {d key {default {}}} {
  if {[dict exists $d $key]} { return [dict get $d $key] }
  return $default
}
proc dget {d key1 key2 default} {
  if {[dict exists $d $key1 $key2]} { return [dict get $d $key1 $key2] }
  return $default
}

foreach name {USFD_BUILD USFD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set build $::env(USFD_BUILD)
set out $::env(USFD_OUT)
set stages {synth floorplan place cts grt route eco recover final}
foreach stage $stages {
  if {![file exists $build/$stage.odb]} { fail "missing $build/$stage.odb" }
}
file mkdir $out

# ---------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------

# Name -> master of every instance of a stage
proc read_stage {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} err]} { fail "cannot read $file: $err" }
  set block [[$db getChip] getBlock]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $db
  return $masters
}

foreach stage [lrange $stages 0 end-1] {
  set at($stage) [read_stage $build/$stage.odb]
  puts [format "stage %-9s %7d instances" $stage [dict size $at($stage)]]
}
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  set case_file $::env(USFD_CASE)
}

# The final database stays loaded for connectivity.
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set at(final) [dict create]
foreach inst [$block getInsts] { dict set at(final) [$inst getName] [[$inst getMaster] getName] }
puts [format "stage %-9s %7d instances" final [dict size $at(final)]]
if {[info exists case_file]} {
  puts "case: $case_file"
  source $case_file
}

# Master areas in um2, from the final database's libraries
set area_of [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set area_of [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
proc area {master} {
  global area_of
  if {![dict exists $area_of $master]} { fail "no area for master $master" }
  return [dict get $area_of $master]
}

# ---------------------------------------------------------------
# Outline rule (specification section 6.1) on the synthesis
# ---------------------------------------------------------------

set synth_cells 0.0
set synth_macros 0.0
set scan_extra 0.0
set synth_count 0
dict for {name master} $at(synth) {
  if {[string match fakeram* $master]} {
    set synth_macros [expr {$synth_macros + [area $master]}]
    continue
  }
  incr synth_count
  set synth_cells [expr {$synth_cells + [area $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan_extra [expr {$scan_extra + [area SDFHx${drive}_ASAP7_75t_$vt] - [area $master]}]
  }
}
set outline_area [expr {$synth_cells + $scan_extra}]

# ---------------------------------------------------------------
# Units and kinds
# ---------------------------------------------------------------

# Units of the top level, from its instances in the RTL
set rtl [open rtl/usfd.sv]
set found [regexp -all -line -inline {^\s*usfd_\w+\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($} [read $rtl]]
close $rtl
set units [lsort -unique [lmap {match unit} $found { set unit }]]
if {[llength $units] < 10} { fail "only [llength $units] units found in rtl/usfd.sv" }

# The unit of a name is its first hierarchy level; an escaped slash
# (a net name inside a flow cell's name) does not count.
proc unit_of {name} {
  global units
  regsub -all {\\/} $name {#} plain
  set parts [split $plain /]
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {$unit ni $units} { fail "cell $name names unit $unit, which rtl/usfd.sv does not instantiate" }
    return $unit
  }
  return ""
}

proc is_physical {master} { return [regexp {^(FILLER|DECAP|TAPCELL|fill)} $master] }
proc is_tap {master} { return [string match TAPCELL* $master] }
proc is_flop {master} { return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] }
proc is_gate {master} { return [string match ICG* $master] }
proc is_tie {master} { return [string match TIE* $master] }

# Kind of a cell by the step that added it and its name
proc kind_of {name master born} {
  if {[is_tap $master]} { return taps }
  if {[string match spare_* $name]} { return spares }
  regsub -all {\\/} $name {#} plain
  set tail [lindex [split $plain /] end]
  switch $born {
    synth {
      if {[is_flop $master]} { return flops }
      if {[is_gate $master]} { return "clock gates" }
      if {[is_tie $master]} { return ties }
      return logic
    }
    floorplan {
      if {[string match scan_*_buffer_* $tail]} { return "port buffers" }
      if {[is_flop $master]} { return flops }
      if {[is_tie $master]} { return ties }
      fail "cell $name ($master) added at the floorplan is of no known kind"
    }
    place {
      if {[regexp {^(input|output)[0-9]+$} $tail]} { return "port buffers" }
      if {[string match scan_*_buffer_* $tail]} { return "port buffers" }
      return "placement repair"
    }
    cts - grt {
      if {[regexp {^(clkbuf|clkload|delaybuf)} $tail]} { return "clock tree" }
      if {[string match hold* $tail]} { return "hold repair" }
      if {[is_tie $master]} { return ties }
      return [expr {$born eq "cts" ? "tree-stage repair" : "global-route repair"}]
    }
    route - eco - recover {
      if {[string match hold* $tail]} { return "hold repair" }
      return "timing ECO"
    }
  }
  fail "cell $name ($master) added at stage $born"
}

# ---------------------------------------------------------------
# Live logic: cells whose output reaches a register, an SRAM or a port
# ---------------------------------------------------------------

set live [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop [$master getName]] || [is_gate [$master getName]]} { lappend queue $inst }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
  foreach it [[$term getNet] getITerms] {
    if {[$it isOutputSignal]} { lappend queue [$it getInst] }
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set name [$inst getName]
    if {[dict exists $live $name]} continue
    dict set live $name 1
    foreach it [$inst getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
      foreach drv [[$it getNet] getITerms] {
        if {[$drv isOutputSignal]} { lappend next [$drv getInst] }
      }
    }
  }
  set queue $next
}

# Cells with an input held by a tie cell
proc tied_input {inst} {
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    foreach drv [[$it getNet] getITerms] {
      if {[$drv isOutputSignal] && [is_tie [[[$drv getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}

# Unit served by a cell that a step added: the unit of the first
# synthesized cell downstream of it, else upstream, else none.
proc served_unit {inst} {
  foreach dir {down up} {
    set seen [dict create]
    set queue [list $inst]
    for {set depth 0} {$depth < 12 && [llength $queue]} {incr depth} {
      set next {}
      foreach cell $queue {
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        set unit [unit_of [$cell getName]]
        if {$unit ne "" && $cell ne $inst} { return $unit }
        foreach it [$cell getITerms] {
          if {[$it getNet] eq "NULL"} continue
          if {$dir eq "down" && ![$it isOutputSignal]} continue
          if {$dir eq "up" && ![$it isInputSignal]} continue
          foreach other [[$it getNet] getITerms] {
            if {$dir eq "down" && [$other isInputSignal]} { lappend next [$other getInst] }
            if {$dir eq "up" && [$other isOutputSignal]} { lappend next [$other getInst] }
          }
        }
      }
      set queue $next
    }
  }
  return "top level"
}

# ---------------------------------------------------------------
# Walk
# ---------------------------------------------------------------

set kinds {flops "clock gates" logic ties "port buffers" "placement repair" "tree-stage repair" \
  "clock tree" "hold repair" "global-route repair" "timing ECO" taps spares}
set table [dict create]
set resize [dict create]
set count [dict create]
set sub [dict create]
set fill 0.0
set total 0.0
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  set a [area $master]
  if {[is_physical $master] && ![is_tap $master]} {
    set fill [expr {$fill + $a}]
    continue
  }
  incr cells
  set total [expr {$total + $a}]
  set born ""
  foreach stage $stages {
    if {[dict exists $at($stage) $name]} { set born $stage; break }
  }
  if {$born eq ""} { fail "cell $name is in no stage database" }
  set kind [kind_of $name $master $born]
  set unit [unit_of $name]
  if {$unit eq ""} {
    if {$kind in {taps spares "port buffers"}} {
      set unit "top level"
    } elseif {$kind eq "clock tree"} {
      set unit "clock tree"
    } else {
      set unit [served_unit $inst]
    }
  }
  # Area at birth, then each step's resize
  set first [area [dict get $at($born) $name]]
  set prev $first
  set prev_master [dict get $at($born) $name]
  foreach stage [lrange $stages [expr {[lsearch $stages $born] + 1}] end] {
    if {![dict exists $at($stage) $name]} { fail "cell $name of $born is missing from $stage" }
    set m [dict get $at($stage) $name]
    set a_stage [area $m]
    if {$m ne $prev_master} {
      # The scan swap keeps its name and is counted as the flip-flops'
      # own area.
      set step [expr {$stage eq "floorplan" && [string match SDF* $m] ? "scan" : $stage}]
      if {$step eq "scan"} {
        set first [expr {$first + $a_stage - $prev}]
      } else {
        dict set resize $unit $step [expr {[dget $resize $unit $step 0.0] + $a_stage - $prev}]
      }
    }
    set prev $a_stage
    set prev_master $m
  }
  dict set table $unit $kind [expr {[dget $table $unit $kind 0.0] + $first}]
  dict set count $unit $kind [expr {[dget $count $unit $kind 0] + 1}]
  if {$kind eq "logic"} {
    if {![dict exists $live $name]} {
      dict set sub $unit unused [expr {[dget $sub $unit unused 0.0] + $first}]
    } elseif {[tied_input $inst]} {
      dict set sub $unit constant [expr {[dget $sub $unit constant 0.0] + $first}]
    }
  }
}

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

# The sums must give the database's area back.
set sum 0.0
dict for {unit row} $table { dict for {kind a} $row { set sum [expr {$sum + $a}] } }
dict for {unit row} $resize { dict for {step a} $row { set sum [expr {$sum + $a}] } }
if {abs($sum - $total) > 0.01} {
  fail [format "the table sums to %.3f um2, the database holds %.3f um2 of standard cells" $sum $total]
}

set order [concat [lsort [dict keys $table]]]
set steps {place cts grt route eco recover final}
set csv [open $out/area.csv w]
puts $csv "unit,[join [lmap k $kinds {string map {" " _} $k}] ,],[join [lmap s $steps {set s resize_$s}] ,],unused,constant,total"
foreach unit $order {
  set row {}
  set t 0.0
  foreach kind $kinds {
    set a [dget $table $unit $kind 0.0]
    lappend row [format %.3f $a]
    set t [expr {$t + $a}]
  }
  foreach step $steps {
    set a [dget $resize $unit $step 0.0]
    lappend row [format %.3f $a]
    set t [expr {$t + $a}]
  }
  foreach s {unused constant} { lappend row [format %.3f [dget $sub $unit $s 0.0]] }
  puts $csv "$unit,[join $row ,],[format %.3f $t]"
}
close $csv

puts ""
puts [format "synthesis (outline rule, section 6.1): %d cells, %.1f um2, scan flip-flops' excess %.1f um2, counted %.1f um2, SRAMs %.1f um2" \
  $synth_count $synth_cells $scan_extra $outline_area $synth_macros]
puts [format "final: %d standard cells, %.1f um2 (taps and spares included), filler and decap %.1f um2" $cells $total $fill]
puts ""
puts "Area by kind (um2)"
foreach kind $kinds {
  set a 0.0; set n 0
  dict for {unit row} $table { set a [expr {$a + [dget1 $row $kind 0.0]}] }
  dict for {unit row} $count { incr n [dget1 $row $kind 0] }
  puts [format "  %-22s %7d cells %10.1f" $kind $n $a]
}
foreach step $steps {
  set a 0.0
  dict for {unit row} $resize { set a [expr {$a + [dget1 $row $step 0.0]}] }
  puts [format "  %-22s %7s       %10.1f" "resized at $step" "" $a]
}
foreach s {unused constant} {
  set a 0.0
  dict for {unit row} $sub { set a [expr {$a + [dget1 $row $s 0.0]}] }
  puts [format "  %-22s %7s       %10.1f" "logic, $s" "" $a]
}
puts ""
puts "Area by unit (um2): synthesized = flops, clock gates, logic and ties at their synthesized size; added = cells that steps added; resized = their upsizing"
foreach unit $order {
  set syn 0.0; set add 0.0; set rs 0.0
  dict for {kind a} [dict get $table $unit] {
    if {$kind in {flops "clock gates" logic ties}} { set syn [expr {$syn + $a}] } else { set add [expr {$add + $a}] }
  }
  dict for {step a} [dget1 $resize $unit] { set rs [expr {$rs + $a}] }
  puts [format "  %-14s synthesized %9.1f  added %8.1f  resized %7.1f  total %9.1f" $unit $syn $add $rs [expr {$syn + $add + $rs}]]
}
puts ""
puts "PASS area_breakdown: $out/area.csv"
