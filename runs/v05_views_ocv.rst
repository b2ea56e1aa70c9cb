=====================================================
v05_views_ocv : on-chip variation in the check arcs
=====================================================

The Liberty models were written again from the routed database of run
r13 (``final.odb``, ``final.v`` and ``final.spef`` copied into the build
folder, the SPEF given for all three corners) with the sources of commit
567d866, each corner in its own session at one thread, and checked with
the sources of commit 0d940a3::

  make -j2 USFD_SPEF_ss=... USFD_SPEF_tt=... USFD_SPEF_ff=... \
    build/usfd/views/usfd_{ss,tt,ff}.lib build/usfd/views/check/macro_{ss,tt,ff}.arcs
  make check_liberty test_check_liberty
  make check_array test_check_array NUM_CORES=2

The abstract, netlist and constraints views were copied from run r13,
since this change does not touch them. The four-copy run is a02.

Cause
=====

With the sign-off derates, the models of run r13 read the paths between
abutted copies up to 21.69 ps optimistic at SS. A setup or hold arc of a
model holds the capture copy's clock latency and the delay from its input
to the register. ``write_timing_model`` sets every derate aside, and a
derate that the chip sets on cell delays never reaches a check arc, so
that part of the path was timed without its 5%::

  FAIL model-netlist ss setup u_copy1 -> u_copy2: 36 paths, worst +21.69 ps (bit 8), -0.08 to +0.00 ps without derates
  FAIL model-netlist ss hold  u_copy1 -> u_copy2: 36 paths, worst +21.35 ps (bit 34), +0.53 to +0.63 ps without derates

These lines are the new check's summary on the figures of run r13, whose
old summary had passed them on the difference without derates.

Fix
===

The model session now times setup and hold itself, with the derates of
the functional constraints set: the data path late and the capture clock
early for setup, the other way for hold, with clock reconvergence
pessimism removal off. Each arc is the largest margin over the registers
an input reaches, at the nominal slews and at every point of both slew
axes, and the session stops unless the arcs are exactly those of
``write_timing_model``. Clock to output and insertion delay stay without
derates. The derates added 4.13 to 24.27 ps to the setup arcs and 5.33 to
24.45 ps to the hold arcs at SS (3.08 to 19.45 and 4.01 to 18.08 ps at
TT, 2.50 to 17.28 and 3.25 to 14.66 ps at FF). The clock-to-output and
insertion delay tables are equal to those of run r13. A corner took 11
minutes.

``check_liberty`` times the macro's setup and hold with the derates.
``check_array`` times the netlists at TT too, limits the model-to-netlist
difference with derates to 10 ps, and without derates only limits
optimism, since the models are meant to read pessimistic there.

Results
=======

``check_liberty`` against the derated macro, arcs over 10 ps of 7,650 a
corner:

======  ===================  ===================
Corner  r13 models           v05 models
======  ===================  ===================
SS      1,752 (-27.28 ps)    0 (+0.23 ps)
TT      1,656 (-22.80 ps)    0 (+0.24 ps)
FF      1,587 (-19.94 ps)    0 (+0.23 ps)
======  ===================  ===================

``check_array``, largest model-to-netlist difference over the 36 bits
between neighbouring copies (same netlist figures for both):

======  =====  ==============  ==============  ================  ================
Corner  Check  r13, derated    v05, derated    r13, no derate    v05, no derate
======  =====  ==============  ==============  ================  ================
SS      Setup  +21.69          -0.09           -0.08 to +0.00    -21.77 to -18.58
SS      Hold   +21.35          +0.60           +0.53 to +0.63    -20.16 to -18.52
TT      Setup  +15.97          -0.06           -0.06 to -0.01    -16.04 to -13.92
TT      Hold   +16.55          +0.39           +0.35 to +0.41    -15.82 to -13.80
FF      Setup  +12.89          -0.05           -0.05 to -0.01    -12.95 to -11.35
FF      Hold   +13.35          +0.28           +0.25 to +0.30    -12.82 to -11.25
======  =====  ==============  ==============  ================  ================

::

  check_array: setup +749.45 ps (ss, u_copy1 -> u_copy2 bit 4), hold +89.98 ps (ff, u_copy1 -> u_copy2 bit 32),
    models within 0.60 ps with derates (-21.77 to -11.25 ps without), latency 12 cycles: PASS

``test_check_liberty`` failed on each of its three cases, and
``test_check_array`` failed on bit 17 at every corner (-527.42 ps on the
netlists and -527.59 ps on the models at SS), as required.

Not run
=======

``make views`` as a whole (GDS, LEF, netlist and constraints were copied
from run r13) and the extraction, since the SPEF of run r13 was given.
No case in ``tests/cases`` holds models without derates in their check
arcs, so the new limit was seen to fail only on the figures of run r13.
