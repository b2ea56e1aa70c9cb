# ---------------------------------------------------------------
# change.tcl : legal spare use with one cell moved
# ---------------------------------------------------------------

# The spare connection alone is legal. The last line moves a flip-flop
# by one site, which the cell comparison must reject.
set source [eco_register {u_bm/s1_product_i[28]}]

eco_spare first inv $source
eco_connect first/A [eco_register_net {u_bm/s1_product_i[28]}]
eco_drive   first/Y eco_moved_open

set flop [eco_inst $source]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 54}] $y
