=====================================================
r13_outline : 2:1 die and port buffers at their pins
=====================================================

Runs r11 and r12 signed off a die of 127.44 x 250.56 um, 1.966 times as
tall as wide, because the even 2.16 um margin around a 2:1 core breaks the
die's ratio. The outline goals of the specification (section 6.1) ask for a
2:1 die within 31,932 um2. The buffer of ``scan_out[6]`` also stood 91 um
from its pin, because the chain stitching put each scan port buffer on the
first or last flip-flop of its chain, and the placer left the other port
buffers up to 20 um from their pins.

This run rebuilt the layout from the floorplan on the synthesis of the
frozen RTL, from commit 925a716, with ``make final NUM_CORES=8``.

Changes
=======

- Margins of 1.08 um west and east and 2.16 um north and south
  (``flow/usfd/setup.tcl``, ``floorplan.tcl``), which give a die of
  125.28 x 250.56 um around the same core. Pins, SRAMs, straps and the M8
  feed points follow by query, and ``signoff/usfd_power.toml`` was written
  again by ``make power_sources`` (132 feed points a net).
- After global placement every signal port's single cell is moved to its
  pin, inside the core edge, and the port's net is kept from repair, so that
  hold and repair buffers go behind the port buffer (``chains.tcl``). The
  root buffers of ``clk`` and ``hclk`` are moved to their pins after the
  tree (``cts_post.tcl``; ``hclk``'s stood 20 um away).
- ``check_floorplan`` holds the die aspect, area and margins and the largest
  port-buffer distance (5 um, specification section 6.2). It fails on the
  layout of r11 (aspect 1.9661, even margins, 90.77 um at ``scan_out[6]``)
  and on the two cases ``floorplan_even_margin.tcl`` and
  ``floorplan_moved_buffer.tcl`` (``make test_check_floorplan``).

Build
=====

The following table gives the time and peak memory of each stage, read from
the flow's logs.

=====================  =========  ===========
Stage                  Time       Peak memory
=====================  =========  ===========
Floorplan, grid        1 min 37   1.2 GB
Placement              10 min 16  2.0 GB
Clock tree             4 min 59   2.1 GB
Global route           8 min 52   3.2 GB
Detailed route         60 min 54  29.5 GB
ECO (threshold swap)   about 4    4 GB
Fill, final report     7 min 7    4.0 GB
=====================  =========  ===========

At global route the flow read no overflow, setup +17.78 ps and hold
+14.52 ps, ``clk`` insertion 318.0 ps with 58.1 ps of skew, and the
largest port-buffer distance 3.69 um. The ECO read setup -14.95 ps on the
routed database and swapped 22 cells to SLVT, to +16.90 ps, and reported
10 pins over the slew limit that no threshold swap could mend::

  usfd eco: before repair, setup -14.95 ps, hold 8.02 ps
  usfd eco: round 1, 22 cells to SLVT, setup 16.90 ps, hold 8.02 ps, 10 pins over the slew limit
  usfd eco: not met by the threshold swap

Sign-off
========

``signoff run signoff/usfd.toml -j 8 --record`` gave::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/FF: 10 pins over; worst u_regs/_17345_/C 0.3244 ns (at most 0.32)
        fail capacitance/func/FF: 1 pins over; worst u_list/_28176_/Y 23.48 fF (at most 23.04)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 62.838 ps (at most 60), u_mac/u_lane1/digits_q[3]$_DFFE_PP_/CLK; 8 of 8325 pins over
  FAIL  goals        5 of 6 items passed
        fail pending/die_aspect: nothing fails under the pending row usfd:goals:die_aspect: remove the row
  SIGNOFF FAIL usfd (not signed off): 25 passed; failed: clocks, electrical, goals

The shift mode failed the same items. Every other check passed: slack, DRC
(258 rules, no marker), LVS, routing, IR drop, equivalence, crossings,
bench, mutants and coverage. The die aspect goal is met (2.000), so its
pending row was removed. The three misses are each under 5% of their limit:

- The ``u_mac/u_lane1`` leaf behind ``clkbuf_leaf_0_mac_clk`` (a BUFx12)
  gives 62.8 ps at TT and 66.5 ps at SS after routing. The widening after
  the tree judges the placement estimate at 40 ps and did not reach it.
- One ``u_regs`` net of 50 loads over 43 um behind a BUFx10 reaches
  324.4 ps at FF (306.6 ps at TT).
- ``u_list/_28176_`` (AOI21x1, the largest AOI21) drives 16 loads with
  23.48 fF at FF. The ECO's own extraction did not flag it, so sign-off's
  fast-corner parasitics read about 2% more load than the ECO's.

The three stand in ``signoff/pending``. They need an ECO that resizes
drivers and clock buffers, or splits a load, and routes the touched nets
again on the routed database.

ECO trial
=========

The ECO stage was extended to do that (``make eco ECO_RESIZE=1``, with
``flow/usfd/eco_route.tcl``) and tried on a copy of this run's routed
database. Its analysis chose two resizes::

  usfd eco: resize clkbuf_leaf_0_mac_clk to BUFx24_ASAP7_75t_SL
  usfd eco: resize u_regs/place9528 to BUFx12_ASAP7_75t_SL
  usfd eco: 2 cells to resize, 0 nets to split

It did not flag the capacitance miss, whose load reads about 2% lower in
the ECO's extraction than in sign-off's fast-corner parasitics, so a
margin on the limits is needed there. The routing step locked every other
cell, legalized the two, and destroyed the wires of their four nets. The
router ended its first pass with 122 violations after about 8 minutes at
29 GB, then stopped on a pin left without an access point next to a moved
cell::

  [ERROR DRT-1231] Pin u_list/entries\[777\]$_SDFF_PP0_/SE does not have access point

A retry that destroys that net's wires as well was added. Run in the same
session, the router then started over on the whole block (14,092
violations at 60% of its first pass, against 122 before), so the retry was
stopped and the trial reached no routed database. A retry needs a session
of its own.
The step is therefore off by default. With it off, the stage keeps this
run's threshold-swap rounds unchanged, as read from the script; the stage
was not rerun since.

Own checks
==========

The following table lists the project's own checks on the layout of this
run.

=======================  ====================================================  ======
Check                    Figure                                                Result
=======================  ====================================================  ======
check_floorplan_final    die 125.280 x 250.560 um, aspect 2.0000, margins      PASS
                         1.08 and 2.16 um, worst port buffer 3.69 um
                         (``scan_en``), 28 of 28 items
check_clock              ``clk`` insertion 291.6 ps, skew 56.8 ps at SS        PASS
check_slvt               25.793% (23,078 of 89,474 cells)                      PASS
check_util               53.28%                                                PASS
check_power              idle 10.97% (1.784 of 16.263 mW)                      PASS
check_pins               36 of 36 sample pins, nothing above M7, VDD and VSS   PASS
                         on M7
check_liberty            7,650 arcs a corner within 0.24 ps at nine slew       PASS
                         points (views rebuilt with the tables of run v04)
check_array              setup +749.45 ps SS, hold +89.98 ps FF, models        PASS
                         within 0.63 ps without derates (21.69 ps with)
scan_shift               8 chains, 8,325 scan flip-flops                       PASS
xsim                     control outputs known after reset                     PASS
gate_activity            12 runs, root clock gates against the detector state  PASS
=======================  ====================================================  ======

Before and after
================

The following table compares the run with r12 (equal to r11).

=========================  ====================  ====================
Figure                     r12                   r13
=========================  ====================  ====================
Die                        127.44 x 250.56 um    125.28 x 250.56 um
Die area, aspect           31,931.4 um2, 1.966   31,390.2 um2, 2.000
Core                       123.12 x 246.24 um    123.12 x 246.24 um
Utilization (floorplan)    53.28%                53.28%
Worst port-buffer wire     90.77 um              3.69 um
Setup at SS                +6.27 ps              +16.90 ps
Hold at FF                 +10.02 ps             +8.02 ps
``clk`` insertion, skew    303.6 ps, 67.0 ps     291.6 ps, 56.8 ps
SLVT share                 25.76%                25.79%
Idle power                 10.84%                10.97%
IR drop                    0.70%                 0.65%
Cells (placed)             89,686                89,474
Wire                       5.7624e5 um           5.746e5 um
DRC, routing               0, 0                  0, 0
Sign-off                   PASS (29)             FAIL (25 passed)
=========================  ====================  ====================
