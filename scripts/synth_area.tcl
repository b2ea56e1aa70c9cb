# ---------------------------------------------------------------
# synth_area.tcl : synthesized area by unit and kind
# ---------------------------------------------------------------

# Run from the project root with USFD_SYNTH naming a synthesized database
# (synth.odb) and USFD_OUT the table to write. The counted area is that of
# the outline rule of specification section 6.1.

proc fail {text} {
  puts "FAIL synth_area: $text"
  exit 1
}

foreach name {USFD_SYNTH USFD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(USFD_SYNTH)]} { fail "missing $::env(USFD_SYNTH)" }
read_db $::env(USFD_SYNTH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set rtl [open rtl/usfd.sv]
set found [regexp -all -line -inline {^\s*usfd_\w+\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($} [read $rtl]]
close $rtl
set units [lsort -unique [lmap {match unit} $found { set unit }]]
if {[llength $units] < 10} { fail "only [llength $units] units found in rtl/usfd.sv" }

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Units and kinds
set kinds {flops gates ties buffers logic}
set total 0.0
set scan_total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  regsub -all {\\/} $name {#} plain
  set parts [split $plain /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top level"}]
  if {$unit ne "top level" && $unit ni $units} { fail "cell $name names unit $unit, which rtl/usfd.sv does not instantiate" }
  set cell [$master getName]
  set a [area $master]
  set scan 0.0
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { fail "no scan twin of $cell" }
    set scan [expr {[area $twin] - $a}]
  }
  switch -regexp -- $cell {
    {^(DFF|SDF|DHL|DLL)} { set kind flops }
    {^ICG} { set kind gates }
    {^TIE} { set kind ties }
    {^(BUF|HB)} { set kind buffers }
    default { set kind logic }
  }
  if {![info exists table($unit,$kind)]} { set table($unit,$kind) 0.0 }
  set table($unit,$kind) [expr {$table($unit,$kind) + $a + $scan}]
  set total [expr {$total + $a}]
  set scan_total [expr {$scan_total + $scan}]
  incr count
  dict incr cells $unit
}
if {!$count} { fail "no standard cell in $::env(USFD_SYNTH)" }

set csv [open $::env(USFD_OUT) w]
puts $csv "unit,cells,[join $kinds ,],total"
foreach unit [lsort [dict keys $cells]] {
  set row {}
  set sum 0.0
  foreach kind $kinds {
    set a [expr {[info exists table($unit,$kind)] ? $table($unit,$kind) : 0.0}]
    lappend row [format %.2f $a]
    set sum [expr {$sum + $a}]
  }
  puts $csv "$unit,[dict get $cells $unit],[join $row ,],[format %.2f $sum]"
  puts [format "%-14s %6d cells %9.1f um2" $unit [dict get $cells $unit] $sum]
}
close $csv
puts [format "counted %.1f um2: %d cells %.1f um2, scan flip-flops' excess %.1f um2" \
  [expr {$total + $scan_total}] $count $total $scan_total]
