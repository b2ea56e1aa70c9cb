====================================================
r20_release : release 1.1 from a clean checkout
====================================================

Release 1.1 adds 30 spare-cell clusters to the base layers (specification
section 6.4), carries the port wires to the die edge in the database
(run p02) and removes the cause of the ECO route's stop on DRT-1231 (run
d01). Function, RTL, bench, constraints and targets are those of release
1.0. A fresh clone of commit 9d9fca6 in its own folder, with ``build/`` a
link to an empty folder and an empty ``HOME``, ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It started at 14:41:43 UTC and ended at 17:46:21 UTC with exit status
0, after 3 h 4 min 38 s (11,078 s). During its first 25 minutes a run of the
continuous-integration script shared the machine, and a metal-only ECO
session of about 30 GB ran beside it until 15:23, so the detailed route
was held back for 5 minutes until that session ended. The commits after
9d9fca6 add the metal-only ECO stage, the drill and the documents. Of the
release's stages they change only ``flow/usfd/port_wires.tcl``, which also
accepts a database whose port wires reach the die edge already (the
stage's own case), and the timing ECO's worker-edge search, which moved
into ``flow/usfd/route_edges.tcl`` for both ECOs. A rebuild from a later
commit runs the ECO and final stages again, and that was not done.

Build
=====

The following table gives the time of each stage, read from the dates of
the stage databases and the flow's logs, and the peak memory of the flow's
steps.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Synthesis              4 min 31   0.6 GB
Floorplan, spares      2 min 33   1.2 GB
Placement              13 min 31  2.0 GB
Clock tree             6 min 18   2.1 GB
Global route           10 min 6   3.3 GB
Detailed route         55 min 54  30.4 GB
ECO (swaps only)       1 min 55
Fill, report, stream   6 min 57   4.2 GB
Views (three at once)  10 min 59
Sign-off               20 min 15
Own checks             51 min 38
=====================  =========  ===========

The floorplan derivation counted the spare budget and kept the core::

  usfd outline: cells 10912.0 um2, scan flops +606.9, spares 63.5, macros 4516.7, taps 106.4, total 16205.4
  usfd outline: core 123.120 x 246.240 um, 53.45% utilization expected
  usfd spares: 30 clusters of 16 cells (480 cells, 59.5 um2), cluster 3.888 x 0.540 um
  usfd spares: no cluster in squares 7_0, 7_3

The chain stitching left the 60 spare flip-flops out, and the clock-tree
stage gave 13 clusters SLVT, 15 RVT and 2 LVT by their neighbours. Global
route read no overflow, setup +15.30 ps and hold +14.69 ps (run r19: no
overflow, +17.78 ps and +14.52 ps). The ECO needed threshold swaps alone,
so no ECO route ran and the DRT-1231 fix was not exercised here (it was
exercised by the drill's route, run e01)::

  usfd eco: before repair, setup -22.19 ps, hold 6.40 ps
  usfd eco: round 1, 20 cells to SLVT, setup 12.63 ps, hold 6.40 ps, 0 pins over the slew limit
  usfd eco: 0 cells to resize, 0 nets to split
  port_wires: M4 72, M5 142 port wires carried to the die edge

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --release`` inside ``make signoff``
gave::

  PASS  drc          3 of 3 items passed, 1152 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report holds ``release: true`` and an empty list of checks not run,
and ``signoff/pending`` is empty. The lock was not applicable in this run
because the clone's folder had no locked limits beside it. The same
command with ``--only lock`` on the same clone, once the locked limits
were reachable, gave ``PASS  lock  2 of 2 items passed``.

Own checks
==========

The project's own checks, which ``make signoff`` runs after the command,
are listed in the following table.

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
xsim                     control outputs known after reset                     PASS
gate_activity            root clock gates against the detector state           PASS
scan_shift               8 chains, 8,325 scan flip-flops, 60 idle spare        PASS
                         flip-flops left out
check_clock              ``clk`` insertion 286.9 ps, skew 51.1 ps at SS        PASS
check_slvt               25.976% (23,288 of 89,653 cells, 208 of them spares)  PASS
check_util               53.48% (480 spare cells, 59.5 um2, counted)           PASS
check_power              idle 10.96% (1.781 of 16.250 mW)                      PASS
check_pins               36 of 36 sample pins, VDD and VSS on M7               PASS
check_liberty            7,650 arcs a corner within 0.24 ps at nine slew       PASS
                         points, at SS, TT and FF
check_floorplan_final    30 spare clusters, 480 cells, 59.5 um2; 8 chains      PASS
                         hold 8,325 of 8,325 scan flip-flops; worst port
                         buffer 3.70 um
check_array              setup +766.87 ps SS, hold +98.21 ps FF between        PASS
                         copies, models within 0.63 ps with derates,
                         12 cycles from ``smp_in`` to ``smp_out``
check_row_drc            36 of 36 sample bits joined at each of 3 seams, 0     PASS
                         markers added or gone, 0 across a seam, 10.4 min
=======================  ====================================================  ======

Against release 1.0
===================

The following table sets the release 1.1 layout against run r19.

=============================  ====================  ====================
Figure                         r19 (release 1.0)     r20 (release 1.1)
=============================  ====================  ====================
Placed cells                   89,477                89,653
Spare cells                    none                  480 (59.5 um2)
Cell area                      11,491 um2            11,528 um2
Utilization at the floorplan   53.28%                53.48%
Setup at SS                    +16.90 ps             +12.63 ps
Hold at FF                     +7.83 ps              +7.77 ps
``clk`` insertion, skew (SS)   292.4 ps, 56.2 ps     286.9 ps, 51.1 ps
Clock-pin slew at TT           58.38 ps              50.04 ps
SLVT share                     25.80%                25.98%
Idle power                     10.97%                10.96%
IR drop                        0.65% (4.58 mV)       0.69% (4.84 mV)
Wire                           574,664 um            569,459 um
Vias                           1,041,441             1,039,752
DRC violations                 0                     0
ECO routes                     2 (DRT-1231 once)     none needed
Run time                       3 h 21 min            3 h 5 min
=============================  ====================  ====================

The ECO of r20 made 20 threshold swaps for +12.63 ps of setup, where that
of r19 made 22 for +16.90 ps. The record check of sign-off found every
main figure within its band of ``runs/signoff.csv``, which therefore stays
at the figures of release 1.0.

Not run
=======

The flow was run once from the release commit. A second run from an empty
``build/`` on another machine and the whole row through the DRC deck were
not made. ``make test_checks`` was not run in full on this build:
``test_check_floorplan`` ran on the placed database of the same inputs and
``test_scan_shift`` on this final database, and both rejected every case.
