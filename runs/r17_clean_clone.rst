=================================================
r17_clean_clone : make signoff from a clean checkout
=================================================

Run r16 took its routed database from run r13. This run checks that one
command rebuilds the signed-off layout of the 2:1 outline from the
committed files alone, with the ECO stage that resizes and splits. A fresh
clone of commit b512b0e with an empty ``build/`` ran
``make signoff NUM_CORES=8`` from synthesis to GDS, the hand-off views,
``signoff run signoff/usfd.toml -j 8`` and the project's own checks of that
commit. It started at 23:35:56 UTC and ended with exit status 0 after
4 h 11 min 58 s (peak memory 30.6 GB, in the detailed route). From
02:00 UTC the run shared the machine with run r18, so its views, sign-off
and own checks took longer than they would alone.

Build
=====

The following table gives the time and peak memory of each stage, read
from the flow's logs and from the dates of the stage databases.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Synthesis              4 min 29   1.1 GB
Floorplan, grid        2 min 33   1.2 GB
Placement              15 min 15  2.0 GB
Clock tree             6 min 48   2.1 GB
Global route           10 min 23  3.3 GB
Detailed route         59 min 43  29.9 GB
ECO (two routes)       42 min 14  29.9 GB
Fill, report, stream   8 min 25   4.2 GB
Views (one at a time)  32 min 14
Sign-off               24 min 30
Own checks             45 min 25
=====================  =========  ===========

Global route read no overflow, setup +17.78 ps, hold +14.52 ps and ``clk``
insertion 318.0 ps with 58.1 ps of skew, the figures of r13. The ECO
repeated that of r16 step for step::

  usfd eco: before repair, setup -14.95 ps, hold 8.02 ps
  usfd eco: round 1, 22 cells to SLVT, setup 16.90 ps, hold 8.02 ps, 10 pins over the slew limit
  usfd eco: resize clkbuf_leaf_0_mac_clk to BUFx24_ASAP7_75t_SL
  usfd eco: 1 cells to resize, 3 nets to split
  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point
  eco_route: wires of net12114 destroyed for u_list/entries\[777\]$_SDFF_PP0_/SE
  eco_route: after routing, setup 16.90 ps, hold 8.02 ps, 0 slew and 0 capacitance violations

The router stopped on DRT-1231 at the same scan-enable pin as in r14 to
r16. The cell and its neighbours stand where the routed database of r13
placed them, so the ECO moved nothing next to the pin.

The rebuilt layout equals that of r16. The final netlist is identical byte
for byte, the SPEF differs only in its date, and the GDS has no difference
on any layer (XOR of every layer of the top cell, 230 cells in each). The
abstract, netlist, constraints and the late models of the views are
identical, and the early FF model holds the same arcs with those of
``scan_en`` in another order.

Sign-off
========

``SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. The record check passed 23 of 23 items against
``runs/signoff.csv``, so every recorded figure lies within 2% of r16's:
setup +16.90 ps at SS, hold +7.83 ps at FF, 26.31 mW over the workload,
574,664 um of wire, 11,491 um2 of cells, 42,669 timed endpoints. Mutants
8, 13 and 96 survived as before.

The project's own checks of commit b512b0e, which ``make signoff`` runs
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
=======================  ====================================================  ======

Not checked
===========

The stream of this commit writes each port shape on the pin purpose only,
so the sample bus of abutted copies is open in drawn metal at every seam
(hand-off views document, section 7.6). The commit has no check of the
seams, and run r18 repeats the final stages with the port shapes drawn.
