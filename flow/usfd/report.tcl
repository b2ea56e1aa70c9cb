# ---------------------------------------------------------------
# report.tcl : cells, threshold mix and worst paths of a stage
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming a database:
#   USFD_DB=build/usfd/place.odb openroad -exit flow/usfd/report.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(USFD_DB)
read_sdc constraints/usfd_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------
# Cells by threshold voltage and by unit
# ---------------------------------------------------------------

set cells 0
set area  0.0
set by_vt   {L 0 R 0 SL 0}
set by_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set size [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr by_vt $vt }
  set name [$inst getName]
  set top [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  if {![dict exists $by_unit $top]} { dict set by_unit $top {0 0.0} }
  lassign [dict get $by_unit $top] count sum
  dict set by_unit $top [list [incr count] [expr {$sum + $size}]]
}

puts [format "cells %d, area %.1f um2 (taps, fill and SRAMs aside)" $cells $area]
foreach vt {SL L R} {
  puts [format "  %-2s %6d  %5.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / max($cells, 1)}]]
}
puts "cells by unit:"
foreach top [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $top] count sum
  puts [format "  %-20s %6d %9.1f um2" $top $count $sum]
}

# ---------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
