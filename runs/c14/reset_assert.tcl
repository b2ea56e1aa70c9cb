# ---------------------------------------------------------------
# reset_assert.tcl : fabric reset assertion from hresetn at a corner
# ---------------------------------------------------------------

# Run from the project root with USFD_DB, USFD_SPEF and USFD_CORNER (SS or
# FF). Prints the latest arrival from hresetn at the D pin of every
# flip-flop that u_hrst_sync resets and at the enable of the slave's held
# gate, in the func mode, and the worst path in full.

proc fail {text} {
  puts "FAIL reset_assert: $text"
  exit 1
}

foreach name {USFD_DB USFD_SPEF USFD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(USFD_CORNER)
if {$corner ni {SS FF}} { fail "USFD_CORNER is '$corner', not SS or FF" }
foreach file [list $::env(USFD_DB) constraints/usfd_func.sdc] {
  if {![file exists $file]} { fail "missing $file" }
}

# ---------------------------------------------------------------
# Corner
# ---------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/$macro.lib
}
read_db $::env(USFD_DB)
# USFD_SPEF "-" times the wires as the database's placement gives them
# (for a trial before routing).
if {$::env(USFD_SPEF) ne "-"} {
  if {![file exists $::env(USFD_SPEF)]} { fail "missing $::env(USFD_SPEF)" }
  read_spef $::env(USFD_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/usfd_func.sdc
# OpenSTA stops paths at set and clear pins unless their arcs are enabled,
# and the assertion runs through the set arcs of u_hrst_sync.
set sta_preset_clear_arcs_enabled 1
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Arrivals from hresetn
# ---------------------------------------------------------------

# Every endpoint that hresetn reaches, one path each: the set pins of
# u_hrst_sync directly, and the rest through its stages.
set worst_arrival -1.0
set worst_pin ""
set count 0
set direct {}
foreach path [find_timing_paths -from [get_ports hresetn] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  if {[string match u_hrst_sync/* $pin]} {
    lappend direct [format "%s %.2f" $pin $arrival]
    continue
  }
  incr count
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin $pin
  }
}
foreach line $direct { puts "corner $corner: set pin $line ps" }
if {$count == 0} { fail "no path from hresetn through u_hrst_sync" }
puts [format "corner %s: %d endpoints reached from hresetn through u_hrst_sync, latest arrival %.2f ps at %s" \
  $corner $count $worst_arrival $worst_pin]
report_checks -path_delay max -from [get_ports hresetn] -to [get_pins $worst_pin] -format full -fields {fanout cap slew} -digits 2
