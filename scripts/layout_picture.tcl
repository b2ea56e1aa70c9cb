# ---------------------------------------------------------------
# layout_picture.tcl : cell, SRAM and pin boxes for the picture
# ---------------------------------------------------------------

# Run with USFD_DB naming a database and USFD_BOXES the text file to write.
# Coordinates are in database units. A standard cell is listed under the
# first component of its instance name, or under "top" for a flat name.

if {![info exists ::env(USFD_DB)] || ![file exists $::env(USFD_DB)]} {
  puts "ERROR layout_picture: no database at '[expr {[info exists ::env(USFD_DB)] ? $::env(USFD_DB) : ""}]'"
  exit 1
}
read_db $::env(USFD_DB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR layout_picture: the database holds no block"
  exit 1
}

set out [open $::env(USFD_BOXES).new w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ---------------------------------------------------------------
# Cells and SRAMs
# ---------------------------------------------------------------

set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set box    [$inst getBBox]
  set coords "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[string match BLOCK* $type]} {
    puts $out "sram [$inst getName] [$master getName] $coords"
    continue
  }
  if {$type in $physical} { continue }
  set name [$inst getName]
  set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
  if {[string match spare_* $name]} { set unit spare }
  puts $out "cell $unit $coords"
  incr cells
}

# ---------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr pins
  }
}

close $out
file rename -force $::env(USFD_BOXES).new $::env(USFD_BOXES)
puts "layout_picture: $cells cells and $pins pins written to $::env(USFD_BOXES)"
