# ---------------------------------------------------------------
# check_slvt.tcl : SLVT share of the standard cells
# ---------------------------------------------------------------

# Run from the project root with USFD_DB naming a database.
# USFD_CASE may name a Tcl file that edits the database first.

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] slvt: $text"
  exit [expr {!$ok}]
}

if {![info exists ::env(USFD_DB)] || ![file exists $::env(USFD_DB)]} {
  verdict 0 "no database at '[expr {[info exists ::env(USFD_DB)] ? $::env(USFD_DB) : ""}]'"
}
read_db $::env(USFD_DB)
puts "database: $::env(USFD_DB)"
if {[info exists ::env(USFD_CASE)] && $::env(USFD_CASE) ne ""} {
  puts "case: $::env(USFD_CASE)"
  source $::env(USFD_CASE)
}

set block [ord::get_db_block]
if {$block eq "NULL"} { verdict 0 "the database holds no block" }

# ---------------------------------------------------------------
# Count
# ---------------------------------------------------------------

# Every standard cell counts, clock buffers, clock gates, tie and hold
# cells and the spare clusters included. Physical-only cells (taps, fill, decap, end caps,
# antenna diodes) and the SRAMs are left out.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counted  0
set skipped  0
set by_vt    {L 0 R 0 SL 0}
set unknown  {}
set clock_slvt 0
set spares   0
set spare_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in $physical || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    incr skipped
    continue
  }
  incr counted
  if {[string match spare_* [$inst getName]]} { incr spares }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict set unknown $name 1
    continue
  }
  dict incr by_vt $vt
  if {$vt eq "SL" && [string match spare_* [$inst getName]]} { incr spare_slvt }
  if {$vt eq "SL"} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_slvt
    }
  }
}

if {$counted == 0} { verdict 0 "no standard cell in the database" }
if {[dict size $unknown]} { verdict 0 "threshold voltage unread for [lrange [dict keys $unknown] 0 4]" }

puts [format "standard cells %d (%d physical cells and SRAMs left out)" $counted $skipped]
foreach vt {SL L R} {
  puts [format "  %-2s %6d  %6.2f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $counted}]]
}
puts "  SLVT cells driving clock nets: $clock_slvt"
puts "  spare cells counted: $spares, of which SLVT $spare_slvt"

# ---------------------------------------------------------------
# Limit
# ---------------------------------------------------------------

set limit 28.0
set share [expr {100.0 * [dict get $by_vt SL] / $counted}]
set allowed [expr {int(floor($limit / 100.0 * $counted))}]
verdict [expr {[dict get $by_vt SL] <= $allowed}] [format "SLVT %d of %d cells, %.3f%%, limit %.1f%% (%d cells)" \
  [dict get $by_vt SL] $counted $share $limit $allowed]
