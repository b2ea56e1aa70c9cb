==================================================
p02_port_wires : port wires routed to the die edge
==================================================

The detailed router ends the wire of every signal port at its access
point, 0.144 to 0.18 um inside the die edge, and the stream writes the
port shape on the pin purpose of its metal only (M4 40/251, M5 50/251).
From run r18 on, the final stage copied every port shape of the stream's
top cell onto the drawing datatype (``flow/usfd/pin_metal.py``), so that
the sample bus of abutted copies joined at each seam. That metal was in
the GDS alone. The database and the DEF written by the flow still ended
each port wire short of the edge::

  - smp_out[0] ( PIN smp_out[0] ) ( output545 Y ) + USE SIGNAL
    ...
    NEW M4 ( 124281 120204 ) ( 125100 * 0 )

Change
======

The final stage now runs ``flow/usfd/port_wires.tcl`` on the routed
database before fill, extraction and the stream. For every signal port it
finds the end of the port's wire on the pin layer inside the pin shape and
appends a routed segment from that point to the die edge, on the same
centre line and with no end extension. Its width is the layer's default
(0.024 um on M4 and M5), which is that of the pin shape, so the segment
lies wholly inside the pin shape. The unloaded input ``htrans[0]`` has no
routed wire, and its segment covers the pin shape from its inner end. The
script fails on a port that is not routed or whose wire has no end inside
the pin shape. The stream of the flow then writes the segment as drawn
metal, and ``pin_metal.py`` is removed. The script is an input of the
final stage in place of ``pin_metal.py``. The same segment in the DEF::

  NEW M4 ( 125100 120204 0 ) ( 125280 * 0 )

The clock ports ``clk`` and ``hclk`` carry the non-default rule of the
clock tree. The DEF writer puts their segment under ``TAPER``, which is
the layer's default width and spacing, as the pin shape is.

Run
===

A copy of the build folder of run r19 (commit 9d45092, whose inputs to
the stages up to the ECO equal those of this branch) took the final stage
alone with ``make final NUM_CORES=2``. With the script as committed it
ran in 7 min 58 s with a peak memory of 4.2 GB::

  port_wires: M4 72, M5 142 port wires carried to the die edge

The checks below ran on the layout of an earlier run of the stage, whose
script differed only in how it told an unloaded port from an unrouted
one. The two runs gave the same DEF and SPEF apart from their dates, and
no GDS difference on any layer.

The script was then run on ``grt.odb`` of the same build, which has no
detailed routing, and stopped as it must::

  port_wires: FAIL clk is not routed

Results
=======

The following table compares the final stage of run r19 with this run.

=======================================  ===================  ===================
Figure                                   r19 (release 1.0)    This run
=======================================  ===================  ===================
Port nets routed to the die edge, DEF    0 of 214             214 of 214
M4 port shapes in drawn metal, stream    0 of 72              72 of 72
M5 port shapes in drawn metal, stream    0 of 142             142 of 142
M4 and M5 port shapes in drawn metal,    214 of 214           214 of 214
final GDS
Worst setup slack, flow report           +16.90 ps            +16.90 ps
Worst hold slack, flow report            +8.02 ps             +8.02 ps
``clk`` insertion, flow report           292.4 ps             292.5 ps
Nets in the SPEF                         89,993               89,994
Signal wire length, sign-off             574,663.5 um         574,697.2 um
Final stage                              7 min 9 s, 8 cores   7 min 58 s, 2 cores
=======================================  ===================  ===================

A comparison of the streams by XOR in hierarchical mode (``strmxor``)
finds no difference on any layer between ``final.gds`` of this run and
that of r19. Against the stream of r19 before ``pin_metal.py`` it finds
exactly the port metal::

  40/0       -            72     / 72
  50/0       -            142    / 142

The SPEF differs on the 214 port nets, each by 0.010 to 0.012 fF of
added wire, and holds ``htrans[0]`` as a net of its own. The M7 supply
pins are drawn in both streams, since they are the straps of the grid.

Checks
======

The following table lists the checks run on the layout of this run.

===================  =====================================================  ======
Check                Figure                                                 Result
===================  =====================================================  ======
Sign-off routing     0 violations, 0 of 90,194 signal nets open, 0 shorts,  PASS
                     no wire or pin outside the die, 21 min at one thread
``check_row_drc``    36/36/36 of 36 sample bits joined, 0 markers added     PASS
                     or gone against the edges, 0 across a seam,
                     18.3 min at one deck run at a time
``check_pins``       36 sample bits, 36 connected, 0 failed                 PASS
===================  =====================================================  ======

The routing check (``signoff run signoff/usfd.toml --only routing -j 1``)
read the database back through its own DEF, with 89,994 routed nets, one
more than in r19 (``htrans[0]``). The added wire is 12.1 um on M4 and
21.6 um on M5. Each of the six tile reports of the router's checker holds
the markers of r19, which lie at the tile edges and are left out by the
check. The marker table of the seam check equals that of r19 in all 46
lines (21,012 markers in each seam band, in 44 of 258 rules). The
abstract that ``check_pins`` rebuilt equals that of r19.

Not run
=======

The sign-off command was run for its routing check only, so its DRC
(which also compares the GDS with the database), LVS and timing checks
have not been made on this layout. The views other than the abstract and
the remaining own checks were not rebuilt.

The third case of ``test_check_row_drc`` (``row_open_seam``) removes from
the stream the drawn shapes that equal a port shape, which were the
copies that ``pin_metal.py`` made. The stream of the flow has no such
shape, since the drawn metal at a port is the router's wire and the new
segment, so the case now stops before the deck::

  FAIL row_open_seam: no drawn 70/0 shape on the port shape at (116.908,2.151;117.452,248.409)
  check_row_drc: could not run (0.1 min)

``test_check_row_drc`` fails until that case cuts the drawn metal of each
port back from the die edge in another way.
