# ---------------------------------------------------------------
# clock_weak_root.tcl : clk tree buffers at the smallest size
# ---------------------------------------------------------------

# Every buffer of the clock tree becomes BUFx2, which delays the whole
# tree. check_clock must reject the insertion delay. The root buffers
# alone added 33 ps on run r11, which stays under the limit.
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  $inst swapMaster $weak
  incr swapped
}
puts "case: $swapped clock tree buffers now BUFx2_ASAP7_75t_SL"
