====================================================
l01_vt_recover : threshold recovery on release 1.1
====================================================

Release 1.1 was closed for timing alone, and 23,288 of its 89,653 cells
are SLVT. The threshold recovery stage (``flow/usfd/vt_recover.tcl``,
``make recover``) runs after the timing ECO on the routed database. It
moves cells with slack to spare one or two Vt steps slower (SLVT to LVT,
LVT to RVT), which changes neither a wire nor a function, and hands its
swap list to a session of its own that writes ``recover.odb`` from
``eco.odb``. The final stage now starts from ``recover.odb``.

The stage of commit bc6cf8d ran twice on the ECO database of run r20
(``eco.odb``, with ``5_1_grt.sdc`` and the timing ECO's log, copied to
``build/usfd``), at 4 threads::

  make recover NUM_CORES=4 -o build/usfd/eco.odb

The option keeps r20's ECO database, which the ECO inputs of the later
commits would otherwise rebuild. Both runs wrote the same swap list of
38,359 cells, and so did a third run at commit b8081d9, which changes
only comments, in 7 min 7 s.

Method
======

The session loads and extracts the database as the timing ECO does and
first reads the ECO's last figures again::

  usfd recover: before, setup 12.63 ps, hold 6.40 ps (SS setup 12.63 ps, FF hold 6.40 ps)
  usfd recover: equal to the timing ECO's figures in .../5_2_eco.log

Every standard cell with a slower twin is a candidate, except the cells
in the following table. Flip-flops are candidates. The guard reads the
slack at all their pins, so the paths captured at D, SI and SE with the
new setup times and those launched at the clock pin with the new
clock-to-output time are timed at the new Vt. The synchronizer
flip-flops are left out, because a slower threshold lengthens their
resolution time.

=========================================================  =====
Left out                                                   Cells
=========================================================  =====
Clock-tree cells (an output on the clock network)          302
Spare cells                                                210
Ties, taps and other physical cells                        537
Synchronizer flip-flops                                    30
=========================================================  =====

The candidates are ordered by the leakage that their next step saves at
TT, largest first, then by name. The leakage of a master is the
``leakage_power`` group without a ``when`` condition in the TT Liberty
files, read by the stage. A swap is kept only where the worst setup path
through the cell keeps 20 ps at SS, hold stays at 0 ps or more at both
corners, and no pin on the cell's nets comes within 3% of its slew or
capacitance limit. That margin is the timing ECO's, below which it would
resize the driver.

Each round swaps every queued cell at once and times the block. The
worst path to each endpoint under 20 ps is then read, and the round's
cells on it are undone, least saving first, until their estimated delay
covers the deficit. This repeats until no path under the guard holds a
cell of the round. The remaining cells of the round are checked for
hold, slew and capacitance, and the cells that went to LVT form the
queue of the next round. At the end, every swapped cell is checked again
with all swaps in place, and any cell under the guard goes back one step
until none is. A final check then compares every cell with the loaded
database and refuses the run on any cell below the guard, any clock-tree,
spare or synchronizer cell swapped, or any move that is not to a slower
threshold of the same cell.

Delay of a step
---------------

The rollback estimate comes from the arc delays of 614 SLVT and 240 LVT
logic cells, sampled across the block and swapped at once on the same
database in a session of this run.

===========  =====  ======  ====  ====  ====
Step         Cells  Median  10%   90%   Max
===========  =====  ======  ====  ====  ====
SLVT to LVT  614    +19%    +11%  +26%  +32%
LVT to RVT   240    +34%    +28%  +42%  +55%
===========  =====  ======  ====  ====  ====

Undoing a step therefore takes back about 16% (LVT) or 25% (RVT) of the
delay that the cell has after it.

First versions
--------------

A first version timed each swap on its own after it. A swap and the
query of the cell's slack took 14 to 18 ms where the cells were close,
but 100 to 400 ms scattered over the block, since the required times of
the whole fan-in cone were renewed. Batches of 4,000 cells with one by
one retries of the failing ones took 19 to 258 s a batch and were
stopped after six of about 19 batches. A rollback, with the timing of
the block and the reading of its paths, takes 0.2 to 14.9 s.

Reading ten paths to each endpoint in each rollback took one session
from 2.9 to 7.0 GB in a single call and the whole stage to 18.0 GB, and
two runs differed in one cell (``u_bm/_21401_``), because OpenSTA returns
paths of equal slack in no fixed order. The stage now reads the worst
path to each endpoint and sorts paths of equal slack by their pin names.

Results
=======

The two runs of the stage took 6 min 56 s and 6 min 40 s from start to
``recover.odb``, with a peak resident size of 3.2 GB in both
(``/usr/bin/time``). The session's own figures were::

  usfd recover: round 1, 39909 cells one step slower, 11.8 s
  usfd recover: round 1, 115.6 s in all
  usfd recover: round 2, 22067 cells one step slower, 3.8 s
  usfd recover: round 2, 132.0 s in all
  usfd recover: 41 swaps refused for setup before the swap
  usfd recover: 5980 swaps refused for setup
  usfd recover: 47 swaps refused for limit
  usfd recover: verification 1, 38359 cells swapped, 0 under the guard, 23.2 s
  usfd recover: 38359 cells swapped (L to R 16292, SL to R 17590, SL to L 4477)
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover: 398.2 s in all

Round 1 took 25 rollbacks and round 2 took 100, the last of each
undoing nothing. The swaps include 8,088 of the 8,325 scan flip-flops
(LVT to RVT), and 15 of the 20 cells that the timing ECO had made SLVT,
which now keep 20 ps at LVT or RVT.

The following table sets the ECO database against the recovered one in
the stage's session, and the power of ``check_power`` against run r20.

=================================  ===================  ===================
Figure                             r20 ``eco.odb``      ``recover.odb``
=================================  ===================  ===================
SLVT cells                         23,288 (25.98%)      1,221 (1.36%)
LVT cells                          17,741               5,926
RVT cells                          48,624               82,506
TT leakage of the standard cells   422.98 uW            55.59 uW
Setup at SS                        +12.63 ps            +12.80 ps
Hold at FF                         +6.40 ps             +8.02 ps
``clk`` insertion, skew (SS)       286.9 ps, 51.1 ps    286.7 ps, 51.1 ps
Worst slew                         304.65 ps            309.75 ps
Worst capacitance                  19.10 of 23.04 fF    19.10 of 23.04 fF
Full-load standard-cell power      16.250 mW            15.073 mW
IDLE standard-cell power           1.781 mW             1.369 mW
IDLE share of full load            10.96%               9.08%
=================================  ===================  ===================

The worst setup path of the block (``u_ctrl/state[2]`` to
``u_bm/fetch_parent_code[21]``) holds no swapped cell. Its data path is
0.4 ps faster, because cells beside it now load its nets less, and its
launch and capture clock edges come 0.2 and 0.3 ps earlier, because the
RVT flip-flops load the clock leaves less. The worst slew is at
``u_regs/_17395_/B2`` (309.75 ps, 96.8% of the limit).
The SLVT cells left are 269 clock buffers, 208 spare cells and 744 cells
whose swap was refused.

The worst setup slack of the swapped cells is spread as follows.

==================  ======
Setup slack (ps)    Cells
==================  ======
20 to 40            8,770
40 to 60            4,678
60 to 100           4,851
100 to 200          10,564
200 to 400          6,336
400 to 800          2,609
800 or more         549
No path             2
==================  ======

Power
=====

The swaps change no wire and no function, so the power was measured
without a new simulation. The swap list was applied to a copy of r20's
``final.odb`` with ``eco_apply.tcl``, and ``scripts/check_power.tcl`` ran
on it with r20's ``final.spef`` and r20's two VCD windows
(``build/usfd/power/design`` of r20, read only)::

  standard-cell power: full load 15.073 mW, idle 1.369 mW
  PASS power: idle 9.08% of full load, limit 14.0%

The groups of the report are compared in the following table (mW).

=============  ========  ========  ========  ========
Group          Load r20  Load l01  IDLE r20  IDLE l01
=============  ========  ========  ========  ========
Sequential     6.030     5.735     0.627     0.582
Combinational  7.031     6.179     0.576     0.211
Clock          3.189     3.160     0.578     0.576
=============  ========  ========  ========  ========

Full-load power fell by 1.18 mW (7.2%) and IDLE power by 0.41 mW
(23.1%). Leakage gave 0.30 mW of the full-load saving and 0.38 mW of the
IDLE one. Internal power fell by 0.77 mW at full load, 0.27 mW of it in
the flip-flops, and switching power by 0.11 mW, since the slower cells
have smaller input capacitance. The IDLE figure is under the release 1.2
target of 1.51 mW. The full-load figure is 0.45 mW over its target of
14.62 mW, which the recovery alone does not reach.

``check_slvt`` on the same database gave::

  PASS slvt: SLVT 1221 of 89653 cells, 1.362%, limit 28.0% (25102 cells)

Sign-off timing
===============

The timing group of sign-off ran on the same recovered copy of r20's
``final.odb``, through a copy of ``signoff/usfd.toml`` whose ``[files]``
name that database, with ``--only timing -j 4``. It extracts its own
parasitics and took 7 min 28 s::

  PASS  electrical   13 of 13 items passed, 267 s
  PASS  parasitics   3 of 3 items passed, 268 s
  PASS  slack        36 of 36 items passed, 269 s
  PASS  corners      11 of 11 items passed, 269 s
  PASS  constrained  19 of 19 items passed, 447 s
  PASS  clocks       16 of 16 items passed, 447 s
  PASS  exceptions   3 of 3 items passed, 447 s
  PASS  sdc          21 of 21 items passed, 447 s
  figures: period_ns=1.25 setup_slack_ns=0.012799 hold_slack_ns=0.00934 timed_endpoints=42669 exceptions=13 excepted_endpoints=502 max_delays_ns=1.25

Its items give setup +12.80 ps at SS and hold +9.34 ps at FF (r20:
+12.63 ps and +7.77 ps), the worst slew 309.8 ps at
``u_regs/_17395_/B2`` at SS, the worst capacitance 19.1 of 23.04 fF, and
a clock-pin slew at TT of 49.03 ps (r20: 50.04 ps).

Tests
=====

``make test_recover`` replays the stage's swap list on the ECO database,
applies a case after the verification and must see the final check
refuse it and write no swap list. Both cases were refused::

  case: place10798 derated late by 1.07, setup slack 20.02 to 18.06 ps
  FAIL recover: u_bm/cand\[34\]$_DFFE_PP_ at 18.06 ps setup slack, below the 20 ps guard
  PASS test_recover: the recovery refuses recover_under_guard
  case: clock buffer clkbuf_0_clk now BUFx24_ASAP7_75t_L
  FAIL recover: clkbuf_0_clk is a clock-tree cell and was swapped to BUFx24_ASAP7_75t_L
  PASS test_recover: the recovery refuses recover_clock_buffer

``make test_recover_eco`` runs the timing ECO's analysis (``eco.tcl``
with resizes listed) on ``recover.odb`` in a work folder of its own. It
found nothing to swap, resize or split, and the same figures as the
stage::

  usfd eco: before repair, setup 12.80 ps, hold 8.02 ps
  usfd eco: round 1, 0 cells to SLVT, setup 12.80 ps, hold 8.02 ps, 0 pins over the slew limit
  usfd eco: 0 pins within 3% of the slew limit
  usfd eco: 0 pins within 3% of the capacitance limit
  usfd eco: 0 cells to resize, 0 nets to split

On its case, which puts the 20 cells of r20's ECO back to LVT, the
analysis found failing paths again and the check refused it::

  usfd eco: before repair, setup -13.47 ps, hold 8.02 ps
  usfd eco: round 1, 34 cells to SLVT, setup 12.80 ps, hold 8.02 ps, 0 pins over the slew limit
  PASS test_recover_eco: the check rejects tests/cases/recover_eco_undone.tcl

Not run
=======

The final stage (port wires, fill, extraction, stream) was not run from
``recover.odb``. The power, ``check_slvt`` and sign-off timing figures
come from r20's ``final.odb`` with the swap list applied and from r20's
``final.spef``, and the power from the activity of r20's netlist, with
no new simulation. The other own checks, the views and the rest of
sign-off (DRC, LVS, IR drop, the function checks) were not run on the
recovered database, and the sign-off run left out every group but
timing. The stage was not run with ``TIMING_ECO=0`` or after an ECO
route, so reading the ECO route's log was not exercised, and the
metal-only stage with ``VT_RECOVER=0`` was not run.
