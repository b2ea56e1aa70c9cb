==================================================
e04_drill : metal-only ECO drill on release 1.2
==================================================

The drill of runs e02 and e03 (``STATUS.RES_TAKEN`` in bit 30 and
``STATUS.RES_PHASE`` in bit 29, the second on a spare flip-flop behind the
fine gate ``u_ctrl/u_gate_result``) ran again on the final database of run
r22 in the project's checkout. Run r23, the release run of release 1.2,
built the same layout (``runs/r23_release.rst``: the same stage databases
to global route, the same final netlist, abstract and SS view), so that
database is the release's. The stage is that of commit 0ac96cb, which
changes two things against e03:

- The spare choice counts the setup slack at the driver of each net that a
  candidate's inputs tap, as well as the slack at the candidate's own pins
  (``flow/usfd/eco_metal.tcl``, specification section 8).
- The change file taps the page decode and the word decode of the STATUS
  select behind their first repair buffers, ``u_regs/place9294`` (a BUFx3
  after the OR3x1 ``u_regs/_15632_``) and ``u_regs/place9417`` (a BUFx6f
  after the NAND2x1 ``u_regs/_14891_``), and takes the select's NOR2x1
  spare near the first (``eco/drill/change.tcl``).

Commands
========

::

  make eco_metal ECO=eco/drill NUM_CORES=6
  make eco_metal_route ECO=eco/drill NUM_CORES=8     (first attempt only)
  make scan_shift BUILD=build/eco_drill NUM_CORES=4
  make test_eco_drill_bench NUM_CORES=4
  signoff run signoff/usfd_eco_drill.toml -j 8 --record

First attempt
=============

The first attempt had the page decode behind its buffer but the word
decode still on the NAND2x1 itself. Its choice took ``spare_4_2_nor1``
(78.4, 140.4 um) for the select, whose score read -6.07 ps at the
placement estimate of the tapped drivers. Its first detailed route was
ended by the kernel for memory (it carried the highest OOM score, beside
the detailed route of run r23) and was started again alone with ``make
eco_metal_route``, the new target that restarts the stage from the chosen
spares and the synthesis. The 43 nets routed clean in 26 min (peak
31.8 GB), and the stage's timing step stopped the drill::

  eco_metal: after  setup WNS    -1.93 ps TNS     -1.93 ps (slow), hold WNS     8.50 ps TNS      0.00 ps (fast)
  eco_metal: through the 43 rerouted nets, setup -1.93 ps (slow), hold 34.42 ps (fast)

The path ran from ``u_bridge/reg_addr[1]`` through the word decode
``u_regs/_14891_`` (122.23 ps for the NAND2x1 with the tap, against
+51.71 ps of slack at its output before the change) to
``u_bridge/rsp_rdata[27]``. The tap 21 um away loaded the NAND2x1 as the
first tap had loaded the OR3x1 in e03. The placement estimate of the choice
did not show it (the candidates read -6.54, -6.07 and -47.05 ps, all on
the page decode).

Second attempt
==============

With both decodes behind their buffers, the choice read 35.51, 35.62 and
35.43 ps for the three select candidates and took ``spare_4_2_nor1``
again; the choice of all 19 spares was the same as in the first attempt.
The two
spare flip-flops landed as in e03::

  eco_clock: spare_7_2_sdf0 on clknet_far_u_ctrl_res_valid__SDFFE_PP0P__2 under clk, stitched between u_list/entries\[582\]$_SDFF_PP0_ and u_ctrl/res_valid$_SDFFE_PP0P_
  eco_clock: spare_7_2_sdf1 on clknet_2_2__leaf_u_ctrl\/result_clk under u_ctrl/u_gate_result, stitched between u_ctrl/res_data\[20\]$_SDFFE_PP0P_ and u_ctrl/res_data\[16\]$_SDFFE_PP0P_

The first is on the own clock buffer of ``res_valid`` and the second on a
leaf under the fine gate of the result word, next to the register that it
stands for. The 43 touched nets routed in one attempt (26 min 42 s at 8
threads, peak 30.9 GB), with no cell added, removed, resized or moved, and
the timing step passed::

  eco_metal: before setup WNS     6.42 ps TNS      0.00 ps (slow), hold WNS     8.96 ps TNS      0.00 ps (fast)
  eco_metal: after  setup WNS     6.51 ps TNS      0.00 ps (slow), hold WNS     8.50 ps TNS      0.00 ps (fast)
  eco_metal: through the 43 rerouted nets, setup 31.09 ps (slow), hold 34.42 ps (fast)
  eco_metal: after the change, 0 slew and 0 capacitance violations
  PASS eco_metal: no cell added, removed, resized or moved

The stage then wrote the fill, the extraction, the stream and the views
into ``build/eco_drill``.

Scan shift and bench
====================

``make scan_shift BUILD=build/eco_drill`` passed all eight chains with
8,327 scan flip-flops (the release's 8,325 and the two used spares) in
154 s, 58 idle spare flip-flops left out. Chains 1 and 2 each grew from
1,177 to 1,178 flip-flops and turned from inverting to non-inverting,
since each took one spare SDFHx1, whose only output is QN; both shifted
their 256 bits. ``make test_eco_drill_bench`` passed: the patched bench
rejects the drill's RTL without ``RES_PHASE`` on the first STATUS read
after a result load.

Sign-off
========

``signoff run signoff/usfd_eco_drill.toml -j 8 --record`` ran in the
checkout, whose ``build/usfd/final.odb`` (the start of ``frozen``) is r22's
final database, in 23 min 52 s (peak 12.5 GB)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 49 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  design       14 of 14 items passed, 150 s
  PASS  parasitics   3 of 3 items passed, 188 s
  PASS  electrical   13 of 13 items passed, 189 s
  PASS  slack        36 of 36 items passed, 197 s
  PASS  corners      11 of 11 items passed, 208 s
  PASS  crossings    8 of 8 items passed, 240 s
  PASS  frozen       3 of 3 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  lvs          7 of 7 items passed, 346 s
  PASS  coverage     4 of 4 items passed, 466 s
  PASS  macros       11 of 11 items passed, 474 s
  PASS  constrained  19 of 19 items passed, 511 s
  PASS  clocks       16 of 16 items passed, 511 s
  PASS  sdc          21 of 21 items passed, 512 s
  PASS  exceptions   3 of 3 items passed, 512 s
  PASS  bench        16 of 16 items passed, 582 s
  PASS  power        4 of 4 items passed, 687 s
  PASS  routing      6 of 6 items passed, 1005 s
  PASS  ir           2 of 2 items passed, 1180 s
  PASS  gatesim      24 of 24 items passed, 1229 s
  PASS  drc          3 of 3 items passed, 1256 s
  PASS  mutants      2 of 2 items passed, 1368 s
  PASS  rtl          7 of 7 items passed, 1417 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS usfd_eco_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes of the base layers, the pins and the outline
against the release database. ``equiv`` proved the final netlist equal to
the synthesis of the changed RTL: 104 of 104 outputs, and the next state,
clock and reset of 8,327 of 8,327 registers (the release's 8,325 and the
two flags). The bench and the gate-level simulation ran the patched bench,
whose drill run checks both flags. Sign-off read setup +6.51 ps at SS,
hold +3.88 ps at FF (the stage's own timing step reads +8.50 ps, with its
own derates and corner set), clock-pin slew 46.79 ps, IR drop 0.65%,
24.35 mW and 580,349 um of wire (578,827 um in the release). The drill's
rows of ``runs/signoff.csv`` held the figures of e01 on release 1.1, so
the run was made with ``--record`` and renews them.

Review row P5 is covered by this run.
