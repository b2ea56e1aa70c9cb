===========================================
r07_clock_tree : clock tree on M6 and M7
===========================================

The r06 tree missed the 350 ps clk insertion limit (378.4 ps at global
route). The placement was rebuilt from the same RTL (r04 settings, WNS
+0.22 ps) and the tree builder was first run alone on it, 4 threads, with
the placement estimate of ``clock_report.tcl`` after each build, before
timing repair and without the SRAM clock pins.

Tree builder alone
==================

The following table gives the figures of each setting. The wire layer is
the one given to ``set_wire_rc -clock``; clusters are
``-sink_clustering_size`` and ``-sink_clustering_max_diameter`` (um).

==========  ===============  ========  ===========  ======  =========
Variant     Clusters         Layer     Insertion    Skew    Buffers
==========  ===============  ========  ===========  ======  =========
A           stock            M5        369.6 ps     56.3    792
B           stock            M7        318.3 ps     29.4    745
C           40 in 40 um      M7        317.5 ps     36.7    242
D           30 in 30 um      M7        312.1 ps     48.8    316
E           60 in 50 um      M7        326.8 ps     44.3    168
F           C, balanced      M7        317.5 ps     36.7    242
==========  ===============  ========  ===========  ======  =========

The M5 estimate (19 ohm/um) lets the builder add wire buffers on every long
branch. With the clock routed on M6 and M7 (12 ohm/um,
``MIN_CLK_ROUTING_LAYER = M6``) the estimate is M7's. Setting C was taken
because it needs a third of the buffers of B, which matters for clock power
and for the SLVT share, at the same insertion delay.

Full stage
==========

``make grt`` (8 threads) then built the tree with setting C and the
post-tree hook. The first build left the root buffer at the centre of its
sinks, so the clk port (driven by ``BUFx4_ASAP7_75t_R`` as the
specification models every input) drove the 115 um trunk from the south edge
alone, 58.7 ps, and two SRAMs hung on leaf nets 43 and 48 um away. The hook
now moves the root buffer to the clk pin and gives each SRAM clock pin a
buffer of its own, fed from the net above the nearest free leaf. The
following table lists the figures at the slow corner with the 5% late
derate.

=====================================  ============  ============
Figure                                 First build   Root at pin
=====================================  ============  ============
clk insertion after the tree           322.8 ps      305.3 ps
clk insertion at global route          360.2 ps      347.1 ps
clk skew at global route               58.3 ps       61.5 ps
SRAM clock pins at global route        324.6-368.5   313.7-333.0
Setup WNS at global route              +0.61 ps      +0.52 ps
Hold WNS at global route               +10.03 ps     +9.89 ps
Overflow                               0             0
Cells, SLVT share                      84,357, 27.41%  84,251, 27.46%
=====================================  ============  ============

Global route adds about 40 ps to the placement estimate. The latest
register at global route is now on the free branch::

     26.6   30.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
     45.4   75.8 ^ delaybuf_2_clk/Y (BUFx12_ASAP7_75t_SL)
     ...             (three more delay buffers)
     24.7  180.5 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
     26.5  207.0 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
     39.3  246.3 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
     87.6  333.9 ^ clkbuf_leaf_11_clk_regs/Y (BUFx12_ASAP7_75t_SL)
     13.0  346.9 ^ u_bridge/u_req_sync/q$_SDFF_PP1_/CLK

Smaller clusters did not help with the new hook: 30 registers in 30 um gave
307.1 ps and 72.7 ps of skew after the tree, and 20 in 30 um gave 329.8 ps
and 67.8 ps, against 305.3 ps and 53.1 ps for setting C. Their global routes
were stopped.

The builder matches the free branch to the gated ones with four delay
buffers, and the free registers (sample pipeline, bridge, control) are
spread over the core, so its leaves drive long nets. The limit is met by
2.9 ps at global route; the routed figure decides.
