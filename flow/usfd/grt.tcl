# ---------------------------------------------------------------
# grt.tcl : clock and timing figures after global route
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/clock_report.tcl

# ---------------------------------------------------------------
# Downsizing with the route's margin
# ---------------------------------------------------------------

# Detailed route took 33 to 37 ps of setup from the global-route figures
# (runs r19 and r20), so a cell is sized down here only while the worst
# setup path through it keeps 60 ps: the recovery's 20 ps guard and 40 ps
# for the route. Hold through the cell and its driver keeps the flow's
# 15 ps margin, or its own slack where that was lower. Sizes of one
# function and threshold voltage share a cell name up to the drive, and
# the platform's excluded sizes stay out.
proc usfd_drive_families {} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> stem drive variant vt]} continue
      set excluded 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set excluded 1 }
      }
      if {$excluded} continue
      dict lappend families ${stem}_$vt [list $drive $master]
    }
  }
  return $families
}

proc usfd_pin_slack {inst kind} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc usfd_downsize {stage margin hold_margin slew_limit} {
  set block [ord::get_db_block]
  set families [usfd_drive_families]
  set start [clock seconds]

  # One step down for each cell with room, all at once
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive variant vt]} continue
    if {[regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP|DHL|DLL)} $stem]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set smaller ""
    set best 0
    foreach entry [dict get $families ${stem}_$vt] {
      lassign $entry size other
      if {$size < $drive && $size > $best} {
        set best $size
        set smaller $other
      }
    }
    if {$smaller eq ""} continue
    if {[usfd_pin_slack $inst slack_max] < $margin + 10.0} continue
    lappend changed [list $inst $master [usfd_pin_slack $inst slack_min]]
  }
  foreach entry $changed {
    lassign $entry inst master
    regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive variant vt
    set smaller ""
    set best 0
    foreach item [dict get $families ${stem}_$vt] {
      lassign $item size other
      if {$size < $drive && $size > $best} {
        set best $size
        set smaller $other
      }
    }
    $inst swapMaster $smaller
  }
  set tried [llength $changed]

  # Undo where the guard, hold, slew or capacitance fails, until none does.
  # Undoing only speeds paths up, so the passes end.
  # Each pass routes the changed nets again before it reads the guard,
  # since the estimate of a net whose pins moved under its old guides read
  # the guard 65 to 120 ps too kind. Undoing only speeds paths up, so the
  # passes end.
  for {set pass 1} {$pass <= 8} {incr pass} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_slew -violators
    set report [sta::redirect_string_end]
    set kept {}
    set failed {}
    foreach entry $changed {
      lassign $entry inst master hold
      set name [$inst getName]
      set ok [expr {[usfd_pin_slack $inst slack_max] >= $margin}]
      if {$ok && [usfd_pin_slack $inst slack_min] < min($hold, $hold_margin)} { set ok 0 }
      if {$ok && [string first "$name/" $report] >= 0} { set ok 0 }
      if {$ok} {
        set pin [get_pins -quiet $name/[[[$inst getFirstOutput] getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} { set ok 0 }
      }
      if {$ok} { lappend kept $entry } else { lappend failed $entry }
    }
    set changed $kept
    puts [format "usfd %s: downsizing pass %d, %d undone, %d kept" $stage $pass [llength $failed] [llength $changed]]
    global_route -start_incremental
    foreach entry $failed {
      lassign $entry inst master
      $inst swapMaster $master
    }
    if {![llength $failed]} break
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "usfd %s: %d of %d cells sized down one step with %.0f ps or more left, %d s" \
    $stage [llength $changed] $tried $margin [expr {[clock seconds] - $start}]]
  return [llength $changed]
}

global_route -start_incremental
usfd_downsize grt 60.0 15.0 256.0
write_guides $::env(RESULTS_DIR)/route.guide

# SLVT share after the last repair
usfd_limit_slvt grt
estimate_parasitics -global_routing

foreach report {usfd_clock_report usfd_timing_report} {
  if {[catch {$report grt} message]} { puts "usfd grt: $report failed: $message" }
}
