=======================================================
v02_views_routed : hand-off views on the routed design
=======================================================

The views and their checks were run again on the main build's detailed
route database of the same run as v01 (``route.odb``, before fill and the
final report), with the parasitics extracted by OpenRCX from the
platform's rules::

  make views check_liberty check_pins test_check_liberty test_check_pins \
    USFD_DB=<detailed route database>

The GDS copy was left out, as the flow had written none yet. Extraction
covered 84,965 nets. The views and the macro timing of the checks took
5 min 12 s with four sessions in parallel, one thread each.

The results are listed in the following table. Setup, hold and the clock
insertion delay agree to 0.01 ps at every corner, as in v01.

======  ====  ====  ============================  ===============================
Corner  Arcs  Over  Worst late clock to output    Worst early clock to output
======  ====  ====  ============================  ===============================
SS      850   155   -6.9 ps (``scan_out[6]``)     +46.3 ps (``hresp`` fall)
TT      850   19    -8.7 ps (``scan_out[6]``)     +29.7 ps (``hresp`` fall)
FF      850   5     -10.0 ps (``scan_out[6]``)    +20.5 ps (``hresp`` fall)
======  ====  ====  ============================  ===============================

``check_pins`` passed with 36 of 36 sample pins connected in two abutted
copies and no other contact, and the three failing cases failed as they
must. The misses are those of v01 with the extracted parasitics: the model
holds the late clock-to-output value only, and ``scan_out[6]`` has 91 um of
wire between its port buffer and its pin.
