# clock_vt.tcl : run t15's swap of clock cells to another Vt in a copy of a database
# USFD_DB in, USFD_OUT out, USFD_VT the new Vt tag (L), USFD_LEAVES set for the leaves only.
# Swap every clock-tree buffer and inverter (output on a clock net) from SLVT to LVT
read_db $::env(USFD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set n 0
set kinds {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|CKINV|HB)\S*_ASAP7_75t_)SL$} $m -> stem]} continue
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {[info exists ::env(USFD_LEAVES)]} {
    set leaf 0
    foreach t [[$out getNet] getITerms] {
      if {[$t isOutputSignal]} continue
      set mm [[$t getInst] getMaster]
      if {[$mm isBlock] || [string match *DFF* [$mm getName]] || [string match SDF* [$mm getName]]} { set leaf 1 }
    }
    if {!$leaf} continue
  }
  set twin [$db findMaster ${stem}$::env(USFD_VT)]
  if {$twin eq "NULL"} { puts "no twin for $m"; continue }
  set dnt [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $dnt
  dict incr kinds $m
  incr n
}
puts "swapped $n clock cells: $kinds"
write_db $::env(USFD_OUT)
