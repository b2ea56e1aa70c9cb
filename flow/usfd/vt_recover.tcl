# ---------------------------------------------------------------
# vt_recover.tcl : threshold recovery on the routed database
# ---------------------------------------------------------------

if {![info exists ::env(USFD_RECOVER_SWAPS)] || $::env(USFD_RECOVER_SWAPS) eq ""} {
  puts "FAIL recover: USFD_RECOVER_SWAPS is not set"
  exit 1
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock milliseconds]

proc usfd_elapsed {since} { return [format "%.1f s" [expr {([clock milliseconds] - $since) / 1000.0}]] }

proc usfd_fail {text} {
  puts "FAIL recover: $text"
  exit 1
}

# Masters as loaded, to find every change at the end
set loaded {}
foreach inst [$block getInsts] { dict set loaded [$inst getName] [[$inst getMaster] getName] }

# Extracted parasitics, as in the timing ECO
# This session's database is never written, since extraction drops the
# router's patch shapes. The swaps go to a file instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/recover.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Timing before recovery
# ---------------------------------------------------------------

proc usfd_ps {seconds} { return [format "%.2f" [expr {$seconds * 1e12}]] }

proc usfd_timing {} {
  return [list [usfd_ps [sta::worst_slack_cmd max]] [usfd_ps [sta::worst_slack_cmd min]] \
    [usfd_ps [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [usfd_ps [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

lassign [usfd_timing] setup_before hold_before ss_before ff_before
puts "usfd recover: before, setup $setup_before ps, hold $hold_before ps (SS setup $ss_before ps, FF hold $ff_before ps)"
usfd_clock_report "recover before"

# The timing ECO's last figures on the same database must be read again
# here, or this session does not time what the ECO timed.
if {[info exists ::env(USFD_ECO_LOG)] && $::env(USFD_ECO_LOG) ne ""} {
  if {![file exists $::env(USFD_ECO_LOG)]} { usfd_fail "no timing ECO log at $::env(USFD_ECO_LOG)" }
  set handle [open $::env(USFD_ECO_LOG)]
  set eco_figures ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(usfd eco: round|eco_route: after routing).*setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps} $line -> step setup hold]} {
      set eco_figures [list $setup $hold]
    }
  }
  close $handle
  if {$eco_figures eq ""} { usfd_fail "no setup and hold figures in $::env(USFD_ECO_LOG)" }
  if {$eco_figures ne [list $setup_before $hold_before]} {
    usfd_fail "setup $setup_before ps, hold $hold_before ps, the timing ECO ended at [lindex $eco_figures 0] ps, [lindex $eco_figures 1] ps"
  }
  puts "usfd recover: equal to the timing ECO's figures in $::env(USFD_ECO_LOG)"
} else {
  puts "usfd recover: no timing ECO ran, so there are no figures to compare"
}

# ---------------------------------------------------------------
# Leakage at TT
# ---------------------------------------------------------------

# Leakage (nW) of every cell of the three Vt libraries at TT, from the
# leakage_power group that has no when condition.
proc usfd_read_leakage {files} {
  set leakage {}
  foreach file $files {
    set handle [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $handle }
    set scale ""
    set cell ""
    set group 0
    while {[gets $handle line] >= 0} {
      if {[regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?} $line -> unit]} {
        set scale [dict get {pW 1e-3 nW 1.0 uW 1e3} $unit]
        continue
      }
      if {[string first "cell (" $line] >= 0 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
      if {[string first "leakage_power ()" $line] >= 0} {
        lassign {1 0 0 ""} group conditional vdd value
        continue
      }
      if {!$group} continue
      if {[regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} continue
      if {[string first "when" $line] >= 0} { set conditional 1; continue }
      if {[regexp {related_pg_pin\s*:\s*VDD\s*;} $line]} { set vdd 1; continue }
      if {[string first "\}" $line] >= 0} {
        if {$scale eq ""} { usfd_fail "no leakage_power_unit ahead of $cell in $file" }
        if {!$conditional && $vdd && $value ne ""} { dict set leakage $cell [expr {$value * $scale}] }
        set group 0
      }
    }
    close $handle
  }
  return $leakage
}

set tt_libs [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib*]]
set leakage [usfd_read_leakage $tt_libs]
puts "usfd recover: TT leakage of [dict size $leakage] cells from [llength $tt_libs] libraries"

# Standard cells by Vt and their leakage, physical cells and SRAMs aside
proc usfd_census {} {
  set counts {SL 0 L 0 R 0}
  set total 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] || ![dict exists $::leakage $name]} {
      usfd_fail "no Vt or TT leakage for $name ([$inst getName])"
    }
    dict incr counts $vt
    set total [expr {$total + [dict get $::leakage $name]}]
  }
  return [list $counts $total]
}

lassign [usfd_census] counts_before leakage_before

# ---------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------

# The twin one threshold step slower, with the same footprint and pins
proc usfd_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} { return "" }
  set twin ${stem}[dict get {SL L L R} $vt]
  if {[$::db findMaster $twin] eq "NULL" || ![dict exists $::leakage $twin]} { return "" }
  return $twin
}

# Every cell of the timing graph by instance name
set sta_cells {}
foreach cell [get_cells *] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

proc usfd_pins {cell} {
  set pins {}
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] in {input output}} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}

# Clock-tree cells (an output on the clock network: tree buffers and
# inverters, root clock gates, repair buffers on clock nets), spare cells,
# ties, taps and fill keep their Vt. So do the synchronizer flip-flops,
# since a slower threshold lengthens their resolution time.
proc usfd_excluded {name} {
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return "physical or tie cell" }
  if {[string match spare_* $name]} { return "spare cell" }
  if {[regexp {(^|/)u_\w*sync/} $name]} { return "synchronizer flip-flop" }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return "clock-tree cell"
    }
  }
  foreach pin [usfd_pins [dict get $::sta_cells $name]] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { return "clock-tree cell" }
  }
  return ""
}

# ---------------------------------------------------------------
# Guard
# ---------------------------------------------------------------

# Worst setup and hold slack (ps) over the paths through a cell. For a
# flip-flop these are the paths captured at D, SI and SE and those
# launched at its clock pin, so its clock-to-output, setup and hold
# times at the new Vt all count.
proc usfd_slack {cell} {
  set setup 1e30
  set hold 1e30
  foreach pin [usfd_pins $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
  }
  return [list $setup $hold]
}

# A swap slows the cell's output edge and lightens its fan-in driver, so
# the slews of every pin on the cell's nets are read. The timing ECO
# resizes a driver within 3% of a slew or capacitance limit, which the
# guard therefore keeps free.
set guard 20.0
set limit_margin 0.97
set slew_limit [expr {$limit_margin * [sta::max_slew_check_limit]}]

proc usfd_guard {name} {
  set cell [dict get $::sta_cells $name]
  lassign [usfd_slack $cell] setup hold
  if {$setup < $::guard} { return setup }
  if {$hold < 0.0} { return hold }
  foreach pin [usfd_pins $cell] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      if {[get_property [$iterator next] slew_max] > $::slew_limit} {
        $iterator finish
        return slew
      }
    }
    $iterator finish
  }
  return ""
}

# The register read path keeps a guard of its own. The read-data
# registers of the bridge must keep at least 28 ps of setup at SS
# (specification section 6.4), and the metal-only stage taps this path
# and cannot repair its timing. Run c13 showed the recovery slowing the
# read cone down to the 20 ps guard (bit 30 from 109.62 to 22.01 ps), so
# paths to these registers keep 40 ps: the 28 ps target and a reserve of
# 12 ps for the change from the stage's extraction to the final one.
set read_guard 40.0
set read_endpoints [get_pins -quiet {u_bridge/rsp_rdata*/D}]
if {[llength $read_endpoints] != 32} {
  usfd_fail "[llength $read_endpoints] read-data register inputs u_bridge/rsp_rdata*/D, not 32"
}

# Worst paths to the read-data registers under their guard, at most
# count paths to each
proc usfd_read_paths {count} {
  return [find_timing_paths -path_delay max -to $::read_endpoints -slack_max $::read_guard \
    -group_path_count 100000 -endpoint_path_count $count]
}

# Worst setup slack (ps) of each read-data bit
proc usfd_read_report {label} {
  set worst 1e30
  set worst_bit ""
  foreach pin $::read_endpoints {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { usfd_fail "no setup slack at [get_full_name $pin]" }
    if {$slack < $worst} {
      set worst $slack
      set worst_bit [get_full_name $pin]
    }
  }
  puts [format "usfd recover: %s, read path worst %.2f ps at %s (guard %.0f ps)" $label $worst $worst_bit $::read_guard]
  return $worst
}
usfd_read_report before

# Pins within the margin of their slew or capacitance limit, anywhere
proc usfd_limit_pins {} {
  set pins {}
  foreach kind {slew capacitance} {
    sta::redirect_string_begin
    report_check_types -max_$kind -max_count 1000
    set text [sta::redirect_string_end]
    set parsed 0
    set last_over 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit value]} {
        incr parsed
        set last_over [expr {$value > $::limit_margin * $limit}]
        if {$last_over} { lappend pins $pin }
      }
    }
    if {!$parsed} { usfd_fail "no line of report_check_types -max_$kind was read" }
    if {$last_over && $parsed >= 1000} { usfd_fail "more than 1000 pins near the $kind limit" }
  }
  return $pins
}

# Cells on the nets of those pins
proc usfd_limit_cells {} {
  set cells {}
  foreach name [usfd_limit_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { usfd_fail "no pin $name of report_check_types" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      dict set cells [[sta::sta_to_db_inst [[$iterator next] instance]] getName] 1
    }
    $iterator finish
  }
  return [dict keys $cells]
}

# ---------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------

# Each swap is one step slower, and the masters a cell had stand in a
# list, so that a step can be undone.
set history {}

proc usfd_step {name master} {
  set inst [$::block findInst $name]
  dict lappend ::history $name [[$inst getMaster] getName]
  $inst swapMaster [$::db findMaster $master]
}

proc usfd_undo {name} {
  set masters [dict get $::history $name]
  [$::block findInst $name] swapMaster [$::db findMaster [lindex $masters end]]
  if {[llength $masters] == 1} {
    dict unset ::history $name
  } else {
    dict set ::history $name [lrange $masters 0 end-1]
  }
}

proc usfd_saving {name} {
  set master [[[$::block findInst $name] getMaster] getName]
  set twin [usfd_slower $master]
  if {$twin eq ""} { return "" }
  set saving [expr {[dict get $::leakage $master] - [dict get $::leakage $twin]}]
  if {$saving <= 0.0} { return "" }
  return [list $saving $name $twin]
}

# Largest saving first, then by name, so that a run repeats exactly
proc usfd_order {entries} {
  return [lsort -real -decreasing -index 0 [lsort -index 1 $entries]]
}

# ---------------------------------------------------------------
# Recovery
# ---------------------------------------------------------------

# Each round swaps every queued cell that holds the guard one step
# slower at once. Where a path then falls under the guard, the cells of
# the round on it are undone, least saving first, until their estimated
# delay covers the path's deficit. Timing the whole block once for each
# step is far faster than timing each swap on its own, which took 0.1 to
# 0.4 s a cell (run l01).
#
# A step from SLVT to LVT adds a median 19% to a cell's delay at SS and
# one from LVT to RVT 34% (run l01), so undoing a step takes
# back about 16% or 25% of the delay that the cell now has.
set undo_share {L 0.16 R 0.25}

# Points of the worst path to each endpoint under the guard, as {slack
# names {pin arrival ...} setup}, read before any other timing query,
# which may renew the search's paths. Paths of equal slack come in no
# fixed order, so they are sorted by their pin names as well. Ten paths
# to each endpoint took the stage to 18 GB (run l01).
# Paths to the read-data registers come twice, under their own guard.
# Each query's paths are read before the next query, which renews them.
proc usfd_failing_paths {} {
  set paths {}
  foreach guard [list $::guard $::read_guard] {
    if {$guard == $::guard} {
      set found [find_timing_paths -path_delay max -slack_max $::guard -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set found [usfd_read_paths 1]
    }
    foreach path $found {
      set slack [get_property $path slack]
      if {$slack >= $guard} continue
      set names {}
      set points {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend names [get_full_name $pin]
        lappend points $pin [get_property $point arrival]
      }
      lappend paths [list $slack [join $names] $points [expr {[$path margin] * 1e12}] $guard]
    }
  }
  return [lsort -real -index 0 [lsort -index 1 $paths]]
}

# Swapped cells on the read paths under the read guard, up to 100 paths
# to each bit as in the final check
proc usfd_read_cells {swapped} {
  set cells {}
  foreach path [usfd_read_paths 100] {
    if {[get_property $path slack] >= $::read_guard} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $swapped $name]} { dict set cells $name "read path" }
    }
  }
  return $cells
}

# Cells of a path with the delay that each adds: a gate from its input
# to its output, a launching flip-flop by its clock-to-output arc and a
# capturing one by its setup time
proc usfd_path_cells {points setup} {
  set cells {}
  set previous ""
  set previous_arrival 0.0
  foreach {pin arrival} $points {
    set name ""
    if {![$pin is_top_level_port]} { set name [[sta::sta_to_db_inst [$pin instance]] getName] }
    if {$name ne "" && $name eq $previous} {
      lappend cells $name [expr {$arrival - $previous_arrival}]
    } elseif {$previous eq "" && $name ne ""} {
      set launch 0.0
      foreach clock [usfd_pins [$pin instance]] {
        if {[get_property $clock direction] ne "input" || ![sta::is_clock $clock]} continue
        foreach edge [get_timing_edges -from $clock -to $pin] {
          set launch [expr {max($launch, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
        }
      }
      lappend cells $name $launch
    }
    set previous $name
    set previous_arrival $arrival
  }
  if {$name ne "" && [get_property $pin direction] eq "input"} { lappend cells $name $setup }
  return $cells
}

# Undo this round's swaps on the paths under the guard, least saving
# first, and count how many were undone. An undone cell loads its driver
# more, so a few paths beside it may fall under the guard in turn and
# are found by the next attempt.
proc usfd_rollback {} {
  set undone {}
  foreach path [usfd_failing_paths] {
    lassign $path slack names points setup guard
    set deficit [expr {$guard - $slack}]
    set recovered 0.0
    set ranked {}
    foreach {name delay} [usfd_path_cells $points $setup] {
      if {![dict exists $::rank $name]} continue
      regexp {_(L|R)$} [[[$::block findInst $name] getMaster] getName] -> vt
      set share [expr {$delay * [dict get $::undo_share $vt]}]
      if {[dict exists $undone $name]} {
        set recovered [expr {$recovered + $share}]
      } else {
        lappend ranked [list [dict get $::rank $name] $name $share]
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
      if {$recovered >= $deficit} break
      lassign $entry position name share
      dict set undone $name 1
      set recovered [expr {$recovered + $share}]
    }
  }
  foreach name [dict keys $undone] {
    usfd_undo $name
    dict unset ::rank $name
    dict incr ::rolled_back $name
  }
  return [dict size $undone]
}

# Cells of the round that miss the guard in hold, slew or capacitance, or
# in setup on a path that the rollback did not reach
proc usfd_guard_round {} {
  set failed [usfd_read_cells $::rank]
  foreach name [usfd_limit_cells] {
    if {[dict exists $::rank $name]} { dict set failed $name limit }
  }
  foreach name [dict keys $::rank] {
    if {[dict exists $failed $name]} continue
    set reason [usfd_guard $name]
    if {$reason ne ""} { dict set failed $name $reason }
  }
  return $failed
}

# ---------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------

# The clock buffers that drive register or SRAM clock pins go from SLVT
# to LVT as one group, before the logic. In IDLE only the free branch
# toggles and every leaf leaks: on candidate c13 the clock network took
# 0.620 of the 1.209 mW of IDLE standard-cell power, and its leaves 26 of
# its 34 uW of leakage. With its 328 leaves in LVT, c13's final database
# read 1.154 mW in IDLE, clk insertion 309.8 ps (302.7 ps), skew 57.5 ps
# (54.8 ps), setup +11.97 ps at SS (+19.34 ps), hold +8.87 ps at FF
# (+9.70 ps) and a clock-pin slew of 46.11 ps at TT (44.51 ps), run t15.
# The trunk keeps SLVT, since most of the insertion delay is there: the
# whole tree in LVT read 343.3 ps of insertion against the 350 ps limit.
# The group is undone as a whole if setup or hold fails after it.
proc usfd_clock_leaf {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return 0 }
  foreach term [[$output getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    if {![string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}

set leaf_swaps {}
if {![info exists ::env(USFD_RECOVER_REPLAY)] || $::env(USFD_RECOVER_REPLAY) eq ""} {
  foreach inst [$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem]} continue
    if {![usfd_clock_leaf $inst]} continue
    set twin [$db findMaster ${stem}L]
    if {$twin eq "NULL"} { usfd_fail "no LVT twin of [[$inst getMaster] getName] ([$inst getName])" }
    dict set leaf_swaps [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
  }
  lassign [usfd_timing] setup_leaves hold_leaves
  if {$setup_leaves < 0.0 || $hold_leaves < 0.0} {
    dict for {name master} $leaf_swaps { [$block findInst $name] swapMaster [$db findMaster $master] }
    puts "usfd recover: clock leaves kept in SLVT, since [dict size $leaf_swaps] leaves in LVT gave setup $setup_leaves ps, hold $hold_leaves ps"
    set leaf_swaps {}
  } else {
    puts "usfd recover: [dict size $leaf_swaps] clock leaves to LVT, setup $setup_leaves ps, hold $hold_leaves ps"
  }
  usfd_clock_report "recover leaves"
}

set excluded {}
set refused {}
set queue {}
set search [clock milliseconds]

if {[info exists ::env(USFD_RECOVER_REPLAY)] && $::env(USFD_RECOVER_REPLAY) ne ""} {
  proc usfd_swap {name master} {
    if {[$::block findInst $name] eq "NULL" || [$::db findMaster $master] eq "NULL"} {
      usfd_fail "no $name or no $master"
    }
    set twin [usfd_slower [[[$::block findInst $name] getMaster] getName]]
    if {$twin eq ""} { usfd_fail "$name has no slower twin" }
    usfd_step $name $twin
    if {$twin ne $master} { usfd_step $name $master }
  }
  source $::env(USFD_RECOVER_REPLAY)
  puts "usfd recover: [dict size $history] swaps replayed from $::env(USFD_RECOVER_REPLAY)"
} else {
  foreach name [lsort [dict keys $sta_cells]] {
    set entry [usfd_saving $name]
    if {$entry eq ""} continue
    set reason [usfd_excluded $name]
    if {$reason ne ""} {
      dict incr excluded $reason
      continue
    }
    lappend queue $entry
  }
  set queue [usfd_order $queue]
  puts "usfd recover: [llength $queue] candidates, [usfd_elapsed $search]"
  dict for {reason count} $excluded { puts "usfd recover: $count left out as $reason" }
}

set round 0
set rolled_back {}
set tried_again {}
while {[llength $queue]} {
  incr round
  set start [clock milliseconds]
  set rank {}
  set steps {}
  foreach entry $queue {
    lassign $entry saving name twin
    if {[lindex [usfd_slack [dict get $sta_cells $name]] 0] < $guard} {
      dict incr refused "setup before the swap"
    } else {
      dict set rank $name [expr {[dict size $rank] + 1}]
      lappend steps $name $twin
    }
  }
  foreach {name twin} $steps { usfd_step $name $twin }
  puts "usfd recover: round $round, [dict size $rank] cells one step slower, [usfd_elapsed $start]"

  set attempt 0
  while {1} {
    incr attempt
    set time [clock milliseconds]
    set undone [usfd_rollback]
    dict incr refused setup $undone
    puts "usfd recover: round $round, rollback $attempt, $undone swaps undone, [usfd_elapsed $time]"
    if {!$undone} break
  }

  while {1} {
    set time [clock milliseconds]
    set failed [usfd_guard_round]
    puts "usfd recover: round $round, [dict size $failed] swaps under the guard, [usfd_elapsed $time]"
    if {![dict size $failed]} break
    dict for {name reason} $failed {
      usfd_undo $name
      dict unset rank $name
      dict incr refused $reason
    }
  }

  # The next step of every cell kept in this round. A cell that the
  # rollback undid in this round is tried once more in the next: the
  # rollback undoes cells until their estimated share covers a path's
  # deficit, and undoes more than the deficit needs where cells share a
  # path. In run c13, 9,511 swaps were undone so and never tried again,
  # and 308 SLVT cells of u_list kept 30 to 60 ps of setup slack.
  set queue {}
  dict for {name position} $rank {
    set entry [usfd_saving $name]
    if {$entry ne ""} { lappend queue $entry }
  }
  set retried 0
  dict for {name count} $rolled_back {
    if {$count != 1 || [dict exists $tried_again $name]} continue
    dict set tried_again $name 1
    set entry [usfd_saving $name]
    if {$entry ne ""} {
      lappend queue $entry
      incr retried
    }
  }
  if {$retried} { puts "usfd recover: round $round, $retried undone swaps queued again" }
  set queue [usfd_order $queue]
  puts "usfd recover: round $round, [usfd_elapsed $start] in all"
}
dict for {reason count} $refused { puts "usfd recover: $count swaps refused for $reason" }

# ---------------------------------------------------------------
# Verification
# ---------------------------------------------------------------

# Every swapped cell is timed again with all swaps in place, and a cell
# under the guard goes back one step, until none is.
set pass 0
while {1} {
  incr pass
  set start [clock milliseconds]
  set failed [usfd_read_cells $history]
  foreach name [usfd_limit_cells] {
    if {[dict exists $history $name]} { dict set failed $name limit }
  }
  foreach name [dict keys $history] {
    if {[dict exists $failed $name]} continue
    set reason [usfd_guard $name]
    if {$reason ne ""} { dict set failed $name $reason }
  }
  puts "usfd recover: verification $pass, [dict size $history] cells swapped, [dict size $failed] under the guard, [usfd_elapsed $start]"
  if {![dict size $failed]} break
  foreach name [dict keys $failed] { usfd_undo $name }
}

if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "usfd recover: case $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

# ---------------------------------------------------------------
# Final check
# ---------------------------------------------------------------

# Independent of the bookkeeping above: every cell whose master differs
# from the loaded database is checked again.
set order {SL 0 L 1 R 2}
set changed {}
set leaves {}
set errors {}
dict for {name master} $loaded {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $master} continue
  dict set changed $name $now
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem from]
      || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $now -> other to]
      || $stem ne $other || [dict get $order $to] <= [dict get $order $from]} {
    lappend errors "$name moved from $master to $now, not to a slower threshold"
  }
  set reason [usfd_excluded $name]
  # A clock leaf may go from SLVT to LVT, and no further.
  if {$reason eq "clock-tree cell" && $from eq "SL" && $to eq "L" && [usfd_clock_leaf [$block findInst $name]]} {
    dict set leaves $name 1
    continue
  }
  if {$reason ne ""} { lappend errors "$name is a $reason and was swapped to $now" }
}

set histogram {}
set bins {20 40 60 100 200 400 800}
set below 0
foreach name [dict keys $changed] {
  if {[dict exists $leaves $name]} continue
  lassign [usfd_slack [dict get $sta_cells $name]] setup hold
  if {$setup < $guard} {
    incr below
    lappend errors [format "%s at %.2f ps setup slack, below the %.0f ps guard" $name $setup $guard]
  }
  if {$hold < 0.0} { lappend errors [format "%s at %.2f ps hold slack" $name $hold] }
  set bin ">= 800"
  if {$setup >= 1e29} {
    set bin "no path"
  } else {
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
      if {$setup >= $low && $setup < $high} { set bin "$low to $high" }
    }
    if {$setup < $guard} { set bin "under $guard" }
  }
  dict incr histogram $bin
}
foreach name [usfd_limit_cells] {
  if {[dict exists $changed $name]} { lappend errors "$name is on a net within 3% of a slew or capacitance limit" }
}
# No changed cell lies on a path to a read-data register under the read
# guard. Up to 100 paths to each bit are read, and a bit with 100 such
# paths is not decided and fails.
set read_counts {}
foreach path [usfd_read_paths 100] {
  set slack [expr {[get_property $path slack]}]
  if {$slack >= $read_guard} continue
  set end [get_full_name [get_property $path endpoint]]
  dict incr read_counts $end
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $changed $name]} {
      lappend errors [format "%s is on a read path to %s at %.2f ps, under the %.0f ps read guard" $name $end $slack $read_guard]
    }
  }
}
dict for {end count} $read_counts {
  if {$count >= 100} { lappend errors "$count read paths to $end under the read guard, more than were read" }
}
lassign [usfd_timing] setup_after hold_after ss_after ff_after
if {$setup_after < 0.0 || $hold_after < 0.0} {
  lappend errors "setup $setup_after ps, hold $hold_after ps after recovery"
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

lassign [usfd_census] counts_after leakage_after
proc usfd_vt_line {label counts} {
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  return [format "usfd recover: %-6s cells %d  SLVT %d (%.2f%%)  LVT %d  RVT %d" $label $cells \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
}
puts [usfd_vt_line before $counts_before]
puts [usfd_vt_line after $counts_after]
puts [format "usfd recover: TT leakage of the standard cells %.2f uW before, %.2f uW after (%.1f%%)" \
  [expr {$leakage_before / 1e3}] [expr {$leakage_after / 1e3}] [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]
puts "usfd recover: before, setup $setup_before ps, hold $hold_before ps (SS setup $ss_before ps, FF hold $ff_before ps)"
puts "usfd recover: after, setup $setup_after ps, hold $hold_after ps (SS setup $ss_after ps, FF hold $ff_after ps)"

set steps {}
dict for {name now} $changed {
  regexp {_(SL|L|R)$} [dict get $loaded $name] -> from
  regexp {_(SL|L|R)$} $now -> to
  dict incr steps "$from to $to"
}
puts "usfd recover: [dict size $changed] cells swapped ([join [lmap {step count} $steps {format "%s %d" $step $count}] {, }])"
puts "usfd recover: [dict size $leaves] clock leaves from SLVT to LVT"
puts "usfd recover: $below swapped cells below the $guard ps guard"
puts "usfd recover: worst setup slack of the swapped cells:"
foreach bin [concat [list "under $guard"] [lmap low [lrange $bins 0 end-1] high [lrange $bins 1 end] {format "%s to %s" $low $high}] {{>= 800} {no path}}] {
  if {[dict exists $histogram $bin]} { puts [format "usfd recover:   %-12s %6d" $bin [dict get $histogram $bin]] }
}
usfd_clock_report "recover after"
usfd_read_report after
usfd_timing_report recover
report_check_types -max_slew -max_capacitance -max_count 1
puts "usfd recover: [usfd_elapsed $started] in all"

if {[llength $errors]} {
  foreach error [lrange $errors 0 19] { puts "FAIL recover: $error" }
  usfd_fail "[llength $errors] errors, no swaps written"
}

# Swaps, applied to the ECO database in a session of its own
set handle [open $::env(USFD_RECOVER_SWAPS) w]
foreach name [lsort [dict keys $changed]] {
  puts $handle [list usfd_swap $name [dict get $changed $name]]
}
close $handle
puts "PASS recover: [dict size $changed] swaps written to $::env(USFD_RECOVER_SWAPS)"
