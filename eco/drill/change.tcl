# ---------------------------------------------------------------
# change.tcl : ECO drill, STATUS.RES_TAKEN and RES_PHASE
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Result taken flag
# ---------------------------------------------------------------

# Spares near the result register
eco_spare ready_inv  inv  {u_ctrl/_1281_}
eco_spare take       nor  {u_ctrl/_1281_}
eco_spare flag_next  oai  {u_ctrl/res_valid$_SDFFE_PP0P_}
eco_spare flag       sdf  {u_ctrl/res_valid$_SDFFE_PP0P_}

# Handshake
# res_ready is taken on the result register's own gate, behind its hold
# buffers, so that the new flip-flop gets the same hold margin from the port.
eco_connect ready_inv/A  {u_ctrl/_1281_/B}
eco_drive   ready_inv/Y  drill_res_ready_n
eco_connect take/A       {u_ctrl/res_valid$_SDFFE_PP0P_/QN}
eco_connect take/B       ready_inv/Y
eco_drive   take/Y       drill_res_take

# Sticky flag with synchronous reset
# The flip-flop holds the complement, so that its QN is RES_TAKEN itself.
# OAI22 input B2 stays on its tie. The reset is taken at the result
# register's own gate, as res_ready is.
eco_drive   flag/QN      drill_res_taken
eco_connect flag_next/A1 flag/QN
eco_connect flag_next/A2 take/Y
eco_connect flag_next/B1 {u_ctrl/_1282_/B}
eco_drive   flag_next/Y  drill_res_taken_d_n
eco_connect flag/D       flag_next/Y
eco_clock   flag         {u_ctrl/res_valid$_SDFFE_PP0P_}

# ---------------------------------------------------------------
# STATUS read, bit 30
# ---------------------------------------------------------------

# Spares near the decode and the bridge's read-data register
eco_spare status_sel   nor   {u_regs/place9294}
eco_spare status_south drive {u_regs/_14891_}
eco_spare flag_read_n nand {u_bridge/_546_}
eco_spare rdata_held  inv  {u_bridge/_546_}
eco_spare rdata_or    oai  {u_bridge/_546_}

# Flag to the bridge
# The flag crosses the block from the result register to the bridge, about
# 220 um, which the flip-flop's own output drove at 456 ps edges against
# the 320 ps limit. Two BUFx4f spares repeat it, one beside the flip-flop
# and one beside the decode in the middle.
eco_spare flag_north  drive {u_ctrl/res_valid$_SDFFE_PP0P_}
eco_spare flag_middle drive {u_regs/_14891_}
eco_connect flag_north/A  flag/QN
eco_drive   flag_north/Y  drill_res_taken_north
eco_connect flag_middle/A flag_north/Y
eco_drive   flag_middle/Y drill_res_taken_south

# Address 0x008 from the page and word decodes
# The select runs about 120 um down to the bridge, which the NOR2x1 drove
# at 397 ps edges on estimated parasitics, so a BUFx4f spare repeats it.
# Both decodes are taken behind their first repair buffers, which carry
# the same signals as the gates: the page decode behind place9294 (a BUFx3
# after the OR3x1 u_regs/_15632_) and the word decode behind place9417 (a
# BUFx6f after the NAND2x1 u_regs/_14891_). In run e03 the tap on the
# OR3x1 itself, with a NOR spare 50 um away, took the read path through it
# from +32 ps to -44.18 ps; in run e04 the tap on the NAND2x1 itself, 21 um
# away, took the read path through the word decode from +51.71 ps to
# -1.93 ps.
eco_connect status_sel/A   {u_regs/place9294/Y}
eco_connect status_sel/B   {u_regs/place9417/Y}
eco_drive   status_sel/Y   drill_status_sel
eco_connect status_south/A status_sel/Y
eco_drive   status_south/Y drill_status_sel_south

# OR into the hold input of the bridge's enable mux
# The mux loads the read word on a response and holds it otherwise
# (_546_ = response & word | _545_, _545_ = ~response & bit). Bit 30 of the
# read word is 0 at STATUS, so the flag, ANDed with the response, is ORed
# into the hold term: OAI22(~_545_, ~response, NAND(select, flag)). This
# keeps the new gates off the read word itself, whose path from the address
# through the read multiplexer has no room for two more gates after the
# threshold recovery. OAI22 input A2 stays on its tie.
eco_connect flag_read_n/A status_south/Y
eco_connect flag_read_n/B flag_middle/Y
eco_drive   flag_read_n/Y drill_res_taken_read_n
eco_connect rdata_held/A  {u_bridge/_545_/Y}
eco_drive   rdata_held/Y  drill_rdata30_held_n
eco_connect rdata_or/A1   rdata_held/Y
eco_connect rdata_or/B1   {u_bridge/_545_/B}
eco_connect rdata_or/B2   flag_read_n/Y
eco_drive   rdata_or/Y    drill_rdata30_held
eco_move    {u_bridge/_546_/B} rdata_or/Y

# ---------------------------------------------------------------
# Result phase flag
# ---------------------------------------------------------------

# Spares near the result word
eco_spare phase_sum  xor  {u_ctrl/res_data\[16\]$_SDFFE_PP0P_}
eco_spare phase_next nand {u_ctrl/res_data\[16\]$_SDFFE_PP0P_}
eco_spare phase      sdf  {u_ctrl/res_data\[16\]$_SDFFE_PP0P_}

# Toggle on a result load, with synchronous reset
# The flip-flop runs on the gated result clock, which passes only load and
# reset edges, but synthesis keeps the load as an enable of the register.
# The next state therefore holds the load term to stay equivalent. The
# flip-flop stores the complement, NAND(~rst, phase XOR load), so that its
# QN is RES_PHASE. Load and reset are taken at the gate of res_valid.
eco_drive   phase/QN       drill_res_phase
eco_connect phase_sum/A    phase/QN
eco_connect phase_sum/B    {u_ctrl/_1282_/A1}
eco_drive   phase_sum/Y    drill_res_phase_toggle
eco_connect phase_next/A   phase_sum/Y
eco_connect phase_next/B   {u_ctrl/_1282_/B}
eco_drive   phase_next/Y   drill_res_phase_d_n
eco_connect phase/D        phase_next/Y
eco_clock   phase          {u_ctrl/res_data\[16\]$_SDFFE_PP0P_}

# ---------------------------------------------------------------
# STATUS read, bit 29
# ---------------------------------------------------------------

# Spares beside the bit 30 path
eco_spare phase_north  drive {u_ctrl/res_data\[16\]$_SDFFE_PP0P_}
eco_spare phase_middle drive {u_regs/_14891_}
eco_spare phase_read_n nand  {u_bridge/_357_}
eco_spare phase_held   inv   {u_bridge/_357_}
eco_spare phase_or     oai   {u_bridge/_357_}

# Phase to the bridge, repeated as the flag is
eco_connect phase_north/A  phase/QN
eco_drive   phase_north/Y  drill_res_phase_north
eco_connect phase_middle/A phase_north/Y
eco_drive   phase_middle/Y drill_res_phase_south

# OR into the hold input as for bit 30 (_356_ = ~response & bit)
eco_connect phase_read_n/A status_south/Y
eco_connect phase_read_n/B phase_middle/Y
eco_drive   phase_read_n/Y drill_res_phase_read_n
eco_connect phase_held/A   {u_bridge/_356_/Y}
eco_drive   phase_held/Y   drill_rdata29_held_n
eco_connect phase_or/A1    phase_held/Y
eco_connect phase_or/B1    {u_bridge/_356_/A}
eco_connect phase_or/B2    phase_read_n/Y
eco_drive   phase_or/Y     drill_rdata29_held
eco_move    {u_bridge/_357_/B} phase_or/Y
