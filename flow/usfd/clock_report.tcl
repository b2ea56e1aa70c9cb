# ---------------------------------------------------------------
# clock_report.tcl : insertion, skew and threshold mix of a stage
# ---------------------------------------------------------------

# The stage's SDC may come from write_sdc, which leaves out the arrival
# helpers that the committed SDC sources.
if {[info commands ::clock_arrival::active_edge] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Latest arrival (ps) of each clk register at the slow corner, with the
# root clock gates on the path. SRAMs are listed apart.
proc usfd_clock_arrivals {clock scene} {
  sta::worst_slack_cmd max
  set flops {}
  set macros {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set late [::clock_arrival::edges $vertex $edge max]
    set key [list $clock $scene $edge]
    if {![dict exists $late $key]} continue
    set time [expr {[dict get $late $key] * 1e12}]
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      lappend macros [list [sta::get_full_name $pin] $time]
    } else {
      lappend flops $time
    }
  }
  return [list $flops $macros]
}

proc usfd_clock_report {stage} {
  foreach clock {clk hclk} {
    lassign [usfd_clock_arrivals $clock slow] flops macros
    if {![llength $flops]} {
      puts "usfd $stage: $clock reaches no register"
      continue
    }
    set early [tcl::mathfunc::min {*}$flops]
    set late  [tcl::mathfunc::max {*}$flops]
    puts [format "usfd %s: %-4s registers %5d  insertion %6.1f ps  earliest %6.1f ps  skew %5.1f ps" \
      $stage $clock [llength $flops] $late $early [expr {$late - $early}]]
    foreach macro $macros {
      puts [format "usfd %s: %-4s %-22s %6.1f ps" $stage $clock {*}$macro]
    }
  }
  report_clock_latency -clocks clk -scenes slow -include_internal_latency
}

# Share of SLVT cells, taps and SRAMs aside
proc usfd_vt_count {} {
  set cells 0
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend fast $inst }
  }
  return [list $cells $fast]
}

# SLVT share
# Repair may swap cells to SLVT beyond the share the requirements allow.
# The SLVT logic cells with the most setup slack then go back to LVT,
# whose footprint and pins are the same, so neither placement nor routes
# change. Clock buffers stay SLVT.
proc usfd_limit_slvt {stage {limit 0.28} {margin 60.0}} {
  lassign [usfd_vt_count] cells fast
  set excess [expr {[llength $fast] - int(floor($limit * $cells))}]
  if {$excess <= 0} return
  set ranked {}
  foreach inst $fast {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      if {[catch {get_property $pin slack_max} slack]} continue
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    if {$worst > $margin} { lappend ranked [list $worst $inst] }
  }
  set swapped 0
  foreach pair [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    set inst [lindex $pair 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} slower
    set master [[ord::get_db] findMaster $slower]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
  }
  puts "usfd $stage: $swapped of $excess excess SLVT cells moved to LVT"
}

proc usfd_timing_report {stage} {
  lassign [usfd_vt_count] cells fast
  puts [format "usfd %s: cells %d  SLVT %d (%.2f%%)" $stage $cells [llength $fast] \
    [expr {100.0 * [llength $fast] / $cells}]]
  report_tns -max
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes slow -group_path_count 3 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
}
