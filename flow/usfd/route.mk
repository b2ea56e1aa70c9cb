# ---------------------------------------------------------------
# route.mk : clock tree and routing settings of the usfd macro
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The flow's repair after the tree would count port budgets from an
# ideal clock. POST_CTS_TCL sources the SDC against the built tree and
# repairs there instead.
export PRE_CTS_TCL            = $(USFD_FLOW)/cts.tcl
export POST_CTS_TCL           = $(USFD_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of SLVT buffers, which took about 30 ps off the slow
# corner insertion delay of an LVT tree. Its 800 or so buffers count
# against the SLVT share.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# Leaf clusters of up to 40 registers within 40 um need a third of the
# buffers of the stock clustering for the same insertion delay.
export CTS_CLUSTER_SIZE     = 40
export CTS_CLUSTER_DIAMETER = 40

# The clock stays on the two thickest signal layers.
export MIN_CLK_ROUTING_LAYER = M6

# Detailed routing took 9 ps of setup slack and 7 ps of hold slack from
# the global-route figures (run r08), so both are repaired with margin
# (ps). The sample paths between abutted copies need none of it, as flat
# timing left them +109.95 ps of hold at FF (run a01).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 15

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(USFD_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(USFD_FLOW)/grt.tcl

# ---------------------------------------------------------------
# Detailed route and final report
# ---------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(USFD_FLOW)/final.tcl
