# ---------------------------------------------------------------
# synth.tcl : flat synthesis, mapped for speed or area by path
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
source $::env(USFD_FLOW)/synth_groups.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Flat, with '/' between levels, so that instance paths keep the form
# u_unit/... that the constraints and scripts match.
scratchpad -set flatten.separator /
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)

# ---------------------------------------------------------------
# Speed cones
# ---------------------------------------------------------------

# The input cone of the registers of speed groups, up to the registers
# and ports before them. Whatever is outside every such cone is off the
# block's tight paths and is mapped for area.
proc speed_cone {level {groups {}}} {
  set terms {}
  foreach {group patterns} $::usfd::speed_groups {
    if {[llength $groups] && $group ni $groups} continue
    foreach pattern $patterns {
      if {[string match */u_icg $pattern]} {
        set start "c:$pattern"
        set expand "%ci1 %cie*"
      } elseif {$level eq "coarse"} {
        set start "w:$pattern"
        set expand "%ci1 %ci1 %cie*"
      } else {
        set start "c:$pattern*"
        set expand "%ci1 %cie*"
      }
      # A pattern that matches nothing would send its paths to the area map.
      select -assert-min 1 {*}$start
      lappend terms "$start $expand"
    }
  }
  set expr [lindex $terms 0]
  foreach term [lrange $terms 1 end] { append expr " $term %u" }
  return $expr
}

proc count {args} {
  set text [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
}

# Adders off the speed cones take the library's default carry chain; the
# rest get the Kogge-Stone map below.
select -set speed {*}[speed_cone coarse]
select -set slow_adders t:\$alu t:\$lcu %u @speed %d
puts "usfd synthesis: [count @slow_adders] adders off the speed cones"
techmap @slow_adders
select -clear

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# ---------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# The area map runs first on the gates outside the speed cones. The speed
# map then takes the groups to be mapped apart, one at a time, and the
# rest of the speed cones at once (synth_groups.tcl).
select -set speed {*}[speed_cone fine]
select -set area_gates t:\$_* @speed %d
puts "usfd synthesis: [count @speed t:\$_* %i] gates on the speed map, [count @area_gates] on the area map"
if {$::env(USFD_ABC_AREA_SCRIPT) ne ""} {
  set area_args [lreplace $abc_args 1 1 $::env(USFD_ABC_AREA_SCRIPT)]
  log_cmd abc {*}$area_args @area_gates
}
foreach group $::usfd::mapped_apart {
  select -set group_gates {*}[speed_cone fine $group] t:\$_* %i
  puts "usfd synthesis: speed group $group mapped apart, [count @group_gates] gates"
  log_cmd abc {*}$abc_args @group_gates
}
select -clear
puts "usfd synthesis: [count t:\$_*] gates in the other speed groups"
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ---------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
