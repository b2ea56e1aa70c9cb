=================================================
r18_release : port shapes drawn, release bars
=================================================

The seam check of the abutted row showed that the stream of every run up
to r17 wrote each port shape on its metal's pin purpose only (M4.PIN,
40/251). The router ends each port's wire at its access point, so the
drawn M4 of every sample bit stopped 0.18 um inside the east edge and
0.156 um inside the west edge, and the 36 sample bits were open in drawn
metal at every seam of the row::

  window 124.6 125.28 120.0 120.4
     40/0   usfd (124.269,120.192;125.1,120.216)
     40/251 usfd (125.088,120.192;125.28,120.216)
     40/2   usfd (125.184,120.204;125.184,120.204) smp_out[0]

Commit 094466b copies every port shape of the top cell onto its metal's
drawing layer after the stream (``flow/usfd/pin_metal.py``), which enters
the hash of the final stage. Nothing else of the flow changed.

Run
===

A fresh clone of commit 094466b took as its ``build/usfd`` a copy of run
r17's build folder, made when r17's ECO stage had ended. The hashes of the
stages from synthesis to the ECO equal those of commit b512b0e, so make
ran none of them again. Then:

- ``make final NUM_CORES=4`` (8 min 29 s) ran fill, report and stream,
  and drew the port shapes::

    pin_metal: M4 72, M5 142, M7 23 drawn on the metal (237 shapes) into .../build/usfd/final.gds

- ``make -j3 views`` wrote the views in 12 min 10 s, one corner a session.
- ``make signoff NUM_CORES=6`` gave ``SIGNOFF PASS usfd: 29 passed``
  (29 min, record check 23 of 23) and ran the own checks of that commit,
  which all passed (76 min from the start of the command, exit 0).
- ``signoff run signoff/usfd.toml -j 6 --release --out build/release_signoff``
  (30 min 30 s, while the own checks ran) gave::

    PASS  lvs          7 of 7 items passed, 306 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS usfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make check_row_drc`` of commit e6e9563 on the GDS of this run (its own
  build folder, 2 threads, 12.6 min)::

    check_row_drc: 3 seams, 258 rules, 0 markers added and 0 gone against the edges, 0 across a seam, 36/36/36 of 36 sample bits joined, 12.6 min: PASS

Commit 93f388a then made ``make signoff`` write the views three at a time
and take ``SIGNOFF_FLAGS``. Its ``make signoff NUM_CORES=6
SIGNOFF_FLAGS=--release`` on the same build rebuilt nothing, ran the
sign-off command with the release bars (``SIGNOFF PASS usfd: 29 passed``,
record 23 of 23) and the 12 own checks of that commit, which all passed,
``check_row_drc`` included (10.1 min), in 59 minutes with exit status 0.

The final netlist is identical to that of r16 and r17 and the SPEF
differs only in its date. The GDS differs from r16's only in the 237
drawn port shapes (no XOR difference against r16's stream with the shapes
drawn by the same script, on any layer). Every figure of sign-off equals
r16's: setup +16.90 ps at SS, hold +7.83 ps at FF, clock-pin slew
58.38 ps at TT, ``clk`` arrival 240.9 ps with 53.7 ps of skew, IR drop
0.65% (4.58 mV), 26.31 mW over the workload, 89,477 placed cells, no DRC
violation (30,160 markers in rules that stock blocks break, not judged).

Own checks
==========

The following table lists the project's own checks on this layout.

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
xsim                     control outputs known 1,600 ``clk`` and 400 ``hclk``  PASS
                         cycles after reset
gate_activity            root clock gates against the detector state           PASS
scan_shift               8 chains, 8,325 scan flip-flops                       PASS
check_clock              ``clk`` insertion 292.4 ps, skew 56.2 ps at SS        PASS
check_slvt               25.795% (23,081 of 89,477 cells)                      PASS
check_util               53.28%                                                PASS
check_power              idle 10.97% (1.784 of 16.264 mW)                      PASS
check_pins               36 of 36 sample pins, VDD and VSS on M7               PASS
check_liberty            7,650 arcs a corner within 0.23 ps at nine slew       PASS
                         points, at SS, TT and FF
check_floorplan_final    8 chains hold 8,325 of 8,325 scan flip-flops, worst   PASS
                         port buffer 3.69 um
check_array              setup +749.32 ps SS, hold +89.87 ps FF between        PASS
                         copies, models within 0.60 ps with derates,
                         12 cycles from ``smp_in`` to ``smp_out``
check_row_drc            36 of 36 sample bits joined at each of 3 seams, no   PASS
                         marker added by the abutment (commit e6e9563)
=======================  ====================================================  ======

Not run
=======

``make signoff`` of commit 094466b did not start from an empty
``build/``. Its stages from synthesis to the ECO came from run r17, a fresh
clone of b512b0e with an empty ``build/``, whose inputs to those stages
are the same files. A run of the release commit from an empty ``build/``
takes about four hours and has not been made.
