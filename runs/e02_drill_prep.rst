=========================================================
e02_drill_prep : drill for release 1.2 prepared on r21
=========================================================

Release 1.2 must run the metal-only drill again on its own database, with a
second spare flip-flop beside a fine-gated register. That database does not
exist yet. It will carry the RTL and the synthesized netlist of run r21, and
only its clock tree and the repairs after it will differ, so the drill
(``eco/drill``) was brought up on a copy of r21's final database, extraction
and constraints in ``build/r21``. Nothing was routed in this run.

Names
=====

The change file names synthesized cells, and the 1.2 RTL renumbered them in
``u_ctrl`` and ``u_bridge``. Each name was traced in r21's final netlist and
replaced by the cell of the same function, as listed in the following
table. The decodes of ``u_regs``, whose RTL did not change, kept their
names, and ``u_ctrl/res_valid`` kept its own.

===================  ======================  ====================================
Release 1.1          Release 1.2 (r21)       Function
===================  ======================  ====================================
``u_ctrl/_1236_/B``  ``u_ctrl/_1281_/B``     ``res_ready`` at the gate of
                                             ``res_valid``
``u_ctrl/_0741_/Y``  ``u_ctrl/_1282_/B``     synchronized reset, inverted, at
                                             the same gate
``u_bridge/_542_``   ``u_bridge/_546_``      enable mux of ``rsp_rdata[30]``
===================  ======================  ====================================

The bench patch applies to the release's bench unchanged by the 1.2 work,
and the RTL patch had been rebased on the split result process before.

Result phase flag
=================

The second field is ``STATUS.RES_PHASE`` in bit 29, inverted at every load
of the result word and cleared by a compute reset (USFD metal-only ECO
drill, section 2). It is a register of the result word's process, behind
``u_ctrl/u_gate_result``. Bit 29 has the most setup slack after bit 30 on
r21 (USFD metal-only ECO drill, section 4.1). Synthesis of the patched RTL
with the stage's command (3 min 33 s, ``build/eco_drill/synth.v``, 89,217
cells) keeps it as a register of its own on the gated clock::

  DFFHQNx1_ASAP7_75t_L \res_phase$_SDFFE_PP0P_  (
    .CLK(result_clk),

Verilator's lint (``-Wall``) gives the patched RTL the same three warnings
as the release RTL and no other.

Read path
=========

The first version of the change ORed each flag into the read word ahead of
the bridge's enable mux, as release 1.1's drill did. The spare choice timed
it at -24.09 ps (bit 30) and -61.78 ps (bit 29) at the spares' pins. Timed
on estimated parasitics in the same session before and after the change,
the two endpoints read as given in the following table.

=====================  ===============  ===============  ===============
Endpoint               Before           First version    Hold input
=====================  ===============  ===============  ===============
``rsp_rdata[30]``      +43.68, +58.41   -21.86, +58.41   +43.68, +109.15
``rsp_rdata[29]``      +37.15, +54.80   -61.78, +54.80   +37.15, +104.79
=====================  ===============  ===============  ===============

Each entry is the setup slack at SS and the hold slack at FF in ps. The
threshold recovery of r21 left these paths 28 to 32 ps of setup slack on
the extracted layout, and the AOI22 and the inverter took 65 and 99 ps. The
flags now enter on the hold input of each enable mux, ANDed with the
response (USFD metal-only ECO drill, section 4.2), so the read word keeps
its own path and the new gates sit on the short path from the register back
to itself. The worst path through the new OR is then the address select.
Its NOR2x1 drove the select about 120 um to the bridge at 396.59 ps edges
against the 320 ps limit, and a spare BUFx4f now repeats it. With the
chosen spares the new nets read at most 223.77 ps
(``drill_status_sel_south``) and the ``~response`` net that the OR gates
share 273.19 ps on estimates. The one pin over the limit,
``u_tb0/place8635/A`` at 335.28 ps, is on a net that the change does not
touch.

Spare choice
============

The stage's spare choice ran on the copy of r21 with the command of
``make eco_metal`` (``eco_metal_choice``, 4 threads, 25 min 30 s for 19
spares and 73 commands). It read the start as::

  eco_metal: before setup WNS    20.02 ps TNS      0.00 ps (slow), hold WNS    11.48 ps TNS      0.00 ps (fast)

The chosen spares are listed in the following table, with the worst slack
at the spare's own pins on estimated parasitics.

=============  ================  ==============  ===========
Label          Spare             Cell            Worst slack
=============  ================  ==============  ===========
ready_inv      spare_7_2_inv0    INVx1 (RVT)     87.50 ps
take           spare_7_2_nor0    NOR2x1 (RVT)    69.74 ps
flag_next      spare_7_2_oai0    OAI22x1 (RVT)   81.32 ps
flag           spare_7_1_sdf0    SDFHx1 (LVT)    77.23 ps
status_sel     spare_5_2_nor1    NOR2x1 (RVT)    264.96 ps
status_south   spare_4_2_drive0  BUFx4f (RVT)    264.96 ps
flag_read_n    spare_0_2_nand1   NAND2x1 (SLVT)  277.64 ps
rdata_held     spare_0_3_inv1    INVx1 (RVT)     98.62 ps
rdata_or       spare_1_2_oai0    OAI22x1 (RVT)   147.49 ps
flag_north     spare_7_1_drive0  BUFx4f (LVT)    see below
flag_middle    spare_5_2_drive0  BUFx4f (RVT)    see below
phase_sum      spare_7_1_xor0    XOR2x1 (LVT)    91.77 ps
phase_next     spare_7_2_nand1   NAND2x1 (RVT)   92.22 ps
phase          spare_7_1_sdf1    SDFHx1 (LVT)    36.32 ps
phase_north    spare_7_2_drive0  BUFx4f (RVT)    see below
phase_middle   spare_4_3_drive0  BUFx4f (RVT)    see below
phase_read_n   spare_0_3_nand1   NAND2x1 (RVT)   270.59 ps
phase_held     spare_0_2_inv0    INVx1 (SLVT)    98.77 ps
phase_or       spare_1_3_oai0    OAI22x1 (RVT)   138.88 ps
=============  ================  ==============  ===========

The four repeaters of the flags read as unconstrained at their own pins in
every trial, so they were taken by distance alone, although the paths
through them are timed. In a session of its own on estimated parasitics,
the worst setup paths through ``flag_north``, ``phase_north``,
``rdata_or`` and ``phase_or`` read +641.04, +524.57, +198.74 and
+150.15 ps, and the endpoints ``rsp_rdata[30]`` and ``rsp_rdata[29]`` kept
their slack of the table above. The OAI22s went to clusters 1_2 and 1_3,
about 31 and 36 um from their enable muxes, whose trials read more slack
than cluster 0_2 (147.49 against 98.62 ps for ``rdata_or``). The phase's
flip-flop is limited by the hold of its scan input at FF (36.32 ps), which
the stitch takes straight from ``res_data[27]``.

The phase's flip-flop went onto the leaf of the result gate and into the
chain of the result word::

  eco_clock: spare_7_1_sdf1 on clknet_2_2__leaf_u_ctrl\/result_clk under u_ctrl/u_gate_result, stitched between u_ctrl/res_data\[27\]$_SDFFE_PP0P_ and u_ctrl/res_data\[15\]$_SDFFE_PP0P_

The flag's flip-flop took the net that drives ``res_valid``'s clock pin,
``clknet_1_1_0_clk_regs``. On r21 that is an upper net of the tree, the
pin whose slew fails sign-off in run r21, and the stage takes it because it
is driven by a buffer. The tree of the release database must put
``res_valid`` on a leaf before the drill runs, and the ``eco_clock`` line of
the flag must name a ``clknet_leaf`` net.

Checks without a route
======================

The change was applied to the copy of r21 with the chosen spares in a
session of its own, which wrote an unrouted database
(``build/dry3/final.odb``) with 43 nets touched. The checks run on it and
on the sources are listed in the following table. Sign-off's ``equiv``,
``structure`` and ``gatesim`` ran with the drill's configuration, its
database file pointed at the unrouted one.

==============================  ===================================================  ======
Check                           Figure                                               Result
==============================  ===================================================  ======
cells against the start         added 0, removed 0, resized 0, moved 0               PASS
sign-off ``design``, ``bench``  14 and 16 items, the 12 runs of the drill's design   PASS
                                file on the patched RTL and bench, 89 s
``test_eco_drill_bench``        the drill run refuses the drill RTL without          PASS
                                ``RES_PHASE``
sign-off ``equiv``              8,327 of 8,327 registers' next states, clocks and    PASS
                                resets equal to the synthesis of the patched RTL,
                                104 of 104 outputs, with ``scan_en`` at 0
sign-off ``structure``          no latch, loop, constant output, unread input,       PASS
                                undriven net or fighting drivers
sign-off ``gatesim``            24 of 24 items, the 12 runs on the synthesis and on  PASS
                                the unrouted netlist, each from three random starts
                                and from all ones, 1,238 s
``scan_shift``                  8 of 8 chains, 8,327 scan flip-flops, 58 idle        PASS
                                spares left out, 192 s
==============================  ===================================================  ======

Both spare flip-flops sit in chains that the trace reads without a break.
Chains 1 and 2 hold 1,178 flip-flops each, one more than on r21, and have
turned from inverting to non-inverting, since each spare passes its scan
data through its QN.

Not run
=======

No route, extraction, timing after the route, ``check_clock`` or views
ran, and of sign-off only ``design``, ``bench``, ``equiv``, ``structure``
and ``gatesim`` ran, so ``frozen``, slew and the timing of the rerouted
nets are unchecked. The timing above is on estimated parasitics for every
net, which read r21's read paths of bits 30 and 29 about 11.6 and 8.5 ps
better than its extraction.
