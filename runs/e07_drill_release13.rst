==============================================================
e07_drill_release13 : drill change on the release 1.3 netlist
==============================================================

On the placed database of the release 1.3 candidate the drill's change
found its first five taps and then stopped at the hold term of read-data
bit 30::

  eco_tap: 'u_bridge/reg_addr[3:0] != 8' is computed on _033396_ by u_bridge/_102140_/Y, tapped on net9715
  Error: eco_metal_check.tcl, 25 eco_tap: no net within 12 cells of u_bridge/rsp_rdata[30]/D carries '!u_bridge/response_q && u_bridge/rsp_rdata[30]'

Cause
=====

The flat synthesis maps the read-data register's enable into the last gate
of the read multiplexer, in product-of-sums form. The D cones of both bits
on the candidate are given in the following table.

===  =============================  ==========================================
Bit  Gate on D                      Hold factor ``response | value``
===  =============================  ==========================================
30   OA211x2 ``u_bridge/_102171_``  AOI21x1 ``u_bridge/_102170_`` on input C,
                                    which also takes part of the read word
29   OA21x2 ``u_bridge/_102306_``   NAND2x1 ``u_bridge/_102305_`` on input B
===  =============================  ==========================================

No net carries ``~response & value``, and a factor that is 1 on every
response can only clear D, so the flag cannot enter off the read word's
path as it did on release 1.2. Before the change, bits 30 and 29 have
171.12 ps and 179.15 ps of setup slack at the slow corner on placement
estimates.

Change
======

The hold-term lookup is optional (``eco_tap_at ... -optional``). Where it
finds no net, the three spares of each bit take D itself, and
``OAI22(~D, ~response, NAND(select, flag))`` drives the register's D pin.
The INVx1 and OAI22x1 are then on the read path. The old D is checked with
values fixed, since the read multiplexer has too many inputs for a truth
table (``eco_check -given``). Known values are propagated through the cone
and every other input is unknown. D must be the register's own value with
``response_q`` at 0 and 0 with ``response_q`` at 1 and ``reg_addr`` at
0x008, which makes the new D the next state of the patched RTL. The new D
is checked after the change with the old D taken as a value. On a netlist
with a hold term the change is made there as before.

Two faults appeared once the taps passed. The change's array ``term``
collided with a global of the check script, and ``sta::find_net`` does not
find a flat net whose name holds the hierarchy (``u_ctrl/result_clk``, the
clock of the spare ``RES_PHASE`` flip-flop on a placed database). The
array is renamed, and ``eco_sta_nets`` falls back to ``get_nets``.

Commands
========

::

  make eco_metal_check ECO=eco/drill ECO_START=<candidate>/place.odb NUM_CORES=3
  make test_eco_metal_check ECO_CASES_START=<candidate>/place.odb NUM_CORES=3
  make eco_metal_check ECO=eco/drill ECO_START=<release 1.2>/final.odb NUM_CORES=3
  make eco_metal_connections ECO=eco/drill ECO_START=<release 1.2>/final.odb \
       ECO_REFERENCE=<e04>/final.odb

Results
=======

The taps and the checks at D on the candidate::

  eco_tap: no net within 12 cells of u_bridge/rsp_rdata[30]/D carries '!u_bridge/response_q && u_bridge/rsp_rdata[30]'
  eco_tap: '!u_bridge/response_q' at u_bridge/rsp_rdata[30] is net12307, 2 cells from D, entering at u_bridge/_102170_/A1
  eco_check: _033427_ is 'u_bridge/rsp_rdata[30]' with u_bridge/response_q=0
  eco_check: _033427_ is '0' with u_bridge/response_q=1, u_bridge/reg_addr[9:0]=8
  eco_check: _032917_ is 'u_bridge/rsp_rdata[29]' with u_bridge/response_q=0
  eco_check: _032917_ is '0' with u_bridge/response_q=1, u_bridge/reg_addr[9:0]=8

The check then passed in 32 min at 3 threads, with 18 function checks and
no cell changed::

  eco_metal_check: 78 commands, 19 spares, 13 taps and functions checked
  eco_check: drill_rdata30_d is 'old || u_bridge/response_q && u_bridge/reg_addr[9:0] == 8 && !flag'
  eco_check: drill_rdata29_d is 'old || u_bridge/response_q && u_bridge/reg_addr[9:0] == 8 && !phase'
  eco_metal_check: 42 nets touched, cells added 0, removed 0, resized 0, moved 0
  eco_metal_check: through the 9 tapped nets before and the 42 touched nets after, setup 171.12 ps and 64.67 ps (slow), hold 26.13 ps and 29.86 ps (fast)
  eco_metal_check: after the change, 0 slew and 0 capacitance violations
  PASS eco_metal_check: change applied with 18 function checks, one driver on each of 42 nets, no cell changed

The check's figures are given in the following table.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
Taps and functions checked          13              18
Touched nets                                        42
Setup through the drill's nets      171.12 ps       64.67 ps
Setup at ``rsp_rdata[29]``          179.15 ps       64.67 ps
Hold through the drill's nets       26.13 ps        29.86 ps
Block setup WNS (slow)              29.44 ps        29.44 ps
Block hold WNS (fast)               -6.57 ps        -6.57 ps
==================================  ==============  ==============

The worst setup path through the change runs from
``u_bridge/reg_addr[6]`` through the read multiplexer and the OA21 of bit
29 into the two spares (``spare_6_2_inv1``, 40.21 ps, and
``spare_6_3_oai0``, 49.92 ps). The OAI22x1's slower edge also raises the
register's setup time from 28.07 ps to 41.44 ps, so the change costs the
path 114.48 ps. The slack of the ``rsp_rdata[30]`` path after the change
was not reported on its own. The block's hold violations are those of the
unrepaired placement and lie off the change.

``make test_eco_metal_check`` passed on the candidate with its two cases
unchanged and a new one, ``eco_metal_used_bit``, which expects the read
word at 0 in ``STATUS`` bit 7 (``RES_FULL``)::

  PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_wrong_word
  PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_altered_decode
  Error: eco_metal_check.tcl, 25 eco_check: _032939_ is not '0' with u_bridge/response_q=1, u_bridge/reg_addr[9:0]=8 (it gives 0 or 1, not 0)
  PASS test_eco_metal: eco_metal_check stops on tests/cases/eco_metal_used_bit

Release 1.2
===========

On the final database of release 1.2 the change found the hold terms of
run e06 and took the hold form. It chose the same 19 spares as run e04,
and its 61 connections equal those of e04's routed database::

  eco_tap: '!u_bridge/response_q && u_bridge/rsp_rdata[30]' at u_bridge/rsp_rdata[30] is u_bridge/_274_, 1 cells from D, entering at u_bridge/_546_/B
  eco_check: drill_rdata30_held is 'old || u_bridge/response_q && u_bridge/reg_addr[9:0] == 8 && !flag'
  eco_metal_check: through the 9 tapped nets before and the 43 touched nets after, setup 32.19 ps and 35.62 ps (slow), hold 25.75 ps and 34.02 ps (fast)
  PASS eco_metal_check: change applied with 20 function checks, one driver on each of 43 nets, no cell changed
  eco_metal_connections: 61 connections of the check, 61 of the reference, 0 and 0 differ
  PASS eco_metal_connections: the change connects as .../eco_drill/final.odb

The slew violation after the change is the one that run e06 reported.

Not run
=======

No route, extraction, sign-off or bench run was made with the change on
the candidate. The timing is on placement estimates with ideal clocks, and
the two added gates on each read path still have to be timed after the
route. Only the equivalence check of sign-off compares the new D with the
patched RTL as a whole, since this stage checks its parts.
``test_eco_metal_far``, ``test_eco_metal_moved``, ``test_eco_metal_compare``
and ``test_eco_metal_case`` were not run.
