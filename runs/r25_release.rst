==============================================
r25_release : release 1.4 from a clean clone
==============================================

Run r25 is the release run of release 1.4, which mends the two port faults
of release 1.3 (design review items F1 and F2). A fresh clone of commit
0c0edd7 (the head of main) was made beside the project's checkout, with
``build/`` a link to an empty folder, and ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from 15:56:57 UTC on 27 December. It built the layout from synthesis to
GDS, wrote the views and ran sign-off with the release bars, which passed
at 22:44. The end of that session stopped it during its own checks, after
``xsim``, ``gate_activity``, ``scan_shift``, ``check_clock``,
``check_slvt`` and ``check_util`` had passed. Until 19:19 the
continuation of candidate c14 ran beside it (``NUM_CORES=6``, then
sign-off jobs), so its detailed route took 1 h 56 min against r24's 63
min.

On 28 December the clone was gone with the machine's new checkout, and
the build folder was not. A new clone of 0c0edd7 was linked to the same
build folder and ran the same command from 00:33:41 UTC. Make found every
stage and the views up to date, since each stage is redone only when its
inputs' content changes, so it ran sign-off with the release bars and the
13 own checks again. Both passed, and ``make signoff`` ended with exit
status 0 after 1 h 41 min 40 s (user time 6 h 17 min). Release 1.4 is
declared from this run. The build folder of the second part is the one
that the first part had filled from empty, and no file of the layout or
the views was written in the second part.

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --release`` inside ``make signoff``
gave the following in the first part. The second part gave the same
verdicts, item counts, setup, hold, clock-pin slew, IR drop and power in
1,926 s, with ``release: true``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  design       14 of 14 items passed, 80 s
  PASS  size         2 of 2 items passed, 89 s
  PASS  grid         7 of 7 items passed, 105 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  crossings    8 of 8 items passed, 214 s
  PASS  lvs          7 of 7 items passed, 490 s
  PASS  electrical   13 of 13 items passed, 624 s
  PASS  parasitics   3 of 3 items passed, 627 s
  PASS  slack        42 of 42 items passed, 630 s
  PASS  corners      11 of 11 items passed, 631 s
  PASS  equiv        6 of 6 items passed, 797 s
  PASS  macros       11 of 11 items passed, 982 s
  PASS  bench        16 of 16 items passed, 1003 s
  PASS  coverage     4 of 4 items passed, 1170 s
  PASS  power        4 of 4 items passed, 1196 s
  PASS  exceptions   3 of 3 items passed, 1436 s
  PASS  constrained  19 of 19 items passed, 1436 s
  PASS  clocks       16 of 16 items passed, 1436 s
  PASS  sdc          21 of 21 items passed, 1436 s
  PASS  gatesim      24 of 24 items passed, 1863 s
  PASS  routing      6 of 6 items passed, 1969 s
  PASS  ir           2 of 2 items passed, 2082 s
  PASS  rtl          6 of 6 items passed, 2082 s
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  mutants      2 of 2 items passed, 2266 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``release: true``. ``record`` found all 23 main figures
within their bands of ``runs/signoff.csv`` (candidate c13's record):
setup +0.62 ps against +19.34 ps is within 2% of the period. The worst
setup path at SS runs from ``u_regs/cfg_q[3]`` to
``u_bm/fetch_metric[3]/D`` (+0.62 ps), and the worst hold path at FF from
``scan_in[0]`` into ``u_mac/u_lane0/operand_i[8]`` (+8.33 ps). The clock
pins' slew at TT is 43.35 ps at worst (60 ps), no signal pin is over the
slew or capacitance limit at any corner, the IR drop is 0.68% (4.73 mV
on VDD), and routing found 0 opens and 0 shorts. ``gatesim`` ran every
bench run, ``rst_fabric`` and ``buffers`` among them, on the synthesized
and the final netlist (24 of 24), and ``mutants`` caught 27 of 30 and 18
of 20.

Own checks
==========

The second part's own checks gave::

  PASS xsim              control outputs known in 1600 clk and 400 hclk cycles after reset
  PASS gate_activity
  PASS scan_shift        8 chains, 8325 scan flip-flops, 238 s (chains of 1,176 to 1,178 and 85)
  PASS check_clock       clk insertion 324.5 ps, skew 68.2 ps at SS with 5% OCV (hclk 160.2, 24.4 ps)
  PASS check_slvt        SLVT 1780 of 83561 cells, 2.130%
  PASS check_util        utilization 52.68% (52.42 to 53.58)
  PASS check_power       full load 11.231 mW, idle 1.104 mW, 9.83% of full load
  PASS check_pins        36 sample bits, 36 connected, nothing above M7
  PASS check_liberty     7641 arcs a corner, worst +0.23 (SS), +0.25 (TT), +0.24 ps (FF)
  PASS check_floorplan_final  port buffers 213, worst 3.79 um at haddr[7]; scan_cover 8325 of 8325
  PASS check_array       setup +632.98 ps, hold +104.77 ps, models within 0.87 ps, 12 cycles
  PASS check_row_drc     3 seams, 258 rules, 0 markers added or gone, 36/36/36 bits joined, 19.6 min
  PASS check_names       67 name patterns match

``check_floorplan_final`` reported ``full_scan: 8325 scan flip-flops, 0
plain, 2 of 2 reset synchronizer stages set by hresetn, 60 idle spares
left out``. The two stages of ``u_hrst_sync`` are DFFASRHQNx1 cells on no
chain, so 8,325 of the 8,327 functional flip-flops are on the chains and
the full-scan target is missed by these two. The item accepts exactly
them, and the scan shift simulation does not reach them.

Stages
======

The stages match candidate c14 up to global route (the same sources;
c14 ran from its placement with 14 threads). The following table sets
them against c14 and release 1.3 (run r24).

The stage logs give the following times: synthesis to 16:03, floorplan
to 16:12, placement to 16:30, clock tree to 16:49, global route to 17:09,
detailed route to 19:16, timing ECO to 19:18, its first route to 20:15,
its second to 21:16, threshold recovery to 21:32 and the final stage to
21:46.

====================================  =================  =================  =================
Figure                                r24 (release 1.3)  c14                r25 (release 1.4)
====================================  =================  =================  =================
Synthesized cells (``size``)          76,976             76,982             76,982
Clock tree ``clk`` insertion, skew    not listed         not listed         332.4, 63.3 ps
Global route setup, hold              +15.07, +14.89 ps  +15.09, +15.00 ps  +15.09, +15.00 ps
Global route ``clk`` insertion, skew  334.8, 60.0 ps     342.5, 66.8 ps     342.5, 66.8 ps
Global route ``u_bb0`` SRAM clock     not listed         341.7 ps           341.7 ps
Global route leaves split             35                 32                 32
Global route cells, SLVT share        83,415, 13.26%     83,559, 12.19%     83,559, 12.19%
Detailed route time, peak memory      63 min, 28.4 GB    66 min, 30.0 GB    1 h 56 min, 27.7 GB
                                      (8 threads)        (14 threads)       (8 threads, shared)
Detailed route wire                   532,242 um         531,350 um         531,350 um
Setup, hold after the detailed route  +10.98, +6.81 ps   +2.55, +6.88 ps    +2.55, +6.88 ps
Pins over the slew limit (ECO)        0                  56                 56
ECO route attempts, last route        none               2, 48 min          2, 47 min
Setup, hold after the ECO route       no route           +2.04, +6.88 ps    +2.04, +6.88 ps
====================================  =================  =================  =================

The global route slacks are those of the stage's metrics
(``globalroute__timing__setup__ws``). The detailed route of r25 gave the same wire, by layer, as
c14's, and the final netlist and extraction of r25 are the same files as
c14's but for the extraction's date line, so c14's figures after the
route hold for r25 and the other way round.

Timing ECO
==========

The timing ECO read the same figures as c14's::

  usfd eco: before repair, setup 2.55 ps, hold 6.88 ps
  usfd eco: round 1, 2 cells to SLVT, setup 2.55 ps, hold 6.88 ps, 56 pins over the slew limit
  usfd eco: not met by the threshold swap
  usfd eco: split the loads of u_mac/net9582
  usfd eco: split the loads of u_regs/net8897
  usfd eco: 0 cells to resize, 2 nets to split

Its first route ran 57 min and stopped on DRT-1231 at the start of the
second optimization pass, at the scan enable of ``u_ahb/req_wdata[6]``,
as c14's first route did; no net had a wire end on a pin at a worker
edge. The stage listed the pin, and its second attempt destroyed the
wires of ``net12173`` as well and routed 7 nets in 46 min 56 s::

  eco_route: wires of net12173 destroyed for u_ahb/req_wdata\[6\]$_DFFE_PP_/SE
  eco_route: 7 nets rerouted
  eco_route: after routing, setup 2.04 ps, hold 6.88 ps, 0 slew and 0 capacitance violations

Threshold recovery
==================

::

  usfd recover: before, read path worst 107.07 ps at u_bridge/rsp_rdata[23]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 315 clock leaves to LVT, setup 0.46 ps, hold 6.90 ps
  usfd recover: after  cells 83561  SLVT 1780 (2.13%)  LVT 8133  RVT 73648
  usfd recover: TT leakage of the standard cells 256.08 uW before, 59.30 uW after (-76.8%)
  usfd recover: after, setup 0.62 ps, hold 10.29 ps (SS setup 0.62 ps, FF hold 10.29 ps)
  usfd recover: 46131 cells swapped (L to R 37719, SL to R 3681, SL to L 4731)
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover: after, read path worst 40.61 ps at u_bridge/rsp_rdata[9]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 968.0 s in all

The clock leaves in LVT took 1.58 ps of the 2.04 ps that the ECO route
left; the stage undoes them only on a setup or hold failure, so setup
ends at +0.62 ps.

Register read path and recovery guard
=====================================

``runs/r24/read_bits.tcl`` on r25's final database and extraction at SS
(mode func) gives every read-data bit 40.61 ps (bit 9) or more; bits 29
and 30 keep 47.31 and 63.00 ps. The 28 ps target that release 1.3 missed
(13.56 ps at bit 11) is met. ``make swap_guard BUILD=<r25 build>`` read the recovery's swaps on the
final extraction at SS::

  swap_guard: 46131 swapped cells, 315 of them clock leaves, 0 without a data path, worst setup 20.01 ps at u_bm/_107759_
  PASS swap_guard: every swapped cell keeps 20.0 ps of setup at SS (func) on .../final.spef

The guard, missed in r24 (12 of 46,405 logic cells under 20 ps), holds
here for all 45,816 logic cells.

Fabric reset assertion
======================

``runs/c14/reset_assert.tcl`` on r25's final database and extraction
reads the fabric reset's assertion with the set and clear arcs enabled::

  corner SS: set pin u_hrst_sync/meta$_DFF_PN1_/SETN 35.16 ps
  corner SS: set pin u_hrst_sync/rst$_DFF_PN1_/SETN 35.25 ps
  corner SS: 85 endpoints reached from hresetn through u_hrst_sync, latest arrival 576.75 ps at u_ahb/req_wdata[1]$_DFFE_PP_/D
  corner FF: 85 endpoints reached from hresetn through u_hrst_sync, latest arrival 282.82 ps at u_ahb/req_wdata[0]$_DFFE_PP_/D

The path runs from ``hresetn`` through the set arc of
``u_hrst_sync/rst`` (88.53 ps), the slave's reset decode (AND3, NAND2 of
19 loads), a buffer of 46 loads and the held write data's OA21 and hold
buffer. On c14's routed database before the ECO and the recovery it read
479.70 ps; the flow's timer stops at set pins, so the recovery does not
see these paths and swapped their cells to slower thresholds. Both
figures lie far inside an ``hclk`` period (4 ns).

Not run
=======

- ``power_breakdown`` and ``slack_histogram`` on this run.
- The measurements after the run (``make swap_guard``,
  ``area_breakdown``, ``picture``, ``runs/r24/read_bits.tcl`` and
  ``runs/c14/reset_assert.tcl``) ran from the project's checkout on the
  release's build folder during the first part's sign-off, and ``make
  integration_figures RUN=r25`` after the second part.
- ``make area_breakdown`` gave a counted synthesis of 10,178.0 um2 (76,982
  cells; limit 10,380.0 um2) and 10,901.2 um2 of routed standard cells.
