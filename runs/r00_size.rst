================================================
r00_size : first synthesis and the choice of M
================================================

The first synthesis of the whole RTL at M = 32 (ORFS Yosys, read_slang,
hierarchy kept, ``SYNTH_ARGS = -noabc``, LVT RVT SLVT) counted 96,637
cells and 16,180 um2 including the four SRAMs, against a plan of about
48,000 cells. Its report (``synth_stat.txt``) gave these units::

    96637 1.62E+04 usfd
    24009    3E+03 usfd_list
    19675 2.44E+03 usfd_bm      (plus 4 x 1771 in usfd_bm_lane)
    15013 1.75E+03 usfd_regs
     4312  504.497 usfd_mac     (plus 2 x 4480 in usfd_cmac)
     7836  852.624 usfd_corr
     7081   809.03 usfd_traceback

The list and the parent store grow with M, the rest does not. The
following table gives the counts at both ends of the allowed range.

======  ================  ===============  ======================
M       Synthesized       Placed           Run
======  ================  ===============  ======================
32      96,637            91,012           r02_trial
24      86,698            81,356           r04_place
======  ================  ===============  ======================

M = 24 comes nearest to the planned 48,000 and is set in ``rtl/usfd.sv``.
The count is still 1.7 times the plan. The plan's estimates for the
register bank (5,500), the MAC lanes (6,000) and the correlator (1,500)
were each well below the built units, and the 96,000 limit of the
size check is not at risk. No function was cut and nothing was added to
reach a size.
