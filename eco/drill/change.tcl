# ---------------------------------------------------------------
# change.tcl : ECO drill, STATUS.RES_TAKEN and RES_PHASE
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Registers and taps
# ---------------------------------------------------------------

# Every tap is looked up here, before the first edit, so that the change
# and its replays see the netlist of the start. Register values in the
# functions are those loaded from D, and DECIDE is state 6.
set valid     [eco_register u_ctrl/res_valid]
set result    [eco_register {u_ctrl/res_data[16]}]
set decide    {u_ctrl/state[2:0] == 6 && !u_ctrl/res_valid}
set running   {!u_rst_sync/rst}
set status    {u_bridge/reg_addr[9:0] == 8}

# Gate of res_valid
set valid_n [eco_check [eco_register_net u_ctrl/res_valid] {!u_ctrl/res_valid}]
eco_check $valid/D "$running && ($decide || u_ctrl/res_valid && !res_ready)"
set run   [eco_tap_at u_ctrl/res_valid $running]
set load  [eco_tap_at u_ctrl/res_valid $decide]
set ready [eco_tap_at u_ctrl/res_valid res_ready]

# STATUS decodes
set page [eco_tap_decode {u_bridge/reg_addr[9:4] != 0}]
set word [eco_tap_decode {u_bridge/reg_addr[3:0] != 8}]
set word_gate [eco_source $word]

# Read-data bits 30 and 29
# The read-data register loads the read word on a response and holds its
# value otherwise, and bits 30 and 29 of the word are 0 at STATUS. Where
# one net carries the hold term, the flag is ORed into it, off the read
# word's path. A netlist that merges the hold into the read multiplexer
# (release 1.3) has no such net, so the flag is ORed into D behind the
# multiplexer, whose value is checked with the response and address fixed.
foreach bit {30 29} {
  set register "u_bridge/rsp_rdata\[$bit\]"
  set data [eco_register $register]/D
  set held [eco_tap_at $register "!u_bridge/response_q && $register" -optional]
  set idle($bit) [eco_tap_at $register {!u_bridge/response_q}]
  if {$held ne ""} {
    eco_check $data hold -cut [list hold $held] -when {!u_bridge/response_q}
    eco_check $data 1 -cut [list hold $held] -when hold
    set base($bit)  $held
    set moved($bit) [eco_entry $held]
    set form($bit)  held
  } else {
    eco_check $data $register -given {u_bridge/response_q 0}
    set base($bit)  [eco_check $data 0 -given [list u_bridge/response_q 1 u_bridge/reg_addr\[9:0\] 8]]
    set moved($bit) $data
    set form($bit)  d
  }
}

# ---------------------------------------------------------------
# Result taken flag
# ---------------------------------------------------------------

# Spares near the result register
eco_spare ready_inv  inv  [eco_entry $ready]
eco_spare take       nor  [eco_entry $ready]
eco_spare flag_next  oai  $valid
eco_spare flag       sdf  $valid

# Handshake
# res_ready is taken on the result register's own gate, behind its hold
# buffers, so that the new flip-flop gets the same hold margin from the port.
eco_connect ready_inv/A  $ready
eco_drive   ready_inv/Y  drill_res_ready_n
eco_connect take/A       $valid_n
eco_connect take/B       ready_inv/Y
eco_drive   take/Y       drill_res_take

# Sticky flag with synchronous reset
# The flip-flop holds the complement, so that its QN is RES_TAKEN itself.
# OAI22 input B2 stays on its tie. The reset is taken at the result
# register's own gate, as res_ready is.
eco_drive   flag/QN      drill_res_taken
eco_connect flag_next/A1 flag/QN
eco_connect flag_next/A2 take/Y
eco_connect flag_next/B1 $run
eco_drive   flag_next/Y  drill_res_taken_d_n
eco_connect flag/D       flag_next/Y
eco_clock   flag         $valid
eco_expect  flag/D       "!($running && (!flag || u_ctrl/res_valid && res_ready))"

# ---------------------------------------------------------------
# STATUS read, bit 30
# ---------------------------------------------------------------

# Spares near the decode and the bridge's read-data register
eco_spare status_sel   nor   [eco_driver_pin $page]
eco_spare status_south drive $word_gate
eco_spare flag_read_n nand $moved(30)
eco_spare rdata_held  inv  $moved(30)
eco_spare rdata_or    oai  $moved(30)

# Flag to the bridge
# The flag crosses the block from the result register to the bridge, about
# 220 um, which the flip-flop's own output drove at 456 ps edges against
# the 320 ps limit. Two BUFx4f spares repeat it, one beside the flip-flop
# and one beside the decode in the middle.
eco_spare flag_north  drive $valid
eco_spare flag_middle drive $word_gate
eco_connect flag_north/A  flag/QN
eco_drive   flag_north/Y  drill_res_taken_north
eco_connect flag_middle/A flag_north/Y
eco_drive   flag_middle/Y drill_res_taken_south

# Address 0x008 from the page and word decodes
# The select runs about 120 um down to the bridge, which the NOR2x1 drove
# at 397 ps edges on estimated parasitics, so a BUFx4f spare repeats it.
# Both decodes are taken behind their first repair buffers (see
# eco_tap_decode). A tap on the decode gate itself slowed the read path
# through it to -44.18 ps in run e03 and to -1.93 ps in run e04.
eco_connect status_sel/A   $page
eco_connect status_sel/B   $word
eco_drive   status_sel/Y   drill_status_sel
eco_connect status_south/A status_sel/Y
eco_drive   status_south/Y drill_status_sel_south
eco_expect  drill_status_sel_south $status

# OR into the read-data register's next state
# The term ANDs the flag with the response and the select and is ORed
# into the hold term or D: OAI22(~term, ~response, NAND(select, flag)).
# The register then loads the read word with the flag at STATUS, which is
# the synthesized function because bit 30 of the word is 0 there. OAI22
# input A2 stays on its tie. At D the INV and OAI22 lie on the read path,
# which cost 114 ps of setup on the placed candidate of release 1.3 (run
# e07), so a netlist with a hold term keeps them off it.
eco_connect flag_read_n/A status_south/Y
eco_connect flag_read_n/B flag_middle/Y
eco_drive   flag_read_n/Y drill_res_taken_read_n
eco_connect rdata_held/A  $base(30)
eco_drive   rdata_held/Y  drill_rdata30_$form(30)_n
eco_connect rdata_or/A1   rdata_held/Y
eco_connect rdata_or/B1   $idle(30)
eco_connect rdata_or/B2   flag_read_n/Y
eco_drive   rdata_or/Y    drill_rdata30_$form(30)
eco_move    $moved(30) rdata_or/Y
eco_expect  drill_rdata30_$form(30) "old || u_bridge/response_q && $status && !flag" -cut [list old $base(30)]

# ---------------------------------------------------------------
# Result phase flag
# ---------------------------------------------------------------

# Spares near the result word
eco_spare phase_sum  xor  $result
eco_spare phase_next nand $result
eco_spare phase      sdf  $result

# Toggle on a result load, with synchronous reset
# The flip-flop runs on the gated result clock, which passes only load and
# reset edges, but synthesis keeps the load as an enable of the register.
# The next state therefore holds the load term to stay equivalent. The
# flip-flop stores the complement, NAND(~rst, phase XOR load), so that its
# QN is RES_PHASE. Load and reset are taken at the gate of res_valid.
eco_drive   phase/QN       drill_res_phase
eco_connect phase_sum/A    phase/QN
eco_connect phase_sum/B    $load
eco_drive   phase_sum/Y    drill_res_phase_toggle
eco_connect phase_next/A   phase_sum/Y
eco_connect phase_next/B   $run
eco_drive   phase_next/Y   drill_res_phase_d_n
eco_connect phase/D        phase_next/Y
eco_clock   phase          $result
eco_expect  phase/D        "!($running && (!phase ^ ($decide)))"

# ---------------------------------------------------------------
# STATUS read, bit 29
# ---------------------------------------------------------------

# Spares beside the bit 30 path
eco_spare phase_north  drive $result
eco_spare phase_middle drive $word_gate
eco_spare phase_read_n nand  $moved(29)
eco_spare phase_held   inv   $moved(29)
eco_spare phase_or     oai   $moved(29)

# Phase to the bridge, repeated as the flag is
eco_connect phase_north/A  phase/QN
eco_drive   phase_north/Y  drill_res_phase_north
eco_connect phase_middle/A phase_north/Y
eco_drive   phase_middle/Y drill_res_phase_south

# OR into the next state as for bit 30
eco_connect phase_read_n/A status_south/Y
eco_connect phase_read_n/B phase_middle/Y
eco_drive   phase_read_n/Y drill_res_phase_read_n
eco_connect phase_held/A   $base(29)
eco_drive   phase_held/Y   drill_rdata29_$form(29)_n
eco_connect phase_or/A1    phase_held/Y
eco_connect phase_or/B1    $idle(29)
eco_connect phase_or/B2    phase_read_n/Y
eco_drive   phase_or/Y     drill_rdata29_$form(29)
eco_move    $moved(29) phase_or/Y
eco_expect  drill_rdata29_$form(29) "old || u_bridge/response_q && $status && !phase" -cut [list old $base(29)]
