.. ---------------------------------------------------------------
.. README.rst : metal-only ECO drill, result taken flag
.. ---------------------------------------------------------------

=========================================
USFD metal-only ECO drill, result taken
=========================================

1. Function
===========

The drill adds one read-only flag, ``RES_TAKEN``, to ``STATUS``. It has the
size and shape of a late functional fix (one flip-flop and about ten gates in
the ``clk`` domain, seen at the ports through a register read) and is made on
the release layout with spare cells and metal changes only. It is a drill and
is never released, so no released netlist, view or document carries it.

The flag is set by the first result word taken at the result port and stays
set until the next compute reset. It gives software a sticky record that the
result port has been served since that reset.

2. Register change
==================

The change to the register map (interface, section 2.2) is one field of
``STATUS`` in bit 30, which is reserved in release 1.0. The changed row of
the register map is given in the following table.

======  =========  ======  ======  ==========================================
Offset  Name       Access  Writes  Fields
======  =========  ======  ======  ==========================================
0x020   STATUS     RO              2:0 STATE, 4:3 BUF0, 6:5 BUF1, 7 RES_FULL,
                                   15:8 SEQ, 23:16 DROP_COUNT, 25:24 INDEX,
                                   30 RES_TAKEN
======  =========  ======  ======  ==========================================

The field is described in the following table.

====  =========  =====  ==================================================
Bit   Name       Reset  Function
====  =========  =====  ==================================================
30    RES_TAKEN  0      1 once a result word has been taken at the result
                        port since the last compute reset
====  =========  =====  ==================================================

A result word is taken when ``res_valid`` and ``res_ready`` are both 1 at a
rising ``clk`` edge. ``RES_TAKEN`` is 1 from that edge on, so it reads 1 in
the cycle after the edge. Further results leave it at 1. It is cleared only
by a compute reset (``rst_n``), through the same synchronized reset as the
result register, and reads 0 after one. A fabric reset (``hresetn``) alone
leaves it unchanged. ``STATUS`` stays read-only, so a write to it is refused
with ERROR as before and never clears the flag. Bits 31 and 29:26 stay
reserved and read 0, and every other field of ``STATUS`` is unchanged.

3. Read timing
==============

The register bank samples the flag in the ``clk`` cycle in which the bridge
takes the read data, several ``clk`` cycles after the request crosses from
``hclk``. A read of ``STATUS`` whose AHB address phase is accepted after the
``clk`` edge that takes the first result therefore returns 1 in bit 30, and a
read that completes (``hreadyout`` 1) before that edge returns 0. A read that
overlaps the edge can return either value.

4. Implementation
=================

The flag register is in the control block, next to the result register on
the free branch of ``clk``, with a synchronous reset on the synchronized
compute reset. The register bank places it in bit 30 of the ``STATUS`` word
of its read multiplexer. Bit 30 is taken among the reserved bits 31:26
because its path through the read multiplexer into the bridge's read-data
register has the most setup slack at the slow corner on the release layout.

5. Bench
========

The bench change (``bench.patch``) adds the run ``+test=drill`` and checks
``RES_TAKEN`` in every read of ``STATUS`` of the other runs. The drill's
design file takes the drill run in place of the second ``rst_both`` run
(seed 10), because the sign-off command accepts at most 12 bench runs. The
first ``rst_both`` run (seed 9, random reset values) stays.

