# ---------------------------------------------------------------
# change.tcl : inverter pair, gate and flip-flop from spares
# ---------------------------------------------------------------

# A product bit of u_bm goes through two spare inverters into a spare
# flip-flop under the same clock gate. The gate's output is left open.
set source  [eco_register {u_bm/s1_product_i[28]}]
set product [eco_check [eco_register_net {u_bm/s1_product_i[28]}] {!u_bm/s1_product_i[28]}]

eco_spare first   inv   $source
eco_spare second  inv   $source
eco_spare gate    nand  $source
eco_spare high    tiehi $source
eco_spare capture sdf   $source

eco_connect first/A $product
eco_drive   first/Y eco_case_inverted
eco_connect second/A first/Y
eco_drive   second/Y eco_case_restored
eco_expect  eco_case_restored {!u_bm/s1_product_i[28]}

eco_connect gate/A first/Y
eco_connect gate/B high/H
eco_drive   gate/Y eco_case_open
eco_expect  eco_case_open {!u_bm/s1_product_i[28]}

eco_connect capture/D second/Y
eco_clock   capture $source
