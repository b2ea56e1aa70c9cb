===========================================
r09_frozen_rtl : frozen RTL to GDS and full sign-off
===========================================

The frozen RTL of commit 0fb6f75 (soft values of each stage list, Icarus-ready selects) was
built from synthesis to GDS with ``make grt`` and ``make final ECO=0`` (6 to
12 threads), with the clock tree of r07, 15 ps setup and hold margins and
BUFx24 clock buffers where the placement estimate read edges over 45 ps (15
buffers). ``signoff run signoff/usfd.toml -j 9 --record`` then judged every
check in both modes at every corner.

Build
=====

The following table gives the figures of each stage.

==========================  ===========  ===========  ==========  ==========
Stage                       Setup WNS    Hold WNS     clk insert  clk skew
==========================  ===========  ===========  ==========  ==========
Clock tree (placement est.) +18.2 ps     +15.0 ps     308.8 ps    58.7 ps
Global route                +19.4 ps     +14.8 ps     323.9 ps    63.0 ps
Detailed route, extracted   -15.9 ps     +8.9 ps      296.4 ps    56.7 ps
==========================  ===========  ===========  ==========  ==========

Synthesis gave 90,088 cells (10,912 um2 of standard cells), the core is
123.12 x 246.24 um at 53.3% and the layout holds 89,371 cells, 25.85% SLVT.
Global route had no overflow at 23.5% usage. The router converged in 38 min
38 s (peak 31.8 GB) to no violation, with 576,594 um of wire and 1,042,299
vias, none on M1, M8 or M9.

Sign-off
========

``SIGNOFF FAIL usfd (not signed off): 25 passed; failed: slack, clocks,
electrical``. Every other check passed, drc, lvs, routing, gatesim, rtl,
equiv, mutants, coverage, crossings, power and ir among them. The failures
are listed in the following table.

==============  ==========================================================
Check           Failure
==============  ==========================================================
slack           setup -15.9 ps at SS on ``u_bridge/rsp_rdata[7]``, the
                only failing endpoint (next +6.6 ps); hold +8.9 ps at FF
clocks          14 register clock pins of the trace branch at 61.4 ps at
                TT against 60 ps
electrical      29 pins over the 320 ps slew limit, worst 406 ps on one
                high-fanout net of the survivor list
==============  ==========================================================

Figures of the run: power 26.2 mW (19.1 mW of it the SRAMs' stated 2.5 mW
each and their Liberty), IR drop 0.68% (4.7 mV) fed at the 264 crossings of
the M7 straps with the chip's M8 straps, clock latency 237 ps (the command's
mean), skew 55.2 ps, port skew 40.3 ps, utilisation 53.1%. The figures are
recorded in ``runs/signoff.csv``.

The failing setup path is the register read from the bridge address
through the ``u_regs`` read mux, with weak cells whose edges reach 180 to
225 ps once routed::

     85.8  433.7 ^ u_bridge/_320_/Y (INVx1_ASAP7_75t_R)
    236.2  882.7 ^ u_regs/_16035_/Y (NAND2x1_ASAP7_75t_R)
    113.5 1213.8 ^ u_regs/_19215_/Y (AOI21x1_ASAP7_75t_L)
    110.2 1435.0 ^ u_regs/_19242_/Y (OA31x2_ASAP7_75t_SL)
                 -15.9   slack (VIOLATED)

ECO (run r10)
=============

``make eco`` on a copy of the routed database swapped the 11 LVT and RVT
cells of the failing path to SLVT, which keeps every footprint and wire,
and read setup +6.56 ps and hold +8.88 ps on the extracted layout (25.86%
SLVT). Fill, GDS and a sign-off run of that database were not done in this
session. A second step that swapped the drivers of the slow nets ran for 30
minutes over every net in Tcl without finishing and was removed.

The project's own checks on this layout are listed in the following table.

=================  ==========================================  ======
Check              Figure                                      Result
=================  ==========================================  ======
``xsim``           control outputs known 1,600 clk cycles on   pass
``scan_shift``     8 chains, 87 to 1,178 flops, 8,325 in all   pass
``check_clock``    clk insertion 296.7 ps, skew 56.7 ps (SS)   pass
``check_slvt``     25.851% of 89,371 cells                     pass
``check_util``     53.28% at the floorplan                     pass
``check_pins``     36 of 36 sample pins abutted, no other      pass
``check_liberty``  153 / 26 / 4 arcs over 10 ps (SS/TT/FF)     fail
``check_power``    stopped with a Tcl error (``stoll``)        fail
=================  ==========================================  ======
