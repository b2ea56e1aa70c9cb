# ---------------------------------------------------------------
# check_names.tcl : name patterns of every user on a netlist
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming a database. Every user
# that finds cells by name must find them: the constraints, sign-off's
# crossings, the flow's unit rules, the picture, the breakdowns, the fine
# gates and the metal-only stage's anchors.

proc fail {text} {
  puts "FAIL check_names: $text"
  exit 1
}

if {![info exists ::env(USFD_DB)] || ![file exists $::env(USFD_DB)]} { fail "no database USFD_DB" }
read_db $::env(USFD_DB)
puts "database: $::env(USFD_DB)"
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}
set block [ord::get_db_block]

set failed 0
set checked 0
proc expect {user what count {least 1}} {
  global failed checked
  incr checked
  if {$count < $least} {
    puts [format "MISS %-28s %-46s %6d (at least %d)" $user $what $count $least]
    incr failed
  } else {
    puts [format "ok   %-28s %-46s %6d" $user $what $count]
  }
}

proc read_text {file} {
  if {![file exists $file]} { fail "missing $file" }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Cells whose database name starts with a prefix
set names [lmap inst [$block getInsts] { $inst getName }]
proc with_prefix {prefix} {
  global names
  return [llength [lsearch -all -glob $names [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix]*]]
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

foreach file [glob constraints/*] {
  set text [read_text $file]
  foreach {match patterns} [regexp -all -inline {get_cells(?:\s+-quiet)?\s+\{([^\}]+)\}} $text] {
    foreach pattern $patterns {
      expect [file tail $file] "get_cells $pattern" [llength [get_cells -quiet $pattern]]
    }
  }
}

# ---------------------------------------------------------------
# Sign-off crossings
# ---------------------------------------------------------------

# Names in RTL form (unit.register) are the registers of that unit.
set text [read_text signoff/usfd.toml]
foreach {match list} [regexp -all -inline {\n(?:from|to)\s*=\s*\[([^\]]*)\]} $text] {
  foreach name [regexp -all -inline {"[^"]+"} $list] {
    set name [string trim $name {"}]
    if {[string first . $name] < 0} {
      expect signoff/usfd.toml "port $name" [llength [get_ports -quiet $name]]
    } else {
      set path [string map {. /} $name]
      expect signoff/usfd.toml "register $name" \
        [expr {[with_prefix "$path\$"] + [with_prefix "$path\\\["]}]
    }
  }
}

# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------

# Units of the top level, which the breakdowns, the picture and the
# spare Vt rule split names by
set text [read_text rtl/usfd.sv]
set units [lsort -unique [lmap {match unit} \
  [regexp -all -line -inline {^\s*usfd_\w+\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($} $text] { set unit }]]
if {[llength $units] < 10} { fail "only [llength $units] units found in rtl/usfd.sv" }
foreach unit $units {
  expect "units of rtl/usfd.sv" "$unit/" [with_prefix $unit/]
}
foreach {match unit} [regexp -all -inline {\("(u_[a-z_]+)",\s+0x} [read_text scripts/layout_picture.py]] {
  expect scripts/layout_picture.py "$unit/" [with_prefix $unit/]
}
foreach unit {u_regs u_bridge u_ahb} {
  expect "spare Vt rule (cts.tcl)" "$unit/" [with_prefix $unit/]
}

# SRAMs by instance, as the floorplan and its check place them
foreach sram {u_bb0 u_bb1 u_tb0 u_tb1} {
  expect "floorplan and check" "$sram/u_ram" [expr {[$block findInst $sram/u_ram] ne "NULL"}]
}

# Fine and root clock gates, one ICG each
set gates [llength [lsearch -all -glob $names *u_icg]]
expect "clock gates (section 4.1)" "*u_icg" $gates 15
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match */u_icg [$inst getName]]} {
    expect "clock gates (section 4.1)" "ICG cell [$inst getName] named */u_icg" 0
  }
}

# ---------------------------------------------------------------
# Metal-only stage
# ---------------------------------------------------------------

# Registers that the drill and the stage's cases are anchored on
foreach register {u_ctrl/res_valid u_ctrl/res_data[16] u_bm/s1_product_i[28] u_regs/irq_level} {
  set stored [string map {[ \\[ ] \\]} $register]
  expect "metal-only anchors" $register [expr {[with_prefix "$stored\$"] == 1}]
}

puts ""
if {$failed} { fail "$failed of $checked name patterns match too few cells" }
puts "PASS check_names: $checked name patterns match"
