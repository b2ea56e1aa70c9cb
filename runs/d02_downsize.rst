==================================================
d02_downsize : downsizing at global route, not kept
==================================================

Detailed route took 33 to 37 ps of setup from the global-route figures of
runs r19 and r20, so a cell sized down at global route must keep the
recovery's 20 ps guard plus that loss. This run tried the lever on the
global-route database of run r20 (``5_1_grt.odb`` of commit 9d9fca6) with
a step added to ``grt.tcl`` (commit 619aac7) and read its saving before
the lever was kept. It was not kept (commit 2b3ab07).

Method
======

Every standard cell off the clock tree, outside the spare clusters and
without ``dont_touch``, whose worst setup path had 70 ps or more at SS, was
sized one drive step down within its function and threshold voltage
(XNOR2x2 to XNOR2x1, BUFx3 to BUFx2, AND2x4 to AND2x2 and so on), the
platform's excluded sizes left out. Passes then undid every changed cell
whose worst path kept less than 60 ps at SS, whose hold fell below 15 ps
or its own earlier slack at FF, or whose output broke the 256 ps slew
target or a capacitance limit, until none was undone.

The first version read the guard with the estimate of the global route
as it stood after the swaps. It kept 9,426 cells and the final estimate
read -62.90 ps. A swap leaves the nets of the cell without a valid
estimate, and a net whose pins moved under its old guides reads too kind
until it is routed again. The second version estimated again in each
pass and still ended at -4.62 ps (9,267 cells kept), and the third routed
the changed nets again (``global_route -end_incremental``) before each
pass and ended at -1.92 ps with 9,091 cells kept.

Results
=======

The following table compares the global-route database of run r20 with
the database of the second version. Power is that of ``check_power`` on
the global-route estimate, with the r20 activity of both windows.

======================================  ===========  ===========
Figure                                  r20 (grt)    Downsized
======================================  ===========  ===========
Cells sized down one step               0            9,267
Setup at SS (global-route estimate)     +15.30 ps    -4.62 ps
Hold at FF                              +14.69 ps    +12.59 ps
Standard-cell power, full load          16.543 mW    16.479 mW
Standard-cell power, IDLE               1.839 mW     1.832 mW
======================================  ===========  ===========

The third version, with the guard read after the reroute, kept 9,091
cells and ended at -1.92 ps. The worst path there,
``u_ctrl/last_started_q`` to ``u_bm/s1_product_i[79]``, holds no
downsized cell. Its nets were routed again around the moved pins of
neighbouring cells and lost 17 ps.

Conclusion
==========

The lever saves 0.4% of the full-load power and 0.4% of the IDLE power,
because the downsized cells are mostly XNOR2, XOR2 and buffers on paths
with little activity. It costs the whole setup margin at global route,
which the timing ECO would answer with SLVT on the same paths. The
downsizing is therefore taken out of ``grt.tcl`` again, and the full-load
target is taken by the fine clock gates (run r21).

Not checked: the downsized database was not routed, and the power of the
third version was not measured.
