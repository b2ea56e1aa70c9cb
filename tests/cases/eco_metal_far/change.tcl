# ---------------------------------------------------------------
# change.tcl : spare asked for beyond its reach
# ---------------------------------------------------------------

# No cluster lies within reach of the north-east SRAM, so the stage must
# stop at the choice.
eco_spare far xor u_tb1/u_ram
eco_connect far/A [eco_register_net {u_bm/s1_product_i[28]}]
eco_drive   far/Y eco_far_open
