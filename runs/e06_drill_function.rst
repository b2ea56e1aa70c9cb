==========================================================
e06_drill_function : drill change found by function
==========================================================

The drill's change file named seven cells that synthesis named (the gates
of ``res_valid``, the word decode and the hold multiplexers of read-data
bits 30 and 29), two repair buffers that placement named, and registers by
their mapped-type suffix. A boundary pass, area mapping or a new register
bank renames or removes all of them. The change now names registers and
ports only. Every other net is found by connectivity from them and is used
only when its Boolean function, computed from the Liberty functions of its
cone, equals the function that the change states (USFD metal-only ECO drill,
section 4.3). The stage's own cases name ``u_bm/s1_product_i[28]`` by its
RTL name in the same way.

The rewritten change was applied without a route, with the new target
``make eco_metal_check``, to the final database of the release (run r22,
which run r23 built again) and to its placed database. Its connections
were then compared with the routed drill of run e04.

Commands
========

::

  make eco_metal_check ECO=eco/drill ECO_START=<release>/final.odb NUM_CORES=2
  make eco_metal_check ECO=eco/drill ECO_START=<release>/place.odb NUM_CORES=2
  make eco_metal_connections ECO=eco/drill ECO_START=<release>/final.odb \
       ECO_REFERENCE=<e04>/final.odb
  make eco_metal_connections ECO=eco/drill ECO_START=<release>/final.odb \
       ECO_REFERENCE=<release>/final.odb ECO_REFERENCE_CHOICES=<e04>/eco_spares.tcl
  make test_eco_metal_check ECO_START=<release>/final.odb NUM_CORES=1
  make -C <flow> ... run RUN_SCRIPT=flow/usfd/eco_metal.tcl     (choice step of eco_metal alone)
  make test_eco_metal_far ECO_START=<release>/final.odb NUM_CORES=1
  make eco_metal_check ECO=tests/cases/eco_metal_moved ECO_START=<release>/final.odb NUM_CORES=1
  make eco_metal_check ECO=tests/cases/eco_metal_case ECO_START=<release>/final.odb NUM_CORES=2

Taps on the final database
==========================

Each lookup reports the net it takes and the pin at which that net enters
the register's cone::

  eco_tap: '!u_rst_sync/rst' at u_ctrl/res_valid is u_ctrl/net10129, 1 cells from D, entering at u_ctrl/_1282_/B
  eco_tap: 'u_ctrl/state[2:0] == 6 && !u_ctrl/res_valid' at u_ctrl/res_valid is u_ctrl/net10130, 1 cells from D, entering at u_ctrl/_1282_/A1
  eco_tap: 'res_ready' at u_ctrl/res_valid is u_ctrl/net12692, 3 cells from D, entering at u_ctrl/_1281_/B
  eco_tap: 'u_bridge/reg_addr[9:4] != 0' is computed on u_regs/_12623_ by u_regs/_15632_/Y, tapped on u_regs/net9293
  eco_tap: 'u_bridge/reg_addr[3:0] != 8' is computed on u_regs/_11886_ by u_regs/_14891_/Y, tapped on u_regs/net9416
  eco_tap: '!u_bridge/response_q && u_bridge/rsp_rdata[30]' at u_bridge/rsp_rdata[30] is u_bridge/_274_, 1 cells from D, entering at u_bridge/_546_/B
  eco_check: u_bridge/_162_ is 'hold' where '!u_bridge/response_q'

The taps against the pins that the change of run e04 named are given in
the following table. All nine are the same nets.

=========================  ========================  =====================  ===================
Tap                        e04 change                Final database         Placed database
=========================  ========================  =====================  ===================
reset, inverted            ``u_ctrl/_1282_/B``       ``u_ctrl/net10129``    same
load                       ``u_ctrl/_1282_/A1``      ``u_ctrl/net10130``    same
``res_ready``              ``u_ctrl/_1281_/B``       ``u_ctrl/net12692``    ``net441``
page decode                ``u_regs/place9294/Y``    ``u_regs/net9293``     same
word decode                ``u_regs/place9417/Y``    ``u_regs/net9416``     same
hold term, bit 30          ``u_bridge/_545_/Y``      ``u_bridge/_274_``     same
``~response``, bit 30      ``u_bridge/_545_/B``      ``u_bridge/net12023``  same
hold term, bit 29          ``u_bridge/_356_/Y``      ``u_bridge/_166_``     same
``~response``, bit 29      ``u_bridge/_356_/A``      ``u_bridge/net12023``  same
=========================  ========================  =====================  ===================

The word decode's gate drives two first-level buffers, a BUFx6f with 5
loads and a BUFx2 with 6. The lookup takes the larger cell, the buffer
that e04 chose by hand. On the placed database ``res_ready`` is taken 2
cells from D, because the hold buffers that follow clock-tree synthesis
are not there yet. The lookup then takes the gate's input, as it does on
the final database.

Change and spares
=================

On the final database the check took 34 min at 2 threads, almost all of
it in the 57 trials of the spare choice (each times the block once, about
30 s). The choice of all 19 spares equals ``eco_spares.tcl`` of run e04,
and the 61 connections of the used spares and the two moved pins equal
those of e04's final database::

  eco_metal_check: 78 commands, 19 spares, 15 taps and functions checked
  eco_metal_check: 43 nets touched, cells added 0, removed 0, resized 0, moved 0
  eco_metal_check: through the 9 tapped nets before and the 43 touched nets after, setup 32.19 ps and 35.62 ps (slow), hold 25.75 ps and 34.02 ps (fast)
  PASS eco_metal_check: change applied with 20 function checks, one driver on each of 43 nets, no cell changed
  eco_metal_connections: 61 connections of the check, 61 of the reference, 0 and 0 differ
  PASS eco_metal_connections: the change connects as .../eco_drill/final.odb

The stage's own choice step (``flow/usfd/eco_metal.tcl``, the first step
of ``make eco_metal``), run alone on the same database with the same
environment, chose the same 19 spares and ended with
``eco_metal: 20 function checks passed``.

The five checks of the changed netlist passed: the next state of both new
flip-flops, the address select (``reg_addr[9:0] == 8``) and both new hold
terms. The worst setup path through the change runs from
``u_bridge/reg_addr[1]`` through the word decode to
``u_bridge/rsp_rdata[27]``, at +35.62 ps on placement estimates, where e04
read +31.09 ps after its route.

On the placed database (block constraints, ideal clocks, placement
estimates) the check passed in 33 min with the same 20 function checks and
43 touched nets. Eleven of the 19 spares equal e04's. The other eight are
neighbours in the same or a neighbouring cluster (the two OAI22 of the hold
terms trade places, as do the two NAND2 of the reads), because the
unrepaired timing of the placed database ranks candidates whose
slacks lie within a few picoseconds differently. Both spare flip-flops take
their register's own clock net (``clk`` and ``u_ctrl/result_clk``), since
a placed database has no clock tree::

  eco_metal: before setup WNS    39.02 ps TNS      0.00 ps (slow), hold WNS    -9.58 ps TNS   -114.66 ps (fast)
  eco_metal_check: through the 9 tapped nets before and the 43 touched nets after, setup 157.86 ps and 155.12 ps (slow), hold 16.31 ps and 27.06 ps (fast)
  PASS eco_metal_check: change applied with 20 function checks, one driver on each of 43 nets, no cell changed

The check's figures are given in the following table.

========================================  ==============  ==============
Figure                                    Final database  Placed database
========================================  ==============  ==============
Taps and functions checked                20              20
Spares as in e04                          19 of 19        11 of 19
Touched nets                              43              43
Setup through the tapped nets, before     32.19 ps        157.86 ps
Setup through the change, after           35.62 ps        155.12 ps
Hold through the tapped nets, before      25.75 ps        16.31 ps
Hold through the change, after            34.02 ps        27.06 ps
========================================  ==============  ==============

Cases
=====

The stage's legal case, rebased, passed the check on the final database
with its three function checks and 11 touched nets, as many as run e05
routed::

  PASS eco_metal_check: change applied with 3 function checks, one driver on each of 11 nets, no cell changed

``make test_eco_metal_check`` passed. The select built from the STATUS
decodes but expected at 0x009 stopped at its function check, and the drill
on a start whose word-decode gate has both inputs on one net found no tap::

  eco_check: drill_case_select is not 'u_bridge/reg_addr[9:0] == 9' (u_bridge/reg_addr[0]=0, ..., u_bridge/reg_addr[3]=1, ..., u_bridge/reg_addr[9]=0 gives 1, not 0)
  eco_tap: no net in the fan-out of u_bridge/reg_addr[0], u_bridge/reg_addr[1], u_bridge/reg_addr[2], u_bridge/reg_addr[3] carries 'u_bridge/reg_addr[3:0] != 8'

Its first run failed for a fault of the second case, which took the
instance name from the wrong part of the gate's pin name, and the target
rejected it because the stop was not the expected one. The connection
comparison against the release's own final database, which has no change,
failed with 58 of 61 connections different. ``make test_eco_metal_far``
passed with the rebased case, and the moved case, run through
``eco_metal_check``, stopped with ``eco_metal: moved
u_bm/s1_product_i\[28\]$_DFFE_PP_ from 58914 74520 R0 to 58968 74520 R0``.

Not run
=======

No route, timing on extracted parasitics, scan shift or sign-off was run
for the rewritten change, and ``test_eco_metal_moved``,
``test_eco_metal_compare`` and ``test_eco_metal_case`` were not run through
``make eco_metal`` (synthesis and route). No synthesis trial of release 1.3
exists yet, so the lookups have met only the netlist of release 1.2. The
name rule (mapped-type suffix, ``_reg``, escaped hierarchy and brackets)
was run on eight spellings in a Tcl shell but not on a flattened netlist.
The whole-block figures after the change (-107.42 ps of setup) and the one
slew violation (``u_tb0/place8635/A``, 335.29 ps against 320 ps) come from
placement estimates over a routed block and are reported, not judged. The
RTL and bench patches apply unchanged, since the RTL and the bench have not
changed since release 1.2.
