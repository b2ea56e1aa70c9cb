================================================
r11_closure : slew, clock-slew and setup closure
================================================

Run r09 missed three sign-off checks. The causes were read from its reports
and each got a fix in the flow, and the layout was built again from the
placed database of r09 (frozen RTL, commit 0fb6f75) with ``make final``
(8 threads, detailed route 9).

Causes and fixes
================

Signal slew
-----------

The 29 pins over the 320 ps limit were the loads of three tie nets and a
few repair nets. The floorplan's tie repair had left one TIEHIx1 on each of
three constant nets that cross from ``u_bm`` into ``u_list`` and ``u_regs``,
with 40 to 46 loads each::

  C net net381 fanout 47 driver u_bm/_34293__382 TIEHIx1_ASAP7_75t_L

The tree hook (``flow/usfd/cts.tcl``) now gives every further load its own
tie cell, placed on the load (130 cells). The other nets had been repaired
to the limit at global route and came out up to 5% slower after detailed
routing, so repair at global route now aims 20% under the limit
(``flow/usfd/grt_pre.tcl``). It found 13 nets and added 19 buffers.

Clock-pin slew
--------------

The 14 pins at 61.4 ps (TT) hung on one leaf of 40 registers spread over
15 x 60 um of the correlator and the traceback. Its BUFx24 driver gave a
23 ps edge, and the wire took it to 61 ps. A timing run on the r09 layout
at TT listed the only leaves over 50 ps, against their placement estimates
at SS, as shown in the following table.

=============================  ============  ==================
Leaf                           Routed (TT)   Estimate (SS)
=============================  ============  ==================
``clknet_leaf_5_trace_clk``    61.4 ps       57.5 ps (BUFx24)
``clknet_leaf_16_mac_clk``     56.9 ps       43.3 ps (BUFx12)
``clknet_leaf_17_search_clk``  56.1 ps       37.5 ps (BUFx12)
``clknet_leaf_14_mac_clk``     55.6 ps       42.7 ps (BUFx12)
=============================  ============  ==================

The hook after the tree now widens clock buffers whose estimate exceeds
40 ps (was 45 ps, now 34 buffers) and cuts a leaf still over 45 ps in two,
the second half with its own buffer fed from the same net
(``usfd_split_clock_leaves`` in ``flow/usfd/clock_slew.tcl``). It cut
``clknet_leaf_5_trace_clk`` only.

Setup
-----

The ECO stage (``flow/usfd/eco.tcl``) now swaps to SLVT the LVT and RVT
cells of every failing setup path and the drivers of every net over the
slew limit, in rounds, on the extracted routed database. A swap keeps the
footprint and every wire. The branch that repaired and routed again was
removed, since its detailed route had not converged (37 GB, stopped).

Build
=====

The following table gives the figures of each stage.

===========================  ===========  ===========  ==========  ==========
Stage                        Setup WNS    Hold WNS     clk insert  clk skew
===========================  ===========  ===========  ==========  ==========
Clock tree (placement est.)  +17.3 ps     +15.0 ps     308.8 ps    61.1 ps
Global route                 +16.9 ps     +14.6 ps     335.8 ps    76.2 ps
Detailed route, extracted    -17.7 ps     +10.0 ps     302.1 ps    67.0 ps
ECO (19 cells to SLVT)       +6.3 ps      +10.0 ps     302.1 ps    67.0 ps
===========================  ===========  ===========  ==========  ==========

Global route had no overflow at 23.5% usage. The router converged to no
violation in 44 min 37 s (peak 30.5 GB) with 578,665 um of wire and
1,043,539 vias, none on M1, M8 or M9. The layout holds 89,686 cells,
25.76% SLVT, 53% utilization.

First sign-off run
==================

``signoff run signoff/usfd.toml -j 8`` on this layout gave ``SIGNOFF FAIL
usfd (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks,
electrical``. Slack, clocks and electrical failed only because their
pending rows had nothing left under them (setup +6.27 ps, hold +10.0 ps,
no clock pin over 60 ps, no pin over 320 ps). The layout checks failed as
follows::

  fail rules/Min_Area/M2: 17873 in .../routing/violations.txt
  fail rules/Corner_Spacing/M3: 8299 in .../routing/violations.txt
  fail gds/wires: 7 wires, vias or pins of the database are missing from
  the GDS: on M2 at 118.554 66.303 um, on M2 at 118.554 79.425 um, ...

The ECO session had written its own database after extraction, and
extraction orders every wire of the block. A DEF of ``route.odb`` held
162,766 patch shapes of the router and 110 MB, a DEF of ``eco.odb`` 3 and
54 MB. Without the patches the rule check found the minimum-area and
corner-spacing markers, and at seven wire ends on SDFHx1 M2 pins the
ordered path stopped 6 nm short of what the database read back through DEF
(KLayout showed the gap covered by the flop's own pin shape, but not by a
wire). ``eco.tcl`` now writes its swaps as a list, and
``flow/usfd/eco_apply.tcl`` applies them to ``route.odb`` in a session of
its own. The fill, extraction and GDS were then run again from that
database.

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --record`` on the rebuilt layout gave
``SIGNOFF PASS usfd: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` in 23 min. The figures of the run are listed in
the following table and recorded in ``runs/signoff.csv``.

=========================  ================================================
Figure                     Value
=========================  ================================================
Setup, SS                  +6.27 ps, ``u_ctrl/last_started_q`` to
                           ``u_bm/fetch_metric[17]``
Hold, FF                   +10.0 ps (SS +28.5 ps)
Power (TT, workload)       26.3 mW, 19.1 mW of it the SRAMs
Static IR drop             0.65% VDD, 0.70% VSS (4.9 mV)
Wire                       576,236 um, none on M1, M8 or M9
Placed cells               89,686 at 53.2%
=========================  ================================================

The project's own checks on this layout are listed in the following table.

=================  ===============================================  ======
Check              Figure                                           Result
=================  ===============================================  ======
``xsim``           control outputs known 1,600 clk cycles on        pass
``scan_shift``     8 chains, 87 to 1,178 flops, 8,325 in all        pass
``check_clock``    clk insertion 303.6 ps, skew 67.0 ps (SS)        pass
``check_slvt``     25.764% of 89,686 cells                          pass
``check_util``     53.28% at the floorplan                          pass
``check_pins``     36 of 36 sample pins abutted, no other           pass
``check_liberty``  850 arcs a corner, worst 0.22 ps (SS/TT/FF)      pass
``check_power``    idle 10.84% of full load (1.764 of 16.278 mW)    pass
=================  ===============================================  ======

``make test_checks`` on this layout saw every own check reject its bad
input, once the clock case weakened the whole tree. The root-only case of
r09 raised the insertion delay to 336.8 ps only, under the limit, and
``test_check_clock`` failed with it (``doc/verification.rst`` section 6).
