# ---------------------------------------------------------------
# synth_groups.tcl : register groups kept on the speed map
# ---------------------------------------------------------------

# Each group names the registers at the end of its paths. Their input
# cones are mapped for speed with Kogge-Stone adders. A register joins a
# group when its worst setup slack at global route in run r23 (SS, OCV)
# was below 120 ps: the recovery guard of 20 ps, the route loss of about
# 60 ps and a reserve of 40 ps for the slower map. The list merge, the
# stage decode into the parent-store fetch and the register bank's read
# path stay here whatever their slack.

namespace eval usfd {
  variable speed_groups {
    read     {u_bridge/* u_ahb/*}
    fetch    {u_bm/fetch_parent_code u_bm/fetch_metric u_bm/cand u_bm/s4_total}
    products {u_bm/s1_product_i u_bm/s1_product_q}
    control  {u_ctrl/*}
    write    {u_regs/usf_offset u_regs/usf_bit u_regs/pf_i}
    merge    {u_list/*}
    gates    {*/u_icg}
  }

  # The read group is mapped on its own. Mapped with the other groups, the
  # longer paths of u_bm and u_list set the mapper's target and the read
  # multiplexer came out as a chain of 30 gates, 76 ps short at placement
  # (run s01, trial L1). Mapping every group apart cost 428 um2 (trial G1).
  variable mapped_apart {read}
}
