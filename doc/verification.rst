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
               saturation in I and Q, result backpressure held for
               65,600 cycles so that ``BUSY_CY`` saturates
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

3. Coverage
===========

``signoff run --only coverage`` over all bench runs reached 100% of lines
(1,102) and of branches (441) at commit e390f35. At commit f9a1f80, before
the ``BUSY_CY`` saturation case and the exclusion, it reached 99.9% of lines
(1,094 of 1,095) and 99.5% of branches (440 of 442). One point is
excluded in ``signoff/usfd.toml``: the default arm of the burst lifecycle's
next-state logic, because the state register resets to IDLE and no arm
yields code 7. CI runs coverage with the other function checks.

4. Four-state simulation
========================

``make xsim`` compiles the RTL of ``design.json`` with the models in
``sim/`` in Icarus Verilog 13 (``-g2012``) and runs ``tb/usfd_xsim_tb.sv``.
Both clocks run at their periods with unrelated phases, both resets are held
for their minimum lengths (``rst_n`` 60 ns, ``hresetn`` 32 ns) and released,
and every control output is then sampled in the middle of each of 1,600
``clk`` and 400 ``hclk`` cycles. The sampled outputs are listed in the
following table.

===============  ======  ================================================
Output           Clock   Note
===============  ======  ================================================
``hreadyout``    hclk
``hresp``        hclk
``irq``          hclk
``res_valid``    clk
``smp_out[35]``  clk     sample valid, three registers from ``smp_in``
``scan_out``     clk     tied low until scan insertion
===============  ======  ================================================

Every data input stays unknown for the whole run, ``res_ready`` included.
Only the inputs whose value a protocol defines while the design is in reset
are driven, as listed in the following table.

===============  =====  =================================================
Input            Value  Reason
===============  =====  =================================================
``hsel``         0      AHB-Lite masters are reset with the fabric and
                        start with no transfer
``htrans``       IDLE   as above
``hready``       1      the default slave owns the idle data phase
``smp_in[35]``   0      no sample is sent, and the sample registers have
                        no reset, so ``smp_out`` valid follows this bit
``scan_en``      0      functional mode
===============  =====  =================================================

An address phase taken while the slave's synchronized reset is active is
answered with ERROR, so an unknown ``hsel`` or ``htrans`` in reset would
reach ``hresp``. At commit e390f35 the design passed (``XSIM PASS``, 1,600 ``clk`` and 400
``hclk`` cycles). ``make test_xsim`` applies
``tests/cases/xsim_no_wait_reset.patch``, which removes the fabric reset of
the slave's wait flag, to a copy of the RTL, and requires the simulation to
fail. It failed with ``hreadyout`` unknown from the first sample on.

5. Open
=======

Gate-level simulation and the scan shift simulation are not yet run. A
directed case for the weight of an early USF bit (review item S1) is not yet
written.
