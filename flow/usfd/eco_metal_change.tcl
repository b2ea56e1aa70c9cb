# ---------------------------------------------------------------
# eco_metal_change.tcl : spare-cell commands of a metal-only ECO
# ---------------------------------------------------------------

# A change file calls eco_spare, eco_connect, eco_drive, eco_move and
# eco_clock. In record mode they are only listed, so that the selection
# can replay the change once for each spare candidate. In run mode they
# edit the database, with every connection journalled for the undo.
set ::eco_mode    run
set ::eco_ops     {}
set ::eco_labels  {}
set ::eco_choice  {}
set ::eco_journal {}
set ::eco_touched {}
set ::eco_reach   [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 40}]

set ::eco_spare_cells {
  inv    {inv  INVx1}    nand  {nand NAND2x1} nor  {nor  NOR2x1}  aoi   {aoi  AOI22x1}
  oai    {oai  OAI22x1}  xor   {xor  XOR2x1}  buf  {buf  BUFx2}   drive {drive BUFx4f}
  sdf    {sdf  SDFHx1}   tiehi {tiehi TIEHIx1} tielo {tielo TIELOx1}
}

# ---------------------------------------------------------------
# Names
# ---------------------------------------------------------------

proc eco_block {} { return [ord::get_db_block] }

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# INST/PIN or LABEL/PIN, split at the last slash
proc eco_iterm {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> owner pin]} { error "eco: '$name' is not INST/PIN" }
  if {[dict exists $::eco_choice $owner]} { set owner [dict get $::eco_choice $owner] }
  set term [[eco_inst $owner] findITerm $pin]
  if {$term eq "NULL"} { error "eco: no pin $pin on $owner" }
  return $term
}

proc eco_net {name} {
  set net [[eco_block] findNet $name]
  if {$net ne "NULL"} { return $net }
  if {[string first / $name] >= 0} {
    set net [[eco_iterm $name] getNet]
    if {$net ne "NULL"} { return $net }
  }
  error "eco: '$name' is no net and no connected pin"
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / 1000.0}]
}

proc eco_where {near} {
  if {[[eco_block] findInst $near] ne "NULL"} { return [eco_center [eco_inst $near]] }
  return [eco_center [[eco_iterm $near] getInst]]
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

# ---------------------------------------------------------------
# Journalled edits
# ---------------------------------------------------------------

# The spare cells and their tie nets are dont_touch, which blocks every
# connection to them (ODB-0369 to ODB-0372). The flag is lifted for the
# edit, kept off a spare that the change uses, and put back on the nets.
proc eco_with_nets_open {nets script} {
  set locked {}
  foreach net $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend locked $net
    }
  }
  uplevel 1 $script
  foreach net $locked { $net setDoNotTouch 1 }
}

proc eco_attach {term net} {
  set old  [$term getNet]
  set inst [$term getInst]
  lappend ::eco_journal [list attach $term $old [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  eco_touch $old
  eco_with_nets_open [list $old $net] {
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
  }
  eco_touch $net
}

proc eco_new_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create [eco_block] $name]
  lappend ::eco_journal [list net $net]
  return $net
}

proc eco_undo {} {
  foreach entry [lreverse $::eco_journal] {
    lassign $entry kind object old locked
    if {$kind eq "attach"} {
      eco_with_nets_open [list [$object getNet] $old] {
        $object disconnect
        if {$old ne "NULL"} { $object connect $old }
      }
      [$object getInst] setDoNotTouch $locked
    } else {
      odb::dbNet_destroy $object
    }
  }
  set ::eco_journal {}
  set ::eco_touched {}
}

# ---------------------------------------------------------------
# Spares
# ---------------------------------------------------------------

# A spare is free while every input is on its cluster's tielo net and its
# output drives nothing. Ties are shared and always free.
proc eco_free {inst type} {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} { return 0 }
  if {$type in {tiehi tielo}} { return 1 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_tielo")} { return 0 }
    if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}

proc eco_candidates {type near} {
  if {![dict exists $::eco_spare_cells $type]} { error "eco_spare: unknown type $type" }
  lassign [dict get $::eco_spare_cells $type] kind cell
  set where [eco_where $near]
  set found {}
  foreach inst [[eco_block] getInsts] {
    if {![regexp "^spare_\\d+_\\d+_${kind}\\d+\$" [$inst getName]]} continue
    if {![string match ${cell}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    if {![eco_free $inst $type]} continue
    set distance [eco_distance $where [eco_center $inst]]
    if {$distance <= $::eco_reach} { lappend found [list $distance [$inst getName]] }
  }
  if {![llength $found]} {
    error [format "eco_spare: no free %s spare within %.0f um of %s" $type $::eco_reach $near]
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

proc eco_spare {label type near} {
  if {$::eco_mode eq "record"} {
    if {[dict exists $::eco_labels $label]} { error "eco_spare: label $label is used twice" }
    set candidates [eco_candidates $type $near]
    dict set ::eco_labels $label [list $type $near $candidates]
    set taken [dict values $::eco_choice]
    foreach name $candidates {
      if {$name ni $taken || $type in {tiehi tielo}} {
        dict set ::eco_choice $label $name
        break
      }
    }
    if {![dict exists $::eco_choice $label]} { error "eco_spare: every $type spare near $near is taken" }
    lappend ::eco_ops [list eco_spare $label $type $near]
    return
  }
  if {![dict exists $::eco_choice $label]} { error "eco_spare: no spare chosen for $label" }
  eco_inst [dict get $::eco_choice $label]
}

# ---------------------------------------------------------------
# Connections
# ---------------------------------------------------------------

proc eco_connect {pin net} {
  if {$::eco_mode eq "record"} { lappend ::eco_ops [list eco_connect $pin $net]; return }
  set owner [lindex [split $pin /] 0]
  if {![dict exists $::eco_choice $owner]} { error "eco_connect: $owner is not a spare label" }
  set term [eco_iterm $pin]
  if {![$term isInputSignal]} { error "eco_connect: $pin is not an input" }
  eco_attach $term [eco_net $net]
}

proc eco_drive {pin name} {
  if {$::eco_mode eq "record"} { lappend ::eco_ops [list eco_drive $pin $name]; return }
  set owner [lindex [split $pin /] 0]
  if {![dict exists $::eco_choice $owner]} { error "eco_drive: $owner is not a spare label" }
  set term [eco_iterm $pin]
  if {![$term isOutputSignal]} { error "eco_drive: $pin is not an output" }
  if {[$term getNet] ne "NULL"} { error "eco_drive: $pin drives [[$term getNet] getName] already" }
  eco_attach $term [eco_new_net $name]
}

proc eco_move {pin net} {
  if {$::eco_mode eq "record"} { lappend ::eco_ops [list eco_move $pin $net]; return }
  set term [eco_iterm $pin]
  if {![$term isInputSignal]} { error "eco_move: $pin is not an input" }
  eco_attach $term [eco_net $net]
}

# ---------------------------------------------------------------
# Clock, scan enable and chain of a spare flip-flop
# ---------------------------------------------------------------

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Root of a clock pin: the first clock gate above it, else the clock port.
# A fine gate below a root gate is a root of its own, because its registers
# see only the edges that its enable passes. With through set, the walk
# passes every gate and ends at the port.
proc eco_clock_root {net {through 0}} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$through} { return [regsub {/u_icg$} [$inst getName] {}] }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc eco_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# SI pin reached from a net through buffers and inverters
proc eco_next_si {net depth} {
  if {$depth > 8} { return NULL }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI" && [eco_scan_flop [$term getInst]]} { return $term }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set found [eco_next_si [$output getNet] [expr {$depth + 1}]]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

# Pairs {A B net} of consecutive flip-flops, where net is the one on B/SI
proc eco_chain_pairs {} {
  set pairs {}
  foreach bterm [[eco_block] getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set term [eco_next_si [$bterm getNet] 0]
    set previous ""
    while {$term ne "NULL"} {
      set inst [$term getInst]
      if {$previous ne ""} { lappend pairs [list $previous $inst [$term getNet]] }
      set previous $inst
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} break
      set term [eco_next_si [$output getNet] 0]
    }
  }
  return $pairs
}

proc eco_clock {label register} {
  if {$::eco_mode eq "record"} { lappend ::eco_ops [list eco_clock $label $register]; return }
  if {![dict exists $::eco_choice $label]} { error "eco_clock: $label is not a spare label" }
  set spare [eco_inst [dict get $::eco_choice $label]]
  set root [eco_clock_root [[[eco_inst $register] findITerm CLK] getNet]]
  if {$root eq ""} { error "eco_clock: no clock root above $register/CLK" }
  set where [eco_center $spare]

  # The register's own leaf, else the nearest leaf buffer of the same root.
  # The spare is taken near the register, and its own leaf gives it the
  # register's clock arrival without a long branch on another leaf.
  set best ""
  set own [[[eco_inst $register] findITerm CLK] getNet]
  set own_driver [eco_driver $own]
  if {$own_driver ne "NULL" && [regexp {^(BUF|CKBUF)} [[[$own_driver getInst] getMaster] getName]]} {
    set best [list 0 $own]
  }
  if {$best eq ""} {
  foreach net [[eco_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [eco_scan_flop [$term getInst]]} { set leaf 1; break }
    }
    if {!$leaf || [eco_clock_root $net] ne $root} continue
    set distance [eco_distance $where [eco_center [$driver getInst]]]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  }
  # A placed database has no clock tree yet, and the register's own clock
  # net then comes straight from its root.
  if {$best eq "" && $own_driver ne "NULL" && [eco_clock_root $own] eq $root
      && ![regexp {^(BUF|CKBUF|INV)} [[[$own_driver getInst] getMaster] getName]]} {
    set best [list 0 $own]
  }
  if {$best eq "" && [llength [$own getBTerms]]} { set best [list 0 $own] }
  if {$best eq ""} { error "eco_clock: no leaf net under $root" }
  eco_attach [$spare findITerm CLK] [lindex $best 1]

  # Nearest chain link of the domain, never inside a synchronizer. A link
  # whose second flip-flop shares the spare's leaf comes first: the spare
  # then takes over the hold buffers of the link on its scan input and
  # shifts into a flip-flop of its own clock arrival, since the stage can
  # add no hold buffer.
  set port [eco_clock_root [[[eco_inst $register] findITerm CLK] getNet] 1]
  set leaf_net [lindex $best 1]
  set link ""
  foreach pair [eco_chain_pairs] {
    lassign $pair first second net
    if {[regexp {/meta\$$} [$first getName]]} continue
    if {[eco_clock_root [[$first findITerm CLK] getNet] 1] ne $port} continue
    set shared [expr {[[$second findITerm CLK] getNet] eq $leaf_net ? 0 : 1}]
    set distance [expr {[eco_distance $where [eco_center $first]] + [eco_distance $where [eco_center $second]]}]
    if {$link eq "" || $shared < [lindex $link 0] || ($shared == [lindex $link 0] && $distance < [lindex $link 1])} {
      set link [list $shared $distance $first $second $net]
    }
  }
  if {$link eq ""} { error "eco_clock: no scan chain link in the $port domain" }
  lassign $link shared distance first second net
  eco_attach [$spare findITerm SE] [[$first findITerm SE] getNet]
  eco_attach [$spare findITerm SI] $net

  # The scan output shares the net of the spare's functional output when
  # the change drives one, so that the function keeps its driver.
  set scan [[$spare findITerm QN] getNet]
  if {$scan eq "NULL"} {
    set scan [eco_new_net [$spare getName]_scan]
    eco_attach [$spare findITerm QN] $scan
  }
  eco_attach [$second findITerm SI] $scan
  puts [format "eco_clock: %s on %s under %s, stitched between %s and %s" [$spare getName] \
    [[lindex $best 1] getName] $root [$first getName] [$second getName]]
}

# ---------------------------------------------------------------
# Replay
# ---------------------------------------------------------------

proc eco_replay {} {
  set ::eco_mode run
  foreach op $::eco_ops { {*}$op }
}

proc eco_choices_write {file} {
  set handle [open $file w]
  dict for {label name} $::eco_choice { puts $handle [list dict set ::eco_choice $label $name] }
  close $handle
}

# ---------------------------------------------------------------
# Spare choice
# ---------------------------------------------------------------

# The change is connected with each of the nearest free candidates of a
# spare in turn and timed on estimated parasitics, since the new
# connections have no wires yet. The candidate with the best slack at its
# own pins is kept, the nearer one on a tie. Paths through a touched net
# as a whole hide the choice, since a clock leaf or the scan enable
# carries many other paths. A spare's input also loads the net that it
# taps, and the wire to a far candidate slows every path through that
# net's driver (run e03: a tap on a page decode with 32 ps of setup slack
# ended at -44.18 ps). The setup slack at the driver of each net that the
# spare's inputs tap therefore counts as well; a clock or a constant has
# none and is left out.
proc eco_trial {spare} {
  set ::eco_expecting 0
  eco_replay
  set ::eco_expecting 1
  estimate_parasitics -placement
  set worst ""
  foreach term [[eco_inst $spare] getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq "CLK"} continue
    set name "$spare/[[$term getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_metal: timing has no pin $name" }
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {![$term isInputSignal]} continue
    set driver [eco_driver [$term getNet]]
    if {$driver eq "NULL"} continue
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_metal: timing has no pin $name" }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  eco_undo
  return $worst
}

proc eco_choose {} {
  set trials [expr {[info exists ::env(ECO_SPARE_TRIALS)] ? $::env(ECO_SPARE_TRIALS) : 3}]
  dict for {label entry} $::eco_labels {
    lassign $entry type near candidates
    if {$type in {tiehi tielo}} continue
    set others {}
    dict for {other name} $::eco_choice {
      if {$other ne $label} { lappend others $name }
    }
    set tried {}
    foreach name $candidates {
      if {$name in $others} continue
      if {[llength $tried] == $trials} break
      dict set ::eco_choice $label $name
      set slack [eco_trial $name]
      puts "eco_metal: $label as $name, worst slack at its pins and tapped drivers [expr {$slack eq "" ? "unconstrained" : [format "%.2f ps" $slack]}]"
      lappend tried [list [expr {$slack eq "" ? 1e9 : $slack}] $name]
    }
    if {![llength $tried]} { error "eco_metal: no free candidate left for $label" }
    dict set ::eco_choice $label [lindex [lsort -real -decreasing -index 0 $tried] 0 1]
    puts "eco_metal: $label is [dict get $::eco_choice $label]"
  }
}

# ---------------------------------------------------------------
# Timing
# ---------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, each on
# its own scene, with the derates of the release's constraints (ps).
proc eco_figures {when} {
  set figures [list \
    setup [sta::worst_slack -max -scene slow] setup_tns [sta::total_negative_slack -max -scene slow] \
    hold  [sta::worst_slack -min -scene fast] hold_tns  [sta::total_negative_slack -min -scene fast]]
  puts [format "eco_metal: %-6s setup WNS %8.2f ps TNS %9.2f ps (slow), hold WNS %8.2f ps TNS %9.2f ps (fast)" \
    $when {*}[dict values $figures]]
  return $figures
}

# A flat netlist keeps the hierarchy in net names (u_ctrl/result_clk),
# which sta::find_net reads as a path, so get_nets takes those.
proc eco_sta_nets {names} {
  set nets {}
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} { set net [get_nets -quiet $name] }
    if {[llength $net] != 1 || $net eq "NULL"} { error "eco: timing has no net $name" }
    lappend nets $net
  }
  return $nets
}

# Worst setup (slow) and hold (fast) slack of the paths through the nets
proc eco_through {names} {
  set result {setup "" hold ""}
  if {![llength $names]} { return $result }
  set nets [eco_sta_nets $names]
  foreach {kind delay scene} {setup max slow hold min fast} {
    foreach path [find_timing_paths -through $nets -path_delay $delay -scenes $scene \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[dict get $result $kind] eq "" || $slack < [dict get $result $kind]} { dict set result $kind $slack }
    }
  }
  return $result
}

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------

proc eco_cells_write {file} {
  set handle [open $file w]
  foreach inst [[eco_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $handle
}

# The first 20 of each kind are listed.
proc eco_count {counts_name kind text} {
  upvar $counts_name counts
  dict incr counts $kind
  if {[dict get $counts $kind] <= 20} { puts "eco_metal: $kind $text" }
}

# Every instance against the start: master, location and orientation
proc eco_cells_compare {file} {
  set handle [open $file]
  set start {}
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  if {![dict size $start]} { error "eco: no cells in $file" }
  set counts {added 0 removed 0 resized 0 moved 0}
  set seen {}
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $start $name]} {
      eco_count counts added "$name"
      continue
    }
    lassign [dict get $start $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master} {
      eco_count counts resized "$name from $master to [[$inst getMaster] getName]"
    }
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      eco_count counts moved "$name from $x $y $orient to $now_x $now_y [$inst getOrient]"
    }
  }
  dict for {name entry} $start {
    if {![dict exists $seen $name]} {
      eco_count counts removed $name
    }
  }
  return $counts
}

source [file join [file dirname [info script]] eco_metal_find.tcl]
