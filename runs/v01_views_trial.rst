=====================================================
v01_views_trial : hand-off views on the global route
=====================================================

The views and their checks were first run on the main build's globally
routed database of the run after r06, since no routed database existed
yet. The parasitics are the
global-route estimates of ``estimate_parasitics -global_routing``, so every
figure here is an estimate and the SRAM arcs rest on typical views::

  make views check_liberty check_pins test_check_liberty test_check_pins \
    USFD_DB=<global-route database> USFD_PARASITICS=global_routing

The GDS copy was left out, as the flow had written none. The three
models, the abstract, the netlist and the constraints took 4 min 16 s with
four sessions in parallel, one thread each, the macro timing of the checks
included.

Load counted twice
==================

The first models gave a late clock to output 20 to 40 ps above the macro
on every output (``hrdata[0]`` fall 212.8 ps against 191.3 ps at SS). The
model session had read the SPEF before the constraints set 10 fF on every
output. The load is folded into the reduced parasitics at the first timing,
and ``write_timing_model`` then added the load again from the driver's
table. The model session now sets no load and reads the SPEF again after
setting it, so the reduction starts from the load the session asks for.

==========================================  ==========  ==========
Late clock-to-output arcs over 10 ps, SS    Before      After
==========================================  ==========  ==========
``hrdata``                                  64 of 64    0 of 64
``smp_out``                                 72 of 72    0 of 72
==========================================  ==========  ==========

Results
=======

The checks gave the figures in the following table. Setup, hold and the
clock insertion delay agree to 0.01 ps at every corner, because the model
and the check time the same database at the same slew.

======  ====  ====  ============================  ================================
Corner  Arcs  Over  Worst late clock to output    Worst early clock to output
======  ====  ====  ============================  ================================
SS      850   151   -8.9 ps (``scan_out[6]``)     +55.5 ps (``hresp`` fall)
TT      850   16    -10.7 ps (``scan_out[6]``)    +35.5 ps (``hresp`` fall)
FF      850   7     -12.2 ps (``scan_out[6]``)    +24.1 ps (``hresp`` fall)
======  ====  ====  ============================  ================================

``check_pins`` passed: 36 of 36 sample bits at equal offsets on M4, 36
connections in two abutted copies and no other contact. Both of its cases
and the shifted arc of ``check_liberty`` failed as they must.

Open
====

The model holds one clock-to-output value, the late one. The early arrival
at an output is lower, by 14 ps on ``smp_out`` at SS, where one register
drives each port: the early analysis takes the low end of the cells'
capacitance ranges along the clock tree and the data path. ``hresp`` and
``hreadyout`` have several source registers, so their early path is a
different one. The chip's hold check against the model is therefore
optimistic by these amounts, and ``check_liberty`` fails on them.

The late arc of ``scan_out[6]`` is 12.2 ps short at FF and 10.7 ps at TT.
It is 8.9 ps short at SS. Its port buffer (``scan_out_buffer_6``) stands at
(110, 38) um and its pin at (57, 0) um, so the output net carries 15.9 fF
of wire and 42.9 ps of wire delay at FF with 10 fF on the port. The wire
delay grows with the load at its far end, while the model adds only the
change in the driver's delay.

Nothing was checked on a detailed route or an extracted SPEF.
