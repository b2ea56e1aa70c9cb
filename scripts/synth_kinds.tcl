# ---------------------------------------------------------------
# synth_kinds.tcl : synthesized area by unit and kind of logic
# ---------------------------------------------------------------

# Run through the flow's do-yosys step with SYNTH_SCRIPT naming this
# file. USFD_KINDS_CHECKPOINT and USFD_KINDS_NETLIST name the canonicalized
# RTL and the synthesized netlist of one build, USFD_KINDS_OUT the table.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

proc fail {text} {
  puts "FAIL synth_kinds: $text"
  exit 1
}

foreach name {USFD_KINDS_CHECKPOINT USFD_KINDS_NETLIST USFD_KINDS_OUT USFD_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set checkpoint $::env(USFD_KINDS_CHECKPOINT)
set netlist    $::env(USFD_KINDS_NETLIST)
set out        $::env(USFD_KINDS_OUT)
set top_rtl    $::env(USFD_ROOT)/rtl/usfd.sv
foreach file [list $checkpoint $netlist $top_rtl] {
  if {![file exists $file]} { fail "missing $file" }
}
if {$::env(SYNTH_HIERARCHICAL) != 1} { fail "units need SYNTH_HIERARCHICAL=1, the flow has $::env(SYNTH_HIERARCHICAL)" }
set tolerance 25
if {[info exists ::env(USFD_KINDS_TOLERANCE)] && $::env(USFD_KINDS_TOLERANCE) ne ""} {
  set tolerance $::env(USFD_KINDS_TOLERANCE)
}
file mkdir [file dirname $out]

# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------

# Instances inside generate blocks (u_m_limit) are left out, because they
# elaborate only for M > 32.
set units {}
set rtl [open $top_rtl]
foreach line [split [read $rtl] "\n"] {
  if {[regexp {^  usfd_\w+\s+(?:#\(.*\)\s+)?(u_\w+)\s*\(} $line -> unit]} { lappend units $unit }
}
close $rtl
if {[llength $units] == 0} { fail "no unit instances found in $top_rtl" }
puts "synth_kinds: [llength $units] units in $top_rtl: $units"

# Every kept module is named after its instance path (usfd_bm$usfd.u_bm,
# usfd_bm_lane$usfd.u_bm.g_lane[0].u_lane), and the top module holds the
# glue between the units.
proc unit_of {module} {
  set module [string trimleft $module "\\"]
  if {$module eq $::env(DESIGN_NAME)} { return top }
  if {[regexp "^\\w+\\\$$::env(DESIGN_NAME)\\.(u_\\w+)" $module -> unit]} { return $unit }
  return ""
}

proc unit_selection {unit suffix} {
  return [list "*\$$::env(DESIGN_NAME).$unit/$suffix" "*\$$::env(DESIGN_NAME).$unit.*/$suffix" %u]
}

# Warnings of empty patterns come back with the list and are dropped.
proc selected {args} {
  return [lsearch -all -inline -regexp [split [tee -q -s result.string select -list {*}$args] "\n"] {^\S+/\S+$}]
}

proc count {args} {
  return [llength [selected {*}$args]]
}

# ---------------------------------------------------------------
# Coarse synthesis
# ---------------------------------------------------------------

read_checkpoint $checkpoint
hierarchy -check -top $::env(DESIGN_NAME)

if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "synth_kinds: case $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_full_args [concat $::env(SYNTH_ARGS) -extra-map $lcu_map]
synth -run :fine
if {[env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE]} {
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
} else {
  keep_hierarchy
}
synth -flatten -run coarse:fine {*}$synth_full_args

# Start of the fine step, up to its techmap
opt -fast -full
memory_map
opt -full
chformal -remove
delete t:\$print

foreach unit $units {
  set cells [count {*}[unit_selection $unit t:*]]
  if {$cells == 0} { fail "unit $unit has no cells after coarse synthesis" }
  puts "synth_kinds: $unit has $cells coarse cells"
}

# ---------------------------------------------------------------
# Kinds of coarse cells
# ---------------------------------------------------------------

# Cells that the RTL instantiates keep their own tags, macros apart from
# the clock gates.
set mux_types   {$mux $pmux $bmux $bwmux $shiftx $demux $_MUX_ $_NMUX_ $_MUX4_ $_MUX8_ $_MUX16_}
set arith_types {$alu $macc $macc_v2 $mul $add $sub $neg $lcu $fa $lt $le $gt $ge $div $mod
  $divfloor $modfloor $pow}
set ff_types    {$*dff* $*DFF* $*latch* $*LATCH* $ff $_FF_ $sr $_SR_*}

proc tag {kind args} {
  setattr -set usfd_kind "\"$kind\"" {*}$args
}

tag macro t:fakeram*
tag cell t:* t:\$* %d a:usfd_kind %d
tag mux {*}[lmap type $mux_types { string cat t:$type }]
tag arith {*}[lmap type $arith_types { string cat t:$type }]
tag ff {*}[lmap type $ff_types { string cat t:$type }]
tag other t:\$* a:usfd_kind %d

# ---------------------------------------------------------------
# Mapping by kind
# ---------------------------------------------------------------

# Each kind is techmapped on its own and its fine gates keep its tag.
# The flow's bit-level optimization and flip-flop mapping then run on the
# whole design, so the same flip-flops survive as in the flow. Last, ABC
# maps the gates of one kind at a time, so the logic of one kind is never
# merged with its neighbours. ABC works on each module apart, as in the
# flow.
proc new_cells {} {
  return [list t:* a:usfd_kind %d t:\$* %d]
}

proc unmapped {label args} {
  set cells [selected {*}$args]
  if {[llength $cells] > 0} { fail "$label: [llength $cells] cells left unmapped, for example [lindex $cells 0]" }
}

# Gates that opt adds carry no tag and are counted as other logic.
proc tag_rest {step} {
  puts "synth_kinds: [count t:\$* a:usfd_kind %d] gates without a kind after $step"
  tag other t:\$* a:usfd_kind %d
}

foreach kind {mux arith other ff} {
  techmap -map +/techmap.v -map $lcu_map a:usfd_kind=$kind

  # The full adders that maccmap adds inside techmap stay outside the
  # selection, so they are tagged and mapped in a second pass.
  set coarse [list t:\$* t:\$_* %d a:usfd_kind %d]
  if {[count {*}$coarse] > 0} {
    tag $kind {*}$coarse
    techmap -map +/techmap.v -map $lcu_map a:usfd_kind=$kind
  }
  tag $kind t:\$* a:usfd_kind %d
}
unmapped techmap t:\$* t:\$_* %d

# Rest of the fine step and the flow's flip-flop mapping
opt -fast
opt -purge
tag_rest "opt -purge"
dfflibmap {*}$lib_args {*}$lib_dont_use_args
tag ff {*}[new_cells]
tag ff_gates t:\$_* a:usfd_kind %d
tag ff_gates a:usfd_kind=ff t:\$_* %i t:\$_*DFF* %d t:\$_*LATCH* %d t:\$_SR_* %d t:\$_FF_ %d
opt
setundef -zero
tag_rest opt

foreach kind {mux arith other ff_gates} {
  puts "synth_kinds: mapping $kind"
  if {[count a:usfd_kind=$kind t:\$_* %i] > 0} {
    abc {*}$abc_args a:usfd_kind=$kind t:\$_* %i
  }
  tag $kind {*}[new_cells]
  unmapped $kind a:usfd_kind=$kind t:\$* %i
}

# Clean-up, ties and pass-through buffers as in the flow
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}
tag other {*}[new_cells]
unmapped mapping t:\$*

# ---------------------------------------------------------------
# Areas
# ---------------------------------------------------------------

# Local area and sequential area of each module, summed by unit
proc unit_areas {report args} {
  tee -q -o $report stat {*}$::lib_args {*}$args
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {Chip area for module '([^']+)': ([0-9.eE+-]+)\s+of which used for sequential elements: ([0-9.eE+-]+)}
  set areas {}
  foreach {-> module area sequential} [regexp -all -inline $pattern $text] {
    set unit [unit_of $module]
    if {$unit eq ""} { fail "module $module of $report belongs to no unit" }
    foreach key {area sequential} {
      dict set areas $unit $key [expr {[dict_value $areas $unit $key] + [set $key]}]
    }
  }
  set modules [regexp -all {Chip area for module} $text]
  if {$modules == 0} { fail "no module areas in $report" }
  if {$modules * 4 != [llength [regexp -all -inline $pattern $text]]} { fail "unparsed module area in $report" }
  return $areas
}

proc dict_value {areas unit key} {
  if {[dict exists $areas $unit $key]} { return [dict get $areas $unit $key] }
  return 0.0
}

set kinds {mux arith other ff_gates ff cell}
set work [file rootname $out]
foreach kind $kinds {
  set isolated($kind) [unit_areas ${work}_$kind.stat a:usfd_kind=$kind]
}

design -reset
read_verilog $netlist
set joint [unit_areas ${work}_joint.stat t:* t:fakeram* %d]

# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------

proc share {part whole} {
  if {$whole <= 0} { return 0.0 }
  return [expr {100.0 * $part / $whole}]
}

proc deviation {value reference} {
  if {$reference <= 0} { return [expr {$value > 0 ? 100.0 : 0.0}] }
  return [expr {100.0 * ($value - $reference) / $reference}]
}

set csv [open $out w]
puts $csv "# Written by scripts/synth_kinds.tcl (make synth_kinds)."
puts $csv "# Standard-cell area in um2 of each unit by kind of logic, macros excluded."
puts $csv "# Coarse synthesis as in the flow, then the coarse cells of each kind mapped alone"
puts $csv "# (techmap with the Kogge-Stone LCU map, dfflibmap, ABC speed script at -D $::env(ABC_CLOCK_PERIOD_IN_PS))."
puts $csv "# mux: \$mux \$pmux \$bmux \$bwmux \$shiftx \$demux. arith: \$alu \$macc \$mul \$div \$mod and comparators."
puts $csv "# other: remaining logic, ties and buffers. ff_gates: enables, resets and output inverters of ff."
puts $csv "# cell: cells instantiated in the RTL (clock gates). isolated: sum of the kinds."
puts $csv "# joint: the build's netlist. sequential: flip-flop area as stat gives it. Shares in percent of isolated."
puts $csv "# checkpoint $checkpoint"
puts $csv "# netlist $netlist"
puts $csv [join [list unit {*}$kinds isolated joint isolated_vs_joint_pct sequential sequential_joint \
  mux_pct arith_pct other_pct ff_gates_pct ff_pct] ,]

set failures {}
foreach key [concat $kinds isolated joint sequential sequential_joint] { set sum($key) 0.0 }
puts [format "%-13s %8s %8s %8s %8s %8s %6s %8s %8s %6s %8s %8s %5s %5s %5s" \
  unit mux arith other ff_gates ff cell isolated joint diff% seq seq_joint mux% arith% other%]
foreach unit [concat $units top total] {
  if {$unit eq "total"} {
    foreach key [array names sum] { set value($key) $sum($key) }
  } else {
    set value(isolated) 0.0
    set value(sequential) 0.0
    foreach kind $kinds {
      set value($kind) [dict_value $isolated($kind) $unit area]
      set value(isolated) [expr {$value(isolated) + $value($kind)}]
      set value(sequential) [expr {$value(sequential) + [dict_value $isolated($kind) $unit sequential]}]
    }
    set value(joint) [dict_value $joint $unit area]
    set value(sequential_joint) [dict_value $joint $unit sequential]
    foreach key [array names sum] { set sum($key) [expr {$sum($key) + $value($key)}] }
  }

  set difference [deviation $value(isolated) $value(joint)]
  if {abs($difference) > $tolerance} {
    lappend failures "$unit isolated [format %.2f $value(isolated)] um2 against joint\
      [format %.2f $value(joint)] um2, beyond $tolerance %"
  }
  if {abs([deviation $value(sequential) $value(sequential_joint)]) > 1.0} {
    lappend failures "$unit sequential [format %.2f $value(sequential)] um2 against joint\
      [format %.2f $value(sequential_joint)] um2, beyond 1 %"
  }
  if {abs($value(sequential) - $value(ff)) > 0.001} {
    lappend failures "$unit has [format %.3f [expr {$value(sequential) - $value(ff)}]] um2 of flip-flops outside the ff kind"
  }

  set row [list $unit]
  foreach key [concat $kinds isolated joint] { lappend row [format %.3f $value($key)] }
  lappend row [format %.1f $difference] [format %.3f $value(sequential)] [format %.3f $value(sequential_joint)]
  foreach kind {mux arith other ff_gates ff} { lappend row [format %.1f [share $value($kind) $value(isolated)]] }
  puts $csv [join $row ,]
  puts [format "%-13s %8.2f %8.2f %8.2f %8.2f %8.2f %6.2f %8.2f %8.2f %6.1f %8.2f %8.2f %5.1f %5.1f %5.1f" $unit \
    $value(mux) $value(arith) $value(other) $value(ff_gates) $value(ff) $value(cell) $value(isolated) \
    $value(joint) $difference $value(sequential) $value(sequential_joint) \
    [share $value(mux) $value(isolated)] [share $value(arith) $value(isolated)] [share $value(other) $value(isolated)]]
}
close $csv

foreach failure $failures { puts "FAIL synth_kinds: $failure" }
if {[llength $failures] > 0} { exit 1 }
puts "synth_kinds: PASS, [llength $units] units within $tolerance % of the joint area, table in $out"
