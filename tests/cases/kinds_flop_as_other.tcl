# ---------------------------------------------------------------
# kinds_flop_as_other.tcl : reset synchronizer flops tagged as logic
# ---------------------------------------------------------------

# The two flip-flops of u_rst_sync are tagged as other logic right after
# flip-flop mapping, as a tag carried over from a gate would do.
# synth_kinds must find flip-flop area outside the ff kind.
rename dfflibmap case_dfflibmap
proc dfflibmap {args} {
  case_dfflibmap {*}$args
  setattr -set usfd_kind "\"other\"" {*$usfd.u_rst_sync/t:DFF*}
  puts "case: flip-flops of u_rst_sync tagged as other"
}
