=================================================
r12_clean_rebuild : make signoff from a clean checkout
=================================================

Run r11 built its layout from the placed database of r09. This run checks
that one command rebuilds every result from the committed files alone: a
fresh clone of commit 54db4e5 with an empty ``build/`` ran
``make signoff NUM_CORES=8``, from synthesis to GDS, the hand-off views,
``signoff run signoff/usfd.toml -j 8`` and the project's own checks. It
took 172 min 30 s and ended with exit status 0.

Build
=====

The following table gives the time and peak memory of each flow stage, read
from the flow's logs.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Synthesis              4 min 13   1.1 GB
Floorplan, grid        2 min 10   1.2 GB
Placement              14 min 38  2.0 GB
Clock tree             6 min 43   2.1 GB
Global route           11 min 52  3.4 GB
Detailed route         48 min 31  30.2 GB
Fill, merge            0 min 45   1.1 GB
Final report           6 min 37   4.2 GB
=====================  =========  ===========

At global route the flow read setup +16.92 ps, hold +14.64 ps, and ``clk``
insertion 335.8 ps with 76.2 ps of skew (placement estimate of the wires).
The router reached no violation in its fourth optimization pass. The ECO
stage read setup -17.69 ps on the routed database and swapped 19 cells to
SLVT in one round, to setup +6.27 ps and hold +10.02 ps, with no pin over
the slew limit. These are the figures of r11.

The rebuilt layout equals that of r11: the final netlist is identical byte
for byte, the synthesized netlist differs only in the source paths of its
attributes, the SPEF only in its date, and the final SDC only in the order
of two derate lines. The flow therefore repeats exactly with pinned thread
counts.

Sign-off
========

``SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. The record check, which holds the run's main figures to
``runs/signoff.csv``, passed 22 of 22 items. The longest checks were
mutants (1,198 s), drc (1,136 s) and gatesim (1,113 s), run side by side.
The figures are those of r11: setup +6.27 ps at SS, hold +10.02 ps at FF,
26.297 mW, 5.7624e5 um of wire, 11,505 um2 of cells, 42,669 timed endpoints.
Mutants 8, 13 and 96 survived as before (``doc/verification.rst``
section 2).

The project's own checks, which ``make signoff`` runs after the command,
all passed, as listed in the following table.

=================  ===============================================  ======
Check              Figure                                           Result
=================  ===============================================  ======
``xsim``           no unknown control output after reset            pass
``gate_activity``  every bench run of the design description        pass
``scan_shift``     8 chains, 87 to 1,178 flops, 8,325 in all        pass
``check_clock``    clk insertion 303.6 ps, skew 67.0 ps (SS)        pass
``check_slvt``     23,107 of 89,686 cells, 25.764%                  pass
``check_util``     53.28% at the floorplan                          pass
``check_power``    idle 10.84% of full load (1.764 of 16.278 mW)    pass
``check_pins``     36 of 36 sample pins abutted, no other contact   pass
``check_liberty``  850 arcs a corner, none over 10 ps (SS/TT/FF)    pass
=================  ===============================================  ======
