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
buffers        interleaved stream, dropped bursts (S4), a partial burst
               dropped by a ``CFG`` write that clears ``ENABLE`` and by one
               that changes ``STREAM`` (F2), prefilter saturation in I and
               Q, result backpressure held for 65,600 cycles so that
               ``BUSY_CY`` saturates
ahb_errors     every refused access of the interface document, with the
               reads refused in TRACE over a radio block of four bursts
               (section 1.1)
rst_compute    ``rst_n`` in each cycle of a read and a write (R3)
rst_fabric     ``hresetn`` in each cycle of a write, the master driving
               random ``hwdata`` from the fall (R4, F1), access in the
               first cycle after the reset (S3)
rst_both       both resets at minimum length from random states (R5), two
               seeds
early_usf      32-QAM radio block, 48 span symbols, in which the rival of a
               USF bit at symbol 4 trails by 48 at stage 7 and leaves the
               list between stages 8 and 20 (S1)
=============  ==============================================================

Every run also checks the three-cycle sample pass-through, the AHB
response rules and the control outputs after each reset. The protocol
monitor fails any ERROR response that is not two cycles long. In run t01
the twelve runs took 4.7 s together.

1.1 Reads in TRACE
------------------

TRACE lasts 22 ``clk`` cycles, which is shorter than one AHB transfer
through the bridge, so a STATUS poll cannot place a further read inside it.
The ``ahb_errors`` run therefore times its reads from the ``CMD.START``
write. Both transfers cross the bridge by the same path, so the read
reaches the register bank a whole number of ``hclk`` periods after the
start, within one ``clk`` cycle. SEARCH lasts the model's ``SEARCH_CY``
cycles from the cycle after the start, and TRACE follows for 22 cycles. The
bench takes the read at the ``hclk`` edge nearest to the middle of TRACE,
2,907 ``hclk`` cycles after the start for a ``SEARCH_CY`` of 9,291. The bus
is idle for 16 ``hclk`` cycles before each of the two transfers, because a
request also waits for the previous acknowledge to fall.

In burst 0 of the ``workload`` case the timed read goes to ``STATUS``, which
must read TRACE. In bursts 1, 2 and 3 it goes to ``TBDATA[5]``, ``LIST[8]``
and ``SOFT[7]``, which must each end in ERROR. ``TB_ROW`` must then read
the value written before the read, and ``SOFT``, ``CORR``, ``LIST``, every
traceback row, ``SEARCH_CY``, the programmed registers and the result word
of burst 3 must match the model. A trial copy of the bench moved the
``STATUS`` read from 8 ``hclk`` cycles before to 8 after the planned edge,
one burst for each offset, with the ``hclk`` phases of seeds 1, 6, 13 and
28. It read TRACE from 3 cycles before to 3 after, SEARCH earlier and CORR
later, for every seed, so the planned edge has 3 ``hclk`` cycles (9.6
``clk`` cycles) of margin on each side. The trial copy was not kept.

In run t01 the ``ahb_errors`` run passed, so the RTL refuses the three
reads in TRACE as the interface document states. ``make test_trace_refusals``
applies ``tests/cases/trace_reads_granted.patch``, which grants the three
reads in TRACE, to a copy of the RTL and requires the following line. The
run failed on all three reads::

  BENCH FAIL ahb_errors: errors burst 1: read of 294 in TRACE answered OKAY, expected ERROR

2. Mutants
==========

``signoff run signoff/usfd.toml --only lock,design,bench,mutants -j 2`` at
commit 434c4c3 (run t01) caught 28 of 30 mutants of the general draw
(93.3%, bar 85%) and 19 of 20 of the control draw (95%, bar 70%). One
control mutant was proved without effect, and one was set aside by the
command's rule for a change seen only with a clock gate's test pin raised.
The same command at commit 0d75808, before the reads timed into TRACE, gave
the same counts with the same survivors, so the new reads catch no mutant of
this draw. The mutant run at commit b708c06 also gave these counts, and
with coverage it reached 100% of lines and branches (1,112 and 440).

The RTL of commit f49e7ec, with the port faults mended, draws other mutants. ``signoff run
signoff/usfd.toml --only mutants,coverage -j 4`` on it caught 27 of 30 of
the general draw and 18 of 20 of the control draw, with one control mutant
(106) set aside by the command's rule, and coverage passed. The survivors
are listed in the following table.

=========  =======================================  ==========================
Mutant     Change                                   Finding
=========  =======================================  ==========================
7          ``usfd_ctrl.sv``: traceback clock-gate   The gate activity check
           enable held open                         rejects the same change
                                                    (``gate_trace_open``). No
                                                    port changes.
13         ``usfd_ahb.sv``: D input of the held     Equivalent under the
           direction register inverted              slave's protocol (below).
26         ``usfd_list.sv``: ``cand_live[2]`` held  Open. No bench run
           at 1 in ``entry_first``                  catches it.
97         ``usfd_ctrl.sv``: MAC clock-gate enable  The gate activity check
           held open                                rejects the same change
                                                    (``gate_mac_open``). No
                                                    port changes.
103        ``usfd_ctrl.sv``: bit 0 of the next      Open. No bench run
           block count held at 1                    catches it.
=========  =======================================  ==========================

Mutants 7 and 97 only let a gated branch clock while its unit is idle. Every
register behind these gates loads under an enable that is low outside the
unit's states, or loads from registers that hold, so the extra edges change
no state. They break only the clock gating of section 4.1 (Clock gates) of
the datasheet, on which the idle power target rests. The sign-off bench
sees the ports alone, as the sign-off command requires, so no check of it
can observe either.

Mutant 13 makes the held direction register load the inverted ``hwrite`` at
the address phase and invert its value at every later edge of the held
gate. The gate opens for an accepted address phase, for the request, for
the answer and in reset. After an address phase the next edge is the
request's, which restores the direction before the ``clk`` side can see the
request, and the answer comes after the ``clk`` side has taken it. A new
address phase loads the register again. The bench runs confirm that no port
changes, including ``rst_fabric``, ``rst_compute`` and ``rst_both``.

Mutant 103 changes the block count of ``res_data`` first at the third
decision after a reset, and each vector file holds at most eight bursts
(two radio blocks). Mutants 26 and 103 have no better test yet.

2.1 Gate activity check
-----------------------

``make gate_activity`` builds the bench with ``tb/usfd_gate_monitor.sv``,
which is bound into ``usfd`` and reads the gated clocks, the detector state
and the unit start pulses, and runs every bench run of ``design.json``. The
monitor fails a run when one of the following holds.

* ``mac_clk`` pulses after a cycle outside ESTIMATE and SEARCH.
* ``search_clk`` pulses after a cycle outside SEARCH.
* ``trace_clk`` pulses after a cycle outside SEARCH, TRACE and CORR.
* A start pulse of a unit falls in a cycle at whose end the unit's gated
  clock does not pulse.

A pulse is charged to the cycle before its edge, in which the gate latched
its enable. Every gate may stay open for one cycle after its unit's states
and throughout a compute reset. A gate that never pulses also fails the
run. The register-bank gate is not checked, because it opens on register
accesses in every state. The monitor stays out of the sign-off bench,
because the mutant and netlist runs keep none of the internal names, so the
sign-off mutant count does not include what it catches. ``make signoff``
runs the check with the other own checks, and CI does not run it.

The check passed every run on the RTL. The pulse counts of the workload
run were 3,976 for ``mac_clk``, 37,144 for ``search_clk`` and 37,457 for
``trace_clk``. ``make test_gate_activity`` applies each of the following
cases to a copy of the RTL and requires the named failure. Each case
failed in every bench run.

==================================  ======  ==========================================
Case                                Mutant  Failure
==================================  ======  ==========================================
``gate_mac_open.patch``             96      ``mac_clk`` pulsed after a cycle in IDLE
``gate_trace_open.patch``           8       ``trace_clk`` pulsed after a cycle in IDLE
``trace_start_reset_high.patch``    104     start pulse in IDLE while ``trace_clk``
                                            was held
==================================  ======  ==========================================

3. Scan shift
=============

``make scan_shift`` writes the netlist of a database (``build/usfd/final.odb``
unless ``USFD_DB`` names another), traces each chain from ``scan_in[k]`` to
``scan_out[k]`` through the SI and QN pins of the scan flip-flops and any
buffers and inverters, and checks that every scan flip-flop lies on exactly
one chain and that each chain is clocked from its own port (``clk`` for
chains 0 to 6, ``hclk`` for chain 7). The ASAP7 scan flip-flop has only an
inverting output, so a chain of odd length inverts. The testbench
``tb/usfd_scan_tb.sv`` then shifts the netlist under Verilator with
``scan_en`` at 1, both resets released and both clocks at 10 ns. Each chain
gets a head of 0011 0101 followed by its own pseudo-random sequence, and the
256 bits after the chain has filled must leave ``scan_out[k]`` exactly the
traced length later, with the traced inversion. Cell functions are read
from the platform's Liberty views by Yosys, and the clock gate and SRAMs use
the models in ``sim/``.

The chains of the placed, clock-tree and globally routed databases of one
build are listed in the following table. Hold repair after the clock
tree adds buffers on the chains, and the lengths and inversions do not
change. The buffer counts include the two port buffers of each chain.

=====  =====  ======  =======  ===========================  ======
Chain  Clock  Length  Inverts  Buffers (place, cts, grt)    Result
=====  =====  ======  =======  ===========================  ======
0      clk    1,099   yes      2, 93, 131                   pass
1      clk    1,100   no       2, 75, 97                    pass
2      clk    1,101   yes      2, 158, 177                  pass
3      clk    1,100   no       2, 335, 382                  pass
4      clk    1,101   yes      2, 172, 243                  pass
5      clk    1,100   no       2, 234, 282                  pass
6      clk    1,100   no       2, 118, 151                  pass
7      hclk   87      yes      2, 3, 3                      pass
=====  =====  ======  =======  ===========================  ======

The 7,788 scan flip-flops are all on a chain. A run takes about 3 minutes
with three threads, nearly all of it in the Verilator build, and the shift
itself takes under a second.

The 60 spare flip-flops of the spare clusters (specification section 6.4)
have their clock pins on a tie cell, and the trace leaves out exactly those
``spare_*`` flip-flops and prints their count. A spare flip-flop that a
metal-only ECO clocks is counted again and must lie on a chain. The two
stages of the fabric reset synchronizer are DFFASRHQNx1 flip-flops, not
scan flip-flops, and lie on no chain, so the simulation does not reach
them and full scan is missed by these two (specification section 6.4).

``make test_scan_shift`` runs the three rejection cases in ``tests/cases``.
``scan_chain_broken.tcl`` opens the scan input of one flip-flop, and the
trace reports chain 2 as broken. ``scan_enable_tied.tcl`` ties the scan
enable of one flip-flop low, so the chain still traces, and the shift fails
on chain 2 alone (143 of 256 bits wrong). Both were seen to fail on the
placed database. ``spare_flop_clocked.tcl`` moves the clock pin of one spare
flip-flop from its tie to the clock net of the nearest functional
flip-flop, and the trace must then find a scan flip-flop on no chain.

4. Coverage
===========

``signoff run --only coverage`` over all bench runs reached 100% of lines
(1,102) and of branches (441) at commit e390f35. At commit f9a1f80, before
the ``BUSY_CY`` saturation case and the exclusion, it reached 99.9% of lines
(1,094 of 1,095) and 99.5% of branches (440 of 442). One point is
excluded in ``signoff/usfd.toml``: the default arm of the burst lifecycle's
next-state logic, because the state register resets to IDLE and no arm
yields code 7. CI runs coverage with the other function checks.

5. Four-state simulation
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

6. Target checks
================

The targets that the sign-off command does not measure are held by the
project's own checks, listed in the following table. Each prints its
figure, its limit and PASS or FAIL, and exits non-zero on a miss, a missing
input or a report that it cannot read. The database comes from
``CHECK_DB`` (default ``build/usfd/final.odb``) or from the check's own
variable, and ``CHECK_SPEF`` gives the extracted parasitics, by default
``build/usfd/final.spef`` with the final database.

=================  ======================================  ===================================================
Make target        Limit                                   Measurement
=================  ======================================  ===================================================
``check_slvt``     SLVT at most 28% of cells               Every standard cell counts, clock buffers, clock
                                                           gates, tie, hold and spare cells included. Taps,
                                                           fill, decap, end caps and the SRAMs are left out.
``check_util``     53% at the floorplan                    Standard cells, spare cells, taps and SRAMs over
                                                           the core area of ``floorplan.odb``, within 53 x
                                                           1.08 / width + 0.1 points (the rounding of the
                                                           core width, ties).
``check_clock``    ``clk`` insertion 350 ps, skew 80 ps    Latest ``clk`` arrival at a register or SRAM clock
                                                           pin and spread over the registers, at SS with the
                                                           5% derates, root clock gates included. Parasitics
                                                           from SPEF, else the global route, else placement.
                                                           ``hclk`` is reported without a limit.
``check_power``    idle at most 14% of full load           Standard-cell power (total less SRAMs and pads) at
                                                           TT over the workload's load and idle windows, from
                                                           the netlist's own activity in Verilator. The spare
                                                           cells count, with their leakage alone.
``check_row_drc``  every sample bit joined in drawn metal  Port shapes (x/251) on the east and west edges,
                   at each seam of four abutted copies,    paired across each seam as ``smp_out[i]`` and
                   and no deck marker added by abutment    ``smp_in[i]``, with the drawn metal (x/0) of the
                                                           two copies merged at each pair. Markers of the
                                                           ASAP7 KLayout deck in 5 um bands either side of
                                                           each seam, each matched by rule and place to a
                                                           marker of the same bands at the west and east
                                                           edges of one copy. From ``ROW_GDS`` (default
                                                           ``build/usfd/final.gds``). Hand-off views
                                                           document, section 7.6.
=================  ======================================  ===================================================

For the power check the netlist of the database is written without
physical cells and runs the workload bench in Verilator, once in full for
its ``FIGURE`` windows and once for each window with a VCD dump
(``sim/usfd_activity.sv``). The cell models are generated by Yosys from the
SS Liberty functions. The clock gate, whose Liberty view is a state table,
takes the model in ``sim/``. The run must end in ``BENCH PASS``, and each
window must annotate at least 95% of the netlist's pins.

Only the design under test is traced (``sim/usfd_activity.vlt``), because
Verilator dumps the whole model whatever scope ``$dumpvars`` names and the
VCD reader of OpenSTA misreads the value of a real variable. The check
rejects a dump that declares anything but wires, has another timescale
than 1 ps, or does not start at its window and end in the window's last
``clk`` cycle, so a truncated dump fails. It reads the power report with
five digits and rejects any group row that does not hold four finite
numbers.

``make check_floorplan`` holds the placed database (and
``check_floorplan_final`` the routed one) to the floorplan, outline, pin,
port-buffer, macro, keep-out, layer and scan targets, and to the spare grid
of specification section 6.4. Each square of the 4 x 8 grid whose centre
lies clear of the SRAMs, their halos and their pin channels must hold one
complete cluster of 16 cells within 11 um of its centre, fixed and outside
every keep-out, with every input on its own tie, no output loaded and no
spare clock pin on a clock net. ``make test_check_floorplan`` runs five bad
databases. Besides a flipped SRAM, an even die margin and a port buffer
moved off its pin, ``floorplan_missing_spare.tcl`` deletes the cluster of
square 3_1 (``FAIL spare_grid: ... square 3_1 has no cluster``) and
``spare_flop_clocked.tcl`` hangs ``spare_3_1_sdf0`` on the clock of its
nearest flip-flop (``FAIL spare_grid`` with the clock pin off its tie and
on the clock, and ``FAIL scan_cover`` with 8,325 of 8,326 scan flip-flops
on a chain). All five were seen rejected on the placed database of the
release 1.1 layout.

The sign-off command judges the spare cells with the rest of the final
netlist. Its size, structure and equivalence checks passed on the placed
database with the spares and needed no ``[[allow]]`` entry for them.

Each check has a case in ``tests/cases`` that its ``test_`` target must see
rejected, as listed in the following table.

======================  ==========================  =================================================
Test target             Case                        Change
======================  ==========================  =================================================
``test_check_slvt``     ``slvt_one_over.tcl``       LVT and RVT cells moved to SLVT until one cell
                                                    is past the share
``test_check_util``     ``util_wide_core.tcl``      Core widened by a tenth
``test_check_clock``    ``clock_weak_root.tcl``     Every clock tree buffer set to BUFx2
``test_check_power``    ``power_gates_open.tcl``    Every clock-gate enable tied high
``test_check_power``    ``power_dump_real.awk``     Real variable with identifier ``#(`` in the idle
                                                    window's dump
``test_check_power``    ``power_dump_cut.awk``      Idle window's dump cut after 100 times
``test_check_row_drc``  ``row_metal_bridge.py``     M4 bar of 16 nm across the second seam of the
                                                    row, 16 nm from the bit 17 wires
``test_check_row_drc``  ``row_overlap.py``          Second copy of the row 0.05 um too far west
``test_check_row_drc``  ``row_open_seam.py``        Drawn metal removed from every port shape, as in
                                                    the stream of run r16, so 36 bits open at each
                                                    seam
======================  ==========================  =================================================

A case only adds to what the database already misses, so a test on a
database that fails the check without the case shows nothing new.
On run r11 the earlier form of ``clock_weak_root.tcl``, which set only the
buffers on the ``clk`` port net to BUFx2, raised the insertion delay from
303.6 to 336.8 ps, under the limit, so ``test_check_clock`` failed. The case
now weakens every buffer of the tree (471.8 ps, rejected).

``check_row_drc`` found the sample bus of run r16's stream open in drawn
metal at every seam, in all 36 bits with a gap of 0.336 um, because each
port shape lay on the pin purpose alone. On r16's GDS with the port shapes
drawn on their metal after the stream (release 1.0) it joined 36 of 36 bits at each of the
three seams, and every one of the 21,012 markers of each seam band matched
a marker of the edge bands, with none gone and none across a seam (11.0
minutes at two threads). On the release layout of run r18, whose stream
draws the port shapes, it gave the same figures in 12.6 minutes, and on
that of run r19, built from a clean checkout, in 8.3 minutes. On r16's
GDS with the port shapes drawn ``test_check_row_drc`` saw all three cases
rejected in 30.6 minutes: the bar with three markers across seam 2, the
shifted copy on the die areas and with 36 open bits at seam 2, and
``row_open_seam.py`` with 36 open bits at each seam.

7. Metal-only ECO
=================

``make eco_metal`` (specification section 8) holds every change to the
release's cells: it writes the master, place and orientation of every
instance of the start database, compares them after the change is made and
again on the final database, and stops on any difference. Three bad inputs
must stop it, and each was run on the release 1.1 database of run r20, as
listed in the following table.

==========================  ==============================================  ======================================
Make target                 Bad input                                       Expected stop
==========================  ==============================================  ======================================
``test_eco_metal_far``      an XOR spare asked for within 1 um of           ``no free xor spare within 1 um``
                            ``u_tb1``
``test_eco_metal_moved``    a change that also moves one flip-flop by one   ``moved ...`` and ``the change adds,
                            site                                            removes, resizes or moves cells``
``test_eco_metal_compare``  the release's routed database before its        ``cells differ from the start``
                            timing ECO against the start cells
==========================  ==============================================  ======================================

All three stopped as expected. The far case stopped when the change was
read, the moved case after the spare choice and before any route, and the
comparison of the routed database found 116,257 cells removed (the filler
cells that the final stage adds) and 20 resized (the ECO's threshold
swaps).

The drill (``eco/drill``) adds one flag, ``STATUS.RES_TAKEN``, as a change
to the specification. Its bench patch, written from that description, adds
the run ``+test=drill`` and checks the flag in every read of ``STATUS`` of
the other runs. On the released RTL with the patched bench the drill run
failed (31 mismatches, the first ``RES_TAKEN expected 1``), as must be; on
the changed RTL it and every other run passed, with the sign-off bench
under Verilator. Two broken versions of the changed RTL, the flag set on
``res_valid`` alone and the flag without reset, were rejected by the drill
run and then deleted. The drill's design file replaces the second
``rst_both`` run (seed 10) with the drill run, because the sign-off command
accepts at most 12 runs.

For release 1.2 the drill adds ``STATUS.RES_PHASE`` in bit 29, on a spare
flip-flop behind the fine gate of the result word. ``make
test_eco_drill_bench`` builds the patched bench on the drill's RTL without
``RES_PHASE`` (``tests/cases/eco_drill_no_phase.patch``) and must see the
drill run fail on its first STATUS read after a result load; it did, in
the project's checkout on the day of run e04. On the release 1.2 database
the drill passed the stage's own timing step and scan shift through the
two chains that took its spares (run e04), and the legal test change
passed the stage to its views (``make test_eco_metal_case``, run e05). The
three bad changes of the table above were not run again on the release 1.2
database.

8. Open
=======

In run r11 the sign-off command's gate-level simulation passed every bench
run on the synthesized and the final netlist, and the scan shift simulation
passed all eight chains of the final database (lengths 1,176 to 1,178 on
``clk`` and 87 on ``hclk``). ``check_power`` gave an idle share of 10.84% on
the final netlist of r11 with its extracted parasitics. These runs
came before the reads timed into TRACE (section 1.1), which have run on
the RTL alone (run t01). Coverage was not run in t01. Run r19, from a
clean checkout of the release commit, whose bench times those reads in
``test=ahb_errors``, passed the sign-off command's gate-level simulation
on the synthesized and final netlists (24 of 24 items), its coverage
(4 of 4 items), ``scan_shift`` (8 chains) and ``check_power`` (10.97%).
Run r25, the release run of release 1.4, from a clean clone of commit 0c0edd7 with the
bench that carries the tests of F1 and F2 (``rst_fabric`` with random
``hwdata`` from the fall of ``hresetn``, ``buffers`` with the ``CFG``
writes against a partial burst), passed the sign-off command's bench,
its gate-level simulation on the synthesized and final netlists (24 of 24
items), coverage (4 of 4 items) and mutants (27 of 30 and 18 of 20
caught), and its ``scan_shift`` passed all 8 chains (8,325 scan
flip-flops). The two stages of the fabric reset synchronizer are on no
chain (specification section 6.4), so the scan shift simulation does not
reach them.

The RTL was rewritten so that Icarus elaborates it (packed-array selects).
Each rewritten module was proved equal to its earlier text with Yosys
(``equiv_simple`` and ``equiv_induct``), except ``usfd_bm``, whose proof was
stopped undecided after 34 minutes. Its rewrite rests on the bench and the
mutant runs alone.
