# ---------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(USFD_FLOW)/clock_report.tcl
source $::env(USFD_FLOW)/clock_slew.tcl
set block [ord::get_db_block]

# Extracted parasitics
proc usfd_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Swaps, applied to the routed database in a session of its own
# Extraction orders every wire of the block and drops the router's patch
# shapes, so the database of this session is never written: run r11 lost
# 162,000 patches that way and failed the router's rule check at sign-off.
set ::usfd_swaps [open $::env(RESULTS_DIR)/5_2_eco_swaps.tcl w]

set_propagated_clock [all_clocks]
usfd_extract
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "usfd eco: before repair, setup %.2f ps, hold %.2f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Threshold swap
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so a
# swap moves no wire and needs no new routing. The cells of each failing
# setup path and the drivers of nets over the slew limit become SLVT.
proc usfd_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} { return 0 }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} { return 0 }
  $inst swapMaster $faster
  puts $::usfd_swaps [list usfd_swap [$inst getName] [$faster getName]]
  return 1
}

proc usfd_swap_failing_paths {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} { incr swapped [usfd_faster $inst] }
    }
  }
  return $swapped
}

proc usfd_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc usfd_swap_slow_drivers {pins} {
  set swapped 0
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL"} { incr swapped [usfd_faster $inst] }
    }
  }
  return $swapped
}

for {set round 1} {$round <= 3} {incr round} {
  set slow [usfd_slew_violators]
  set swapped [expr {[usfd_swap_failing_paths] + [usfd_swap_slow_drivers $slow]}]
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set over  [llength [usfd_slew_violators]]
  puts [format "usfd eco: round %d, %d cells to SLVT, setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
    $round $swapped [expr {$setup * 1e12}] [expr {$hold * 1e12}] $over]
  if {$swapped == 0 || ($setup >= 0 && $hold >= 0 && $over == 0)} break
}
if {$setup < 0 || $hold < 0 || $over > 0} {
  puts "usfd eco: not met by the threshold swap"
}

# Resizes and load splits
# A threshold swap does nothing for a net whose load is too large for its
# driver. On a signal net of eight loads or more, the far half of the loads
# moves behind a new buffer, and a smaller net's driver takes the next drive
# strength of its kind. A wider driver alone made the u_regs net of 50 loads
# over 43 um worse after its new route (324.4 to 342.3 ps at FF, run r15). A clock buffer whose sinks see slow edges becomes a BUFx24: the
# typical-corner limit of 60 ps was missed by 62.8 ps on one leaf whose
# sinks read 66.5 ps at the slow corner (run r13), hence 60 ps here.
# These change the footprint, so eco_route.tcl places and routes them.
# With USFD_ECO_RESIZE = 0 (make ECO_RESIZE=0) they are only listed.
#
# The extraction of this session reads less load than sign-off's parasitics
# (run r14 passed a pin that sign-off read at 23.48 fF against 23.04 fF), so
# a pin within 3% of its slew or capacitance limit counts as over it.
set ::usfd_limit_margin 0.97
proc usfd_violators {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count 200
  set text [sta::redirect_string_end]
  set pins {}
  set parsed 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit value]} {
      incr parsed
      if {$value > $::usfd_limit_margin * $limit} { lappend pins $pin }
    }
  }
  if {!$parsed} { error "usfd eco: no line of report_check_types -max_$kind was read" }
  puts "usfd eco: [llength [lsort -unique $pins]] pins within [expr {round((1 - $::usfd_limit_margin) * 100)}]% of the $kind limit"
  return [lsort -unique $pins]
}

proc usfd_stronger {master} {
  if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind drive vt]} { return "" }
  set best ""
  set best_drive 1000
  foreach candidate [[ord::get_db] getLibs] {
    foreach cell [$candidate getMasters] {
      if {[regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$cell getName] -> other]
          && $other > $drive && $other < $best_drive && ![string match *x1p* [$cell getName]]} {
        set best [$cell getName]
        set best_drive $other
      }
    }
  }
  return $best
}

set resized {}
set split {}
foreach name [concat [usfd_violators slew] [usfd_violators capacitance]] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [dict exists $resized [$inst getName]]} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set clock [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
    set stronger [usfd_stronger [[$inst getMaster] getName]]
    if {$loads >= 8 && !$clock} {
      dict set split [get_full_name $net] 1
    } elseif {$stronger ne ""} {
      dict set resized [$inst getName] $stronger
    } elseif {$loads >= 4 && !$clock} {
      dict set split [get_full_name $net] 1
    } else {
      puts "usfd eco: no resize or split for [get_full_name $net]"
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match BUFx12_* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  foreach term [[$output getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > 60.0} {
      regsub {BUFx12_} [[$inst getMaster] getName] {BUFx24_} wider
      dict set resized [$inst getName] $wider
      break
    }
  }
}
set apply [expr {[info exists ::env(USFD_ECO_RESIZE)] && $::env(USFD_ECO_RESIZE) eq "1"}]
dict for {name master} $resized {
  puts "usfd eco: resize $name to $master"
  if {$apply} { puts $::usfd_swaps [list usfd_resize $name $master] }
}
foreach name [dict keys $split] {
  puts "usfd eco: split the loads of $name"
  if {$apply} { puts $::usfd_swaps [list usfd_split $name] }
}
puts "usfd eco: [dict size $resized] cells to resize, [dict size $split] nets to split"

usfd_timing_report eco
close $::usfd_swaps
