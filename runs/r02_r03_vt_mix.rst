================================================
r02_trial and r03_no_slvt : threshold voltages
================================================

Two runs on the RTL as it stood before the last edits measured how much
SLVT synthesis needs. Both went through placement with the same floorplan
scripts and the committed constraints.

Runs
====

r02_trial synthesized with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. r03_no_slvt used the same
settings with ``*_ASAP7_75t_SL`` added to ``DONT_USE_CELLS``, so that only
repair could bring SLVT in.

The table compares them at placement (slow corner, ideal clocks, 5%
derates, 30 ps setup uncertainty).

===========  ==========  =========  ======  ========  ===========
Run          WNS (ps)    TNS (ps)   SLVT    Cells     Area (um2)
===========  ==========  =========  ======  ========  ===========
r02_trial    -11.0       -30.6      29.3%   91,012    11,977
r03_no_slvt  -208.5      -23,407    0.0%    83,452    10,870
===========  ==========  =========  ======  ========  ===========

Diagnosis
=========

Without SLVT the branch-metric fetch path (``u_bm/stage_done`` through
the ``u_ctrl`` stage decode to ``u_bm/fetch_parent_code``) misses by
208 ps, and placement repair only fixes slew and capacitance. SLVT stays
in synthesis. The share at placement lies at the 28% limit (r04_place),
so a slack-driven swap of SLVT cells back to LVT belongs after routing.

Not checked: hold at the fast corner and anything after the clock tree.
