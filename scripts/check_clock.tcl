# ---------------------------------------------------------------
# check_clock.tcl : clk insertion delay and skew at SS
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming a database with a built
# clock tree. USFD_SPEF may name its extracted parasitics, else they are
# estimated from the global route where the database holds one, else from
# placement. USFD_CASE may name a Tcl file that edits the
# database first.

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock: $text"
  exit [expr {!$ok}]
}

if {![info exists ::env(USFD_DB)] || ![file exists $::env(USFD_DB)]} {
  verdict 0 "no database at '[expr {[info exists ::env(USFD_DB)] ? $::env(USFD_DB) : ""}]'"
}
set spef ""
if {[info exists ::env(USFD_SPEF)] && $::env(USFD_SPEF) ne ""} {
  set spef $::env(USFD_SPEF)
  if {![file exists $spef]} { verdict 0 "no parasitics at '$spef'" }
}

# ---------------------------------------------------------------
# Slow corner
# ---------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]] {
  read_liberty -corner slow $lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
}
read_db $::env(USFD_DB)
puts "database: $::env(USFD_DB)"
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

# The committed SDC carries the 5% derates. Sourced after the tree is
# known to be built, it counts the port budgets from the propagated tree.
set ::clock_tree_built 1
read_sdc constraints/usfd_func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} elseif {[llength [[[ord::get_db_block] findNet clk] getGuides]]} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global route"
} else {
  # Clock wires are estimated on M5, as the clock tree stage does.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# ---------------------------------------------------------------
# Tree
# ---------------------------------------------------------------

set block   [ord::get_db_block]
set buffers 0
set gates   0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { incr gates } elseif {[regexp {^(BUF|INV|CKINV)} $master]} { incr buffers }
}
puts "clock tree: $buffers buffers, $gates clock gates"
if {$buffers == 0} { verdict 0 "no clock tree in the database, so insertion delay cannot be judged" }

# ---------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------

source flow/usfd/clock_report.tcl

set figures {}
foreach clock {clk hclk} {
  lassign [usfd_clock_arrivals $clock slow] flops macros
  if {![llength $flops]} { verdict 0 "$clock reaches no register" }
  set early  [tcl::mathfunc::min {*}$flops]
  set late   [tcl::mathfunc::max {*}$flops]
  set latest $late
  foreach macro $macros {
    lassign $macro pin time
    puts [format "%-4s %-22s %6.1f ps" $clock $pin $time]
    set latest [expr {max($latest, $time)}]
  }
  puts [format "%-4s registers %5d  earliest %6.1f ps  latest %6.1f ps  SRAM pins %d" \
    $clock [llength $flops] $early $late [llength $macros]]
  dict set figures $clock [list $latest [expr {$late - $early}]]
}

# ---------------------------------------------------------------
# Limits
# ---------------------------------------------------------------

lassign [dict get $figures hclk] insertion skew
puts [format "hclk insertion %.1f ps, skew %.1f ps (no limit)" $insertion $skew]

lassign [dict get $figures clk] insertion skew
set insertion_ok [expr {$insertion <= 350.0}]
set skew_ok      [expr {$skew <= 80.0}]
puts [format "%s clock: clk insertion %.1f ps, limit 350 ps" [expr {$insertion_ok ? "PASS" : "FAIL"}] $insertion]
puts [format "%s clock: clk skew %.1f ps, limit 80 ps" [expr {$skew_ok ? "PASS" : "FAIL"}] $skew]
verdict [expr {$insertion_ok && $skew_ok}] [format "clk insertion %.1f ps, skew %.1f ps at SS with 5%% OCV" $insertion $skew]
