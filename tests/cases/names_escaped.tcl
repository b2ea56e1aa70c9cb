# ---------------------------------------------------------------
# names_escaped.tcl : flat netlist names without unit levels
# ---------------------------------------------------------------

# Every cell keeps the escaped slash of a flat netlist (u_regs\/x), as a
# synthesis without the renaming step would leave it. The constraints,
# the crossings and the unit rules then find nothing.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} continue
  $inst rename [string map {/ \\/} $name]
  incr count
}
puts "case: $count cell names escaped"
