# ---------------------------------------------------------------
# register_map.tcl : flip-flops, clock roots and register groups
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming the database and
# USFD_MAP the CSV file to write.

proc fail {message} {
  puts "FAIL register_map: $message"
  exit 1
}

foreach name {USFD_DB USFD_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(USFD_DB)]} { fail "no database at $::env(USFD_DB)" }
read_db $::env(USFD_DB)
set block [ord::get_db_block]
puts "database: $::env(USFD_DB)"

# ---------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------

# The tree is followed net by net up to its driver. A buffer or inverter
# passes on to its input, a root gate or a clock port ends the walk.
proc net_driver {net} {
  set drivers {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [list inst $term] }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { lappend drivers [list port $port] }
  }
  if {[llength $drivers] != 1} {
    fail "clock net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc clock_root {net} {
  global roots
  set path {}
  set inversions 0
  while {1} {
    set name [$net getName]
    if {[dict exists $roots $name]} {
      lassign [dict get $roots $name] root depth odd
      return [list $root [expr {$depth + [llength $path]}] [expr {($odd + $inversions) % 2}]]
    }
    lassign [net_driver $net] kind term
    if {$kind eq "port"} {
      set root [$term getName]
      if {$root ni {clk hclk}} { fail "clock net $name comes from port $root" }
      set depth 0
      set odd 0
      break
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {![regexp {^(u_gate_\w+)/} [$inst getName] -> root]} {
        fail "clock gate [$inst getName] is not a root gate"
      }
      set depth 0
      set odd 0
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      fail "clock net $name is driven by [$inst getName] ($master)"
    }
    if {[string match *INV* $master]} { incr inversions }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      fail "clock buffer [$inst getName] has no single connected input"
    }
    lappend path $name
    if {[llength $path] > 64} { fail "clock net $name: no root within 64 stages" }
    set net [[lindex $inputs 0] getNet]
  }

  # Every net of the walk is kept with its own distance to the root.
  set count [llength $path]
  foreach name $path {
    dict set roots $name [list $root $count [expr {$inversions % 2}]]
    incr count -1
  }
  return [list $root [llength $path] [expr {$inversions % 2}]]
}

# ---------------------------------------------------------------
# Flip-flops
# ---------------------------------------------------------------

# Synthesis keeps the RTL name with one bit index and appends the cell
# type ($_DFFE_PP_ and the like), so both come off for the group name.
proc register_group {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

set roots {}
set rows {}
set spares 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    incr spares
    lappend rows [list $name [$master getName] - spare 0 0 - - spare]
    continue
  }

  set clock ""
  set output ""
  set pin ""
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { set clock $term }
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      if {$pin eq "" || [$mterm getName] eq "Q"} {
        set output [$term getNet]
        set pin [$mterm getName]
      }
    }
  }
  if {$clock eq "" || [$clock getNet] eq "NULL"} { fail "$name has no clock net" }
  if {$output eq ""} { fail "$name has no connected output" }

  set clock_net [$clock getNet]
  lassign [clock_root $clock_net] root depth odd
  dict incr counts $root
  lappend rows [list $name [$master getName] [string map {\\ {}} [$clock_net getName]] \
    $root $depth $odd $pin [string map {\\ {}} [$output getName]] [register_group $name]]
}
if {![llength $rows]} { fail "no flip-flop in $::env(USFD_DB)" }

# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------

set handle [open $::env(USFD_MAP) w]
puts $handle "# register_map.tcl from $::env(USFD_DB)"
puts $handle "instance,master,clock_net,root,depth,inverted,pin,output_net,group"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle

set groups {}
foreach row $rows {
  if {[lindex $row 3] ne "spare"} { dict incr groups [lindex $row 8] }
}
puts "flip-flops: [expr {[llength $rows] - $spares}] in [dict size $groups] register groups, $spares spare flip-flops marked"
foreach root [lsort [dict keys $counts]] {
  puts [format "root %-14s %6d flip-flops" $root [dict get $counts $root]]
}
# One example of each cell type suffix and of a generate block
puts "group names, raw instance and group:"
set shown {}
foreach row [lsort -index 0 $rows] {
  lassign $row name - - root - - - - group
  if {$root eq "spare"} continue
  set kind [expr {[regexp {\]\.} $name] ? "generate" : [lindex [regexp -inline {\$_[A-Z0-9_]+_$} $name] 0]}]
  if {[dict exists $shown $kind]} continue
  dict set shown $kind 1
  puts [format "  %-48s %s" $name $group]
}
puts "table: $::env(USFD_MAP)"
