# ---------------------------------------------------------------
# slack_histogram.tcl : endpoint and cell slack at a sign-off corner
# ---------------------------------------------------------------

# Run from the project root with USFD_DB, USFD_SPEF, USFD_MODE (func or
# shift), USFD_CORNER (SS or FF) and USFD_OUT naming the table folder.

proc fail {text} {
  puts "FAIL slack_histogram: $text"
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

# ---------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------

set bins {below_10 10_to_20 20_to_60 over_60}

proc bin {slack} {
  if {$slack < 10.0} { return below_10 }
  if {$slack < 20.0} { return 10_to_20 }
  if {$slack < 60.0} { return 20_to_60 }
  return over_60
}

# Slack in ps, or "" where no path is timed
proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {[string toupper $slack] eq "INF"} { return "" }
  if {![string is double -strict $slack] || $slack != $slack || abs($slack) > 1e6} {
    fail "slack '$slack' of [get_full_name $pin] ($side)"
  }
  return $slack
}

proc count {key slack} {
  global histogram worst
  if {![info exists histogram($key,untimed)]} {
    foreach name {below_10 10_to_20 20_to_60 over_60 untimed} { set histogram($key,$name) 0 }
  }
  if {$slack eq ""} {
    incr histogram($key,untimed)
    return
  }
  incr histogram($key,[bin $slack])
  if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
}

set endpoints [sta::endpoints]
if {![llength $endpoints]} { fail "no timing endpoint" }
foreach pin $endpoints {
  count setup [slack_of $pin max]
  count hold [slack_of $pin min]
}

# The endpoints' worst must be the design's worst slack.
foreach check {setup hold} side {max min} {
  set design [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {![info exists worst($check)]} { fail "no timed $check endpoint" }
  if {abs($worst($check) - $design) > 0.01} {
    fail [format "worst %s slack of the endpoints %.3f ps, of the design %.3f ps" $check $worst($check) $design]
  }
  puts [format "worst %s slack %.2f ps" $check $design]
}

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------

# Worst setup slack through each standard cell's outputs in the
# functional mode, clock network cells apart, since the recovery leaves
# them alone.
set cells [expr {$corner eq "SS" && $mode eq "func"}]
if {$cells} {
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} continue
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { fail "no threshold voltage in [$master getName]" }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    set slack ""
    foreach pin $outputs {
      if {![sta::is_clock $pin]} { set clock 0 }
      set value [slack_of $pin max]
      if {$value ne "" && ($slack eq "" || $value < $slack)} { set slack $value }
    }
    count [expr {$clock ? "clock" : [dict get {L LVT R RVT SL SLVT} $vt]}] $slack
  }
}

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

set populations {setup hold}
if {$cells} { lappend populations SLVT LVT RVT clock }
set file $out/slack_${mode}_$corner.csv
set csv [open $file w]
puts $csv "mode,corner,population,timed,[join $bins ,],untimed,worst_ps,[join [lmap name $bins { set name share_$name }] ,]"
foreach key $populations {
  if {![info exists histogram($key,untimed)]} { fail "no $key population" }
  set timed [tcl::mathop::+ {*}[lmap name $bins { set histogram($key,$name) }]]
  set shares [lmap name $bins { format %.2f [expr {$timed ? 100.0 * $histogram($key,$name) / $timed : 0.0}] }]
  set low [expr {[info exists worst($key)] ? [format %.2f $worst($key)] : ""}]
  puts $csv [join [concat [list $mode $corner $key $timed] [lmap name $bins { set histogram($key,$name) }] \
    [list $histogram($key,untimed) $low] $shares] ,]
  puts [format "%-6s %6d timed: %s, untimed %d" $key $timed \
    [join [lmap name $bins share $shares { format "%s %d (%s%%)" $name $histogram($key,$name) $share }] ", "] \
    $histogram($key,untimed)]
}
close $csv
puts "PASS slack_histogram: $mode at $corner, [llength $endpoints] endpoints, $file"
