=====================================================
v04_views_slews : models over clock-pin and data slew
=====================================================

The views and the Liberty check were run on the signed-off layout of run
r11 (``final.odb``, ``final.v``, ``final.spef``, ``final.sdc`` and
``final.gds`` copied into the build folder) with the sources of commits
955cdc4 and 54a89ec::

  make -j2 views VIEW_THREADS=1
  make check_liberty test_check_liberty VIEW_THREADS=1

The scalar models of r11 were written again by the scripts of commit
0d75808 with ``make views`` and compared by the new check, which times the
macro at the nine pairs of low, nominal and high clock-pin slew and data
slew of the integration notes, section 3 (5 / 21 / 85 ps clock and
5 / 21 / 320 ps data at SS, 5 / 14 / 60 and 5 / 14 / 320 ps at TT,
5 / 10 / 50 and 5 / 10 / 320 ps at FF).

Cause
=====

``write_timing_model`` writes setup, hold and insertion delay as scalars
at the slews that are set, and the clock-to-output tables run over the
load alone. At the nominal point the scalar models agree with the macro
within 0.22 ps, as in r11. A slow data edge delays the port buffer and
the first gates behind it, so setup rises and hold falls by up to 74 ps
at 320 ps. A slow clock edge delays the root buffer at the clock pin, so
the insertion delay and every clock-to-output arc grow by 11 to 15 ps at
85 ps, and setup and hold move by as much the other way. The worst lines
of the check on the scalar SS models::

  FAIL setup scan_en hclk max   18 arcs,  10 over,  0 missing, worst -74.06 ps at scan_en fall max, clock 5 ps, data 320 ps
  FAIL clock_tree clk clk max   18 arcs,   6 over,  0 missing, worst -15.41 ps at clk fall max, clock 85 ps, data 21 ps
    over: setup scan_en hclk fall max, clock 5 ps, data 320 ps: model 375.371 macro 449.431
  check_liberty usfd_ss usfd_ss_min: 7650 arcs compared at clock slews 5/21/85 ps and data slews
    5/21/320 ps, 3338 over 10 ps, 0 missing, 0 not compared, worst -74.06 ps (...): FAIL

Fix
===

The model session now runs ``write_timing_model`` once at the nominal
slews, at every point of the data axis (5, 10, 20, 40, 80, 160, 320 ps)
with the clocks at the nominal slew, and at every point of the clock
axis (5, 10, 20, 40, 60, 90 ps) with the data inputs at the nominal slew.
Setup and hold become ``rise_constraint`` and ``fall_constraint`` tables
over ``related_pin_transition`` and ``constrained_pin_transition``, each
entry the nominal value plus the change along each axis. The insertion
delays become tables over ``input_net_transition``. The clock-to-output
tables, still timed late and early at every load, gain the clock slew
axis, whose change is timed at zero load and added to every load. Every
setup, hold, clock-to-output and insertion delay arc is now a table. The
early and late models differ, as before, only in the clock-to-output
tables.

The check's search from each input was limited to its fanout endpoints
(``get_fanout -trace_arcs all``), which took it from 61 s to 1.8 s for
the 100 inputs at one SS point in a trial. At the nominal SS point its 850 arcs equal those of
the unrestricted search of r11 within the 0.001 ps of rounding.

Results
=======

The worst difference between model and macro at each slew point is
listed in the following table, before (scalar models) and after (tables),
in ps.

=======  =======  =========  ========  =========  ========  =========  ========
Clock    Data     SS before  SS after  TT before  TT after  FF before  FF after
=======  =======  =========  ========  =========  ========  =========  ========
low      low      +4.20      +0.22     +2.35      +0.19     +1.17      -0.13
low      nominal  +4.20      +0.22     +2.35      +0.19     +1.17      -0.13
low      high     -74.06     +0.22     -64.56     +0.19     -50.76     -0.13
nominal  low      -5.87      +0.22     +3.31      +0.18     -1.64      -0.13
nominal  nominal  +0.22      +0.22     +0.19      +0.18     -0.13      -0.13
nominal  high     -70.22     +0.22     -62.60     +0.18     -49.84     -0.13
high     low      -17.04     -0.31     -10.56     +0.19     -8.42      -0.14
high     nominal  -15.41     -0.31     -10.56     +0.19     -8.42      -0.14
high     high     -59.60     -0.31     -55.87     +0.19     -44.67     -0.14
=======  =======  =========  ========  =========  ========  =========  ========

The arcs over 10 ps fell from 3,338 / 1,358 / 1,080 of 7,650 a corner to
0 / 0 / 0. After the change the worst arc at every point is a
clock-to-output arc, as in r11. Setup and hold are within 0.18 ps at SS,
0.08 ps at TT and 0.01 ps at FF, and the insertion delays within 0.18,
0.03 and 0.01 ps. The four points with both slews away from nominal agree
as closely as the others, so the two changes add as the tables assume::

  check_liberty usfd_ss usfd_ss_min: 7650 arcs compared at clock slews 5/21/85 ps and data slews
    5/21/320 ps, 0 over 10 ps, 0 missing, 0 not compared, worst -0.31 ps (clock_to_output
    scan_out[2] clk fall min, clock 85 ps, data 21 ps): PASS

``test_check_liberty`` passed in 14 s. Each case failed the check on its
own arc alone: the setup table of ``smp_in[17]`` 20 ps late at all nine
points (worst +20.18 ps), the early rising clock-to-output table of
``res_data[0]`` 20 ps early at all nine (worst -20.18 ps), and the setup
table of ``smp_in[17]`` flattened to its value at the nominal slews at
five points::

  over: setup smp_in[17] clk rise max, clock 21 ps, data 320 ps: model -76.672 macro -23.355
  check_liberty usfd_ss usfd_ss_min: ... 5 over 10 ps, ... worst -57.22 ps (setup smp_in[17]
    clk rise max, clock 5 ps, data 320 ps): FAIL

Run times
=========

With one thread a session, the model sessions took 11 min 3 s (SS),
11 min 52 s (TT) and 12 min 18 s (FF), against about 6 min each for the
scalar models, and ``make -j2 views`` took 24 min 9 s with extraction and
abstract (18 min 54 s with ``-j1`` for the scalar models). ``make
check_liberty`` took 7 min 23 s for the three corners in series (7 min
50 s for the one-point check before): 2 min 38 s, 2 min 25 s and 2 min 9 s
for the macro sessions and about 4 s for each model step. Another process
of this run shared the machine throughout.

Not checked
===========

The output slew tables are not compared, and the clock-to-output tables
come from the same analysis that the check uses. Every data input was
timed at the same slew, so the check does not show whether a slow edge
at one input changes another input's arcs through a gate that both reach.
The fanout limit of the check's search was compared with the unrestricted
search at the nominal SS point only. Only the nominal points at SS and TT
and the high clock points at SS and FF fall between table points, so only
they test the interpolation. The pair was
not read by a parent design, and ``check_pins`` and the sign-off command
were not run on these views. Every figure through an SRAM rests on its
typical-only view.
