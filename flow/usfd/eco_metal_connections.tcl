# ---------------------------------------------------------------
# eco_metal_connections.tcl : change's connections against a reference
# ---------------------------------------------------------------

foreach name {USFD_DB USFD_ECO_CHOICES USFD_ECO_CONNECTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_metal_connections: $name is not set" }
}
read_db $::env(USFD_DB)
source [file dirname [info script]]/eco_metal_change.tcl
source $::env(USFD_ECO_CHOICES)

set handle [open $::env(USFD_ECO_CONNECTIONS)]
set expected [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
if {![llength $expected]} { error "eco_metal_connections: no connections in $::env(USFD_ECO_CONNECTIONS)" }

# Reference, listed as the check lists the change
set found {}
dict for {label name} $::eco_choice {
  foreach term [[eco_inst $name] getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    lappend found [list $label [[$term getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
foreach line $expected {
  if {[lindex $line 0] ne "moved"} continue
  set term [eco_iterm [lindex $line 1]]
  lappend found [list moved [lindex $line 1] [expr {[$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]}]]
}

set missing [lmap line $expected { expr {$line in $found ? [continue] : $line} }]
set extra   [lmap line $found { expr {$line in $expected ? [continue] : $line} }]
foreach line $missing { puts "eco_metal_connections: only in the check: $line" }
foreach line $extra   { puts "eco_metal_connections: only in [file tail $::env(USFD_DB)]: $line" }
puts "eco_metal_connections: [llength $expected] connections of the check, [llength $found] of the reference,\
  [llength $missing] and [llength $extra] differ"
if {[llength $missing] || [llength $extra]} {
  puts "FAIL eco_metal_connections: the change connects otherwise than $::env(USFD_DB)"
  exit 1
}
puts "PASS eco_metal_connections: the change connects as $::env(USFD_DB)"
