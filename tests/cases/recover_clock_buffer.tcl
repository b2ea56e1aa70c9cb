# ---------------------------------------------------------------
# recover_clock_buffer.tcl : a clock-tree buffer swapped to LVT
# ---------------------------------------------------------------

# The first SLVT buffer on a clock net, by name, becomes LVT after the
# recovery. The final check must find the clock-tree cell among the swaps.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem]} continue
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend buffers [list [$inst getName] $inst ${stem}L]
  }
}
if {![llength $buffers]} { error "case: no SLVT clock buffer" }
lassign [lindex [lsort -index 0 $buffers] 0] name buffer slower
$buffer swapMaster [[ord::get_db] findMaster $slower]
puts "case: clock buffer $name now $slower"
