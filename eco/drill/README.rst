.. ---------------------------------------------------------------
.. README.rst : metal-only ECO drill, result flags
.. ---------------------------------------------------------------

=======================================
USFD metal-only ECO drill, result flags
=======================================

1. Function
===========

The drill adds two read-only flags to ``STATUS``: ``RES_TAKEN``, which
records that the result port has been served, and ``RES_PHASE``, which
toggles with every result word loaded. Together they have the size and
shape of a late functional fix (two flip-flops and seventeen gates in the
``clk`` domain, seen at the ports through a register read), and one of the
flip-flops is clocked behind a fine clock gate. The change is made on the
release layout with spare cells and metal changes only. It is a drill and is
never released, so no released netlist, view or document carries it.

``RES_TAKEN`` is set by the first result word taken at the result port and
stays set until the next compute reset. It gives software a sticky record
that the result port has been served since that reset.

``RES_PHASE`` toggles each time a result word is loaded into the result
register and is 0 after a compute reset. Software can compare it between two
reads to learn whether an odd number of radio blocks has been decided in
between, without reading the result port.

2. Register change
==================

The change to the register map (interface, section 2.2) is two fields of
``STATUS`` in bits 30 and 29, which are reserved in release 1.0. The changed
row of the register map is given in the following table.

======  =========  ======  ======  ==========================================
Offset  Name       Access  Writes  Fields
======  =========  ======  ======  ==========================================
0x020   STATUS     RO              2:0 STATE, 4:3 BUF0, 6:5 BUF1, 7 RES_FULL,
                                   15:8 SEQ, 23:16 DROP_COUNT, 25:24 INDEX,
                                   29 RES_PHASE, 30 RES_TAKEN
======  =========  ======  ======  ==========================================

The fields are described in the following table.

====  =========  =====  ==================================================
Bit   Name       Reset  Function
====  =========  =====  ==================================================
29    RES_PHASE  0      Inverted at every load of a result word into the
                        result register since the last compute reset
30    RES_TAKEN  0      1 once a result word has been taken at the result
                        port since the last compute reset
====  =========  =====  ==================================================

A result word is loaded at the rising ``clk`` edge at which ``res_valid``
rises, and taken when ``res_valid`` and ``res_ready`` are both 1 at a rising
``clk`` edge. Each flag changes at its edge and reads its new value in the
cycle after it. A result held at the port has been loaded but not taken, so
``RES_PHASE`` has changed while ``RES_TAKEN`` has not. Further results leave
``RES_TAKEN`` at 1. Both flags are cleared only by a compute reset
(``rst_n``), through the same synchronized reset as the result register, and
read 0 after one. A fabric reset (``hresetn``) alone leaves them unchanged.
``STATUS`` stays read-only, so a write to it is refused with ERROR as before
and never changes a flag. Bits 31 and 28:26 stay reserved and read 0, and
every other field of ``STATUS`` is unchanged.

3. Read timing
==============

The register bank samples the flags in the ``clk`` cycle in which the bridge
takes the read data, several ``clk`` cycles after the request crosses from
``hclk``. A read of ``STATUS`` whose AHB address phase is accepted after the
``clk`` edge that loads or takes a result therefore returns the new value,
and a read that completes (``hreadyout`` 1) before that edge returns the old
one. A read that overlaps the edge can return either value.

4. Implementation
=================

4.1 RTL
-------

``RES_TAKEN`` is a register in the control block, next to ``res_valid`` on
the free branch of ``clk``, with a synchronous reset on the synchronized
compute reset. ``RES_PHASE`` is a register of the result word's own process,
next to ``res_data`` and the block counter, so it runs on the clock of the
fine gate ``u_ctrl/u_gate_result`` (specification, section 4.1). Like the
other registers of that process, it keeps the load as its enable, so its
next state is 0 in reset, its inverse on a load and its own value otherwise.
The register bank places the flags in bits 30 and 29 of the ``STATUS`` word
of its read multiplexer.

The bits are taken among the reserved bits 31:26 by the setup slack of their
path through the read multiplexer into the bridge's read-data register at the
slow corner. On the release 1.1 layout bit 30 had the most. On the layout of
run r21, which has the RTL and synthesized netlist of release 1.2, the six
bits read the slack given in the following table, so ``RES_PHASE`` takes
bit 29.

===  ==================================
Bit  Setup slack at ``rsp_rdata`` (r21)
===  ==================================
30   32.12 ps
29   28.63 ps
28   27.41 ps
27   21.82 ps
31   20.68 ps
26   20.55 ps
===  ==================================

4.2 Spare cells
---------------

The change file names registers and ports only, by their RTL names, and
finds every other net it uses from them (section 4.3). The spares are listed
in the following table, each with the place near which it is taken.

=============  =======  ======================================  ========================================
Label          Type     Near                                    Function
=============  =======  ======================================  ========================================
ready_inv      INVx1    gate that ``res_ready`` enters          ``res_ready`` inverted
take           NOR2x1   gate that ``res_ready`` enters          result taken
flag_next      OAI22x1  ``u_ctrl/res_valid``                    next state of ``RES_TAKEN``, inverted
flag           SDFHx1   ``u_ctrl/res_valid``                    ``RES_TAKEN`` inverted, QN is the flag
flag_north     BUFx4f   ``u_ctrl/res_valid``                    repeater of ``RES_TAKEN``
flag_middle    BUFx4f   gate of the word decode                 repeater of ``RES_TAKEN``
status_sel     NOR2x1   buffer of the page decode               address 0x008 from two decodes
status_south   BUFx4f   gate of the word decode                 repeater of the address select
flag_read_n    NAND2x1  hold multiplexer or ``rsp_rdata[30]``   ``RES_TAKEN`` read at ``STATUS``, inverted
rdata_held     INVx1    hold multiplexer or ``rsp_rdata[30]``   hold term or D of bit 30, inverted
rdata_or       OAI22x1  hold multiplexer or ``rsp_rdata[30]``   hold term or D of bit 30 with the flag
phase_sum      XOR2x1   ``u_ctrl/res_data[16]``                 ``RES_PHASE`` XOR load
phase_next     NAND2x1  ``u_ctrl/res_data[16]``                 next state of ``RES_PHASE``, inverted
phase          SDFHx1   ``u_ctrl/res_data[16]``                 ``RES_PHASE`` inverted, QN is the flag
phase_north    BUFx4f   ``u_ctrl/res_data[16]``                 repeater of ``RES_PHASE``
phase_middle   BUFx4f   gate of the word decode                 repeater of ``RES_PHASE``
phase_read_n   NAND2x1  hold multiplexer or ``rsp_rdata[29]``   ``RES_PHASE`` read at ``STATUS``, inverted
phase_held     INVx1    hold multiplexer or ``rsp_rdata[29]``   hold term or D of bit 29, inverted
phase_or       OAI22x1  hold multiplexer or ``rsp_rdata[29]``   hold term or D of bit 29 with the flag
=============  =======  ======================================  ========================================

Each spare flip-flop holds the complement of its flag, since the SDFHx1 has
only an inverting output. The flag's flip-flop is clocked from the leaf of
``res_valid``. The phase's is clocked from the leaf of ``res_data[16]``
behind the result gate and stitched into that leaf's chain, so it sees only
load and reset edges. Its next state still carries the load,
``NAND(~rst, RES_PHASE XOR load)``, because the equivalence check holds each
register's next state to the synthesized one. The load, the reset and
``res_ready`` are taken at the pins of the gate of ``res_valid``, behind
their repair buffers. Both decodes enter the address select behind their
first repair buffers, which carry the same signals as the gates. In run e03
the select tapped the page decode's gate itself from a spare 50 um away, and
the read path through that decode fell from +32 ps to -44.18 ps of setup.
In the first attempt of run e04 it tapped the word decode's gate itself
from 21 um away, and the read path through it fell from +51.71 ps to
-1.93 ps.

Each flag crosses the block from the result register to the bridge, about
230 um, on two spare BUFx4f, and the address select runs about 120 um from
the decodes to the bridge on one. The bridge's read-data register loads the
read word on a response and holds its value otherwise, through a
multiplexer whose hold input carries ``~response & value``. The read word
itself arrives through the read multiplexer with little setup slack after
the threshold recovery, so the flags enter on the hold input. The new hold
term is ``OAI22(~hold, ~response, NAND(select, flag))``, the old hold term
ORed with the flag at a response to a ``STATUS`` read, and the
multiplexer's hold input is moved onto it. The register then loads
``response ? (word | select & flag) : value``, which is the synthesized
function, because bits 30 and 29 of the read word are 0 at ``STATUS``.

The flat synthesis of release 1.3 merges the hold into the last gate of
the read multiplexer as a factor ``response | value``, which the OA21 of
bit 29 takes from a NAND2 and the OA211 of bit 30 from an AOI21 that also
takes part of the read word. No net carries the hold term alone, so the
same three spares take D itself. ``OAI22(~D, ~response, NAND(select,
flag))`` drives the register's D pin, which gives the same next state, and
the INVx1 and OAI22x1 are added at the end of the read path. On the placed
database of the release 1.3 candidate this lowers the setup slack at
``rsp_rdata[29]`` from 179.15 ps to 64.67 ps at the slow corner on
placement estimates (run e07).

4.3 Taps
--------

A register is named by its RTL name (``u_ctrl/res_valid``,
``u_ctrl/res_data[16]``), and the stage accepts the cell whose name is that
name with a mapped-type suffix (``$_SDFFE_PP0P_``), ``_reg`` or none, with
escaped or plain brackets and hierarchy. Exactly one cell must match. Every
other net of the change is found by connectivity and accepted only when its
Boolean function equals the one that the change states. The function is
computed from the Liberty functions of the net's fan-in cone down to
registers and ports, over at most 14 inputs, and a register stands for the
value that it loaded from D. The taps are found in two ways, given in the
following table.

==================  ==============================  ====================================================
Lookup              Taps                            Rule
==================  ==============================  ====================================================
``eco_tap_at``      load, reset and ``res_ready``   The net of the register's D cone with the function
                    at ``res_valid``, hold term     that has the fewest cells between it and D, so
                    and ``~response`` at            repair buffers ahead of a gate stay ahead of the
                    ``rsp_rdata[30]`` and ``[29]``  tap. Two such nets at one depth stop the stage.
                                                    The hold term is optional, and its absence
                                                    selects the change at D.
``eco_tap_decode``  page decode                     The decode is searched forward from the registers
                    (``reg_addr[9:4] != 0``) and    that it reads. Exactly one gate may compute it. The
                    word decode                     tap is the largest buffer of the gate's first
                    (``reg_addr[3:0] != 8``)        repair-buffer level, or the gate itself where none
                                                    follows it.
==================  ==============================  ====================================================

The change also checks the output polarity and next state of
``res_valid``, and that each read-data register holds its hold term when
there is no response and is set whenever the hold term is 1. Where the
change is made at D, the read multiplexer ahead of D has too many inputs
for a truth table, so D is checked with some values fixed and every other
input unknown. D must equal the register's own value with ``response_q``
at 0, and must be 0 with ``response_q`` at 1 and ``reg_addr`` at 0x008.
Known values are propagated through the cone, so the check can fail on a
cone whose reconvergence fixes a value, but never passes a wrong one. Once
the spares are chosen, the next state of both new flip-flops, the address
select and both new hold terms or D inputs are evaluated on the changed
netlist and compared with their functions, with the old hold term or D
taken as a value. A mismatch at any of these stops the stage
with the first input values at which the functions differ. ``make
eco_metal_check ECO=eco/drill ECO_START=<database>`` runs the lookups,
the checks, the spare choice and the timing on estimated parasitics on
any database, a synthesis trial's placed one too, without a route, and
``make eco_metal_connections`` compares the connections of its spares and
moved pins with a database on which the change was routed.

5. Bench
========

The bench change (``bench.patch``) adds the run ``+test=drill`` and checks
both flags in every read of ``STATUS`` of the other runs, each against the
clock edges seen at the result port. The drill run decides three radio
blocks, the first held at the port and then taken during back-to-back reads,
and checks both flags after each block, after refused writes, after a fabric
reset with both flags at 1 and after a compute reset. The drill's design
file takes the drill run in place of the second ``rst_both`` run (seed 10),
because the sign-off command accepts at most 12 bench runs. The first
``rst_both`` run (seed 9, random reset values) stays.
