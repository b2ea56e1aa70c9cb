# ---------------------------------------------------------------
# kinds_empty_unit.tcl : correlator emptied in the checkpoint
# ---------------------------------------------------------------

# Every cell of u_corr and of its clock gates is deleted after the
# checkpoint is read, as in a checkpoint that lost the unit. synth_kinds
# must find the unit empty.
delete {*$usfd.u_corr/t:*} {*$usfd.u_corr.*/t:*}
puts "case: cells of u_corr deleted"
