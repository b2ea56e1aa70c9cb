======================================================
s01_area_trials : area breakdown of r23 and trial maps
======================================================

Release 1.2 (run r23) counts 11,533.3 um2 by the outline rule of
specification section 6.1: 10,926.5 um2 of synthesized cells and 606.9 um2
for the scan flip-flops' excess over plain ones. The area targets of
release 1.3 are set against this figure, so a 10% cut asks for at most
10,380.0 um2.

Breakdown of r23
================

``make area_breakdown AREA_FROM=<r23 build>`` (``scripts/area_breakdown.tcl``)
follows every cell of r23's final database back through its stage
databases by name. The stage that first holds a cell is the step that
added it, and a change of master between stages is a resize by that step.
It ran on the build of the release run (30 s), and its sums give the
database's 11,708.8 um2 of standard cells back. The following table gives
the area by kind.

=======================  ======  ==========
Kind                     Cells   Area (um2)
=======================  ======  ==========
Flip-flops (scan)        8,325   3,034.5
Clock gates              15      3.9
Synthesized logic        70,428  7,614.9
Tie cells                517     22.6
Port buffers             211     15.5
Placement repair         4,127   363.8
Clock tree               518     133.7
Hold repair              4,753   346.5
Global-route repair      13      2.4
Timing ECO               0       0.0
Taps                     3,483   101.6
Spares                   480     59.5
Resized by the steps             9.8
=======================  ======  ==========

Of the synthesized logic, 0.0 um2 drives nothing that reaches a register,
an SRAM or a port, and 21.9 um2 has an input on a tie cell. Logic that a
constant or an unused output would remove is therefore negligible after
the hierarchical synthesis, and a boundary pass has little to take. The
repair steps add 712.7 um2 (6.1% of the routed cells), two thirds of it
hold buffers on the scan and port paths, and resize almost nothing. The
area sits in the synthesized logic, which ABC maps for speed in every
unit. The following table gives the area by unit of the release 1.2
synthesis (``make synth_area``).

===============  ======  ==========
Unit             Cells   Area (um2)
===============  ======  ==========
``u_bm``         25,695  3,237.2
``u_list``       17,436  2,286.1
``u_regs``       14,758  1,857.4
``u_mac``        13,206  1,791.4
``u_traceback``  8,065   1,107.6
``u_corr``       7,558   865.3
``u_sample_if``  974     156.9
``u_ctrl``       761     100.1
``u_ahb``        382     55.8
``u_bridge``     360     53.0
Other            222     22.5
===============  ======  ==========

Setup slack of r23 at global route (SS, OCV, global-route parasitics) was
read for every register group. Below 120 ps lie the parent-store fetch and
the products of ``u_bm``, the register read path into ``u_bridge``, the
AHB slave, the stage control of ``u_ctrl`` and three write groups of
``u_regs``. The list merge (163 ps), the correlator (250 ps), the MAC
lanes (296 ps), the traceback (315 ps) and the sample interface (339 ps)
have room.

Trial syntheses
===============

Each trial ran ``make synth`` in a build folder of its own on the release
1.2 RTL, with the settings of the following table. The counted area is
that of the outline rule.

====  ==================================================  ============  ======
Run   Synthesis                                           Counted um2   Change
====  ==================================================  ============  ======
r23   hierarchical, every unit mapped for speed           11,533.3
t1    hierarchical with a boundary pass (``-hieropt``)    11,334.9      -1.7%
t2    flat, ``/`` between levels                          10,431.3      -9.6%
t3    flat, the flow's area script everywhere             10,259.4      -11.0%
t4    hierarchical, the flow's area script everywhere     13,626.3      +18.1%
t5    flat, library carry chains everywhere               10,376.8      -10.0%
t6    flat, Booth multipliers                             10,431.3      -9.6%
t7    scripted: carry chains off the speed cones          10,378.1      -10.0%
t8    scripted: t7, speed cones mapped apart              10,524.2      -8.7%
t9    scripted: t7, flow's area script off the cones      11,047.5      -4.2%
L1    scripted: t7, area map (``&nf``) off the cones      10,011.2      -13.2%
L2    scripted: t7, ``amap`` off the cones                9,852.7       -14.6%
====  ==================================================  ============  ======

Flattening gives most of the saving, and the area map off the speed cones
the rest. The boundary pass saves 299 um2 in ``u_list`` and adds a little
in ``u_bm`` and ``u_mac``. The flow's own area script maps for delay with
buffering and sizing and is no area map here (t4, t9).

Placement
=========

L1, L2, G1 and G2 were placed on a 117.72 um wide core (``make place`` with the
outline given, 4 threads) and timed as r23's placement was
(``flow/usfd/report.tcl``: SS, OCV and uncertainty, scan flip-flops and
clock gates in, placement parasitics, ideal clocks).
The following table gives the worst setup slack of each tight register
group at placement, against r23's placement.

==========================  =======  =======  =======  =======  =======
Endpoints (slack in ps)     r23      L1       L2       G1       G2
==========================  =======  =======  =======  =======  =======
``u_bm/s1_product_i``       39.02    15.43    44.08    39.23    37.23
``u_bm/s1_product_q``       54.76    27.25    49.15    26.00    32.72
``u_bm/fetch_parent_code``  56.80    8.89     38.98    34.84    81.80
``u_bridge/rsp_rdata``      85.64    -75.83   -64.29   56.86    103.09
``u_bm/fetch_metric``       95.47    122.19   63.33    33.03    81.84
``u_bm/cand``               127.51   58.32    32.76    14.72    72.01
``u_traceback/work_even``   205.09   110.97   -1.18    107.84   64.31
Worst (WNS)                 39.02    -75.83   -64.29   14.72    32.72
==========================  =======  =======  =======  =======  =======

In L1 and L2 the register read multiplexer came out of the speed map as
a chain of 30 gates from ``u_bridge/reg_addr`` to ``rsp_rdata``, against
eight levels after the decode in r23. Mapped at once over the flat
netlist, the mapper's delay target was set by the longest paths of
``u_bm`` and ``u_list``, and the read path lay far inside it. A lower
delay target for the speed map (1000 and 850 ps) gave the same netlist.
``amap`` also left the traceback's working registers 1.2 to 8.7 ps short,
so it was dropped.

Two trials mapped the speed cones in groups. G1 mapped every group of
``flow/usfd/synth_groups.tcl`` on its own, which restored the read path
but cost 428 um2 (10,439.4 um2, -9.5%). G2 maps only the read group on its
own and the other speed groups at once (10,172.5 um2, -11.8%). Its worst
slack at placement is 32.72 ps, 6.3 ps below r23's, on the products of
``u_bm``, and the read path gains 17.45 ps. The area-mapped traceback
keeps 64.31 ps. G2 is the lever kept. Its outline by the rule of section 6.1 is a core of 118.80 um
(109.61 width steps, rounded to 110), one step wider than the 117.72 um
core that the trials were placed on.

Two other variants were synthesized and not placed: ``u_regs`` kept as a
module of its own inside the flat netlist (9,952.0 um2) and the coarse
passes run once per module before flattening (10,070.3 um2). Neither
restored the read path in a timing estimate of the synthesized netlist.

Unit names
==========

The mapper names its cells ``_N_`` at the top of a flat netlist, so 66,767
of them lost their unit, and the netlist escapes the ``/`` between levels
(``\u_regs/x``). ``flow/usfd/synth_names.tcl`` (the synthesis stage's
hook before ``1_synth.odb`` is written) gives every name the form that a
hierarchical netlist linked flat gives, and names each mapped cell by the
unit that most of its named neighbours have, found outwards from the
registers (loads counting twice, drivers once, nets of more than 16 loads
and SRAMs not at all). Registers and clock gates keep their RTL paths.
The unit areas of a flat synthesis therefore follow connectivity, and a
boundary cell can move between neighbouring units. ``scripts/check_names.tcl``
checks 66 name patterns of the constraints, sign-off's crossings, the
units of the breakdowns and the picture, the spare Vt rule, the SRAMs,
the clock gates and the metal-only anchors on the placed netlist. It
passed on r23's placement and rejects ``tests/cases/names_escaped.tcl``.

Recovery guard
==============

The threshold recovery of r23 swapped 39,358 cells. On the final
extraction at SS (func mode, OCV, as ``slack_histogram``), none of them has
a setup slack below the 20 ps guard, and the least is 20.08 ps. The 10
LVT and RVT cells under 10 ps and the 31 between 10 and 20 ps of r22's
histogram are cells that the recovery left at their Vt. The guard holds
on the final timing, and the stage is unchanged.

Not done
========

- The trials were placed on a core one width step narrower than the rule
  gives G2. The kept lever is judged again on its own outline.
- The kinds of the synthesized logic (multiplexers, arithmetic) are given
  by ``make synth_kinds`` in run s02, for release 1.2 only.
- The boundary pass was not combined with the flat synthesis, which
  propagates constants and unused outputs by itself.
