# ---------------------------------------------------------------
# slvt_one_over.tcl : one SLVT cell past the 28% share
# ---------------------------------------------------------------

# LVT and RVT logic cells move to their SLVT twins until the share holds
# exactly one cell more than 28% allows. check_slvt must reject it.
set db    [ord::get_db]
set cells 0
set fast  0
set slower {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  } elseif {[regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem] && [$db findMaster ${stem}SL] ne "NULL"} {
    lappend slower [list $inst ${stem}SL]
  }
}
set needed [expr {int(floor(0.28 * $cells)) + 1 - $fast}]
foreach pair [lrange $slower 0 [expr {$needed - 1}]] {
  lassign $pair inst twin
  $inst swapMaster [$db findMaster $twin]
}
puts "case: [expr {max($needed, 0)}] cells moved to SLVT"
