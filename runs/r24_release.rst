=============================================
r24_release : release 1.3 from a clean clone
=============================================

Run r24 is the release run of release 1.3. A fresh clone of commit
7ea4218 (the head of main, whose ``runs/signoff.csv`` holds the record
renewed from candidate c13's build in commit bff364a) was made beside the
project's checkout, with ``build/`` a link to an empty folder, and ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from 23:39:12 (26 December) to 03:23:49 UTC (3 h 44 min 37 s), exit status 0. It built the
layout from synthesis to GDS, wrote the views, ran sign-off with the
release bars and then every own check. ``lock`` was judged in the run
itself, since the clone's folder has the locked limits beside it. A first
release run of commit bff364a was stopped in placement when the clock
leaf lever of run t15 was taken into the recovery stage.

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --release`` inside ``make signoff``
gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 37 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  crossings    8 of 8 items passed, 152 s
  PASS  lvs          7 of 7 items passed, 243 s
  PASS  equiv        6 of 6 items passed, 287 s
  PASS  parasitics   3 of 3 items passed, 395 s
  PASS  electrical   13 of 13 items passed, 396 s
  PASS  slack        36 of 36 items passed, 397 s
  PASS  corners      11 of 11 items passed, 397 s
  PASS  bench        16 of 16 items passed, 479 s
  PASS  macros       11 of 11 items passed, 504 s
  PASS  coverage     4 of 4 items passed, 569 s
  PASS  constrained  19 of 19 items passed, 683 s
  PASS  exceptions   3 of 3 items passed, 684 s
  PASS  clocks       16 of 16 items passed, 684 s
  PASS  sdc          21 of 21 items passed, 684 s
  PASS  power        4 of 4 items passed, 854 s
  PASS  routing      6 of 6 items passed, 1004 s
  PASS  drc          3 of 3 items passed, 1147 s
  PASS  rtl          6 of 6 items passed, 1238 s
  PASS  gatesim      24 of 24 items passed, 1260 s
  PASS  ir           2 of 2 items passed, 1266 s
  PASS  mutants      2 of 2 items passed, 1343 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``release: true``. ``record`` found all 23 main figures
within their bands of ``runs/signoff.csv``, which holds candidate c13's
figures. The worst setup path runs from ``u_bm/cand[71]`` to
``u_list/entries[761]/D`` (+9.80 ps at SS), and the worst hold path is a
scan link, ``u_bm/cand[158]/QN`` to the scan input of
``u_list/entries[384]`` (+8.24 ps at FF, in both modes). The five checks
that do not apply are those of an ECO start (``frozen``), a kit without
antenna rules in the sign-off set, views rebuilt elsewhere, a design of
one level, and a fault list, as in the earlier releases.

Own checks
==========

All 13 own checks passed::

  PASS xsim
  PASS gate_activity
  PASS scan_shift        8 chains, 8,325 scan flip-flops, 87 to 1,178 a chain, 140 s
  PASS check_clock       clk insertion 315.0 ps, skew 56.0 ps at SS with 5% OCV
  PASS check_slvt        SLVT 2,209 of 83,415 cells, 2.648%
  PASS check_util        52.66% (52.42 to 53.58)
  PASS check_power       full load 11.193 mW, idle 1.104 mW, 9.86% of full load
  PASS check_pins        36 of 36 sample pins connected, nothing above M7
  PASS check_liberty     7,650 arcs a corner within 0.23 ps (SS, FF) and 0.25 ps (TT)
  PASS check_floorplan_final  port buffers within 3.81 um, 8 chains hold 8,325 flip-flops
  PASS check_array       setup +662.32 ps, hold +95.90 ps, models within 0.87 ps, 12 cycles
  PASS check_row_drc     36/36/36 bits joined, 0 markers added, 14.2 min
  PASS check_names       66 name patterns match

Stages
======

The stage figures are given in the following table against candidate
c13 (the same synthesis and outline) and release 1.2 (run r23).

====================================  =================  =================  =================
Figure                                r23                c13                r24
====================================  =================  =================  =================
Synthesis counted (section 6.1)       11,533.3 um2       10,172.5 um2       10,172.5 um2
Synthesized cells                     89,417             76,976             76,976
Placement setup, hold (report_place)  +39.02, +12.44 ps  +29.44, +13.45 ps  +29.04, +13.51 ps
Global route setup, hold              +16.58, +14.98 ps  +16.98, +15.00 ps  +15.07, +14.89 ps
Global route ``clk`` insertion, skew  332.0, 66.5 ps     327.0, 57.2 ps     334.8, 60.0 ps
Global route leaves split             50                 41                 35
Global route cells, SLVT share        89,387, 26.18%     83,320, 13.25%     83,415, 13.26%
Hold buffers                          4,753              4,894              4,983
Detailed route time, peak memory      59 min, 30.3 GB    50 min, 28.2 GB    63 min, 28.4 GB
Detailed route wire                   578,793 um         531,627 um         532,242 um
Timing ECO (setup, hold before it)    -13.18, +5.35 ps   -16.37, +6.17 ps   +10.98, +6.81 ps
Timing ECO SLVT swaps, route          49, none           155, one net split 0, none
====================================  =================  =================  =================

The detailed route left +10.98 ps of setup and +6.81 ps of hold, so the
timing ECO found nothing to do. The threshold recovery then ran as in run
t15::

  usfd recover: before, read path worst 10.98 ps at u_bridge/rsp_rdata[11]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 323 clock leaves to LVT, setup 9.45 ps, hold 6.01 ps
  usfd recover leaves: clk  registers  8238  insertion  314.3 ps  earliest  258.1 ps  skew  56.2 ps
  usfd recover: 10 swaps refused for read path
  usfd recover: after  cells 83415  SLVT 2209 (2.65%)  LVT 8481  RVT 72725
  usfd recover: TT leakage of the standard cells 269.61 uW before, 65.66 uW after (-75.6%)
  usfd recover: after, setup 9.80 ps, hold 8.23 ps (SS setup 9.80 ps, FF hold 8.23 ps)
  usfd recover: 46728 cells swapped (L to R 37873, SL to R 3877, SL to L 4978)
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover: after, read path worst 13.56 ps at u_bridge/rsp_rdata[11]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 714.5 s in all

Register read path
==================

The read-data bit 11 left the detailed route with 10.98 ps, before any
recovery, and ends at 13.56 ps at SS on the final extraction (read with
the libraries and constraints of ``slack_histogram``). Every other bit
keeps 33.17 ps (bit 23) or more, and bits 29 and 30 keep 81.32 and
41.56 ps. The path runs from ``u_bridge/reg_addr[9]`` through the page
decode (AND2, AND4) and a buffered net of 28 and 32 loads into the
read-back multiplexer of ``u_list`` (AND2 of 16 loads, AO21, AO221, AO21),
then ``u_regs``' OR4 and the bridge's AO21, AO31 and AOI22 into D: 1,157
ps of data delay, of which the four buffers and the decode fan-out take
about 420 ps. The bridge sits at the centre of the die and ``u_list`` at
its north end (``runs/r24/usfd_layout.png``), so the select crosses half
the die and the read word comes back. Candidate c13, with the same
synthesis, read 49.17 ps on its worst bit before the recovery. The read
guard held (the recovery refused 10 swaps on read paths and slowed none),
and the clock leaves gave the path 2.58 ps. The 28 ps target is missed on
this run.

Recovery guard on the final timing
==================================

``make swap_guard`` (commit c519c1a) on the release build read the
recovery's 46,728 swaps on the final extraction at SS: 323 are clock
leaves, and 12 of the other 46,405 keep less than 20 ps, the worst
18.79 ps (four buffers and ``u_regs/usf_cw[71]`` on one path), then
``u_corr/position[1]`` at 19.17 ps and five ``u_regs/usf_cw`` bits at
19.48 to 19.85 ps. The recovery stage read 0 on its own extraction of
the routed database, before fill and port wires. The same check gave 0 of
46,554 on c13 (worst 20.06 ps) and 0 of 39,358 on r23 (run s01).

Before and after
================

The following table gives release 1.3 against release 1.2 (run r23).

The area by unit is the synthesized area (flip-flops, clock gates, logic
and ties at their synthesized size) of r23's hierarchical synthesis
(``make synth_area``, run s01) and of r24's flat synthesis
(``make area_breakdown``). The flat synthesis gives a cell the unit of
most of its named neighbours, so boundary cells can move between units.

===============  ==========  ==========
Unit (um2)       r23         r24
===============  ==========  ==========
``u_bm``         3,237.2     3,207.8
``u_list``       2,286.1     1,465.0
``u_regs``       1,857.4     1,614.0
``u_mac``        1,791.4     1,613.6
``u_traceback``  1,107.6     889.7
``u_corr``       865.3       642.0
``u_sample_if``  156.9       148.7
``u_bridge``     53.0        103.6
``u_ctrl``       100.1       90.2
``u_ahb``        55.8        50.8
===============  ==========  ==========

==============================================  =====================  =====================
Figure                                          r23 (release 1.2)      r24 (release 1.3)
==============================================  =====================  =====================
Synthesis counted by the outline rule           11,533.3 um2           10,172.5 um2 (-11.8%)
Synthesized cells                               89,417                 76,976
Routed standard cells (taps, spares included)   11,708.8 um2           10,885.0 um2 (-7.0%)
Synthesized logic, flip-flops                   7,614.9, 3,034.5 um2   6,793.2, 3,034.5 um2
Placement repair, hold repair, clock tree       363.8, 346.5, 133.7    370.4, 363.3, 123.4
Cells placed and routed (taps aside)            89,387                 83,415
Die, core                                       125.28 x 250.56,       120.96 x 241.92,
                                                123.12 x 246.24 um     118.80 x 237.60 um
Utilization at the floorplan (``check_util``)   53.53%                 52.66%
Standard cells, full load (``check_power``)     11.650 mW              11.193 mW (-3.9%)
Standard cells, IDLE (``check_power``)          1.172 mW               1.104 mW (-5.8%)
IDLE against full load                          10.06%                 9.86%
Clock network, full load and IDLE               2.417, 0.638 mW          2.077, 0.552 mW
Leakage of the standard cells, IDLE window      0.068 mW               0.066 mW
Sign-off whole-run power (TT)                   24.35 mW               24.14 mW
SLVT, LVT, RVT share (``usfd recover``)         1.51%, 6.55%, 91.95%   2.65%, 10.17%, 87.18%
Setup at SS, hold at FF (sign-off)              +6.42, +3.79 ps        +9.80, +8.24 ps
Setup endpoints under 20 ps at SS (func)        4 of 25,521            41 of 25,521
Read path, worst bit; bits 29, 30 (SS)          6.42 ps; 27.89, 29.13  13.56 ps; 81.32, 41.56
Stage decode into the parent-store fetch        20.41 ps               20.04 ps
``clk`` insertion, skew (``check_clock``)       301.3, 56.6 ps         315.0, 56.0 ps
Clock-pin slew at TT (sign-off)                 46.79 ps               45.24 ps
IR drop (sign-off)                              0.65%                  0.68% (4.73 mV)
Wire                                            578,793 um             532,276 um
DRC (sign-off)                                  0                      0
Whole ``make signoff``                          3 h 23 min 48 s        3 h 44 min 37 s
==============================================  =====================  =====================

The slack histogram of r24 at SS (func, ``make slack_histogram``): 2
endpoints under 10 ps, 39 from 10 to 20 ps, 2,902 from 20 to 60 ps and
22,578 over 60 ps of 25,521 timed; at FF, hold has 3 endpoints under
10 ps and 462 from 10 to 20 ps of 25,431.

Not run
=======

- The routed drill on the release 1.3 database, with its sign-off
  (``frozen``, ``equiv``) and scan shift, and ``make test_eco_metal_case``
  with the three bad cases. ``make eco_metal_check ECO=eco/drill
  ECO_START=<r24>/place.odb`` passed on the release's placed database
  with the D form, 18 function checks, 42 touched nets, no cell changed
  and +74.49 ps through the change (170.96 ps before) on placement
  estimates.
- A third attempt at the read path (a read-path target for the timing
  ECO, or ``u_list``'s read-back placed by the bridge), and the correction
  of the recovery stage for the final extraction.
- The record was not renewed: ``record`` passed all 23 figures within
  their bands of c13's record, as release 1.2 did against r22's.
- The measurements after the run (``make swap_guard``,
  ``area_breakdown``, ``power_breakdown``, ``slack_histogram``,
  ``picture``, ``integration_figures``, ``spare_table`` and
  ``scripts/pin_table.py``) ran from the project's checkout on the
  release's build folder. The per-register slack
  (``runs/r24/endpoint_slack_func_SS.csv``, written by
  ``runs/r24/endpoint_slack.tcl``) and the read-data bits
  (``runs/r24/read_bits.tcl``) were read on the final database and
  extraction at SS with the constraints of mode func.
