# ---------------------------------------------------------------
# change.tcl : legal spare use with one cell moved
# ---------------------------------------------------------------

# The spare connection alone is legal. The last line moves a flip-flop
# by one site, which the cell comparison must reject.
set source {u_bm/s1_product_i\[28\]$_DFFE_PP_}

eco_spare first inv $source
eco_connect first/A $source/QN
eco_drive   first/Y eco_moved_open

set flop [[ord::get_db_block] findInst $source]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 54}] $y
