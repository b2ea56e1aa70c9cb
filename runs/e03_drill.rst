==================================================
e03_drill : metal-only ECO drill on run r22
==================================================

The drill of run e02 (``STATUS.RES_TAKEN`` in bit 30 and ``STATUS.RES_PHASE``
in bit 29, the second on a spare flip-flop behind the fine gate
``u_ctrl/u_gate_result``) ran on the final database of run r22, the
release 1.2 candidate, in the clone that built it. Its stage is that of
commit 2039853. The spare choice and the synthesis ran with::

  make eco_metal ECO=eco/drill NUM_CORES=6

and its detailed route was ended twice by the kernel for memory, once
beside the sign-off run of r22 and once beside the route of ``make
test_eco_metal_case``, both about 30 GB. The route and the steps after it
then ran alone with the same commands (``eco_metal_route.tcl`` with the
chosen spares, then ``make eco_metal_finish ECO=eco/drill NUM_CORES=8``).

Spares and clocks
=================

The stage put the two spare flip-flops on the clocks of the registers that
they stand for and stitched each into that register's chain::

  eco_clock: spare_7_2_sdf0 on clknet_far_u_ctrl_res_valid__SDFFE_PP0P__2 under clk, stitched between u_list/entries\[582\]$_SDFF_PP0_ and u_ctrl/res_valid$_SDFFE_PP0P_
  eco_clock: spare_7_1_sdf0 on clknet_2_2__leaf_u_ctrl\/result_clk under u_ctrl/u_gate_result, stitched between u_ctrl/res_data\[27\]$_SDFFE_PP0P_ and u_ctrl/res_data\[15\]$_SDFFE_PP0P_

The first is the own clock buffer that the tree stage gave
``res_valid`` (specification section 6.3), and the second is a leaf under
the fine gate of the result word.

Result
======

The route of the 43 touched nets finished in one attempt (20 min 26 s at
8 threads, peak 31.6 GB), with no cell added, removed, resized or moved.
The stage's timing step then stopped the drill, as it must::

  eco_metal: before setup WNS     6.42 ps TNS      0.00 ps (slow), hold WNS     8.96 ps TNS      0.00 ps (fast)
  eco_metal: after  setup WNS   -44.18 ps TNS    -50.85 ps (slow), hold WNS     8.50 ps TNS      0.00 ps (fast)
  eco_metal: through the 43 rerouted nets, setup -44.18 ps (slow), hold 28.51 ps (fast)
  Error: eco_metal_timing.tcl, 39 eco_metal: negative slack after the change

The failing path is an existing register read, from
``u_bridge/reg_addr[9]`` through the page decode ``u_regs/_15632_`` (an
OR3x1 followed by two repair buffers) to ``u_bridge/rsp_rdata[7]``. The
change taps that decode for the STATUS select (``eco_connect status_sel/A
{u_regs/_15632_/Y}``), and the spare choice took ``spare_5_2_nor1`` by the
slack at its own pins (270.13 ps), farther from the decode than the two
other candidates (226.70 and 227.11 ps). The wire to it loads the decode,
whose path had only the few ps that r22 left after the threshold recovery.
On r21's estimates (run e02) the same tap had passed.

The spare choice must therefore judge a candidate by the slack of the
paths through the nets that it taps as well as its own pins, or the tap
must go through a spare buffer beside the decode. Neither was done in this
session, so the drill's sign-off, scan shift and views were not run on
r22, and review row P5 stays open. The hold links of both spare
flip-flops met (+28.51 ps through the rerouted nets), and the second spare
flip-flop sat on a leaf of the fine gate ``u_ctrl/u_gate_result``, as
intended.

``make test_eco_metal_case`` was started beside the drill, and its route
overlapped the drill's first route. It was stopped and was not run again.
