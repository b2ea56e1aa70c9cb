# ---------------------------------------------------------------
# clock_slew.tcl : clock buffers whose edges are too slow
# ---------------------------------------------------------------

# A few clock buffers drive long nets, and the registers or buffers below
# them see edges slower than the 60 ps that sign-off allows at the typical
# corner. Each BUFx12 clock buffer whose sinks see more than the limit (ps,
# worst over the loaded corners) is replaced by a BUFx24 of the same
# threshold voltage.
proc usfd_upsize_clock_buffers {stage {limit 55.0}} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUFx12_* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach term [[$output getNet] getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst > $limit} { lappend found [list $inst $worst] }
  }
  foreach entry $found {
    lassign $entry inst slew
    regsub {BUFx12_} [[$inst getMaster] getName] {BUFx24_} wider
    puts [format "usfd %s: %s drives sinks at %.1f ps, now %s" $stage [$inst getName] $slew $wider]
    $inst swapMaster [[ord::get_db] findMaster $wider]
  }
  return [llength $found]
}

# Driver instance of a net, or "" for a port or an undriven net
proc usfd_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { return [$term getInst] }
  }
  return ""
}

# Root net of a clock domain: the net above which only clock buffers lie,
# that is the output of a clock gate or the clock port's net.
proc usfd_domain_root {net} {
  while 1 {
    set driver [usfd_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
}

# Nets of a clock domain below its root, through clock buffers only
proc usfd_domain_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net ne $root} { lappend nets $net }
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set output [[$sink getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $nets
}

proc usfd_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isBlock] && ![string match BUF* $master] && ![string match ICG* $master]
    && [$inst findITerm CLK] ne "NULL"}]
}

# Far registers
# The tree builder left single registers on nets far from them:
# u_ctrl/res_valid on an upper net of the free tree, 125 um from its
# driver (116.3 ps at TT after routing), and one parent-store register
# 84 um from its leaf driver behind the other 16 (78.1 ps, run r21). A
# register more than reach (um) from its driver moves to the leaf of the
# same domain whose driver is nearest, if that driver stands within half
# the reach. Else it gets a buffer of its own beside it, fed from the net
# of the domain within 60 um that brings its clock nearest the mean
# register arrival (ps): fed from the nearest net, res_valid was clocked
# 50 ps before the other free registers.
proc usfd_attach_far_registers {stage reach mean} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $units}]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set far {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![usfd_is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [usfd_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far [list $inst $net] }
  }
  set count 0
  foreach entry $far {
    lassign $entry inst net
    lassign [$inst getLocation] x y
    set clock [$inst findITerm CLK]
    set best ""
    set feeds {}
    foreach candidate [usfd_domain_nets [usfd_domain_root $net]] {
      if {$candidate eq $net || [string match clknet_sram_* [$candidate getName]]} continue
      set driver [usfd_net_driver $candidate]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set leaf 0
      foreach term [$candidate getITerms] {
        if {[$term getIoType] eq "INPUT" && [usfd_is_register [$term getInst]]} { set leaf 1; break }
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$leaf && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $candidate] }
      set arrival [get_property [get_pins [$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]] arrival_max_rise]
      if {[usfd_pin_distance $candidate $x $y] <= 60.0 * $units && [string is double -strict $arrival]} {
        lappend feeds [list [expr {abs($arrival + 25.0 - $mean)}] $candidate]
      }
    }
    $clock disconnect
    if {$best ne "" && [lindex $best 0] <= $limit / 2} {
      $clock connect [lindex $best 1]
      puts [format "usfd %s: %s moved from %s to %s, driver %.1f um away" $stage [$inst getName] \
        [$net getName] [[lindex $best 1] getName] [expr {[lindex $best 0] / double($units)}]]
      incr count
      continue
    }
    if {![llength $feeds]} { utl::error FLW 934 "usfd $stage: no clock net of its domain within 60 um of [$inst getName]" }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ label
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_$label]
    set far_net [odb::dbNet_create $block clknet_far_$label]
    $far_net setSigType CLOCK
    [$buffer getFirstOutput] connect $far_net
    $clock connect $far_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set chosen ""
    foreach feed [lrange [lsort -real -index 0 $feeds] 0 5] {
      set candidate [lindex $feed 1]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $candidate
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set error [expr {abs($arrival - $mean)}]
      if {$chosen eq "" || $error < [lindex $chosen 0]} { set chosen [list $error $candidate $arrival] }
      if {$error <= 15.0} break
    }
    lassign $chosen error candidate arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement

    # Delay buffers
    # The nets near a far register can all be early ones (the delay chain
    # ahead of a gate), so buffers go in series beside it, as in the tree
    # builder's own delay chains, until it is clocked within 15 ps of the
    # mean.
    set stages 1
    while {$arrival < $mean - 15.0 && $stages < 4} {
      set delay [odb::dbInst_create $block $buffer_master clkbuf_far_${label}_$stages]
      set delay_net [odb::dbNet_create $block clknet_far_${label}_$stages]
      $delay_net setSigType CLOCK
      $clock disconnect
      [$delay findITerm A] connect $far_net
      [$delay getFirstOutput] connect $delay_net
      $clock connect $delay_net
      set far_net $delay_net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      incr stages
    }
    puts [format "usfd %s: %s on its own buffers (%d) %s, fed from %s, clock at %.1f ps against a mean of %.1f ps" $stage \
      [$inst getName] $stages [$buffer getName] [$candidate getName] $arrival $mean]
    incr count
  }
  return $count
}

# Slow clock nets at any level
# Only leaves were split before, with one cut at the middle along the
# longer side: one trace leaf of 41 registers gave 61.4 ps at TT after
# routing behind a BUFx24 (run r09), since wire rather than the buffer
# set its edge. But an upper net of a gated tree drove 16 leaf
# buffers over 119 um: their inputs read 80 to 84 ps at the tree, and
# seven of their registers 62.7 to 65.0 ps at TT after routing; a list
# net of 17 leaf buffers read 47.2 ps at the tree and gave 61.9 ps at
# the registers (run r21). Any clock net driven by a buffer, whose sinks
# of any kind read more than the limit, is cut in two where the larger of
# the two groups' half-perimeters is least (which isolates a far sink and
# halves an even spread), and the group farther from the driver gets a
# buffer of the same kind fed from the same net. Nets fed straight from a clock port are
# left alone: the port drives a single input. Up to rounds passes.
#
# After global route (parasitics = global_routing) the stage makes one
# round, starts the incremental route before its edits, leaves the
# legalizing and the end of the route to the caller, and splits only nets
# that clock registers.
proc usfd_split_clock_nets {stage limit rounds {parasitics placement}} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set found {}
    set gated {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clknet_sram_* [$net getName]]} continue
      set driver [usfd_net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]]} continue
      set parent [usfd_net_driver $input]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { lappend gated $driver }
      set sinks {}
      set worst 0.0
      foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
        lassign [$term getAvgXY] ok x y
        lappend sinks [list $term $x $y]
      }
      set registers 0
      foreach sink $sinks { if {[usfd_is_register [[lindex $sink 0] getInst]]} { incr registers } }
      if {$parasitics ne "placement" && !$registers} continue
      if {$worst > $limit && [llength $sinks] > 1} { lappend found [list $net $driver $sinks $worst] }
    }
    if {![llength $found]} break

    # Global route must track the new nets from their creation.
    if {$parasitics ne "placement"} {
      global_route -start_incremental
      set ::usfd_incremental 1
    }
    foreach entry $found {
      lassign $entry net driver sinks worst

      # A buffer under a gate is only widened. A second buffer at its sinks
      # loaded the gate's weak output with a long wire (170 ps at the store
      # gate in a trial), and one beside it with two more inputs (78 ps).
      if {[lsearch -exact $gated $driver] >= 0} {
        if {[regsub {^BUFx12_} [[$driver getMaster] getName] {BUFx24_} wider]} {
          $driver swapMaster [[ord::get_db] findMaster $wider]
          puts [format "usfd %s: round %d, %s under a gate drives sinks at %.1f ps, now %s" $stage $round \
            [$driver getName] $worst $wider]
          incr total
        }
        continue
      }
      set xs [lmap sink $sinks { lindex $sink 1 }]
      set ys [lmap sink $sinks { lindex $sink 2 }]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set best_cut 1
      set best_cost ""
      for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
        set cost 0
        foreach group [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
          set gx [lmap sink $group { lindex $sink 1 }]
          set gy [lmap sink $group { lindex $sink 2 }]
          set span [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
          set cost [expr {max($cost, $span)}]
        }
        if {$best_cost eq "" || $cost < $best_cost} { set best_cost $cost; set best_cut $cut }
      }
      # The group nearer the driver stays on it.
      set low [lrange $sorted 0 [expr {$best_cut - 1}]]
      set high [lrange $sorted $best_cut end]
      lassign [$driver getLocation] dx dy
      set reach {}
      foreach group [list $low $high] {
        set sum 0
        foreach sink $group { incr sum [expr {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}] }
        lappend reach [expr {$sum / double([llength $group])}]
      }
      set moved [expr {[lindex $reach 0] <= [lindex $reach 1] ? $high : $low}]
      set name [$driver getName]_s$round
      set suffix 0
      while {[$block findInst $name] ne "NULL"} { set name [$driver getName]_s${round}_[incr suffix] }
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set split_net [odb::dbNet_create $block [$net getName]_s${round}[expr {$suffix ? "_$suffix" : ""}]]
      if {$split_net eq "NULL"} { utl::error FLW 935 "usfd $stage: cannot create the split net of [$net getName]" }
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer getFirstOutput] connect $split_net
      set sum_x 0
      set sum_y 0
      foreach sink $moved {
        lassign $sink term x y
        $term disconnect
        $term connect $split_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $buffer setPlacementStatus PLACED
      puts [format "usfd %s: round %d, %s split at %.1f ps, %d of %d sinks on %s" $stage $round [$net getName] \
        $worst [llength $moved] [llength $sinks] $name]
      incr total
    }
    if {$parasitics ne "placement"} { return $total }
    detailed_placement
  }
  estimate_parasitics -placement

  set worst 0.0
  set where ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $worst} {
        set worst [get_property $pin slew_max]
        set where [get_full_name $pin]
      }
    }
  }
  puts [format "usfd %s: %d splits or widenings, worst clock sink %.1f ps at %s" $stage $total $worst $where]
  return $total
}
