===========================================
r05_cts : clock trees on clk and hclk
===========================================

The clock trees were built on the r04 placement with ``make cts``
(8 threads, 5 min 54 s). ``flow/usfd/cts.tcl`` runs before the tree
builder and ``flow/usfd/cts_post.tcl`` after it, with the flow's own
repair after the tree switched off (``SKIP_CTS_REPAIR_TIMING = 1``).

Tree
====

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) in
place of the platform's 51 ohm/um. The four SRAM clock pins are taken off
``clk`` before the tree is built and each is connected afterwards to the
free-branch leaf whose buffer is nearest to its pin::

  usfd cts: u_bb0/u_ram/clk on clknet_leaf_11_clk_regs, buffer 47.9 um away
  usfd cts: u_bb1/u_ram/clk on clknet_leaf_4_clk_regs, buffer 4.8 um away
  usfd cts: u_tb0/u_ram/clk on clknet_leaf_14_clk_regs, buffer 35.9 um away
  usfd cts: u_tb1/u_ram/clk on clknet_leaf_16_clk_regs, buffer 16.1 um away

The hook then sets ``::clock_tree_built``, sources
``constraints/usfd_func.sdc`` again (path in ``USFD_SDC``), so that the
port budgets refer to the mean register arrival, and runs
``repair_timing`` and ``detailed_placement``.

The tree builder treats the four root clock gates as the sinks of a
two-level tree under the root buffer, and builds one subtree below each
gate (depth 3 to 5) and one for the 475 free registers (depth 3 to 4,
with delay buffers to match the gated branches). It also moves each gate
to the centre of the net that the gate drives, so the gates no longer sit
at the die centre as the plan has them. The placed and final gate
positions are given in the following table.

=================  ================  ================
Gate               Placed (um)       After tree (um)
=================  ================  ================
``u_gate_mac``     76.3, 116.9       58.3, 72.4
``u_gate_regs``    82.0, 126.6       88.4, 79.7
``u_gate_search``  79.5, 137.4       67.3, 155.5
``u_gate_trace``   82.6, 137.7       100.2, 115.6
=================  ================  ================

Clock figures
=============

Insertion is the latest late arrival at a ``clk`` register at the slow
corner (5% late derate, propagated clocks, placement parasitics), with
the root gates on the path. Skew is the spread of the late arrivals over
the 7,701 ``clk`` registers, and the SRAMs are listed apart. The first
build used LVT buffers (the first threshold voltage). The tree builder
was then run alone on the same placement with other settings, and the
following table compares them before timing repair.

=========================================  ===========  ======
Tree builder setting                       Insertion    Skew
=========================================  ===========  ======
BUFx12 LVT, stock clustering               398.5 ps     56.3 ps
BUFx12 LVT, clusters of 40 within 100 um   412.7 ps     71.1 ps
BUFx12, BUFx16f and BUFx24 LVT             400.9 ps     63.4 ps
BUFx12 LVT, gates held at the root (FIRM)  449.1 ps     59.5 ps
as above, root buffer at the clk pin       437.2 ps     46.9 ps
BUFx12 SLVT, stock clustering              369.6 ps     56.3 ps
BUFx12 SLVT, root buffer at the clk pin    383.8 ps     55.8 ps
BUFx12 SLVT, root buffer 56 um from pin    389.3 ps     50.0 ps
=========================================  ===========  ======

Holding the gates at the root makes each ICGx1 drive a long wire to its
subtree, which costs more than it saves. A buffer of its own between the
clk pin and the tree's root only adds a stage. The stock SLVT tree was kept
(``CTS_BUF_LIST = BUFx12_ASAP7_75t_SL``). Its figures after repair are
given in the following table.

================================  ==================  ==================
Figure                            LVT tree            SLVT tree
================================  ==================  ==================
clk insertion (limit 350 ps)      398.5 ps            369.9 ps
clk earliest register             342.2 ps            313.1 ps
clk skew (limit 80 ps)            56.3 ps             56.8 ps
u_bb0, u_bb1 clock pins           430.9, 391.1 ps     381.7, 339.5 ps
u_tb0, u_tb1 clock pins           409.5, 393.9 ps     358.0, 342.0 ps
hclk insertion, skew              82.3, 2.8 ps        71.3, 2.5 ps
================================  ==================  ==================

The worst path to a search register shows where the time goes. The clk
pin drives the 115 um wire to the root buffer at the die centre by
itself::

     65.71   65.71 ^ clk (in)
     40.48  106.19 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
     30.30  136.49 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_SL)
     35.96  172.45 ^ u_gate_search/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     29.56  202.01 ^ clkbuf_0_search_clk/Y (BUFx12_ASAP7_75t_SL)
    ...
     27.89  331.26 ^ clkbuf_leaf_229_search_clk/Y (BUFx12_ASAP7_75t_SL)

Timing
======

Timing before and after the repair in the post hook is listed in the
following table. The setup misses before repair were on the enable (SE)
pins of the root gates, which the tree clocks about 200 ps ahead of the
registers, and the hold misses on the SRAM data inputs at the fast corner.

==============================  ==============  ==============
Figure                          Before repair   After repair
==============================  ==============  ==============
Setup WNS, slow                 -45.3 ps        +2.4 ps
Setup TNS                       -1,042.8 ps     0
Hold WNS, slow                                  +19.7 ps
Hold WNS, fast                  -53.3 ps        +9.7 ps
Hold buffers inserted                           2,565
==============================  ==============  ==============

The worst setup endpoint is still ``u_bm/fetch_parent_code[15]``
(2.4 ps), from the ``stage_done`` cone seen at placement. Hold was
repaired to the 10 ps margin (``HOLD_SLACK_MARGIN``), and the worst fast
endpoints are scan inputs and the traceback SRAM write data.

Cells and threshold mix
=======================

The database holds 85,322 cells (taps aside) and 11,106 um2, with 23,919
SLVT cells (28.03%), which includes the 797 SLVT clock buffers. The
post hook's SLVT limit did not act, because each LVT name matches a cell
in both corner libraries and ``replace_cell`` refused the pair. The limit
now swaps masters in the database and skips clock buffers. Run on this
database, it moved the 29 excess cells to LVT (23,890 cells, 27.99%) and
left the worst setup slack at 2.4 ps. ``build/usfd/cts.odb`` predates
that fix, so make will build the tree again.

Open
====

The ``clk`` insertion delay is 369.9 ps against the limit of 350 ps, with
the 5% late derate (about 352 ps without it). The port net (66 ps) and the
two levels above the gates are the first places to look. The SLVT share
is at its limit. Sign-off was not run on this stage.
