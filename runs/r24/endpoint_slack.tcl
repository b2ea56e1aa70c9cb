# endpoint_slack.tcl : run r24's worst setup slack per register group at a sign-off corner (USFD_DB, USFD_SPEF, USFD_MODE, USFD_CORNER, USFD_OUT)
# ---------------------------------------------------------------
# endpoint_slack.tcl : worst setup slack per register group
# ---------------------------------------------------------------

# Run from the project root with USFD_DB, USFD_SPEF, USFD_MODE (func or
# shift), USFD_CORNER (SS or FF) and USFD_OUT naming the table folder.

proc fail {text} {
  puts "FAIL unit_slack: $text"
  exit 1
}

foreach name {USFD_DB USFD_SPEF USFD_MODE USFD_CORNER USFD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(USFD_MODE)
set corner $::env(USFD_CORNER)
set out $::env(USFD_OUT)
if {$corner ni {SS FF}} { fail "USFD_CORNER is '$corner', not SS or FF" }
foreach file [list $::env(USFD_DB) constraints/usfd_$mode.sdc] {
  if {![file exists $file]} { fail "missing $file" }
}
file mkdir $out

# ---------------------------------------------------------------
# Corner
# ---------------------------------------------------------------

# The libraries of the flow's corner lists, one corner a session as at
# sign-off, so that the port budgets count from this corner's mean clock
# arrival.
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
puts "database: $::env(USFD_DB)"

read_spef $::env(USFD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/usfd_$mode.sdc
set_propagated_clock [all_clocks]
puts "mode: $mode, corner: $corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $key ,] 0] from [lindex [split $key ,] 1]"
}

set csv [open $out/endpoint_slack.csv w]
puts $csv "register,endpoints,worst"
array set worst {}
array set n {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string toupper $slack] eq "INF"} continue
  set full [get_full_name $pin]
  if {[get_ports -quiet $full] ne ""} { set name "port:$full" } else {
    regsub {/[A-Za-z0-9_]+$} $full {} name
    if {[string match *u_ram* $name]} { set name "sram:$full" }
  }
  regsub {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  if {![info exists worst($name)] || $slack < $worst($name)} { set worst($name) $slack }
  incr n($name)
}
foreach name [lsort [array names worst]] { puts $csv "$name,$n($name),[format %.2f $worst($name)]" }
close $csv
puts done
