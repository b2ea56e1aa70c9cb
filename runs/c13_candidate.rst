=============================================================
c13_candidate : first layout of the release 1.3 area recovery
=============================================================

Run c13 is the first layout of the recovered synthesis (specification
section 7.2, run s01) on the outline derived from it (section 6.1). It
ran ``make signoff NUM_CORES=8`` in the project's checkout at commit
3b0a092 from 17:43 UTC, with ``build/`` a link to an empty folder.

Synthesis and outline
=====================

The synthesis mapped 60,698 fine gates inside the speed cones (8,903 of
the read group on their own) and 35,701 outside them for area, and counts
10,172.5 um2 by the outline rule (9,565.6 um2 of cells and 606.9 um2 of
scan excess), 11.8% below release 1.2. The floorplan computed a core
width of 118.80 um, the frozen width of the commit::

  usfd outline: cells 9565.6 um2, scan flops +606.9, spares 63.5, macros 4516.7, taps 102.6, total 14855.3
  usfd outline: core 118.800 x 237.600 um, 52.63% utilization expected
  usfd outline: die 120.960 x 241.920 um (29262.6 um2), aspect 2.0000

The SRAM places, pins, power grid, spare grid (30 clusters), port
buffers, scan order and clock tree were derived by the stage scripts from
the new core. ``check_floorplan`` passed 29 of 29 on the placement, with
8 chains holding all 8,325 scan flip-flops, and ``check_names`` passed 66
name patterns. ``make power_sources`` gave 11 M7 straps and 121 feed
points a net (commit 3b0a092).

Stages
======

The following table gives the stage figures against release 1.2 (run r23,
same stage scripts).

====================================  =================  =================
Figure                                r23                c13
====================================  =================  =================
Placement WNS (``report_place``)      +39.02 ps          +29.44 ps
Placement hold (``report_place``)     +12.44 ps          +13.45 ps
Placement repair buffers              4,124              4,293
Tree stage setup, hold                +14.12, +14.15 ps  +19.16, +14.84 ps
Global route setup, hold              +16.58, +14.98 ps  +16.98, +15.00 ps
Global route ``clk`` insertion, skew  332.0, 66.5 ps     327.0, 57.2 ps
Global route leaves split             50                 41
Global route cells, SLVT share        89,387, 26.18%     83,320, 13.25%
Hold buffers at global route          4,753              4,894
Detailed route wire                   578,793 um         531,627 um
Detailed route time, peak memory      59 min, 30.3 GB    50 min, 28.2 GB
Detailed route violations             0                  0
====================================  =================  =================

Of the 4,894 hold buffers, 4,450 sit on scan links (3,407 drive a scan
input directly, 1,039 more are inside chains of hold buffers), and 353 on
functional paths and SRAM inputs. The hold repair of the scan links is
the largest repair cost, and its cause is the skew between the clock
leaves of neighbouring chain links, since the chains are stitched by
place before the tree is built.

Parasitics fault
================

The timing ECO read the routed database's extraction with 1,000 and more
warnings of the form::

  [WARNING STA-1648] .../eco.spef line 184047, instance u_traceback/_097766_:A not found.

and reported ``setup 156.33 ps, hold -25.36 ps`` before repair. The
threshold recovery then stopped on its own check (``FAIL recover: setup
20.07 ps, hold -25.65 ps after recovery``). A hierarchical netlist linked
flat keeps its module instances in the database (41 in r23), and the
parasitics' reader finds ``u_unit/x`` through them. The flat netlist has
none, so no cell of any unit was annotated. Nets two levels down
(``u_bm/g_lane[0].u_lane/metric[6]``) were not found either (STA-1650).
The synthesis hook now gives every level of a cell's path a module
instance and names those nets at the top (``flow/usfd/synth_hierarchy.tcl``,
commit 2949efd). Read on the routed database with that script applied,
the same extraction gave no STA-1648 or STA-1650 warning and 745
unannotated drivers, the floating outputs.

The routed database of c13 was given the module instances by the same
script (``route_flat.odb`` kept), and the flow went on from the timing
ECO (``make signoff`` with the earlier stages held by ``-o``). A rebuild
from synthesis at commit 2949efd, which names the repair buffers of the
later stages by unit as r23 did, was not run in this session. The layout
to the route is that of commit 3b0a092, and the release run rebuilds it.

ECO and recovery
================

The timing ECO read -16.37 ps of setup and +6.17 ps of hold (r23 -13.18
and +5.35 ps), swapped 155 cells to SLVT (r23 49), and resized one clock
buffer and split the loads of one net, which took an ECO route. The
threshold recovery swapped 46,554 cells, with 0 below its 20 ps guard::

  usfd recover: after, setup 19.34 ps, hold 7.67 ps (SS setup 19.34 ps, FF hold 7.67 ps)
  usfd recover after: clk  registers  8238  insertion  302.7 ps  earliest  247.8 ps  skew  54.8 ps
  usfd recover: cells 83321  SLVT 2459 (2.95%)

Sign-off
========

``signoff run signoff/usfd.toml -j 8`` (without the release bars) gave::

  SIGNOFF FAIL usfd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
        fail cell_area_um2: 10783, recorded as 11607 (within 232)
        fail core_area_um2: 28227, recorded as 30317 (within 606)
        fail die_area_um2: 29263, recorded as 31390 (within 628)
        fail synth_cells: 76976, recorded as 89417 (within 1.79e+03)
        fail wire_length_um: 5.3168e+05, recorded as 5.7883e+05 (within 1.16e+04)

The record fails only on the figures that the release sets out to move.
``lock``, ``equiv``, ``crossings``, ``sdc``, ``constrained``, ``bench``,
``gatesim``, ``mutants`` (28 of 30 and 18 of 20), ``drc``, ``lvs`` and the
rest passed. The following table gives its main figures against r23.

====================================  ================  ================
Figure                                r23               c13
====================================  ================  ================
Setup at SS, hold at FF               +6.42, +3.79 ps   +19.34, +9.70 ps
Clock-pin slew at TT                  46.79 ps          44.51 ps
IR drop (VDD)                         0.65%             0.68%
Whole-run power at TT                 24.35 mW          24.30 mW
Bench cycles (burst, block, busy)     9,291, 37,164,    9,291, 37,164,
                                      9,621             9,621
Excepted endpoints                    504               504
====================================  ================  ================

The worst setup path runs from ``u_regs/cfg_q[6]`` to ``u_bm/cand[30]``,
and the worst hold path from ``scan_in[0]`` to a scan input in
``u_mac``.

Own checks
==========

``xsim``, ``gate_activity``, ``scan_shift``, ``check_clock`` (302.7 ps,
54.8 ps), ``check_slvt`` (2,459 of 83,321 cells, 2.951%), ``check_util``
(52.66%, 52.42 to 53.58 allowed), ``check_power`` and ``check_pins``
passed. ``check_power`` gave 11.446 mW at full load and 1.209 mW in IDLE
(10.57%), against 11.650 and 1.172 mW in r23. ``check_liberty`` (7,650
arcs a corner within 0.23 ps), ``check_floorplan_final`` (port buffers
within 3.58 um), ``check_array`` (setup +708.55 ps, hold +87.06 ps,
models within 0.87 ps), ``check_row_drc`` (36 of 36 bits at each seam, no
marker added, 9.8 min) and ``check_names`` passed as well, 13 of 13. The full load is 1.7%
lower, and IDLE is 3.2% higher, over the release's 2% band. The IDLE
window is mostly leakage, and the candidate keeps 2,459 SLVT cells after
the recovery against 1,346 in r23.

The register read path was timed at SS on the final extraction
(``slack_histogram``'s setup, per read-data bit). Its worst bit keeps
20.81 ps (r23 6.42 ps on bit 19), bit 29 82.96 ps and bit 30 22.01 ps
(r23 27.89 and 29.13 ps). The threshold recovery slows the read cone
down to its 20 ps guard, so bit 30 misses the 28 ps that the release
asks for. The drill's change adds two gates to these bits on this
netlist (run e07), so the recovery must keep the read cone out before
the drill runs on the routed release database.

Area
====

``make area_breakdown`` on the candidate's build gave 10,881.0 um2 of
standard cells (taps and spares included) against 11,708.8 um2 in r23
(-7.1%): synthesized logic 6,793.2 um2 (r23 7,614.9), flip-flops
3,034.5 um2 (unchanged), placement repair 370.3 um2, hold repair
356.8 um2, clock tree 127.3 um2, taps 97.8 um2, spares 59.5 um2.
