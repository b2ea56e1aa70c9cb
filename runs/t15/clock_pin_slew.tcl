# clock_pin_slew.tcl : run t15's worst slew at TT over every CLK pin (USFD_DB, USFD_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner TT
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} { read_liberty $platform/$macro.lib }
read_db $::env(USFD_DB)
read_spef $::env(USFD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/usfd_func.sdc
set_propagated_clock [all_clocks]
set worst 0; set wp ""; set n 0; set over55 0
foreach pin [get_pins -hierarchical */CLK] {
  set s [get_property $pin slew_max]
  if {![string is double -strict $s]} continue
  incr n
  if {$s > 55} { incr over55 }
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
}
puts [format "clock-pin slew TT: worst %.2f ps at %s over %d pins, %d over 55 ps" $worst $wp $n $over55]
