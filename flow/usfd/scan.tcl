# ---------------------------------------------------------------
# scan.tcl : swap plain flip-flops for their scan twins
# ---------------------------------------------------------------

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQNx flip-flop is
# rebuilt by odb as the SDFHx of the same drive and threshold voltage,
# under its own name. SE joins scan_en here and SI stays open until the
# chains are stitched after global placement.

source $::env(USFD_FLOW)/setup.tcl

set db     [ord::get_db]
set block  [usfd::block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} { utl::error FLW 921 "usfd scan: scan_en drives nothing" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} { utl::error FLW 922 "usfd scan: no SDFHx${drive}_ASAP7_75t_$vt" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "usfd scan: $swapped flip-flops swapped to scan flip-flops, $left plain flip-flops left"
if {$left} { utl::error FLW 923 "usfd scan: $left flip-flops have no scan twin" }

# The swap deletes flip-flops that the crossing exceptions name, and
# write_sdc would then drop their -to lists and bound whole clocks. This
# stage therefore passes on the committed SDC, which later stages source
# afresh.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(USFD_SDC) $output_file
}
