===========================================
r06_grt : global route on M2 to M7
===========================================

The r05 clock tree database was routed globally with ``make grt``
(8 threads, 8 min 56 s, 3 min 28 s of it in pin access). Signals use M2
to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), M8 and M9 stay
empty, and the platform's capacity adjustment of 0.25 applies to every
layer. The flow then repairs design rules and timing on the global-route
parasitics, and ``flow/usfd/grt.tcl`` applies the SLVT limit and reports
the clock and timing figures.

Congestion
==========

The router needed two extra iterations and ended with no overflow. The
final congestion report is reproduced in the following table.

=====  ==========  ========  =======  ========
Layer  Resource    Demand    Usage    Overflow
=====  ==========  ========  =======  ========
M2     688,776     272,272   39.5%    0
M3     922,674     347,593   37.7%    0
M4     707,792     143,617   20.3%    0
M5     729,682     113,859   15.6%    0
M6     514,661     11,246    2.2%     0
M7     517,160     7,317     1.4%     0
Total  4,080,745   895,904   22.0%    0
=====  ==========  ========  =======  ========

The total wire length is 676,144 um over 85,267 nets. M6 and M7 carry
little, so the block has routing room to spare above M5.

Timing
======

Timing on the global-route parasitics, before and after the flow's
repair, is listed in the following table together with the figures at
the clock tree.

==============================  ==========  ==============  ==============
Figure                          After tree  Before repair   After repair
==============================  ==========  ==============  ==============
Setup WNS, slow                 +2.4 ps     -42.8 ps        +0.35 ps
Setup TNS                       0           -407.8 ps       0
Hold WNS, slow                  +19.7 ps                    +20.0 ps
Hold WNS, fast                  +9.7 ps     +4.8 ps         +10.0 ps
==============================  ==========  ==============  ==============

Repair resized 45 cells (32 of them to a faster threshold voltage),
inserted 3 buffers and 52 hold buffers, and one slew violation took 2
buffers. The worst setup endpoint moved to the branch-metric candidate
register::

  u_bm/cand[75]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1506.14 1505.79    0.35 (MET)
  u_bm/cand[73]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1507.54 1505.99    1.55 (MET)

The worst fast-corner hold endpoints are scan inputs at the 10 ps margin.

Clock figures
=============

The clock figures on global-route parasitics, measured as for r05, are
given in the following table.

============================  ===========  ==========
Figure                        After tree   After GRT
============================  ===========  ==========
clk insertion (limit 350 ps)  369.9 ps     378.4 ps
clk skew (limit 80 ps)        56.8 ps      59.8 ps
SRAM clock pins               339 to 382   347 to 383
hclk insertion, skew          71.3, 2.5    73.8, 3.3
============================  ===========  ==========

Cells and threshold mix
=======================

The repair swapped 38 cells past the SLVT share, and the limit in
``grt.tcl`` moved the 38 with the most setup slack back to LVT::

  usfd grt: 38 of 38 excess SLVT cells moved to LVT
  usfd grt: cells 85378  SLVT 23905 (28.00%)

That leaves 85,378 cells (89% of the 96,000 limit) and 23,905 SLVT cells,
exactly at the 28% share.

Open
====

The ``clk`` insertion delay of 378.4 ps misses the 350 ps limit, as at the
tree. Setup holds by 0.35 ps with no margin left for detailed routing,
and the SLVT share leaves no room for further speed swaps. Detailed
routing, extraction and sign-off were not run.
