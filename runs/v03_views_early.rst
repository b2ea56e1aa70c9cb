=========================================================
v03_views_early : late and early models on the r09 layout
=========================================================

The views and the Liberty check were run on the final database and SPEF
of run r09 (``final.odb``, ``final.spef``, the main build's, read only)
with the sources of the ``check_liberty`` commits after r09::

  make -j3 views check_liberty test_check_liberty VIEW_THREADS=1 \
    USFD_DB=<r09 final.odb> USFD_GDS=<r09 final.gds> \
    USFD_SPEF_ss=<r09 final.spef> USFD_SPEF_tt=<r09 final.spef> \
    USFD_SPEF_ff=<r09 final.spef>

The r09 views had used their own OpenRCX extraction. The macro arcs timed
with ``final.spef`` are identical to theirs, and the check as it stood at
r09 gives the same 153 / 26 / 4 arcs over 10 ps on the new run's late
models.

Causes
======

``write_timing_model`` writes one clock-to-output table for each output and
edge, from the late arrival. Its help offers ``-scene``, ``-library_name``
and ``-cell_name`` only, and OpenSTA's model writer evaluates the late
analysis alone, so no setting of the tool gives an early table. The early
arrival is lower for two reasons. On one path, the early analysis takes
the low end of the cells' capacitance ranges (``res_data[0]`` at FF, from
the same register)::

  266.54   data arrival time     (late)
  258.22   data arrival time     (early)

Where several registers reach an output, the early path starts at another
one. ``hresp`` at FF arrives late from ``u_ahb/error_first_q`` (117.92 ps)
and early from ``u_ahb/error_second_q`` (101.27 ps).

The late miss of ``scan_out[6]`` is not in the check's method. At zero
load the model and the macro agree (220.44 ps rising at FF), and the check
puts 10 fF on the pin on both sides, to which the chip's analysis adds the
model's pin capacitance of 6.72 fF as the macro adds its wire. The miss is
the model's. With 10 fF on the pin, the buffer's delay grows by 0.9 ps and
that of its 91 um of wire by 24.5 ps, while ``write_timing_model`` adds only
the buffer's table change into a lumped load (11.7 ps)::

     Cap    Slew   Delay    Time   Description
    6.72   22.81   18.11  211.89 ^ scan_out_buffer_6/Y (BUFx2_ASAP7_75t_L)
           34.19    8.55  220.44 ^ scan_out[6] (out)
   16.72   51.03   19.00  212.77 ^ scan_out_buffer_6/Y (BUFx2_ASAP7_75t_L)
          110.90   33.08  245.85 ^ scan_out[6] (out)

The model also gave 40 to 47 ps of slew at the pin, where the macro has 108 to 111 ps.

Fix
===

Each corner now has a late model (``usfd_ss.lib``) and an early model
(``usfd_ss_min.lib``), which a parent reads with ``read_liberty -max`` and
``-min``. Both are written in the corner's session from the model of
``write_timing_model``. Their clock-to-output tables are replaced by the
late or early arrival and slew at the pin, timed at each of the seven loads
of the table axis with the SPEF read again after each load. The check reads
the early model with ``read_liberty -min`` and takes the hold, early
clock-to-output and early insertion arcs from it.

The arcs over 10 ps, with the commits of each step, are listed in the
following table.

==========================================  ====  ====  ====
Models                                      SS    TT    FF
==========================================  ====  ====  ====
r09 views, one late model a corner          153   26    4
Early model added (19b5d63, 7563430)        1     2     2
Both tables timed at each load (c14f7ea)    0     0     0
==========================================  ====  ====  ====

The second row was run with the scripts of its commits, in which the late
model was still the tool's own. Its misses were the late arcs of
``scan_out[6]`` alone, 10.55 ps at SS, 12.72 ps at TT and 14.28 ps at FF.

Results
=======

All 850 arcs of each corner agree within 0.20 ps (worst +0.20 ps, early
``scan_out[0]`` rise at TT). The early and late tables differ by up to
29.5 ps (``hresp`` fall at SS, 19.9 ps at TT, 14.1 ps at FF), and no early
value exceeds its late one.

``test_check_liberty`` passed. Its first case (setup of ``smp_in[17]`` 20 ps
late in the SS late model) and its second case (the rising clock-to-output
table of ``res_data[0]`` 20 ps early in the SS early model) each failed the
check on that arc alone.

With one thread a session, the three model sessions took 6 min 9 s in
parallel with the early tables alone, and 6 to 8 min each with both. The
complete run took 10 min 21 s with three sessions at a time (peak 1.9 GB a
session), while another build shared the machine.

Not checked
===========

The clock-to-output tables come from the same analysis that the check
uses, so for them the check confirms the load axis, the pin capacitance and
the interpolation at 10 fF rather than an independent model. The slew
tables are not compared. The pair was not read by a parent design, and
``check_pins`` and the sign-off command were not run on these views. Every
figure through an SRAM rests on its typical-only view.
