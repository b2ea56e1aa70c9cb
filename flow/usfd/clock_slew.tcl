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
