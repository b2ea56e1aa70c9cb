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

# Long leaf nets
# Where a leaf's registers spread far, wire resistance rather than the
# buffer sets the edge, and a wider buffer does not help: one trace leaf
# with 41 registers over the correlator and the traceback gave 61.4 ps at
# the typical corner after routing behind a BUFx24 (run r09). Such a leaf
# is cut in two along its longer side, and the second half gets its own
# buffer of the same kind, fed from the same net.
proc usfd_split_clock_leaves {stage limit} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    set sinks {}
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst]; continue }
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
      lassign [$term getAvgXY] ok x y
      lappend sinks [list $term $x $y]
    }
    if {$driver ne "" && $worst > $limit && [llength $sinks] > 1} {
      lappend found [list $net $driver $sinks $worst]
    }
  }
  foreach entry $found {
    lassign $entry net driver sinks worst
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name [$driver getName]_split
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    foreach term [$driver getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        [$buffer findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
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
    puts [format "usfd %s: %s split at %.1f ps, %d of %d sinks on %s" $stage [$net getName] $worst \
      [llength $moved] [llength $sinks] $name]
  }
  return [llength $found]
}
