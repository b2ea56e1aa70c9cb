.. ---------------------------------------------------------------
.. verification.rst : bench runs, mutants and open weaknesses
.. ---------------------------------------------------------------

==================
USFD verification
==================

1. Bench
========

The top-level bench ``tb/usfd_tb.sv`` drives the block as the modem DSP
would and compares every register image and result word with the reference
model's vectors in ``tests/cases``. Its runs are listed in the following
table; ``design.json`` gives their arguments.

=============  ==============================================================
Run            Content
=============  ==============================================================
workload       32-QAM radio block of four bursts, 48 span symbols; figures
               ``burst_cycles``, ``block_cycles``, ``busy_cycles`` and the
               load and idle windows for power
qpsk           QPSK with saturated metrics and empty slots (R7, S2)
qam16          16-QAM, estimate and span wrapping past word 255
laterparent    32-QAM with best paths through later parents (R1), and a
               one-symbol span that fills list slot 20
saturate       noiseless blocks with every soft value saturated (R2)
buffers        interleaved stream, dropped bursts (S4), prefilter
               saturation in I and Q, result backpressure
ahb_errors     every refused access of the interface document
rst_compute    ``rst_n`` in each cycle of a read and a write (R3)
rst_fabric     ``hresetn`` in each cycle of a write (R4), access in the
               first cycle after the reset (S3)
rst_both       both resets at minimum length from random states (R5), two
               seeds
=============  ==============================================================

Every run also checks the three-cycle sample pass-through, the AHB
response rules and the control outputs after each reset. The runs take
about 6 s together.

2. Mutants
==========

``signoff run --only mutants`` caught 29 of 30 mutants of the general draw
and 18 of 20 of the control draw, with 2 more proved without effect. The
three survivors are listed in the following table with what was found when
each was switched on alone in the bench. None has a test that catches it
yet, so each stays listed.

=========  =======================================  ==========================
Survivor   Mutant                                   Finding
=========  =======================================  ==========================
13         ``usfd_ahb.sv``: held write data also    The next request reloads
           loads while the fabric side is in reset  the data on the edge on
                                                    which it rises, so no
                                                    output was seen to change
97         ``usfd_ctrl.sv``: MAC clock-gate enable  Extra clock edges only;
           held open                                no MAC state was seen to
                                                    change (not proved)
107        ``usfd_ctrl.sv``: reset value of the     The pulse falls in reset,
           traceback start pulse inverted           and every register it
                                                    loads is loaded again by
                                                    the next start
=========  =======================================  ==========================

3. Target checks
================

The targets that the sign-off command does not measure are held by the
project's own checks, listed in the following table. Each prints its
figure, its limit and PASS or FAIL, and exits non-zero on a miss, a missing
input or a report that it cannot read. The database comes from
``CHECK_DB`` (default ``build/usfd/final.odb``) or from the check's own
variable, and ``CHECK_SPEF`` may give extracted parasitics.

=================  ======================================  ===================================================
Make target        Limit                                   Measurement
=================  ======================================  ===================================================
``check_slvt``     SLVT at most 28% of cells               Every standard cell counts, clock buffers, clock
                                                           gates, tie and hold cells included. Taps, fill,
                                                           decap, end caps and the SRAMs are left out.
``check_util``     53% at the floorplan                    Standard cells, taps and SRAMs over the core area
                                                           of ``floorplan.odb``, within 53 x 1.08 / width +
                                                           0.1 points (the rounding of the core width, ties).
``check_clock``    ``clk`` insertion 350 ps, skew 80 ps    Latest ``clk`` arrival at a register or SRAM clock
                                                           pin and spread over the registers, at SS with the
                                                           5% derates, root clock gates included. Parasitics
                                                           from SPEF, else the global route, else placement.
                                                           ``hclk`` is reported without a limit.
``check_power``    idle at most 14% of full load           Standard-cell power (total less SRAMs and pads) at
                                                           TT over the workload's load and idle windows, from
                                                           the netlist's own activity in Verilator.
=================  ======================================  ===================================================

For the power check the netlist of the database is written without
physical cells and runs the workload bench in Verilator, once in full for
its ``FIGURE`` windows and once for each window with a VCD dump
(``sim/usfd_activity.sv``). The cell models are generated by Yosys from the
SS Liberty functions. The clock gate, whose Liberty view is a state table,
takes the model in ``sim/``. The run must end in ``BENCH PASS``, and each
window must annotate at least 95% of the netlist's pins.

Each check has a case in ``tests/cases`` that its ``test_`` target must see
rejected, as listed in the following table.

=====================  ==========================  =================================================
Test target            Case                        Change
=====================  ==========================  =================================================
``test_check_slvt``    ``slvt_one_over.tcl``       LVT and RVT cells moved to SLVT until one cell
                                                   is past the share
``test_check_util``    ``util_wide_core.tcl``      Core widened by a tenth
``test_check_clock``   ``clock_weak_root.tcl``     Buffers on the ``clk`` port net set to BUFx2
``test_check_power``   ``power_gates_open.tcl``    Every clock-gate enable tied high
=====================  ==========================  =================================================

A case only adds to what the database already misses, so a test on a
database that fails the check without the case shows nothing new.

4. Open
=======

Coverage, gate-level simulation, the four-state Icarus simulation after
reset and the scan shift simulation are not yet run. A directed case for the
weight of an early USF bit (review item S1) is not yet written.
