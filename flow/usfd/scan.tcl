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

# The fabric reset synchronizer's two stages are set by hresetn, and no
# scan flip-flop has an asynchronous set: they stay plain and out of the
# chains. Any other plain flip-flop is an error.
set left 0
set async_sync 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {[usfd::async_sync_flop $inst]} {
    incr async_sync
  } else {
    incr left
  }
}
puts "usfd scan: $swapped flip-flops swapped to scan flip-flops, $async_sync set by a reset pin left plain, $left other plain flip-flops left"
if {$left} { utl::error FLW 923 "usfd scan: $left flip-flops have no scan twin" }
if {$async_sync != 2} { utl::error FLW 924 "usfd scan: $async_sync flip-flops of u_hrst_sync set by hresetn, 2 expected" }

# The swap deletes flip-flops that the crossing exceptions name, and
# write_sdc would then drop their -to lists and bound whole clocks. This
# stage therefore passes on the committed SDC, which later stages source
# afresh.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(USFD_SDC) $output_file
}
