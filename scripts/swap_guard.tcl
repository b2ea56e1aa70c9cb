# ---------------------------------------------------------------
# swap_guard.tcl : slack of the recovery's swapped cells on the final timing
# ---------------------------------------------------------------

# Run from the project root with USFD_DB, USFD_SPEF, USFD_MODE (func),
# USFD_CORNER (SS), USFD_SWAPS (the stage's swap list) and USFD_OUT.

proc fail {text} {
  puts "FAIL swap_guard: $text"
  exit 1
}

foreach name {USFD_DB USFD_SPEF USFD_MODE USFD_CORNER USFD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(USFD_MODE)
set corner $::env(USFD_CORNER)
set out $::env(USFD_OUT)
if {$corner ni {SS FF}} { fail "USFD_CORNER is '$corner', not SS or FF" }
foreach file [list $::env(USFD_DB) $::env(USFD_SPEF) constraints/usfd_$mode.sdc] {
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
puts "parasitics: $::env(USFD_SPEF)"

# Floating outputs (spare cells, CTS dummy loads, unread SRAM bits) have
# no wire and stay unannotated. A driver with loads must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} { fail "unparsed parasitic annotation report" }
set bare {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver '$name' not found"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare [get_full_name $net] }
}
if {[llength $bare]} {
  fail "[llength $bare] nets without parasitics in $::env(USFD_SPEF), for example [lrange $bare 0 2]"
}
puts "parasitics: $unannotated floating outputs unannotated"

set ::clock_tree_built 1
read_sdc constraints/usfd_$mode.sdc
set_propagated_clock [all_clocks]
puts "mode: $mode, corner: $corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $key ,] 0] from [lindex [split $key ,] 1]"
}


proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {[string toupper $slack] eq "INF"} { return "" }
  if {![string is double -strict $slack] || $slack != $slack || abs($slack) > 1e6} {
    fail "slack '$slack' of [get_full_name $pin] ($side)"
  }
  return $slack
}

# ---------------------------------------------------------------
# Swapped cells
# ---------------------------------------------------------------

# Each cell of the threshold recovery's swap list, as written by
# flow/usfd/vt_recover.tcl ('usfd_swap NAME MASTER'), must stand in the
# database with that master. Its setup slack is the worst over its input
# and output pins, as the stage's guard reads it. Clock leaves, which the
# stage swaps as a group, have no data path and are counted apart.
if {![info exists ::env(USFD_SWAPS)] || ![file readable $::env(USFD_SWAPS)]} { fail "no swap list at '[expr {[info exists ::env(USFD_SWAPS)] ? $::env(USFD_SWAPS) : ""}]'" }
set guard 20.0
set block [ord::get_db_block]
set sta_cells {}
foreach cell [get_cells *] { dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell }
set handle [open $::env(USFD_SWAPS)]
set swapped 0
set leaves 0
set no_path 0
set under {}
set worst ""
set worst_cell ""
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {[catch {lassign $line command name master} message] || $command ne "usfd_swap" || [llength $line] != 3} {
    fail "$::env(USFD_SWAPS) line $line_number: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "$::env(USFD_SWAPS) line $line_number: no cell $name in the database" }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName] in the database, not $master as swapped"
  }
  incr swapped
  # A cell that drives a clock net is a clock leaf of the stage's group
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr leaves
    continue
  }
  set slack ""
  if {![dict exists $sta_cells $name]} { fail "$name is not in the timing graph" }
  foreach pin [get_pins -quiet -of_objects [dict get $sta_cells $name]] {
    if {[get_property $pin direction] ni {input output}} continue
    set value [slack_of $pin max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} { set slack $value }
  }
  if {$slack eq ""} {
    incr no_path
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_cell $name
  }
  if {$slack < $guard} { lappend under [list $name $master $slack] }
}
close $handle
if {!$swapped} { fail "no swap in $::env(USFD_SWAPS)" }

set file [open $out/swap_guard_${mode}_$corner.csv w]
puts $file "cell,master,setup_slack_ps"
foreach item [lsort -real -index 2 $under] { puts $file [join $item ,] }
close $file
puts [format "swap_guard: %d swapped cells, %d of them clock leaves, %d without a data path, worst setup %.2f ps at %s" \
  $swapped $leaves $no_path $worst $worst_cell]
if {[llength $under]} {
  foreach item [lrange [lsort -real -index 2 $under] 0 9] { puts [format "swap_guard: %s (%s) at %.2f ps" {*}$item] }
  puts "FAIL swap_guard: [llength $under] swapped cells under the $guard ps guard at $corner ($mode)"
  exit 1
}
puts "PASS swap_guard: every swapped cell keeps $guard ps of setup at $corner ($mode) on $::env(USFD_SPEF)"
