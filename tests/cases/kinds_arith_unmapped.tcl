# ---------------------------------------------------------------
# kinds_arith_unmapped.tcl : ABC skipped for the arithmetic
# ---------------------------------------------------------------

# The ABC call of the arith kind returns without mapping, as an ABC run
# that drops its gates would. synth_kinds must find them unmapped.
rename abc case_abc
proc abc {args} {
  if {$::kind eq "arith"} {
    puts "case: ABC skipped for arith"
    return
  }
  case_abc {*}$args
}
