# ---------------------------------------------------------------
# clock_weak_root.tcl : clk root buffer at the smallest size
# ---------------------------------------------------------------

# Every buffer on the net of the clk port becomes BUFx2, which delays the
# whole tree. check_clock must reject the insertion delay.
set db  [ord::get_db]
set net [[[ord::get_db_block] findBTerm clk] getNet]
set weak [$db findMaster BUFx2_ASAP7_75t_SL]
set swapped 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $weak
    incr swapped
  }
}
puts "case: $swapped clk root buffers now BUFx2_ASAP7_75t_SL"
