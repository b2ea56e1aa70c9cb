# ---------------------------------------------------------------
# change.tcl : ECO drill, STATUS.RES_TAKEN in bit 30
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
eco_spare status_sel  nor  {u_regs/_14891_}
eco_spare rdata_or_n  aoi  {u_bridge/_546_}
eco_spare rdata_or    inv  {u_bridge/_546_}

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
eco_connect status_sel/A {u_regs/_15632_/Y}
eco_connect status_sel/B {u_regs/_14891_/Y}
eco_drive   status_sel/Y drill_status_sel

# OR into the read word ahead of the bridge's enable mux
# Bit 30 of the read word is 0 at STATUS, so the flag is ORed in after the
# read multiplexer. The old bit is taken at the bridge pin, behind the repair
# buffers of the long route from the register bank, and must be connected
# before that pin is moved.
eco_connect rdata_or_n/A1 {u_bridge/_546_/A2}
eco_connect rdata_or_n/A2 {u_bridge/_546_/A2}
eco_connect rdata_or_n/B1 status_sel/Y
eco_connect rdata_or_n/B2 flag_middle/Y
eco_drive   rdata_or_n/Y  drill_rdata30_n
eco_connect rdata_or/A    rdata_or_n/Y
eco_drive   rdata_or/Y    drill_rdata30
eco_move    {u_bridge/_546_/A2} rdata_or/Y
