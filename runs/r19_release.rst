=================================================
r19_release : release 1.0 from a clean checkout
=================================================

This run checks the last bar of release 1.0: ``make signoff`` from a fresh
clone of the release commit with an empty ``build/``, with the release
bars of the sign-off command. A fresh clone of commit 9d45092 in its own
folder, with ``build/`` a link to an empty folder, ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

under ``/usr/bin/time -v``. It started at 05:22:49 UTC and ended at
08:43:56 UTC with exit status 0, after 3 h 21 min 7 s (peak memory
30.2 GB, in the detailed route). For its first 23 minutes a run of the
continuous-integration script shared the machine; the rest of the time the
run was alone. The commits after 9d45092 that record this run change only
the README, ``doc/`` and ``runs/``, so every input of the flow, the
sign-off configuration and the own checks is that of the release commit.

Build
=====

The following table gives the time of each stage, read from the dates of
the stage databases and logs in the build folder, and the peak memory of
the flow's steps, read from their logs.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Synthesis              3 min 59   1.1 GB
Floorplan, grid        2 min 8    1.2 GB
Placement              13 min 57  2.0 GB
Clock tree             6 min 28   2.1 GB
Global route           9 min 21   3.3 GB
Detailed route         50 min 2   30.2 GB
ECO (two routes)       36 min 21  29.5 GB
Fill, report, stream   7 min 9    4.2 GB
Views (three at once)  10 min 19
Sign-off               18 min 24
Own checks             42 min 59
=====================  =========  ===========

Global route read no overflow, setup +17.78 ps and hold +14.52 ps, with
``clk`` insertion 318.0 ps with 58.1 ps of skew, as in runs r13
and r17. The ECO repeated that of r16 and r17 step for step::

  usfd eco: before repair, setup -14.95 ps, hold 8.02 ps
  usfd eco: round 1, 22 cells to SLVT, setup 16.90 ps, hold 8.02 ps, 10 pins over the slew limit
  usfd eco: resize clkbuf_leaf_0_mac_clk to BUFx24_ASAP7_75t_SL
  usfd eco: 1 cells to resize, 3 nets to split
  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point
  eco_route: 1 pins without access point, listed for the next attempt
  eco_route: wires of net12114 destroyed for u_list/entries\[777\]$_SDFF_PP0_/SE
  eco_route: after routing, setup 16.90 ps, hold 8.02 ps, 0 slew and 0 capacitance violations

The first ECO route stopped on DRT-1231 at the same scan-enable pin as in
runs r14 to r17, and the second, with that net's wires destroyed, routed
clean. The stream drew the port shapes on their metal::

  pin_metal: M4 72, M5 142, M7 23 drawn on the metal (237 shapes)

The layout equals that of run r18. The final netlist and constraints are
identical byte for byte, the SPEF differs only in its date, and the GDS
has no difference on any of its 38 layers (XOR of the top cell with every
cell flattened, 230 cells in each). The abstract, netlist, constraints and
all six timing models of the views are identical files.

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --release`` inside ``make signoff``
gave::

  PASS  lvs          7 of 7 items passed, 229 s
  PASS  drc          3 of 3 items passed, 1000 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report holds ``release: true`` and an empty list of checks not run,
and ``signoff/pending`` is empty. All 110 figures of the report equal
those of the release sign-off of run r18: setup +16.90 ps at SS, hold
+7.83 ps at FF, clock-pin slew 58.38 ps at TT, ``clk`` arrival 240.9 ps
with 53.7 ps of skew at SS, IR drop 0.65% (4.58 mV), 26.31 mW over the
workload, 89,477 placed cells, 11,491 um2 of cells, 574,664 um of wire, no
DRC violation (30,160 markers in rules that stock blocks break, not
judged). Mutants 8, 13 and 96 survived as before (93.3% and 95.0% caught,
within the check's bar).

Own checks
==========

The project's own checks of commit 9d45092, which ``make signoff`` runs
after the command, are listed in the following table.

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
xsim                     control outputs known 1,600 ``clk`` and 400 ``hclk``  PASS
                         cycles after reset
gate_activity            root clock gates against the detector state           PASS
scan_shift               8 chains, 8,325 scan flip-flops                       PASS
check_clock              ``clk`` insertion 292.4 ps, skew 56.2 ps at SS        PASS
check_slvt               25.795% (23,081 of 89,477 cells)                      PASS
check_util               53.28%                                                PASS
check_power              idle 10.97% (1.784 of 16.264 mW)                      PASS
check_pins               36 of 36 sample pins, VDD and VSS on M7               PASS
check_liberty            7,650 arcs a corner within 0.23 ps at nine slew       PASS
                         points, at SS, TT and FF
check_floorplan_final    8 chains hold 8,325 of 8,325 scan flip-flops, worst   PASS
                         port buffer 3.69 um
check_array              setup +749.32 ps SS, hold +89.87 ps FF between        PASS
                         copies, models within 0.60 ps with derates,
                         12 cycles from ``smp_in`` to ``smp_out``
check_row_drc            36 of 36 sample bits joined at each of 3 seams, 0     PASS
                         markers added or gone, 0 across a seam, 8.3 min
=======================  ====================================================  ======

Against the README
==================

Every figure of the README's target table, which came from run r18, is
the same in this run: outline 125.28 x 250.56 um, worst port buffer
3.69 um, setup +16.90 ps, hold +7.83 ps, 9,291 and 37,164 search cycles,
90,088 synthesized and 89,477 placed cells, 53.28% utilization, 25.80%
SLVT, ``clk`` insertion 292.4 ps and skew 56.2 ps, clock-pin slew
58.38 ps, idle power 10.97%, IR drop 0.65% at 26.3 mW, 36 of 36 sample
pins, 7,650 arcs a corner within 0.23 ps, the four-copy figures of
``check_array``, 36 of 36 bits at every seam, 8 scan chains and DRC 0.
Only the time of ``check_row_drc`` differs (8.3 min alone, 12.6 min in
r18 beside other work).

Not run
=======

The flow was run once. A second run from an empty ``build/`` on another
machine, and the whole row through the DRC deck, were not made.
