=====================================================
r21_power : fine clock gates and threshold recovery
=====================================================

Run r21 is the first full layout of release 1.2's power recovery. It was
built in the project's checkout (``make final NUM_CORES=8`` after the
trial trees, stage by stage) from commit 92ad68d with the stage scripts of
b36d1f3, and is not a release run. It carries the eleven fine clock gates
of specification section 4.1 and the threshold recovery stage after the
timing ECO (run l01). Downsizing at global route is not in it (run d02).

Clock tree
==========

The first tree put each fine gate below its root gate, so a second gate
delay and a second tree stood between the root gate and the registers. It
read 488.3 ps of ``clk`` insertion and 72.9 ps of skew at SS before the
tree's repair, against 309.6 and 57.8 ps in run r20. The fine gates of the
search and trace groups were then moved onto the free clock with the AND
of both enables (commit f874d7d), which gave 361.0 and 96.6 ps.

The rest of that skew came from the free branch, which lost most of its
registers to the gates. The nearest free leaf stood 120 um from the
traceback SRAMs, nine bridge and reset registers by the ``clk`` pin hung
at the end of a 143 um feed and read 349 ps, and SRAMs tapped from the
nearest net of any arrival were clocked 140 ps early or 120 ps late, with
5,665 and 6,784 hold buffers at the tree. ``cts_post.tcl`` now taps each
SRAM and the far leaf's new repeater from the free net within reach whose
arrival comes nearest the mean register arrival, trying the candidates
with the placement estimate (commit a81b7f1). The hold repair then
inserted 4,324 buffers, against 4,072 in run r20.

The following table gives the tree at each stage, at SS with 5% OCV.

=================  ==================  ==============  ======================
Stage              ``clk`` insertion   ``clk`` skew    Source
=================  ==================  ==============  ======================
Clock tree         317.1 ps            59.7 ps         ``4_1_cts.log``
Global route       333.9 ps            69.0 ps         ``5_1_grt.log``
Final              311.6 ps            66.6 ps         ``check_clock``
r20, final         286.9 ps            51.1 ps         ``check_clock``
=================  ==================  ==============  ======================

``check_clock`` passes (350 and 80 ps). Sign-off's clock-pin slew at TT
does not: 16 of 8,325 clock pins exceed 60 ps, ``u_ctrl/res_valid`` at
116.26 ps on the upper free net ``clknet_1_1_0_clk_regs``, one store
register at 78.1 ps on a split leaf, and 14 list and store registers at
60.4 to 65.0 ps on full leaves of 40 registers behind BUFx24. Run r20 read
50.04 ps. This is the one failing item of the run.

Timing and recovery
===================

The following table gives setup at SS and hold at FF through the flow.

======================================  ==========  ==========
Stage                                   Setup       Hold
======================================  ==========  ==========
Global route (estimate)                 +15.29 ps   +14.66 ps
Detailed route, before the timing ECO   -29.92 ps   +7.30 ps
After the timing ECO (103 SLVT swaps)   +35.24 ps   +6.15 ps
After the threshold recovery            +20.02 ps   +11.48 ps
Sign-off (``--only timing,layout``)     +20.02 ps   +10.48 ps
r20 sign-off                            +12.63 ps   +7.77 ps
======================================  ==========  ==========

Detailed route cost 45 ps against global route, more than the 33 to 37
ps of runs r19 and r20. The timing ECO also resized two leaf buffers and
split one load, which needed an ECO route. Its first two attempts stopped
on DRT-1231 at ``u_bm/fetch_group_code[14]`` SI and
``u_bm/fetch_group_code[8]`` SE, which the worker-edge search of run d01
did not find (0 nets), and the third routed clean. The three attempts took
67 minutes.

The recovery took 41,081 candidates one step slower, undid 94 under the
guard in its rollbacks, refused 5,932 swaps for setup and 94 for slew or
capacitance, and took 6 min 3 s. SLVT cells fell from 23,423 to 1,236
(26.23% to 1.38%), and the TT leakage of the standard cells from 428.80
to 63.13 uW.

Power
=====

The following table compares the power with run r20, at TT on the two
windows of ``check_power`` (``make check_power`` on the final database and
parasitics, with the final netlist simulated on the locked workload, BENCH
PASS with 9,291 and 37,164 cycles as in r20). The activity of r21's
clock-tree netlist, read on the same final database, gave the same
figures to the third decimal.

===========================================  ==========  ==========  ==========
Figure                                       r20         r21         Target
===========================================  ==========  ==========  ==========
Standard cells, full load                    16.250 mW   11.324 mW   14.62 mW
Standard cells, IDLE                         1.781 mW    1.146 mW    1.51 mW
IDLE against full load                       10.96%      10.12%      14%
Sequential, full load                        6.030 mW    3.173 mW
Combinational, full load                     7.031 mW    6.052 mW
Clock network, full load                     3.189 mW    2.098 mW
Leakage, IDLE                                0.437 mW    0.063 mW
Sign-off whole run, standard cells           7.17 mW     5.09 mW
Sign-off whole run, with the SRAMs           26.30 mW    24.21 mW
===========================================  ==========  ==========  ==========

At global route, with the same activity, the fine gates alone gave
12.604 mW at full load and 1.594 mW in IDLE, against 16.543 and 1.839 mW
for r20's global-route database.

Other figures
=============

The following table gives the rest of the checks that ran.

=====================================  ===========================  ==================
Check                                  r21                          r20
=====================================  ===========================  ==================
``check_slvt``                         1.38% (1,236 of 89,309)      25.98%
``check_util``                         53.53% (52.44 to 53.56)      53.48%
``check_floorplan``                    29 passed                    29 passed
Sign-off IR drop                       0.65%                        0.69%
Sign-off wire length                   578,700 um                   569,459 um
Sign-off routing, DRC rules            0 violations                 0
Scan chains (``check_floorplan``)      8 of 8, 8,325 flip-flops     8 of 8
``scan_shift``                         8 of 8 chains pass, 148 s    8 of 8
``xsim`` (RTL, four-state)             pass                         pass
``gate_activity`` (RTL)                12 of 12 runs pass           pass
Sign-off bench, coverage, mutants      pass                         pass
=====================================  ===========================  ==================

The core width is frozen at 123.12 um (specification section 7). The
computed width would have stayed the same, and utilization rose by 0.05
points to 53.53%, 0.03 points inside the limit.

Stage times: synthesis 3 min 4 s, floorplan 1 min 6 s, global placement
6 min 56 s, clock tree 8 min 47 s, global route 9 min 21 s, detailed route
51 min 12 s (30.3 GB), timing ECO with three ECO routes 73 min, recovery
6 min 3 s, final report 6 min 9 s.

Not run or open
===============

- Sign-off's clock-pin slew fails at TT (above). It needs the tree stage
  to keep registers off upper free nets and to split gated leaves at a
  lower limit, and a new layout.
- The views, ``equiv``, ``gatesim``, ``crossings``, ``structure``, DRC and
  LVS of sign-off, ``check_pins``, ``check_liberty``, ``check_array`` and
  ``check_row_drc`` were not run on r21.
- The ECO route's DRT-1231 stops were not traced.
- The metal-only drill was not run on r21.
