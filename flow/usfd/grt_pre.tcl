# ---------------------------------------------------------------
# grt_pre.tcl : repair margins for global route
# ---------------------------------------------------------------

# Slew margin
# Detailed routing slowed the edges of long signal nets by up to 5% over
# the global-route estimate (run r09), and nets repaired to the 320 ps
# limit then failed it. Repair at global route aims 20% below the limit.
set ::env(SLEW_MARGIN) 20
