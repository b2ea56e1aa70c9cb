=================================================
d01_drt1231 : first ECO route without DRT-1231
=================================================

The timing ECO places and routes its resized and added cells on the routed
database (``eco_route.tcl``). In every run from r14 to r19 its first
detailed route stopped at about 90% of the first pass on one scan-enable
pin, and the second attempt, in a new session with the wires of
``net12114`` destroyed, routed clean::

  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point
  eco_route: 1 pins without access point, listed for the next attempt

This run traces the stop on the databases of run r19 (``route.odb``,
``5_2_eco_apply.odb`` and ``eco.odb`` of commit f3a5da7) and removes its
cause ahead of the first attempt.

Cause
=====

The flop is an SDFHx1 (LVT) at (103.518, 173.340) um in R0. The ECO does
not swap, resize or move it. Its SE pin is an M2 bar from x = 103.729 to
104.747 um at y = 173.385 um with an M1 finger at each end. The access
points that pin access gives the pin all lie at x = 103.761 um or to the
right of it, and the preferred one is the M1 point at (104.733, 173.385) um.

The main route reaches the pin from the left along M2 over the bar and
climbs to M3 at x = 103.761 um. Its first pass cut that wire at
x = 103.740 um, which is 26 times 3.99 um, the edge between two of its
worker boxes of seven 0.57 um gcells. The database keeps the cut as two
segments with a truncated end (extension 0) on the bar::

  net12114  M2  (103113, 173385) to (103740, 173385)  extension 0
  net12114  M2  (103740, 173385) to (103761, 173385)  extension 0

A detailed route on a database that holds wires keeps them, and its first
pass uses the same worker boxes as the main route. The router ties a pin to
a worker whenever a truncated wire end of the pin's net lies on the pin
inside that worker's box, and it stops with DRT-1231 when none of the pin's
access points lies in that box. The end at x = 103.740 um is on the edge of
the box that ends there, and no access point of SE is in that box. The main
route built this net from its guides, before the wire existed, so it never
met the condition. The ECO's own edits play no part, since ``route.odb``
holds the same wire end. The second attempt passed because a net without
wires is built from its guides.

Fix
===

Before the route, ``eco_route.tcl`` decodes the wires of every signal net
that has a pin across a first-pass box edge. A net loses its wires, like
the nets of the touched cells, when a truncated wire end on such an edge
lies on one of its pins and one of the boxes that hold the end holds none
of the pin's access points (the preferred one of a standard-cell pin, the
pin's own set for a macro pin). The search takes about 10 s. The retry on
a listed pin stays in place as a safety net.

The search was run on two databases of r19, with the following results.

========================  ============  ================================
Database                  Nets found    Net
========================  ============  ================================
``5_2_eco_apply.odb``     1             ``net12114`` at (103740, 173385)
``eco.odb``               0
========================  ============  ================================

A first version without the access-point test also took three SRAM pin
nets (``u_bb0/u_ram/rd_out[8]`` and ``wd_in[214]`` of ``u_tb0`` and
``u_tb1``), whose wire ends sit on the pin's only access point on the
edge. The router does not stop there, so the test leaves them alone.

Results
=======

The ECO route session of r19 was run again in a copy of its build folder
with the fix, at 3 threads, from ``5_2_eco_apply.odb`` and the swap list
of r19. The first pass went past 90% without a stop, and the first attempt
ended clean::

  eco_route: wires of net12114 destroyed, wire end on u_list/entries\[777\]$_SDFF_PP0_/SE at (103740, 173385) at a worker edge
  eco_route: 14 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: after routing, setup 16.90 ps, hold 8.02 ps, 0 slew and 0 capacitance violations

The following table compares it with the two attempts of r19, which ran
at 8 threads.

======================  ===============================  ===============================
Item                    r19                              This run
======================  ===============================  ===============================
First attempt           DRT-1231 at 90% of pass 0        0 violations
Second attempt          0 violations                     not needed
Violations by pass      320, 67, 64, 1, 1, 0 (second)    320, 67, 64, 1, 1, 0
Nets rerouted           13, then 14                      14
Wall time               12 min 0 s, then 22 min 23 s     51 min 36 s
Setup, hold             +16.90 ps, +8.02 ps              +16.90 ps, +8.02 ps
Slew, capacitance       0, 0 violations                  0, 0 violations
======================  ===============================  ===============================

The wall time of this run is that of one session at 3 threads, of which
pin access took 8 min 12 s and the detailed route 40 min 25 s (1 h 56 min
of CPU, against 1 h 56 min in the second attempt of r19).

Unchecked
=========

The stop itself was not run again in this folder. A rerun of the unfixed
session at 3 threads was ended during track assignment to leave the
memory and cores to the fixed one, so the stop rests on the logs of r19
and on the database inspection above. The new ``5_2_eco_route.odb`` was not
compared with ``eco.odb`` of r19. The ECO analysis (``eco.tcl``), the
fill, the stream and sign-off were not rerun. The search assumes the
router's default first pass (boxes of seven gcells from the grid origin).
