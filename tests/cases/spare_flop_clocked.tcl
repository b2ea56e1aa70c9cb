# ---------------------------------------------------------------
# spare_flop_clocked.tcl : one spare flip-flop hung on the clock
# ---------------------------------------------------------------

# The clock pin of spare_3_1_sdf0 leaves its tie and joins the clock net
# of the nearest functional flip-flop, as a careless ECO would leave it.
# It is then a scan flip-flop in no chain, so check_floorplan and the
# scan trace must both reject this database.

set block [ord::get_db_block]
set spare [$block findInst spare_3_1_sdf0]
if {$spare eq "NULL"} { error "spare_flop_clocked: no spare_3_1_sdf0" }
lassign [$spare getLocation] sx sy
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set clock [[$best findITerm CLK] getNet]
set pin [$spare findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $clock
puts "case: spare_3_1_sdf0/CLK on [$clock getName], the clock of [$best getName]"
