=====================================================
e01_drill : metal-only ECO drill on release 1.1
=====================================================

The drill proves the metal-only ECO stage (specification section 8) on a
change that is never released: the flag ``STATUS.RES_TAKEN`` in bit 30,
set by the first result word taken at the result port and cleared by a
compute reset (``eco/drill/README.rst``). It ran with the stage of commit
809b2f4 on the routed database of release 1.1 (run r20, copied to
``build/usfd``) with::

  make eco_metal ECO=eco/drill NUM_CORES=10
  signoff run signoff/usfd_eco_drill.toml -j 6 --record

Change
======

The change file takes nine spares from five clusters and moves one
existing pin. The spares are listed in the following table, with the
distance from each spare's centre to the centre of the instance that the
change names as its place.

===========  ================  ==============  =================================  ========
Label        Spare             Cell            Place named in the change          Distance
===========  ================  ==============  =================================  ========
ready_inv    spare_7_1_inv1    INVx1 (SLVT)    ``u_ctrl/_1236_``                  23.4 um
take         spare_7_2_nor0    NOR2x1 (RVT)    ``u_ctrl/_1236_``                  16.8 um
flag_next    spare_7_1_oai0    OAI22x1 (SLVT)  ``u_ctrl/res_valid$_SDFFE_PP0P_``  22.2 um
flag         spare_7_1_sdf1    SDFHx1 (SLVT)   ``u_ctrl/res_valid$_SDFFE_PP0P_``  23.8 um
flag_north   spare_7_2_drive0  BUFx4f (RVT)    ``u_ctrl/res_valid$_SDFFE_PP0P_``  17.3 um
flag_middle  spare_4_2_drive0  BUFx4f (RVT)    ``u_regs/_14891_``                 7.0 um
status_sel   spare_4_3_nor0    NOR2x1 (RVT)    ``u_regs/_14891_``                 23.4 um
rdata_or_n   spare_0_2_aoi0    AOI22x1 (SLVT)  ``u_bridge/_542_``                 9.9 um
rdata_or     spare_0_2_inv1    INVx1 (SLVT)    ``u_bridge/_542_``                 10.3 um
===========  ================  ==============  =================================  ========

The move of ``u_bridge/_542_/A2`` from the old bit 30 of the read
multiplexer to the new inverter puts the flag into the read path. Each
spare was taken among the three nearest free ones of its type by the
slack at its own pins on estimated parasitics, for example::

  eco_metal: flag as spare_7_2_sdf1, worst slack at its pins -4.09 ps
  eco_metal: flag as spare_7_2_sdf0, worst slack at its pins -4.03 ps
  eco_metal: flag as spare_7_1_sdf1, worst slack at its pins 0.07 ps
  eco_metal: flag is spare_7_1_sdf1

The flag's spare flip-flop stores the complement of the flag, since the
SDFHx1 has only an inverting output. It took the leaf of the register
beside which the RTL puts the flag::

  eco_clock: spare_7_1_sdf1 on clknet_leaf_5_clk_regs under clk, stitched between u_list/entries\[845\]$_SDFF_PP0_ and u_ctrl/res_data\[13\]$_SDFFE_PP0P_

The stage connected 23 nets and routed 24 again, listed in
``build/eco_drill/rerouted_nets.txt``. Besides the nine new nets
(``drill_res_ready_n``, ``drill_res_take``, ``drill_res_taken``,
``drill_res_taken_north``, ``drill_res_taken_south``,
``drill_res_taken_d_n``, ``drill_status_sel``, ``drill_rdata30_n`` and
``drill_rdata30``) they are the five tie nets of the clusters used, the
clock leaf ``clknet_leaf_5_clk_regs``, the scan-enable and scan nets of the
stitch, the existing nets that the new gates read (``res_ready`` behind its
hold buffers, ``res_valid``, the synchronized reset, the two address
decodes and bit 30 of the read multiplexer), and ``u_regs/_01052_``, which the
worker-edge search of run d01 routed anew.

Steps
=====

The time of each step is given in the following table.

=====================================  =========  ============
Step                                   Time       Note
=====================================  =========  ============
Copy and patch of the sources          2 s
Spare choice, timing before            8 min 4    25 trials
Synthesis of the changed RTL           3 min 28   ``synth.v``
Route, one attempt                     16 min 49  0 violations
Timing after, with extraction          1 min 49
Fill, extraction, stream               6 min 25
Cell comparison                        3 s
Views (three at once)                  10 min 4
=====================================  =========  ============

The worker-edge search of run d01 found one net before the route, and the
route finished in one attempt with 0 violations (peak 33.1 GB)::

  eco_metal: wires of u_regs/_01052_ destroyed, wire end on a pin at a worker edge
  eco_metal: 24 nets rerouted

The third and fourth runs, without the search, had stopped their first
route on DRT-1231 at the scan input of that very flip-flop
(``u_regs/usf_offset[77]``), and their retries routed clean.

Timing
======

The stage timed the routed change with extracted parasitics, setup at the
slow corner and hold at the fast one, with the release's derates, before it
wrote the final database::

  eco_metal: before setup WNS    12.63 ps TNS      0.00 ps (slow), hold WNS     6.41 ps TNS      0.00 ps (fast)
  eco_metal: after  setup WNS     2.90 ps TNS      0.00 ps (slow), hold WNS     6.83 ps TNS      0.00 ps (fast)
  eco_metal: through the 24 rerouted nets, setup 2.90 ps (slow), hold 20.64 ps (fast)
  eco_metal: after the change, 0 slew and 0 capacitance violations

The worst setup path after the change is the read of bit 30 itself, from
``u_bridge/reg_addr[0]`` through the read multiplexer, the new AOI22 and
inverter to ``u_bridge/rsp_rdata[30]``, at +2.90 ps. The worst hold path
through the new nets is the scan link into the spare flip-flop
(``u_list/entries[845]`` through its three hold buffers), at +20.64 ps.
The cell comparison on the final database gave::

  eco_metal: final.odb against the start, cells added 0, removed 0, resized 0, moved 0, nets rerouted 24
  PASS eco_metal: no cell added, removed, resized or moved

The run recorded here is the fifth. The earlier four found four faults,
each fixed before the next run:

- The first stopped when it connected the first spare
  (``ODB-0370 ... dont_touch instance spare_7_2_inv0``), because the test
  database of the stage had no dont_touch on its spares. The stage now
  lifts the flag for each connection and keeps it on the tie nets.
- The second was stopped by hand after its spare choice. On estimated
  parasitics the spare flip-flop's scan input missed hold by 47.7 ps,
  because it was stitched after ``u_bm/parent_symbols[185]`` under
  ``u_gate_search``, whose clock came 78 ps earlier. The stage now gives
  the spare the leaf of the register that it stands for and stitches it
  before a chain flip-flop on that leaf, so that its scan input keeps the
  hold buffers of the link (+20.64 ps after routing).
- The third ran to the views, and its sign-off failed the structure check
  (``undriven: spare_7_1_oai0.A1``): the stitching had moved the
  flip-flop's output to a new scan net and left the flag's net without a
  driver. Its timing had met (+3.61 ps setup, +6.81 ps hold). The scan
  output now shares the functional net, and ``eco_drive`` refuses an
  output that drives a net already.
- Before the fourth run the change was applied to the release database
  without routing, and sign-off's structure, equivalence, design, bench,
  rtl, gate-level simulation and crossing checks passed on it. The fourth
  run met timing (+3.73 ps setup, +6.53 ps hold), its cells matched the
  start, scan shift (8,326 flip-flops, the spare on chain 3),
  ``check_clock`` (292.1 ps, 54.9 ps) and ``check_row_drc`` (36 of 36 bits
  at each seam) passed on its build, and its sign-off passed ``frozen``,
  ``equiv``, ``structure``, ``slack``, ``routing``, ``power`` and the rest
  it reached, but failed ``electrical``: the spare flip-flop's output
  drove the flag about 220 um to the bridge at 456 ps edges at SS, against
  the 320 ps limit. The stage's timing step did not look at slew. It now
  stops on any slew or capacitance violation, and the change repeats the
  flag with two spare BUFx4f. The session of the fourth run's second route
  attempt also stopped with a Tcl error after it had written the routed
  database, because the stage's route script was edited while the session
  ran (OpenROAD reads its script as it goes). That database was checked
  (every touched net routed) and the run was continued from it with
  ``make eco_metal_finish``, the target that the stage now uses for its
  steps after the route.

Sign-off and checks
===================

``signoff run signoff/usfd_eco_drill.toml -j 6 --record`` gave::

  PASS  frozen       3 of 3 items passed, 154 s
  PASS  electrical   13 of 13 items passed, 157 s
  PASS  slack        36 of 36 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 285 s
  PASS  gatesim      24 of 24 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 1310 s
  SIGNOFF PASS usfd_eco_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held the base layers, the pins and the outline to the release
database, with cells added, removed, resized and moved all 0 and 64 nets
rerouted in its count, which takes in the nets whose wires the router
moved beside the 24 that the stage rerouted. ``equiv`` held the final
netlist to the synthesis of the changed RTL, and ``rtl`` and the bench
judged the changed RTL and bench of the drill's design file, whose drill
run takes the place of the second ``rst_both`` run. The gate-level
simulation ran the patched bench on the drill's netlist. Sign-off read
setup +2.90 ps at SS, hold +8.25 ps at FF, clock-pin slew 50.05 ps, IR
drop 0.69% and 570,230 um of wire. The run had no row in
``runs/signoff.csv`` to compare with, so it ran with ``--record``, and its
rows are committed.

The project's checks on the drill's build (``BUILD=build/eco_drill``) are
listed in the following table.

=============  ===========================================================  ======
Check          Figure                                                       Result
=============  ===========================================================  ======
scan_shift     8 chains, 8,326 scan flip-flops, the spare on chain 3         PASS
               (1,178 flip-flops, no longer inverting), 59 idle spares
check_clock    ``clk`` insertion 292.0 ps, skew 55.0 ps at SS                PASS
check_pins     36 of 36 sample pins; the abstract is the release's file      PASS
check_row_drc  36 of 36 sample bits joined at each of 3 seams, 0 markers     PASS
               added or gone, 8.2 min
=============  ===========================================================  ======

The final stage carried the port wires of ``clk`` and ``hclk`` to the die
edge again, because the route had ended them at their access points::

  port_wires: M5 2 port wires carried to the die edge
  port_wires: M4 72, M5 140 port wires at the die edge already

Not run
=======

The drill was never released, and no view of it is handed off. Only the
drill change was routed in the stage after the search of run d01 was added
to it. The bad changes of the stage (``test_eco_metal_far``, ``_moved`` and
``_compare``) ran on the release database, and its legal test change
(``test_eco_metal_case``) was not run on it. The third and fourth drill
runs are described above and were not kept.
