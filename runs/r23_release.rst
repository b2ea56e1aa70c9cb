=============================================
r23_release : release 1.2 from a clean clone
=============================================

Run r23 is the release run of release 1.2. A fresh clone of commit
bd05563 (the head of main, whose ``runs/signoff.csv`` holds the record
renewed from run r22 in commit 6dfc4a1) was made beside the project's
checkout, with ``build/`` a link to an empty folder, and ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from 10:32:31 to 13:56:19 UTC (3 h 23 min 48 s), exit status 0. It built the
layout from synthesis to GDS, wrote the views, ran sign-off with the
release bars and then every own check. ``lock`` was judged in the run
itself, since the clone's folder has the locked limits beside it.

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --release`` inside ``make signoff``
gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 42 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  crossings    8 of 8 items passed, 256 s
  PASS  lvs          7 of 7 items passed, 274 s
  PASS  electrical   13 of 13 items passed, 293 s
  PASS  parasitics   3 of 3 items passed, 295 s
  PASS  slack        36 of 36 items passed, 297 s
  PASS  corners      11 of 11 items passed, 297 s
  PASS  coverage     4 of 4 items passed, 436 s
  PASS  bench        16 of 16 items passed, 438 s
  PASS  macros       11 of 11 items passed, 480 s
  PASS  power        4 of 4 items passed, 843 s
  PASS  exceptions   3 of 3 items passed, 848 s
  PASS  constrained  19 of 19 items passed, 848 s
  PASS  clocks       16 of 16 items passed, 848 s
  PASS  sdc          21 of 21 items passed, 848 s
  PASS  routing      6 of 6 items passed, 1084 s
  PASS  drc          3 of 3 items passed, 1246 s
  PASS  gatesim      24 of 24 items passed, 1265 s
  ...
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``release: true``. ``record`` found all 23 main figures
within their bands of ``runs/signoff.csv``, which holds r22's figures, so
the record is not renewed again. The five checks that do not apply are
those of an ECO start (``frozen``), a kit without antenna rules in the
sign-off set, views rebuilt elsewhere, a design of one level, and a fault
list, as in releases 1.0 and 1.1.

Same layout as r22
==================

r23 built the same layout as run r22, the candidate from a clean clone of
commit 2039853, whose later commits change only the README, ``doc/`` and
``runs/``. The flow's table of stage databases gives the same SHA-1 for
every database from synthesis to global route (for example ``3_5_place_dp``
f3cbeaf9..., ``4_1_cts`` 7f6c3052..., ``5_1_grt`` ae94db63...), the final
netlist ``final.v``, the abstract and the SS timing view are byte for byte
equal, and 109 of the 110 figures of sign-off's report are equal; the one
that differs is the time of the RTL simulation (7.8 s against 5.6 s). The
GDS files differ in their header date; an XOR of the two was not run. The
figures of r22's record (``runs/r22_candidate.rst``) therefore hold for the
release, and the table below repeats them.

Build
=====

The following table gives the time of each stage, from the dates of the
stage databases, and the peak memory of the flow's steps.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Synthesis              3 min 48   0.6 GB
Floorplan, spares      2 min 12   1.2 GB
Placement              13 min 4   1.9 GB
Clock tree             11 min 14  2.1 GB
Global route           12 min 23  3.4 GB
Detailed route         59 min 13  29.6 GB
ECO (swaps only)       2 min 29
Threshold recovery     8 min 17
Fill, report, stream   7 min 29   4.1 GB
Views (three at once)  12 min 2
Sign-off               22 min 37
Own checks             44 min 49
=====================  =========  ===========

The run shared the machine. A metal-only drill (run e04) ran its choice,
its synthesis and a first detailed route on the checkout beside it; that
route started 20 minutes before r23's, and the kernel ended it for memory
four minutes after r23's detailed route had started (the drill's processes
carried the highest OOM score, so that the release run would be spared).
A second drill route ran from the end of r23's detailed route to the
start of its sign-off, and ``make test_checks`` ran on r22's build at four
threads from 11:37. The stage times are therefore up to a few minutes
longer than r22's.

The stages gave the same lines as in r22::

  usfd cts: clk  registers  8238  insertion  305.8 ps  earliest  257.9 ps  skew  47.9 ps
  usfd grt: 50 slow clock leaves split
  usfd grt: clk  registers  8238  insertion  332.0 ps  earliest  265.5 ps  skew  66.5 ps
  usfd eco: before repair, setup -13.18 ps, hold 5.35 ps
  usfd eco: round 1, 49 cells to SLVT, setup 3.40 ps, hold 5.35 ps, 0 pins over the slew limit
  PASS recover: 39358 swaps written to .../5_2_recover_swaps.tcl

Own checks
==========

The project's own checks, which ``make signoff`` ran after the command,
are listed in the following table. Each gave the same figure as on r22.

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
xsim                     control outputs known after reset                     PASS
gate_activity            root clock gates against the detector state, 12 runs  PASS
scan_shift               8 chains, 8,325 scan flip-flops through the gated     PASS
                         groups, 149 s
check_clock              ``clk`` insertion 301.3 ps, skew 56.6 ps at SS        PASS
check_slvt               1.506% (1,346 of 89,387 cells)                        PASS
check_util               53.53% (52.44 to 53.56)                               PASS
check_power              full load 11.650 mW, idle 1.172 mW (10.06%)           PASS
check_pins               36 of 36 sample pins, VDD and VSS on M7               PASS
check_liberty            7,650 arcs a corner at nine slew pairs within         PASS
                         0.24 ps (SS), 0.23 ps (TT, FF)
check_floorplan_final    30 spare clusters, 480 cells; 8 chains hold 8,325 of  PASS
                         8,325 scan flip-flops; worst port buffer 3.82 um
check_array              setup +740.25 ps SS, hold +99.11 ps FF between        PASS
                         copies, models within 0.90 ps with derates,
                         12 cycles from ``smp_in`` to ``smp_out``
check_row_drc            36 of 36 sample bits joined at each of 3 seams, 0     PASS
                         markers added or gone, 0 across a seam, 9.6 min
=======================  ====================================================  ======

``make test_checks`` ran on r22's build in the project's checkout (the same
layout) from 11:37 at four threads, beside this run, in 1 h 28 min 40 s
with exit status 0: every own check rejected each of its bad inputs
(``test_xsim``, ``test_gate_activity``, ``test_trace_refusals``,
``test_scan_shift``, ``test_check_clock``, ``test_check_slvt``,
``test_check_util``, ``test_check_power``, ``test_check_pins``,
``test_check_liberty``, ``test_check_array``, ``test_check_array_underated``,
``test_check_row_drc``, ``test_integration_figures``).

Against release 1.1
===================

The following table sets the release against run r20, release 1.1. Power
is at TT in the two windows of ``check_power``. The breakdown is ``make
power_breakdown`` on each final database (run b01 for r20, r22's build for
release 1.2, the same layout), the slack histogram ``make slack_histogram``
in mode func at SS.

===========================================  =======================  =======================
Figure                                       r20 (release 1.1)        r23 (release 1.2)
===========================================  =======================  =======================
Standard cells, full load                    16.250 mW                11.650 mW (-28.3%)
Standard cells, IDLE                         1.781 mW                 1.172 mW (-34.2%)
IDLE against full load                       10.96%                   10.06%
Sequential, full load                        6.030 mW                 3.175 mW
Combinational, full load                     7.031 mW                 6.059 mW
Clock network, full load                     3.189 mW                 2.417 mW
Clock network, IDLE                          0.578 mW                 0.638 mW
Leakage of the standard cells, IDLE          0.437 mW                 0.068 mW
TT leakage of the standard cells (recovery)  not run                  434.45 to 69.48 uW
Sign-off whole run, standard cells           7.17 mW                  5.22 mW
Sign-off whole run, with the SRAMs           26.30 mW                 24.35 mW
SLVT, LVT, RVT cells                         25.98%, not counted      1.51%, 6.55%, 91.95%
Placed cells                                 89,653                   89,387
Cell area                                    11,528 um2               11,607 um2
Utilization at the floorplan                 53.48%                   53.53%
Setup at SS (sign-off)                       +12.63 ps                +6.42 ps
Hold at FF (sign-off)                        +7.77 ps                 +3.79 ps
Setup endpoints below 10, 10 to 20, 20 to    0, 2, 49, 25,448         1, 3, 2,325, 23,192
60, over 60 ps
``clk`` insertion, skew (``check_clock``)    286.9 ps, 51.1 ps        301.3 ps, 56.6 ps
``hclk`` insertion, skew (no limit)          63.6 ps                  135.9 ps, 4.9 ps
Clock-pin slew at TT (sign-off)              50.04 ps                 46.79 ps
IR drop                                      0.69% (4.84 mV)          0.65% (4.56 mV)
Wire                                         569,459 um               578,827 um
Vias                                         1,039,752                1,047,338
DRC violations                               0                        0
Run time to the views                        1 h 53 min               2 h 12 min
Run time of ``make signoff``                 3 h 5 min                3 h 23 min 48 s
===========================================  =======================  =======================

Excepted endpoints
==================

Sign-off counts 504 excepted endpoints, where release 1.0's record held
502. Sign-off's own audit tables of mode func at SS
(``timing/func/SS/audit.tsv`` of the r22 and r20 builds) were compared.
They differ in one endpoint reached from ``scan_en`` into ``hclk``:
``u_ahb/u_gate_held/u_icg/SE``, the test enable of the ``hclk`` fine gate
of release 1.2 (specification section 4.1). Two exceptions of
``constraints/usfd_func.sdc`` start at ``scan_en`` and end at ``hclk``, the
``set_max_delay`` of one ``clk`` period and the ``set_false_path -hold``,
and both cover that pin, which gives the two more. That sign-off counts an
endpoint once for each exception that covers it was read from these two
tables, not from its documentation. Mode shift lists the same 80 such rows
in both builds.

Not run
=======

- An XOR of r23's GDS against r22's.
- A second run from an empty ``build/`` on another machine.
