=================================================
r16_eco_split : sign-off on the 2:1 outline
=================================================

Run r13 built the 2:1 outline and missed three sign-off items by a few
percent (clock-pin slew of one ``u_mac`` leaf at TT, slew of one
``u_regs`` net and capacitance of one ``u_list`` AOI21x1 at FF). Run r15
widened their drivers on the routed database, which cleared the first and
the last but left the ``u_regs`` net at 342.3 ps. This run splits such
nets instead. It took the routed database of r13 (commit 925a716, whose
route-stage inputs differ from today's only in a comment of
``flow/usfd/route.mk``) through ``make eco final NUM_CORES=8`` of commit
1dfaf43.

Changes
=======

- A signal net of eight loads or more that is over, or within 3% of, its
  slew or capacitance limit has the far half of its loads moved behind a
  new BUFx4f placed at their centre. A smaller net's driver takes the next
  drive strength, and a BUFx12 clock buffer whose sinks read over 60 ps at
  SS becomes a BUFx24 (``flow/usfd/eco.tcl``).
- ``eco_route.tcl`` extracts the routed database after writing it and
  reports setup, hold, slew and capacitance.

ECO
===

The analysis chose one resize and three splits::

  usfd eco: 20 pins within 3% of the slew limit
  usfd eco: 1 pins within 3% of the capacitance limit
  usfd eco: resize clkbuf_leaf_0_mac_clk to BUFx24_ASAP7_75t_SL
  usfd eco: split the loads of net12143
  usfd eco: split the loads of u_regs/net9527
  usfd eco: split the loads of u_list/_07220_

``net12143`` is a scan-enable leaf of ``u_list``. The ``u_regs`` net's
new buffer stands at (76.4, 203.0) um among the far loads, 41 um from the
driver. The router stopped in its first attempt on the same pin as in r14
and r15, and the second attempt, with ``net12114`` rerouted as well,
ended with no violation (20 min 13 s, 29.6 GB)::

  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point
  eco_route: 1 pins without access point, listed for the next attempt
  eco_route: wires of net12114 destroyed for u_list/entries\[777\]$_SDFF_PP0_/SE
  eco_route: 14 nets rerouted
  eco_route: after routing, setup 16.90 ps, hold 8.02 ps, 0 slew and 0 capacitance violations

The ECO stage took 44 minutes and the fill, report and stream 11.

Sign-off
========

``signoff/pending`` was emptied before the run.
``signoff run signoff/usfd.toml -j 8 --record`` (23 min) gave::

  PASS  electrical   13 of 13 items passed, 256 s
  PASS  clocks       16 of 16 items passed, 671 s
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS usfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +16.90 ps at SS and hold +7.83 ps at FF (functional
and shift modes), clock-pin slew 58.38 ps against 60 ps at TT, ``clk``
arrival 240.9 ps with 53.7 ps of skew, IR drop 0.65% (4.58 mV), 26.31 mW
over the workload, 89,477 placed cells, 574,664 um of wire, no DRC
violation. Mutants 8, 13 and 96 survive as before, inside the check's
bar.

The release bars were then applied to the same layout with
``signoff run signoff/usfd.toml -j 8 --release``, which compared the 23
recorded figures and gave::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
==========

The following table lists the project's own checks on the layout of this
run, with the views of commit 9d26fcb (setup and hold arcs with the
sign-off derates, as in run v05).

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
check_floorplan_final    die 125.280 x 250.560 um, aspect 2.0000, worst port   PASS
                         buffer 3.69 um (``scan_en``) of 213 ports
check_clock              ``clk`` insertion 292.4 ps, skew 56.2 ps at SS        PASS
check_slvt               25.795% (23,081 of 89,477 cells)                      PASS
check_util               53.28%                                                PASS
check_power              idle 10.97% (1.784 of 16.264 mW)                      PASS
check_pins               36 of 36 sample pins, nothing above M7, VDD and VSS   PASS
                         on M7
check_liberty            7,650 arcs a corner within 0.23 ps at nine slew       PASS
                         points, at SS, TT and FF
check_array              setup +749.32 ps SS, hold +89.87 ps FF between        PASS
                         copies, models within 0.60 ps with derates,
                         12 cycles from ``smp_in`` to ``smp_out``
scan_shift               8 chains, 8,325 scan flip-flops                       PASS
xsim                     control outputs known after reset                     PASS
gate_activity            root clock gates against the detector state           PASS
=======================  ====================================================  ======

Before and after
================

The following table compares the run with r12 (equal to r11) and r13.

=========================  ====================  ====================  ====================
Figure                     r12                   r13                   r16
=========================  ====================  ====================  ====================
Die                        127.44 x 250.56 um    125.28 x 250.56 um    125.28 x 250.56 um
Die area, aspect           31,931.4 um2, 1.966   31,390.2 um2, 2.000   31,390.2 um2, 2.000
Core                       123.12 x 246.24 um    123.12 x 246.24 um    123.12 x 246.24 um
Utilization (floorplan)    53.28%                53.28%                53.28%
Worst port-buffer wire     90.77 um              3.69 um               3.69 um
Setup at SS                +6.27 ps              +16.90 ps             +16.90 ps
Hold at FF                 +10.02 ps             +8.02 ps              +7.83 ps
``clk`` insertion, skew    303.6 ps, 67.0 ps     291.6 ps, 56.8 ps     292.4 ps, 56.2 ps
Clock-pin slew at TT       under 60 ps           62.8 ps               58.4 ps
Worst signal slew at FF    under 320 ps          324.4 ps              under 320 ps
SLVT share                 25.76%                25.79%                25.80%
Idle power                 10.84%                10.97%                10.97%
IR drop                    0.70%                 0.65%                 0.65%
Cells (placed)             89,686                89,474                89,477
Wire                       5.7624e5 um           5.746e5 um            5.7466e5 um
DRC, routing               0, 0                  0, 0                  0, 0
Sign-off                   PASS (29)             FAIL (25 passed)      PASS (28)
=========================  ====================  ====================  ====================

The r12 run compared its figures with the record, so its record check
counted as passed. A run with ``--record`` writes the figures instead and
counts that check as not applicable.

Not run
=======

The layout was not rebuilt from a clean checkout with this flow, so the
ECO stage's two router attempts were seen on this database only.
