# ---------------------------------------------------------------
# check_array.tcl : flat timing of four abutted copies
# ---------------------------------------------------------------

# Run from the project root by sta, with USFD_ARRAY_STEP set to top,
# netlist, model or summary (mk/array.mk). Values are in ps.

set copies 4
set limit  10.0

proc stop {message} {
  puts "FAIL $message"
  puts "check_array: could not run"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc need_file {name} {
  set file [need $name]
  if {![file readable $file]} { stop "cannot read $file ($name)" }
  return $file
}

proc copy {k} { return "u_copy$k" }

proc ps {seconds} { return [expr {$seconds * 1e12}] }

set step [need USFD_ARRAY_STEP]

# ---------------------------------------------------------------
# Top of four copies
# ---------------------------------------------------------------

# Ports that the copies share, and the constants on the ports that the
# array leaves out. Every other input is tied low, and every output but
# smp_out is left open.
set shared {clk hclk}
set tied   {rst_n 1 hresetn 1 hready 1 res_ready 1 scan_en 0}

if {$step eq "top"} {
  set netlist [need_file USFD_NETLIST]
  set top [need USFD_TOP]

  # Port declarations of module usfd
  set ports {}
  set in [open $netlist]
  set inside 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s+usfd\s*\(} $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+|fakeram\w*)\s} $line]} {
      break
    }
  }
  close $in
  if {![llength $ports]} { stop "no ports of module usfd in $netlist" }
  foreach name {clk hclk smp_in smp_out} {
    if {[lsearch -index 0 $ports $name] < 0} { stop "module usfd has no port $name" }
  }
  set width [expr {[lindex [lsearch -index 0 -inline $ports smp_in] 2] + 1}]

  set out [open $top.new w]
  puts $out "// [file tail $top] : written by scripts/check_array.tcl from [file tail $netlist]"
  puts $out "module usfd_array (clk, hclk, smp_in, smp_out);"
  puts $out "  input clk;"
  puts $out "  input hclk;"
  puts $out "  input \[[expr {$width - 1}]:0\] smp_in;"
  puts $out "  output \[[expr {$width - 1}]:0\] smp_out;"
  for {set k 1} {$k < $copies} {incr k} {
    puts $out "  wire \[[expr {$width - 1}]:0\] sample_$k;"
  }
  for {set k 1} {$k <= $copies} {incr k} {
    set connections {}
    foreach port $ports {
      lassign $port name direction msb lsb
      if {$name in $shared} {
        set signal $name
      } elseif {$name eq "smp_in"} {
        set signal [expr {$k == 1 ? "smp_in" : "sample_[expr {$k - 1}]"}]
      } elseif {$name eq "smp_out"} {
        set signal [expr {$k == $copies ? "smp_out" : "sample_$k"}]
      } elseif {$direction eq "output"} {
        set signal ""
      } else {
        set bits [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
        set value [expr {[dict exists $tied $name] ? [dict get $tied $name] : 0}]
        set signal "${bits}'b[string repeat $value $bits]"
      }
      lappend connections "    .$name\($signal\)"
    }
    puts $out "  usfd [copy $k] (\n[join $connections ",\n"]\n  );"
  }
  puts $out "endmodule"
  close $out
  file rename -force $top.new $top
  puts "check_array: $copies copies of usfd with [llength $ports] ports in $top"
  exit 0
}

# ---------------------------------------------------------------
# Parasitics of the nets between copies
# ---------------------------------------------------------------

# A net that crosses into another copy is left partially annotated by
# read_spef -path, and OpenSTA then counts neither copy's port wire, only
# the load pins. The port nets of the copy's SPEF are therefore joined into
# nets of the top at their common port node. Coupling to other nets is
# grounded, as read_spef does by default.
proc join_spef {spef joined joins} {
  set wanted {}
  dict for {net join} $joins {
    foreach segment [lindex $join 1] { dict set wanted [lindex $segment 1] 1 }
  }

  set in [open $spef]
  set names {}
  set nets {}
  set header {}
  set section header
  while {[gets $in line] >= 0} {
    switch -glob -- $line {
      "\*NAME_MAP" { set section names; continue }
      "\*PORTS" { set section ports; continue }
      "\*D_NET *" {
        set id [lindex $line 1]
        set port [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
        set section [expr {[dict exists $wanted $port] ? "net" : "other"}]
        if {$section eq "net"} { dict set nets $port [list $id] }
        continue
      }
    }
    switch $section {
      header {
        if {[regexp {^\*DESIGN } $line]} { set line {*DESIGN "usfd_array"} }
        if {$line ne ""} { lappend header $line }
      }
      names {
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} { dict set names $id $name }
      }
      net {
        if {$line eq "*END"} { set section other; continue }
        dict lappend nets $port $line
      }
    }
  }
  close $in

  set out [open $joined.new w]
  puts $out [join $header "\n"]
  dict for {net join} $joins {
    lassign $join kind segments
    set top_port [expr {$kind eq "port"}]
    set conn {}
    set caps {}
    set resistors {}
    set offset 0
    foreach segment $segments {
      lassign $segment k port
      if {![dict exists $nets $port]} { error "no net $port in $spef" }
      set lines [dict get $nets $port]
      set id [lindex $lines 0]

      # Own nodes of the segment: its port, internal nodes and pins
      set pins {}
      foreach line $lines {
        if {[regexp {^\*I (\*\d+:\S+) } $line -> pin]} { dict set pins $pin 1 }
      }
      set rename [list $port [expr {$top_port ? $net : "$net:0"}]]
      foreach line [lrange $lines 1 end] {
        foreach token [lrange $line 1 end-1] {
          if {[dict exists $rename $token]} continue
          if {[regexp {^(\*\d+):(\d+)$} $token -> owner index] && $owner eq $id} {
            if {$index >= 1000000} { error "node $token of $port out of range" }
            dict set rename $token "$net:[expr {$offset + $index}]"
          } elseif {[dict exists $pins $token]} {
            regexp {^(\*\d+):(\S+)$} $token -> instance pin
            dict set rename $token "u_copy$k/[dict get $names $instance]:$pin"
          }
        }
      }

      set part ""
      foreach line [lrange $lines 1 end] {
        if {[regexp {^\*(CONN|CAP|RES)$} $line -> part]} continue
        switch $part {
          CONN {
            if {[regexp {^\*P \S+ (\S+)} $line -> direction]} {
              if {$top_port && ![dict exists $conn "*P"]} { dict set conn "*P" "*P $net $direction" }
            } elseif {[regexp {^\*I (\S+) (.*)$} $line -> pin rest]} {
              dict set conn $pin "*I [dict get $rename $pin] $rest"
            } else {
              error "unparsed connection of $port: $line"
            }
          }
          CAP {
            set fields [lrange $line 1 end]
            set value [lindex $fields end]
            set node ""
            foreach token [lrange $fields 0 end-1] {
              if {[dict exists $rename $token]} { set node [dict get $rename $token]; break }
            }
            if {$node eq ""} { error "capacitance of $port on no node of its own: $line" }
            if {[dict exists $caps $node]} { set value [expr {[dict get $caps $node] + $value}] }
            dict set caps $node $value
          }
          RES {
            lassign $line index first second value
            if {![dict exists $rename $first] || ![dict exists $rename $second]} {
              error "resistor of $port off its own nodes: $line"
            }
            lappend resistors "[dict get $rename $first] [dict get $rename $second] $value"
          }
        }
      }
      incr offset 1000000
    }

    set total 0.0
    dict for {node value} $caps { set total [expr {$total + $value}] }
    puts $out "\n*D_NET $net [format %.6g $total]\n*CONN"
    puts $out [join [dict values $conn] "\n"]
    puts $out "*CAP"
    set index 0
    dict for {node value} $caps { puts $out "[incr index] $node [format %.6g $value]" }
    puts $out "*RES"
    set index 0
    foreach resistor $resistors { puts $out "[incr index] $resistor" }
    puts $out "*END"
  }
  close $out
  file rename -force $joined.new $joined
}

# ---------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------

set sides {setup max hold min}
set unannotated {}

# Constraints of the array as the block's own (constraints/usfd_func.sdc
# and usfd_common.tcl). The top nets have no wire of their own, so both
# clocks reach every copy at the same time.
proc constrain {slew} {
  create_clock -name clk -period 1250 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold  8  [get_clocks clk]
  create_clock -name hclk -period 4000 [get_ports hclk]
  set_clock_uncertainty -setup 120 [get_clocks hclk]
  set_clock_uncertainty -hold  8   [get_clocks hclk]
  set_propagated_clock [all_clocks]

  # The models were written at this input slew, so the copies see it too.
  set_input_transition $slew [all_inputs]
  set_load 10 [all_outputs]
}

proc derate {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  # SRAM arcs carry twice the cells' margin, as in sign-off.
  set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
  }
}

# Worst path of each sample bit from copy k into copy k + 1 on one side,
# as {bit {slack start end}}. The bit is read from the pin of copy k + 1
# on smp_in[b], which is the model's own pin or a load of the port net.
proc copy_paths {k side} {
  set next [copy [expr {$k + 1}]]
  set pins [get_pins -quiet $next/smp_in*]
  if {![llength $pins]} { stop "no pins $next/smp_in" }
  set pattern "^$next/smp_in\\\[(\\d+)\\\]\$"
  set found {}
  foreach end [find_timing_paths -through $pins -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1] {
    set path [$end path]
    set bit ""
    foreach pin [$path pins] {
      set name [get_full_name $pin]
      if {[dict exists $::unannotated $name]} { stop "$name on a path into $next has no parasitics" }
      if {![string match "$next/*" $name] || $bit ne ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![regexp $pattern $name -> bit] && [llength $net]} {
        regexp $pattern [get_full_name $net] -> bit
      }
    }
    set start [get_full_name [[$path start_path] pin]]
    set stop_pin [get_full_name [$end pin]]
    if {$bit eq ""} { stop "path from $start to $stop_pin enters $next off its smp_in port" }
    if {![string match "[copy $k]/*" $start]} { stop "path to bit $bit of $next starts at $start" }
    if {![$end is_check]} { stop "path from $start through bit $bit of $next ends at no register check" }
    set slack [ps [$end slack]]
    if {[dict exists $found $bit] && [lindex [dict get $found $bit] 0] <= $slack} continue
    dict set found $bit [list $slack $start $stop_pin]
  }
  if {![dict size $found]} { stop "no path from [copy $k] into $next" }
  return $found
}

# Copy to copy, with and without the derates. The worst paths with
# derates go to the report.
proc measure_copies {report} {
  global copies sides
  derate
  set derated {}
  for {set k 1} {$k < $copies} {incr k} {
    foreach {name side} $sides {
      dict set derated "$k $name" [copy_paths $k $side]
      report_checks -through [get_pins [copy [expr {$k + 1}]]/smp_in*] -path_delay $side \
        -fields {capacitance slew} -digits 2 >> $report
    }
  }
  unset_timing_derate
  set lines {}
  for {set k 1} {$k < $copies} {incr k} {
    foreach {name side} $sides {
      set plain [copy_paths $k $side]
      dict for {bit figure} [dict get $derated "$k $name"] {
        lassign $figure slack start end
        if {![dict exists $plain $bit]} { stop "bit $bit into [copy [expr {$k + 1}]] found with derates only" }
        lappend lines [format "path %d %s %d %.3f %.3f %s %s" $k $name $bit $slack \
          [lindex [dict get $plain $bit] 0] $start $end]
      }
      puts [format "%-5s %s -> %s: %d paths" $name [copy $k] [copy [expr {$k + 1}]] [dict size $plain]]
    }
  }
  derate
  return $lines
}

# A case of tests/cases edits the timed array before it is measured.
proc apply_case {} {
  if {![info exists ::env(USFD_CASE)] || $::env(USFD_CASE) eq ""} return
  set case [need_file USFD_CASE]
  puts "case: $case"
  if {[catch {uplevel #0 [list source $case]} message]} { stop "$case: $message" }
}

proc write_figures {file lines} {
  set out [open $file.new w]
  puts $out [join $lines "\n"]
  close $out
  file rename -force $file.new $file
}

if {$step eq "netlist"} {
  set corner  [need USFD_CORNER]
  set slew    [need USFD_INPUT_SLEW]
  set netlist [need_file USFD_NETLIST]
  set spef    [need_file USFD_SPEF]
  set sdc     [need_file USFD_SDC]
  set top     [need_file USFD_TOP]
  set figures [need USFD_FIGURES]
  set report  [file rootname $figures].rpt
  set joined  [file rootname $figures]_joined.spef
  file delete -force $figures $report

  # Libraries and netlists
  foreach lib [need USFD_LIBS] {
    if {![file readable $lib]} { stop "cannot read $lib" }
    if {[catch {read_liberty $lib} message]} { stop "$lib: $message" }
  }
  if {[catch {read_verilog $netlist; read_verilog $top; link_design usfd_array} message]} { stop $message }
  set width [llength [get_ports smp_in*]]

  # Parasitics of each copy, then the joined nets between them
  set joins {}
  foreach name $shared {
    set segments {}
    for {set k 1} {$k <= $copies} {incr k} { lappend segments [list $k $name] }
    dict set joins $name [list port $segments]
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set joins "smp_in\[$bit\]" [list port [list [list 1 "smp_in\[$bit\]"]]]
    for {set k 1} {$k < $copies} {incr k} {
      dict set joins "sample_$k\[$bit\]" [list net [list [list $k "smp_out\[$bit\]"] [list [expr {$k + 1}] "smp_in\[$bit\]"]]]
    }
    dict set joins "smp_out\[$bit\]" [list port [list [list $copies "smp_out\[$bit\]"]]]
  }
  for {set k 1} {$k <= $copies} {incr k} {
    if {[catch {read_spef -path [copy $k] $spef} message]} { stop "$spef: $message" }
  }
  if {[catch {join_spef $spef $joined $joins} message]} { stop $message }
  if {[catch {read_spef $joined} message]} { stop "$joined: $message" }

  # Drivers without parasitics. Open outputs of dummy clock loads and
  # SRAMs have none, so only the drivers on the sample paths are judged.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> driver] && $section ne ""} {
      dict set unannotated $driver $section
    } elseif {[string trim $line] ne ""} {
      stop "unparsed annotation line: $line"
    }
  }
  if {[dict size $counts] != 2} { stop "incomplete parasitic annotation report" }
  puts "parasitics: $spef on each copy and [dict size $joins] joined nets,\
    [dict get $counts unannotated] drivers unannotated, [dict get $counts {partially unannotated}] partially"
  if {[dict get $counts {partially unannotated}]} { stop "partially annotated nets remain" }

  constrain $slew

  # Budgets of the array's sample ports, counted from the register nearest
  # the mean clock arrival as in the hand-off constraints
  set reference ""
  set in [open $sdc]
  while {[gets $in line] >= 0} {
    if {[regexp {set_input_delay .*-clock \[get_clocks \{clk\}\].*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{smp_in\[0\]\}\]} $line -> reference]} break
  }
  close $in
  if {$reference eq ""} { stop "no reference pin of smp_in\[0\] in $sdc" }
  set first [get_pins -quiet "[copy 1]/$reference"]
  set last  [get_pins -quiet "[copy $copies]/$reference"]
  if {![llength $first] || ![llength $last]} { stop "reference pin $reference not found in the copies" }
  set_input_delay  -clock clk -reference_pin $first -max 625 [get_ports smp_in*]
  set_input_delay  -clock clk -reference_pin $first -min 0   [get_ports smp_in*]
  set_output_delay -clock clk -reference_pin $last  -max 625 [get_ports smp_out*]
  set_output_delay -clock clk -reference_pin $last  -min 0   [get_ports smp_out*]

  apply_case
  set lines [list "corner $corner" "slew $slew" "width $width"]
  lappend lines {*}[measure_copies $report]

  # Array ports, with derates
  foreach {name side} $sides {
    foreach end [find_timing_paths -from [get_ports smp_in*] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_full_name [[[$end path] start_path] pin]]
      regexp {\[(\d+)\]$} $start -> bit
      lappend lines [format "port smp_in %s %d %.3f %s %s" $name $bit [ps [$end slack]] $start [get_full_name [$end pin]]]
    }
    foreach end [find_timing_paths -to [get_ports smp_out*] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set stop_pin [get_full_name [$end pin]]
      regexp {\[(\d+)\]$} $stop_pin -> bit
      lappend lines [format "port smp_out %s %d %.3f %s %s" $name $bit [ps [$end slack]] \
        [get_full_name [[[$end path] start_path] pin]] $stop_pin]
    }
  }

  # Register stages from each smp_out bit of the array back to smp_in,
  # along the D pin of each register
  foreach port [get_ports smp_out*] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> bit
    set sink $port
    set stages {}
    while 1 {
      set starts [get_fanin -to $sink -flat -startpoints_only -trace_arcs enabled]
      if {[llength $starts] != 1} { stop "$name: [get_full_name $sink] has [llength $starts] startpoints" }
      set start [lindex $starts 0]
      if {[get_property $start is_port]} break
      set instance [get_full_name [get_cells -of_objects $start]]
      set data [get_pins -quiet $instance/D]
      if {![llength $data]} { stop "$name: register $instance has no D pin" }
      lappend stages $instance
      set sink $data
      if {[llength $stages] > 4 * $copies} { stop "$name: no path back to an array input" }
    }
    if {[get_full_name $start] ne "smp_in\[$bit\]"} { stop "$name traces back to [get_full_name $start]" }
    set counts {}
    for {set k 1} {$k <= $copies} {incr k} {
      lappend counts [llength [lsearch -all -glob $stages "[copy $k]/*"]]
    }
    lappend lines "latency $bit [llength $stages] $counts"
  }

  write_figures $figures $lines
  puts "check_array: netlists at $corner, [llength $lines] lines in $figures"
  exit 0
}

if {$step eq "model"} {
  set corner      [need USFD_CORNER]
  set slew        [need USFD_INPUT_SLEW]
  set liberty     [need_file USFD_LIBERTY]
  set liberty_min [need_file USFD_LIBERTY_MIN]
  set top         [need_file USFD_TOP]
  set figures     [need USFD_FIGURES]
  set report      [file rootname $figures].rpt
  file delete -force $figures $report

  # Late model linked, early model for the early analysis
  if {[catch {read_liberty -max $liberty} message]} { stop "$liberty: $message" }
  if {[catch {read_liberty -min $liberty_min} message]} { stop "$liberty_min: $message" }
  if {[catch {read_verilog $top; link_design usfd_array} message]} { stop $message }
  constrain $slew
  apply_case

  set lines [list "corner $corner" "slew $slew" "width [llength [get_ports smp_in*]]"]
  lappend lines {*}[measure_copies $report]
  write_figures $figures $lines
  puts "check_array: models at $corner, [llength $lines] lines in $figures"
  exit 0
}

if {$step ne "summary"} { stop "USFD_ARRAY_STEP is $step, not top, netlist, model or summary" }

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------

# Pass-through registers of each copy
set stages_per_copy 3

set folder [need USFD_ARRAY_DIR]
set netlist_corners [need USFD_NETLIST_CORNERS]
set model_corners [need USFD_MODEL_CORNERS]

set paths {}
set ports {}
set latency {}
set width ""
foreach source {netlist model} {
  foreach corner [set ${source}_corners] {
    set file $folder/${source}_$corner.figures
    if {![file readable $file]} { stop "no figures $file" }
    set in [open $file]
    set number 0
    while {[gets $in line] >= 0} {
      incr number
      if {[regexp {^path (\d+) (setup|hold) (\d+) (-?[0-9.]+) (-?[0-9.]+) (\S+) (\S+)$} $line -> k side bit derated plain start end]} {
        dict set paths "$source $corner $k $side" $bit [list $derated $plain $start $end]
      } elseif {[regexp {^port (smp_in|smp_out) (setup|hold) (\d+) (-?[0-9.]+) (\S+) (\S+)$} $line -> port side bit slack start end]} {
        dict set ports "$corner $port $side" $bit $slack
      } elseif {[regexp {^latency (\d+) (\d+) ((?:\d+ ?)+)$} $line -> bit stages counts]} {
        dict set latency $corner $bit [list $stages $counts]
      } elseif {[regexp {^corner (\S+)$} $line -> found]} {
        if {$found ne $corner} { stop "$file holds corner $found" }
      } elseif {[regexp {^width (\d+)$} $line -> found]} {
        if {$width eq ""} { set width $found }
        if {$found != $width} { stop "$file has $found sample bits, others $width" }
      } elseif {![regexp {^slew [0-9.]+$} $line]} {
        stop "$file line $number unparsed: $line"
      }
    }
    close $in
  }
}
if {$width eq ""} { stop "no sample bus width in the figures" }

set failed 0

proc verdict {ok} {
  if {!$ok} { set ::failed 1 }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# Worst slack of a group of paths, as {slack bit}
proc worst {bits index} {
  set worst ""
  dict for {bit figure} $bits {
    set value [lindex $figure $index]
    if {$worst eq "" || $value < [lindex $worst 0]} { set worst [list $value $bit] }
  }
  return $worst
}

# ---------------------------------------------------------------
# Slack of the copy-to-copy paths
# ---------------------------------------------------------------

set least {setup {} hold {}}
foreach source {netlist model} {
  foreach corner [set ${source}_corners] {
    foreach side {setup hold} {
      for {set k 1} {$k < $copies} {incr k} {
        set key "$source $corner $k $side"
        set bits [expr {[dict exists $paths $key] ? [dict get $paths $key] : {}}]
        set label [format "%-7s %s %-5s %s -> %s" $source $corner $side [copy $k] [copy [expr {$k + 1}]]]
        if {[dict size $bits] != $width} {
          puts "[verdict 0] $label: [dict size $bits] of $width paths found"
          continue
        }
        lassign [worst $bits 0] slack bit
        puts [format "%s %s: %d paths, worst %+.2f ps (bit %d)" [verdict [expr {$slack >= 0}]] $label $width $slack $bit]
        if {$source eq "netlist"} {
          set previous [dict get $least $side]
          if {$previous eq "" || $slack < [lindex $previous 0]} { dict set least $side [list $slack $corner $k $bit] }
        }
      }
    }
  }
}

# ---------------------------------------------------------------
# Array ports
# ---------------------------------------------------------------

foreach corner $netlist_corners {
  foreach side {setup hold} {
    foreach port {smp_in smp_out} label [list "smp_in -> [copy 1]" "[copy $copies] -> smp_out"] {
      set key "$corner $port $side"
      set bits [expr {[dict exists $ports $key] ? [dict get $ports $key] : {}}]
      set label [format "%-7s %s %-5s %s" netlist $corner $side $label]
      if {[dict size $bits] != $width} {
        puts "[verdict 0] $label: [dict size $bits] of $width paths found"
        continue
      }
      lassign [worst $bits 0] slack bit
      puts [format "%s %s: %d paths, worst %+.2f ps (bit %d)" [verdict [expr {$slack >= 0}]] $label $width $slack $bit]
    }
  }
}

# ---------------------------------------------------------------
# Models against the netlists
# ---------------------------------------------------------------

# The check arcs of the models hold the macro's own derates, so the models
# are held to the netlists with the derates of sign-off. Without derates a
# model reads pessimistic by the derates of the capture copy's clock
# latency and input delay, and is then only held against optimism.
set largest ""
foreach corner $netlist_corners {
  if {$corner ni $model_corners} continue
  foreach side {setup hold} {
    for {set k 1} {$k < $copies} {incr k} {
      set label [format "%-7s %s %-5s %s -> %s" model-netlist $corner $side [copy $k] [copy [expr {$k + 1}]]]
      set model [expr {[dict exists $paths "model $corner $k $side"] ? [dict get $paths "model $corner $k $side"] : {}}]
      set netlist [expr {[dict exists $paths "netlist $corner $k $side"] ? [dict get $paths "netlist $corner $k $side"] : {}}]
      set derated ""
      set lowest ""
      set highest ""
      set missing 0
      dict for {bit figure} $netlist {
        if {![dict exists $model $bit]} { incr missing; continue }
        set difference [expr {[lindex [dict get $model $bit] 0] - [lindex $figure 0]}]
        if {$derated eq "" || abs($difference) > abs([lindex $derated 0])} { set derated [list $difference $bit] }
        set difference [expr {[lindex [dict get $model $bit] 1] - [lindex $figure 1]}]
        if {$lowest eq "" || $difference < [lindex $lowest 0]} { set lowest [list $difference $bit] }
        if {$highest eq "" || $difference > [lindex $highest 0]} { set highest [list $difference $bit] }
      }
      if {$missing || [dict size $netlist] != $width || $derated eq ""} {
        puts "[verdict 0] $label: [expr {[dict size $netlist] - $missing}] of $width paths on both sides"
        continue
      }
      lassign $derated difference bit
      set ok [expr {abs($difference) <= $limit && [lindex $highest 0] <= $limit}]
      puts [format "%s %s: %d paths, worst %+.2f ps (bit %d), %+.2f to %+.2f ps without derates (bits %d, %d)" \
        [verdict $ok] $label $width $difference $bit [lindex $lowest 0] [lindex $highest 0] [lindex $lowest 1] [lindex $highest 1]]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $corner $side $k] }
      foreach bound {lowest highest} {
        set value [lindex [set $bound] 0]
        if {![info exists underated($bound)] || ($bound eq "lowest" ? $value < $underated($bound) : $value > $underated($bound))} {
          set underated($bound) $value
        }
      }
    }
  }
}
if {$largest eq ""} { puts "[verdict 0] no corner with both netlists and models" }

# ---------------------------------------------------------------
# Sample latency
# ---------------------------------------------------------------

set expected [expr {$stages_per_copy * $copies}]
foreach corner $netlist_corners {
  set bits [expr {[dict exists $latency $corner] ? [dict get $latency $corner] : {}}]
  set wrong {}
  dict for {bit figure} $bits {
    lassign $figure stages counts
    if {$stages != $expected || [lsort -unique $counts] ne $stages_per_copy} { lappend wrong "bit $bit: $stages ($counts)" }
  }
  set ok [expr {[dict size $bits] == $width && ![llength $wrong]}]
  puts [format "%s latency %s: %d of %d bits traced from smp_in to smp_out through %d registers, %d in each copy%s" \
    [verdict $ok] $corner [dict size $bits] $width $expected $stages_per_copy \
    [expr {[llength $wrong] ? ", not [join [lrange $wrong 0 3] {; }]" : ""}]]
}

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------

set figures {}
foreach side {setup hold} {
  lassign [dict get $least $side] slack corner k bit
  if {$slack ne ""} {
    lappend figures [format "%s %+.2f ps (%s, %s -> %s bit %d)" $side $slack $corner [copy $k] [copy [expr {$k + 1}]] $bit]
  }
}
if {$largest ne ""} {
  lappend figures [format "models within %.2f ps with derates (%+.2f to %+.2f ps without)" \
    [expr {abs([lindex $largest 0])}] $underated(lowest) $underated(highest)]
}
lappend figures "latency $expected cycles"
puts "check_array: [join $figures {, }]: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
