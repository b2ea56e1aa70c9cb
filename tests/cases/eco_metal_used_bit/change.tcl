# ---------------------------------------------------------------
# change.tcl : read-data bit that STATUS uses
# ---------------------------------------------------------------

# Bit 7 of STATUS is RES_FULL, so the read word is not 0 there, and the
# check that lets the drill OR a flag into D behind the read multiplexer
# must stop the change.
set register {u_bridge/rsp_rdata[7]}
eco_check [eco_register $register]/D $register -given {u_bridge/response_q 0}
eco_check [eco_register $register]/D 0 -given {u_bridge/response_q 1 u_bridge/reg_addr[9:0] 8}
