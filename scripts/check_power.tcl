# ---------------------------------------------------------------
# check_power.tcl : idle standard-cell power against full load
# ---------------------------------------------------------------

# Run from the project root after the netlist bench of mk/checks.mk.
# USFD_DB names the database, USFD_RUN the folder with workload.log,
# load.vcd and idle.vcd, and USFD_SPEF may name extracted parasitics.
# USFD_CASE names the case that the netlist of USFD_RUN was written with.

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] power: $text"
  exit [expr {!$ok}]
}

foreach name {USFD_DB USFD_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict 0 "$name is not set" }
}
set run $::env(USFD_RUN)
foreach file [list $::env(USFD_DB) $run/workload.log $run/load.vcd $run/idle.vcd] {
  if {![file exists $file]} { verdict 0 "missing $file" }
}
set spef ""
if {[info exists ::env(USFD_SPEF)] && $::env(USFD_SPEF) ne ""} {
  set spef $::env(USFD_SPEF)
  if {![file exists $spef]} { verdict 0 "no parasitics at '$spef'" }
}

# ---------------------------------------------------------------
# Windows
# ---------------------------------------------------------------

# The netlist must pass the workload, or its activity is not the design's.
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
if {!$passed} { verdict 0 "the workload does not pass on the netlist ($run/workload.log)" }
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $windows $name]} { verdict 0 "no FIGURE $name in $run/workload.log" }
}
set load_ns [expr {[dict get $windows load_end_ns] - [dict get $windows load_start_ns]}]
set idle_ns [expr {[dict get $windows idle_end_ns] - [dict get $windows idle_start_ns]}]
puts [format "full load %d to %d ns (%d clk cycles), idle %d to %d ns (%d clk cycles)" \
  [dict get $windows load_start_ns] [dict get $windows load_end_ns] [expr {round($load_ns / 1.25)}] \
  [dict get $windows idle_start_ns] [dict get $windows idle_end_ns] [expr {round($idle_ns / 1.25)}]]

# The VCD reader of OpenSTA takes the identifier after a real value for
# a time or a value, so it stops or counts the wrong signal. A dump must
# hold wires only, start at its window and end in the last clk cycle of
# it, which also finds a truncated file.
proc check_dump {window} {
  global run windows
  set file $run/$window.vcd
  set dump [open $file]
  set header ""
  while {[gets $dump line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    if {[string match {*$var wire *} $line]} continue
    if {[regexp {^\s*\$var\s+(\S+)\s+\S+\s+\S+\s+(\S+)} $line -> type name] && $type ni {wire reg}} {
      close $dump
      verdict 0 "$file declares $name as $type, which the VCD reader cannot parse"
    }
    append header $line "\n"
  }
  if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} {
    close $dump
    verdict 0 "no 1 ps timescale in $file"
  }
  set first ""
  while {[gets $dump line] >= 0} {
    if {[regexp {^#([0-9]+)$} $line -> first]} break
  }
  seek $dump [expr {max(0, [file size $file] - 1000000)}]
  set last [lindex [regexp -all -line -inline {^#([0-9]+)$} [read $dump]] end]
  close $dump
  if {$last eq ""} { verdict 0 "no time in the last megabyte of $file, so the dump is cut short" }
  set start [expr {[dict get $windows ${window}_start_ns] * 1000}]
  set end [expr {[dict get $windows ${window}_end_ns] * 1000}]
  if {$first ne $start || $last > $end || $last < $end - 1250} {
    verdict 0 "$file spans #$first to #$last ps, not the $window window #$start to #$end"
  }
}

check_dump load
check_dump idle

# ---------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------

# Power is taken at TT, 0.7 V, 25 C, the corner of the standby budget and
# of the SRAM views.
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
# The spare clusters belong to the standard cells. Their inputs are tied,
# so they add leakage alone.
puts "spare cells counted in the standard-cell power: [llength [get_cells -quiet spare_*]]"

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
# Power of each window
# ---------------------------------------------------------------

# Standard-cell power is the total less the macro and pad groups.
proc cell_power {window} {
  global run
  if {[catch {read_vcd -scope usfd_tb/dut $run/$window.vcd} message]} {
    verdict 0 "read_vcd stopped on $run/$window.vcd: $message"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts "$window window:"
  puts -nonewline $annotation
  if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> missing]} {
    verdict 0 "unparsed activity annotation of the $window window"
  }
  # The sign-off power check asks the same share of its own workload.
  if {$annotated < 0.95 * ($annotated + $missing)} {
    verdict 0 "the $window window annotates $annotated of [expr {$annotated + $missing}] pins, under 95%"
  }
  # Idle cell power is a small difference of two totals, so the report
  # is read with five digits instead of its default three.
  sta::redirect_string_begin
  report_power -digits 5
  set report [sta::redirect_string_end]
  # Every group row must hold four finite powers, as NaN or inf would pass
  # a plain number test.
  set number {[0-9]\.[0-9]+e[-+][0-9]+}
  set groups {}
  foreach line [split $report "\n"] {
    if {![regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s} $line -> group]} continue
    if {![regexp "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[0-9.\]+%\$" $line -> internal switching leakage total]} {
      verdict 0 "unparsed power line '$line' in the $window window"
    }
    if {[dict exists $groups $group]} { verdict 0 "two $group rows in the power report of the $window window" }
    dict set groups $group $total
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { verdict 0 "no $group row in the power report of the $window window" }
  }
  puts -nonewline $report
  return [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
}

set load [cell_power load]
set idle [cell_power idle]
if {$load <= 0.0} { verdict 0 "no standard-cell power under full load" }
if {$idle < 0.0} { verdict 0 "negative standard-cell power in the idle window" }

set limit 14.0
set share [expr {100.0 * $idle / $load}]
puts [format "standard-cell power: full load %.3f mW, idle %.3f mW" [expr {$load * 1e3}] [expr {$idle * 1e3}]]
verdict [expr {$share <= $limit}] [format "idle %.2f%% of full load, limit %.1f%%" $share $limit]
