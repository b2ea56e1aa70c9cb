=============================================
r04_place : first full-size run to placement
=============================================

The full RTL was synthesized, floorplanned from the measured area, swapped
to scan flip-flops, stitched into eight chains and placed
(``make place``, 4 threads, 20 minutes).

Synthesis
=========

Yosys (read_slang, hierarchy kept) gave 86,698 cells and 10,515 um2 of
standard cells, against a plan of 48,000 cells and 6,600 um2. The
following table gives each unit's count before flattening.

================  ======  ===========
Unit              Cells   Area (um2)
================  ======  ===========
u_bm (4 lanes)    17,764  2,190
u_list            16,336  2,050
u_regs            14,639  1,700
u_mac (2 lanes)   13,299  1,718
u_corr            7,836   853
u_traceback       7,073   806
u_sample_if       968     137
u_ctrl            726     88
u_ahb, u_bridge   740     95
================  ======  ===========

Floorplan
=========

``flow/usfd/floorplan.tcl`` reported::

  usfd outline: cells 10521.3 um2, scan flops +567.7, macros 4516.7, taps 105.4
  usfd outline: core 122.040 x 244.080 um, 52.7% utilization expected

The floorplan database measured 52.78%. 7,788 flip-flops were swapped to
SDFH, chains 0 to 6 hold 1,099 to 1,101 flip-flops on clk and chain 7
holds 87 on hclk. ``make check_floorplan`` passed 24 of 24 items.

Placement
=========

81,356 cells (taps aside), 10,685 um2, 28.0% SLVT (22,818 cells), 21.1%
LVT and 50.9% RVT. Timing at the slow corner with ideal clocks, 5%
derates and the committed func SDC:

==================================================  ========
Worst setup paths                                   Slack
==================================================  ========
u_bm/stage_done to u_bm/fetch_parent_code[15]       0.2 ps
u_bm/stage_done to u_bm/fetch_parent_code[21]       10.3 ps
u_bm/stage_done to u_bm/fetch_parent_code[3]        10.9 ps
u_bm/stage_done to u_bm/fetch_parent_code[5]        11.4 ps
u_bm/stage_done to u_bm/fetch_parent_code[23]       13.2 ps
u_bridge/reg_addr[2] to u_regs/pf_i[174]            115.6 ps
scan_en to SE pins (clk domain)                     114.1 ps
u_bm/cand[36] to u_list/entries[883] (merge loop)   308.2 ps
==================================================  ========

The five worst share one cone: ``stage_done`` goes through the stage
decode in ``u_ctrl`` (AND5, NAND2, INVx8) and then through five placement
buffers to the parent fetch multiplexers of ``u_bm``, 1,191 ps of 1,191
allowed. The survivor-list merge has 308 ps to spare at this stage.
Worst hold at the slow corner is 15.8 ps. TNS is 0.

``signoff run signoff/usfd.toml --early build/usfd/place.odb`` gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing in both modes (13 exceptions, 502 excepted endpoints).

Open
====

The cell count is 1.7 times the plan and 85% of the 96,000 limit before
the clock tree and hold buffers. The SLVT share sits at the 28% limit.
Hold at the fast corner, the clock tree, routing and IR drop were not run.
