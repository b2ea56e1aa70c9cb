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
early_usf      32-QAM radio block, 48 span symbols, in which the rival of a
               USF bit at symbol 4 trails by 48 at stage 7 and leaves the
               list between stages 8 and 20 (S1)
=============  ==============================================================

Every run also checks the three-cycle sample pass-through, the AHB
response rules and the control outputs after each reset. The runs take
about 6 s together.

2. Mutants
==========

``signoff run --only lock,design,bench,mutants`` at commit fade74e caught 28
of 30 mutants of the general draw and 18 of 20 of the control draw, with 1
more proved without effect. The four survivors are listed in the following
table. None has a test that catches it yet, so each stays listed.

=========  =======================================  ==========================
Survivor   Mutant                                   Finding
=========  =======================================  ==========================
8          ``usfd_ctrl.sv``: traceback clock-gate   Extra clock edges only;
           enable held open                         every register behind the
                                                    gate loads under an enable
                                                    or from a register that
                                                    holds, so no output
                                                    changed (not proved)
13         ``usfd_ahb.sv``: held write data also    The next request reloads
           loads while the fabric side is in reset  the data on the edge on
                                                    which it rises, so no
                                                    output was seen to change
96         ``usfd_ctrl.sv``: MAC clock-gate enable  Extra clock edges only;
           held open                                no MAC state was seen to
                                                    change (not proved)
104        ``usfd_ctrl.sv``: reset value of the     The extra pulse comes in
           traceback start pulse inverted           the first cycle after
                                                    reset, while the traceback
                                                    gate is closed, so no
                                                    register sees it
=========  =======================================  ==========================

3. Open
=======

Coverage, gate-level simulation, the four-state Icarus simulation after
reset and the scan shift simulation are not yet run. TRACE lasts 22
cycles, which is shorter than the bench's status poll, so ``ahb_errors``
prints that TRACE ended before its refused reads were checked. The refusal
of ``SOFT``, ``LIST`` and ``TBDATA`` reads in TRACE is therefore not
exercised by any run.
