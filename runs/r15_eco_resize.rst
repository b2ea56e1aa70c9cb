=================================================
r15_eco_resize : resizes and a split on the routed database
=================================================

Run r13 missed three sign-off items by a few percent: the clock-pin slew of
one ``u_mac`` leaf at TT, the slew of one ``u_regs`` net at FF and the
capacitance of one ``u_list`` AOI21x1 at FF. This run took the ECO stage
with resizes and load splits (``flow/usfd/eco.tcl``, ``eco_route.tcl``) on
a copy of r13's routed database, from commit df8e36c, with
``make eco final NUM_CORES=8``.

Changes
=======

- A pin within 3% of its slew or capacitance limit counts as over it,
  since the ECO's extraction missed the AOI21x1 pin in the trial of r14.
- A stop of the router on a pin without access point (DRT-1231) ends the
  session. The pin is listed, and the next attempt, in a new session,
  destroys the wires of that pin's net as well. A retry in the same
  session had started the whole route over (r14).

ECO
===

The analysis chose three resizes and one split::

  usfd eco: 20 pins within 3% of the slew limit
  usfd eco: 1 pins within 3% of the capacitance limit
  usfd eco: resize clkbuf_leaf_0_mac_clk to BUFx24_ASAP7_75t_SL
  usfd eco: resize place12144 to BUFx12_ASAP7_75t_L
  usfd eco: resize u_regs/place9528 to BUFx12_ASAP7_75t_SL
  usfd eco: split the loads of u_list/_07220_

The first attempt of the router stopped after its first pass, as in r14::

  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point
  eco_route: 1 pins without access point, listed for the next attempt

The second attempt destroyed the wires of ``net12114`` as well and routed
with no violation in 18 min 34 s, at 29.7 GB. The final report read setup
+16.90 ps and no slew or capacitance violation.

Sign-off
========

``signoff run signoff/usfd.toml -j 6`` (29 min) gave::

  FAIL  electrical   9 of 14 items passed
        fail slew/func/TT: 9 pins over; worst u_regs/_17345_/C 0.3225 ns (at most 0.32)
        fail slew/func/FF: 24 pins over; worst u_regs/_17345_/C 0.3423 ns (at most 0.32)
  SIGNOFF FAIL usfd (not signed off): 27 passed; failed: clocks, electrical

The clock-pin slew and the capacitance misses were gone, and their pending
rows failed only for standing with nothing under them. The ``u_regs`` net
was worse than in r13 (342.3 ps against 324.4 ps at FF, now also 322.5 ps
at TT). Its driver stands at y = 161.7 um and most of its 50 loads at
y = 185 to 205 um, so the far loads see mostly wire. The wider driver with
a new route did not help there. The next run splits such a net instead
(r16). Setup was +16.90 ps at SS and hold +7.70 ps at FF. The own checks
were not run on this layout.
