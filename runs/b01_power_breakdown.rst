======================================================
b01_power_breakdown : power and slack of release 1.1
======================================================

Release 1.2 must bring the standard-cell power of the ``check_power``
windows from 16.250 mW to 14.62 mW at full load and from 1.781 mW to
1.51 mW in IDLE, at the same timing targets. This run breaks the power of
release 1.1 (run r20) down by report group, threshold voltage, unit and
clock level, and its setup slack by endpoint and by cell, to rank the
levers. The scripts of commit f4163f0 read r20's final database, its
extracted parasitics and the netlist bench folder of its power check in
place, with::

  make power_breakdown BREAKDOWN_FROM=<r20 build>
  make slack_histogram BREAKDOWN_FROM=<r20 build> NUM_CORES=1
  make test_power_breakdown BREAKDOWN_FROM=<r20 build>
  make test_slack_histogram BREAKDOWN_FROM=<r20 build> NUM_CORES=1

Method
======

``scripts/power_breakdown.tcl`` reads the TT corner, the libraries, the
functional SDC, the SPEF and the two windows of the locked workload bench
as ``check_power`` does: full load from 35,347 to 46,911 ns (9,251 ``clk``
cycles) and IDLE from 124,686 to 126,686 ns (1,600 cycles). Each window
annotated 329,543 pins and left 645 unannotated, as in r20's check. The
script takes ``report_power`` at five digits and the power of every
instance from OpenSTA (``sta::instance_power``). It stops with a FAIL line
unless the instances of each report group add up to the group's internal,
switching, leakage and total power within 0.1% of the group's total.

The internal power of the flip-flop clock pins is not reported by
OpenSTA. It is read as the internal power of each flip-flop once every
other pin of the flip-flop is set to zero density with its duty kept, so
the duty-weighted tables of the clock pin stay as they were. The part
"held" scales it by one less the output's toggles per clock cycle, which
is the clock pin power in cycles where the register keeps its value. It
is a ceiling for a clock gate at the register, before the gate's own
power, since a register that loads an equal value counts as held.

``scripts/slack_histogram.tcl`` times one mode at one corner per session,
as sign-off does: the flow's SS or FF libraries, the final database, the
SPEF, then the committed SDC (5% OCV derates, 30 ps setup and 8 ps hold
uncertainty on ``clk``) with propagated clocks. It refuses parasitics that
leave a loaded net unannotated (680 floating outputs of spares, CTS dummy
loads and unread SRAM bits have no wire in r20) and an endpoint histogram
whose worst slack is not the design's. The bins are below 10 ps, 10 to
20 ps, 20 to 60 ps and 60 ps or more.

Power by group
==============

The standard-cell totals equal those of r20's ``check_power``
(``standard-cell power: full load 16.250 mW, idle 1.781 mW``), and the
instances gave 16.250 mW and 1.781 mW. The report's groups are listed in
the following table (mW).

==============  ========  =========  =======  ========  ========  =========  =======  ========
Group           Load                                    IDLE
--------------  --------------------------------------  --------------------------------------
\               Internal  Switching  Leakage  Total     Internal  Switching  Leakage  Total
==============  ========  =========  =======  ========  ========  =========  =======  ========
Sequential      5.71719   0.29000    0.02296  6.03015   0.56095   0.04155    0.02410  0.62661
Combinational   3.12314   3.60716    0.30095  7.03126   0.06791   0.11561    0.39199  0.57551
Clock           1.30622   1.86794    0.01454  3.18870   0.29148   0.26627    0.02072  0.57846
Macro (SRAMs)   8.60853   0.00000    0.51560  9.12413   8.60800   0.00000    0.51560  9.12360
Total           18.75500  5.76512    0.85415  25.37420  9.52833   0.42344    0.95251  10.90430
Standard cells  10.14647  5.76512    0.33855  16.25007  0.92033   0.42344    0.43691  1.78070
==============  ========  =========  =======  ========  ========  =========  =======  ========

The Pad group reads zero. Leakage is 2.1% of the standard-cell power at
full load and 24.5% in IDLE, where the logic holds other states, so the
combinational leakage rises from 0.30095 to 0.39199 mW.

Power by threshold voltage
==========================

The Vt is read from the suffix of each master. The counts are those of
``check_slvt`` in r20 (23,288 SLVT of 89,653 cells), as the following
table shows (mW).

=====  ======  ========  =========  =======  =======  ========  =========  =======  =======
Vt     Cells   Load                                   IDLE
-----  ------  -------------------------------------  -------------------------------------
\      \       Internal  Switching  Leakage  Total    Internal  Switching  Leakage  Total
=====  ======  ========  =========  =======  =======  ========  =========  =======  =======
LVT    17,741  6.25036   1.81800    0.03410  8.10246  0.58165   0.11549    0.03804  0.73518
RVT    48,624  1.18496   1.06850    0.00495  2.25842  0.05004   0.04081    0.00613  0.09698
SLVT   23,288  2.71149   2.87862    0.29942  5.88953  0.28865   0.26713    0.39266  0.94843
=====  ======  ========  =========  =======  =======  ========  =========  =======  =======

In IDLE the SLVT cells leak 0.39266 mW, 89.9% of the standard-cell
leakage, or 16.9 nW a cell against 2.1 nW for an LVT cell and 0.13 nW for
an RVT cell on average. The flip-flops are LVT, so the LVT row carries
most of the clock pin power.

Power by unit
=============

Each cell belongs to the top-level instance of its name. Cells at the
top are put in named groups: the CTS buffers, inverters and dummy loads
(clock tree), the four ICG cells (root clock gates), the ``hold*`` cells,
the port and scan port buffers, the repair buffers (``place*``,
``wire*``, ``load_slew*``, ``clone*``), the spare clusters and the
top-level logic. The following table gives the total of each, split into
flip-flops, clock cells and other logic at full load (mW), in the order
of the load figure.

================  ======  =======  ==========  =======  =======  =======  ============
Unit              Cells   Load     Flip-flops  Clock    Logic    IDLE     IDLE leakage
================  ======  =======  ==========  =======  =======  =======  ============
u_bm              24,868  6.31751  2.43256     0.00000  3.88495  0.13060  0.13059
u_list            15,974  3.42163  1.07671     0.00000  2.34492  0.09178  0.09178
clock tree        307     3.18531  0.00000     3.18531  0.00000  0.57738  0.02072
u_traceback       7,728   1.33606  1.28325     0.00000  0.05281  0.01960  0.01960
u_corr            7,209   0.53045  0.51970     0.00000  0.01074  0.01220  0.01220
u_sample_if       967     0.44244  0.36949     0.00000  0.07295  0.44237  0.00417
u_mac             12,773  0.30275  0.10451     0.00000  0.19824  0.09532  0.09532
repair buffers    883     0.21275  0.00000     0.00000  0.21275  0.00321  0.00189
u_ctrl            688     0.13873  0.12413     0.00000  0.01459  0.12372  0.00382
hold buffers      3,669   0.12198  0.00000     0.00000  0.12198  0.06122  0.00049
u_bridge          374     0.08637  0.08462     0.00000  0.00175  0.08636  0.00194
port buffers      211     0.05248  0.00000     0.00000  0.05248  0.05239  0.00031
u_regs            12,389  0.04888  0.00501     0.00000  0.04388  0.04633  0.04633
u_ahb             351     0.02910  0.02686     0.00000  0.00223  0.02907  0.00241
u_tb1             281     0.00775  0.00000     0.00000  0.00775  0.00003  0.00003
u_tb0             234     0.00440  0.00000     0.00000  0.00440  0.00004  0.00004
root clock gates  4       0.00339  0.00000     0.00339  0.00000  0.00108  0.00000
top-level logic   182     0.00292  0.00000     0.00000  0.00292  0.00253  0.00253
spare cells       480     0.00249  0.00079     0.00000  0.00171  0.00249  0.00249
u_rst_sync        5       0.00216  0.00208     0.00000  0.00009  0.00216  0.00009
u_hrst_sync       5       0.00068  0.00063     0.00000  0.00005  0.00068  0.00005
u_bb1             55      0.00015  0.00000     0.00000  0.00015  0.00001  0.00001
u_bb0             16      0.00002  0.00000     0.00000  0.00002  0.00002  0.00002
================  ======  =======  ==========  =======  =======  =======  ============

At full load the branch metric unit and the list take 9.739 mW together,
of which their logic takes 6.230 mW. The traceback and the correlator are
almost all flip-flop power. In IDLE the power that is not leakage lies in
the clock tree, ``u_sample_if``, ``u_ctrl``, ``u_bridge``, the hold and
port buffers and ``u_ahb``.

Clock network
=============

Each clock cell is traced back through the tree to the root gate or clock
port that it serves. A buffer that drives a flip-flop or an SRAM is a
leaf, and one whose output drives nothing is a CTS dummy load. The root
gates take 0.00339 mW at full load and 0.00108 mW in IDLE. The following
table gives the rest of the network at full load (mW).

=============  ===========  =======  =======  =======  ===========  ===============  =======
Branch         Buffers      Trunk    Leaf     Dummy    Flip-flops   Clock pins       Held
               (t, l, d)                      loads
=============  ===========  =======  =======  =======  ===========  ===============  =======
clk            12, 19, 6    0.16022  0.35816  0.01077  475          0.46797          0.41622
hclk           1, 8, 7      0.00361  0.02478  0.00092  87           0.02727          0.02727
u_gate_mac     5, 34, 10    0.00671  0.04622  0.00265  1,176        0.08789          0.08259
u_gate_regs    5, 43, 4     0.00044  0.00321  0.00001  1,711        0.00019          0.00019
u_gate_search  11, 78, 7    0.19699  1.40228  0.02602  3,094        2.90140          2.61573
u_gate_trace   7, 46, 4     0.12269  0.81265  0.00699  1,782        1.79451          1.79260
=============  ===========  =======  =======  =======  ===========  ===============  =======

The 60 spare flip-flops hang from tie cells and take no clock power. The
flip-flop clock pins take 5.27923 mW at full load, 92% of the flip-flops'
internal power, and 4.93460 mW of it falls in cycles that keep the
output. The leaf buffers take 2.64730 mW and the trunks 0.49066 mW.

In IDLE the gated branches are stopped, and their buffers keep only
leakage (0.01893 mW together). The ungated branches run on, as the
following table shows (mW).

======  =======  =======  =======  ===========  ===========  =======
Branch  Trunk    Leaf     Dummy    Flip-flops   Clock pins   Held
======  =======  =======  =======  ===========  ===========  =======
clk     0.16022  0.35816  0.01077  475          0.47228      0.42428
hclk    0.00361  0.02478  0.00092  87           0.02727      0.02727
======  =======  =======  =======  ===========  ===========  =======

The 475 flip-flops on the ungated ``clk`` branch are those of
``u_sample_if`` (272), ``u_ctrl`` (118), ``u_bridge`` (83) and
``u_rst_sync`` (2). The leaves of that branch include the four SRAM clock
buffers.

Slack
=====

The r20 figures were reproduced first, as the following table shows.

==============================  ============================  =========
Figure                          r20                           This run
==============================  ============================  =========
Setup, ``func`` at SS           +12.63 ps                     +12.63 ps
Hold, ``func`` at FF            +7.77 ps                      +7.77 ps
Setup, ``shift`` at SS          +982.593 ps (sign-off)        +982.59 ps
Hold, ``shift`` at FF           +7.765 ps (sign-off)          +13.27 ps
==============================  ============================  =========

The ``func`` figures agree. The flow's own final report reads ``worst
slack min 6.41`` (``6_report.log``, line 167) on the same endpoint,
``scan_in[0]`` to ``u_mac/u_lane0/operand_i[9]$_DFFE_PP_/SI``, with the
data arriving 1.36 ps earlier (178.15 against 179.51 ps). That session
times both corners with the SDC written by the flow, whose port budgets
count from ``u_bm/s1_product_q[79]$_DFFE_PP_/CLK``, a register chosen at
an earlier stage. A session of one corner counts them from the register
nearest the mean arrival at FF, ``u_traceback/work_even[149]$_DFFE_PP_/CLK``,
as sign-off does.

The ``shift`` hold differs by 5.5 ps. With ``scan_en`` held at 1, the
kit's ICG views carry a condition on the clock arcs that changes the
gated branches' latency, so this run counts the ``shift`` port budgets
from ``u_sample_if/west[22]$_DFF_P_/CLK``. A session that read sign-off's
copy of the sequential libraries, whose ICG arcs have no condition, gave
+7.765 ps from ``u_traceback/work_even[149]`` again. The ``shift`` figures
of this run are therefore those of the kit's libraries.

The endpoint histograms are given in the following table, with the
share of the timed endpoints below each count. An endpoint is untimed
where no path ends there in that mode.

================  ======  =======  ======  ======  =======  =======
Check             Timed   < 10 ps  10-20   20-60   >= 60    Untimed
================  ======  =======  ======  ======  =======  =======
Setup, func, SS   25,499  0        2       49      25,448   303
                          0.00%    0.01%   0.19%   99.80%
Hold, func, FF    25,410  9        3,241   12,557  9,603    392
                          0.04%    12.75%  49.42%  37.79%
Setup, shift, SS  1,302   0        0       0       1,302    16,171
                          0.00%    0.00%   0.00%   100.00%
Hold, shift, FF   1,300   0        263     891     146      16,173
                          0.00%    20.23%  68.54%  11.23%
================  ======  =======  ======  ======  =======  =======

The cell histogram takes the worst setup slack through each standard
cell's outputs in the ``func`` mode at SS. Clock network cells are counted
apart, and a cell without a timed output (a spare, a tie, a dummy load)
counts as untimed, as the following table shows.

=============  ======  =======  =====  =====  ======  =======
Cells          Timed   < 10 ps  10-20  20-60  >= 60   Untimed
=============  ======  =======  =====  =====  ======  =======
SLVT           22,791  0        28     584    22,179  208
                       0.00%    0.12%  2.56%  97.31%
LVT            17,187  0        11     172    17,004  541
                       0.00%    0.06%  1.00%  98.94%
RVT            48,294  0        15     414    47,865  321
                       0.00%    0.03%  0.86%  99.11%
Clock network  273     0        9      16     248     38
                       0.00%    3.30%  5.86%  90.84%
=============  ======  =======  =====  =====  ======  =======

With the 20 ps guard, 22,763 of the 22,791 timed SLVT logic cells have
room before a swap. The slack is that of the cell before any change, so a
swap that slows a path also uses the room of the other cells on it.

Setup through the flow
======================

The following table gives the setup of r20 at global route and around the
timing ECO as the flow's logs read them. Global route times with
estimated parasitics, and the ECO and the final report with extracted
ones, each session with the slow and the fast corner at once.

=============================  ==========  =========  ==============================================
Stage                          Setup       Hold       Log line
=============================  ==========  =========  ==============================================
Global route                   +15.30 ps   +14.69 ps  ``5_1_grt.log`` 802 and 803: ``worst slack
                                                      max 15.30``, ``worst slack min 14.69``
Routed, before the ECO         -22.19 ps   +6.40 ps   ``5_2_eco.log`` 86: ``usfd eco: before repair,
                                                      setup -22.19 ps, hold 6.40 ps``
After the ECO (20 SLVT swaps)  +12.63 ps   +6.40 ps   ``5_2_eco.log`` 87: ``usfd eco: round 1, 20
                                                      cells to SLVT, setup 12.63 ps, hold 6.40 ps,
                                                      0 pins over the slew limit``
Final                          +12.63 ps   +6.41 ps   ``6_report.log`` 166 and 167
=============================  ==========  =========  ==============================================

The detailed route took 37.49 ps of setup from the global route's
estimate, and the ECO's 20 swaps gave back 34.82 ps. The r20 record
quotes the same figures.

Levers
======

At full load 1.630 mW must go. The clock is the largest share: the
flip-flop clock pins take 5.279 mW, of which 4.935 mW falls in cycles that
keep the output, 4.408 mW of it under the search and traceback gates. The
registers under the traceback gate keep their value in all but 0.1% of
their clocked cycles. Fine-grain clock gates under the root gates therefore come first,
and a gate at the leaf also stops its leaf buffer, which takes 2.647 mW
over all branches (2.215 mW under the search and traceback gates).
Downsizing comes next. The logic of the units takes 7.031 mW (3.123 mW
internal, 3.607 mW switching), most of it in ``u_bm`` and ``u_list``, and
99.80% of the setup endpoints have 60 ps or more, but its gain is not
measured here. Threshold recovery does little at full load, where the
whole standard-cell leakage is 0.339 mW.

In IDLE 0.271 mW must go. Threshold recovery comes first: the SLVT cells
leak 0.393 mW, and at the mean LVT leakage a cell the same cells would
leak about 0.05 mW, so the recovery alone can close the gap if most of the
22,763 SLVT cells with 20 ps of room can move. What stays clocked in IDLE
is the ungated ``clk`` branch (0.529 mW of buffers and 0.472 mW of clock
pins, 0.424 mW of it in held cycles) and the ``hclk`` branch (0.057 mW).
Gating the registers of ``u_sample_if``, ``u_ctrl`` and ``u_bridge`` at
the flip-flop is the second IDLE lever, bounded by those figures.
Downsizing and the gated branches' buffers matter little in IDLE, where
the logic switches 0.116 mW.

Refusals
========

Each script was seen to fail on its bad inputs, as the following table
shows.

=================================  ==============================================================
Case                               FAIL line
=================================  ==============================================================
``power_breakdown_nan_row.tcl``    ``unparsed power line 'Clock  1.30622e-03 nan 1.45390e-05
                                   3.18870e-03  12.6%' in the load window``
``power_breakdown_lost_cell.tcl``  ``Clock internal power of the load window: instances sum to
                                   1.29407e-03 W, the report reads 1.30622e-03 W``
``spef_half.awk``                  ``44799 nets without parasitics in .../half.spef, for example
                                   {haddr[11]} {haddr[2]} {haddr[4]}``
=================================  ==============================================================

Each power case stopped in the load window after its dump was read, in
4 min 24 s and 4 min 33 s.

Files
=====

The tables in ``runs/b01/`` are generated. ``power_groups.csv``,
``power_vt.csv``, ``power_units.csv``, ``power_clock.csv`` and
``power_summary.txt`` were written by ``scripts/power_breakdown.tcl``
through ``make power_breakdown``, and ``slack_func_SS.csv``,
``slack_func_FF.csv``, ``slack_shift_SS.csv`` and ``slack_shift_FF.csv``
by ``scripts/slack_histogram.tcl`` through ``make slack_histogram``, both
with ``BREAKDOWN_FROM`` naming r20's build folder. Power is in mW, slack
in ps.

Not checked
===========

The held part of the clock pin power counts cycles in which the output
does not toggle, not the cycles in which an enable would be low, and the
cost of the gates is not counted. No swap, resize or gate was tried, so
the saving of each lever is bounded, not measured. Power is at TT on
r20's two dumps, which were not simulated again. The cell histogram was
made for the ``func`` mode at SS only, and hold was not checked by cell.
