# ---------------------------------------------------------------
# change.tcl : STATUS select expected at the wrong word
# ---------------------------------------------------------------

# The select is built from the decodes of STATUS (0x008) but is expected
# at 0x009, so the function check of the changed netlist must stop it.
set page [eco_tap_decode {u_bridge/reg_addr[9:4] != 0}]
set word [eco_tap_decode {u_bridge/reg_addr[3:0] != 8}]

eco_spare select nor [eco_driver_pin $page]
eco_connect select/A $page
eco_connect select/B $word
eco_drive   select/Y drill_case_select
eco_expect  drill_case_select {u_bridge/reg_addr[9:0] == 9}
