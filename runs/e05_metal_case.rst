=====================================================
e05_metal_case : the legal test change on release 1.2
=====================================================

``make test_eco_metal_case NUM_CORES=6`` ran in the project's checkout on
``build/usfd/final.odb``, the final database of run r22, whose layout run
r23 built again for release 1.2 (``runs/r23_release.rst``). Release 1.1
had left this run open. The change (``tests/cases/eco_metal_case``) drives
a product bit of ``u_bm`` through two spare inverters into a spare
flip-flop under the same clock gate, with a spare NAND2 beside it.

It ran from 13:49:07 to 14:54:09 UTC (1 h 5 min 2 s, peak 31.6 GB), after
the drill's route of run e04 and alone with respect to detailed routing.
The detailed route of its 11 touched nets took 26 min 10 s at six threads
(peak 30.8 GB). The stage's timing step and cell comparison passed::

  eco_metal: before setup WNS     6.42 ps TNS      0.00 ps (slow), hold WNS     8.96 ps TNS      0.00 ps (fast)
  eco_metal: after  setup WNS     6.37 ps TNS      0.00 ps (slow), hold WNS     8.50 ps TNS      0.00 ps (fast)
  eco_metal: through the 11 rerouted nets, setup 63.55 ps (slow), hold 29.80 ps (fast)
  eco_metal: after the change, 0 slew and 0 capacitance violations
  PASS eco_metal: no cell added, removed, resized or moved
  PASS test_eco_metal: tests/cases/eco_metal_case

The stage wrote the fill, extraction, stream and views into
``build/eco_eco_metal_case``. The case is a test of the stage, not a
design change, so no sign-off was run on it.

Two earlier starts on the same database did not finish. One, in the
session of run e03, was stopped by hand when its route overlapped the
drill's. The other, earlier on the day of this run, was ``make eco_metal
ECO=tests/cases/eco_metal_case`` alone, ended as planned when its route
began, so that the route could wait for the drill's; its choice and
synthesis were made again by this run, which is a full run of the make
target from its start.
