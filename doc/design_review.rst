.. ---------------------------------------------------------------
.. design_review.rst : review findings of the plan and their cover
.. ---------------------------------------------------------------

=======================
USFD plan review record
=======================

1. Findings
===========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases was raised later
from the plan alone. Each finding is listed in the following table with the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - 32-QAM: parent 1 is read after parent 0's children have merged into
       the only list, so later parents are overwritten and the
       renormalization reference moves within a stage.
     - Serious
     - Parent store of M entries in ``usfd_bm``, loaded from the final list
       at the stage start, offset latched at the same time. Refill is five
       cycles a stage.
     - ``test=laterparent`` and ``test=workload``: final list, traceback rows
       and soft values compared with the model.
   * - R2
     - Soft values saturated at the 18-bit metric range overflow the 24-bit
       accumulators in the second burst.
     - Serious
     - Soft values saturate at 15 bits of magnitude; four bursts of 32
       positions fit in 24 bits, and the accumulators saturate as well.
     - ``test=saturate``: noiseless block with every soft value saturated,
       decision and margin against the model.
   * - R3
     - ``rst_n`` alone: a bridge request raised just before the fabric side
       knows stays open for the whole reset and lands in the freshly reset
       bank.
     - Serious
     - The fabric side synchronizes ``rst_n``, drops an open request and
       answers ERROR; the compute side leaves reset disarmed until it sees
       the request low; the response register has no reset.
     - ``test=rst_compute``: ``rst_n`` in each cycle of a read and of a write,
       ERROR expected and no register changed, then an access in the first
       cycle after the reset.
   * - R4
     - ``hresetn`` alone clears the held address and data under a live
       request, so zero is written to offset 0.
     - Serious
     - No reset on the held address, data and response. A transfer cut by
       ``hresetn`` may or may not take effect (interface document, section 3.1).
     - ``test=rst_fabric``: ``hresetn`` in each cycle of a write, with the
       master driving random ``hwdata`` from the fall, the target holds its
       old or new value and nothing else changes (see F1).
   * - R5
     - Root clock gates closed while the synchronous reset acts, so gated
       flip-flops see no edge during reset and ``irq`` is unknown.
     - Serious
     - Every root gate's enable includes the synchronized reset; the
       minimum reset length counts the gate.
     - Four-state Icarus simulation after reset, and ``test=rst_both`` at
       minimum length from a random start state.
   * - R6
     - M is narrowed to 24 to 32 against the requirements' 24 to 40.
     - Serious
     - M stays a parameter; the cycle budgets, stated at M = 32, cap the
       chosen value at 32 (specification section 5).
     - Trial synthesis counts and the bench's ``burst_cycles`` and
       ``block_cycles`` figures.
   * - R7
     - Without a valid bit an empty slot reads as an all-ones metric and
       beats a saturated candidate on a tie.
     - Minor
     - Valid bit in every entry; an empty slot loses to every valid
       candidate.
     - ``test=qpsk`` with saturating metrics, against the model.
   * - R8
     - Two abutted copies with port registers either side of the mean clock
       arrival can miss hold on the sample bus.
     - Minor
     - Minimum input and output delay of 0 ps on every port, so each copy
       carries its own hold margin.
     - Fast-corner hold in sign-off, and ``make check_array``, which times
       four abutted copies flat from the netlists and from the Liberty
       models. Run a01 on the r11 layout left +109.95 ps of hold between
       neighbouring copies at FF and +769.07 ps of setup at SS, with the
       models within 4.32 ps of the netlists. On the r13 layout it left
       +89.98 ps of hold at FF and +749.45 ps of setup at SS, with the
       models within 0.60 ps of the netlists with the sign-off derates at
       SS, TT and FF (run a02, hand-off views document, section 6.3).
       On the release layout of runs r18 and r19 it left +89.87 ps of hold
       at FF and +749.32 ps of setup at SS, and ``make check_row_drc`` found
       the 36 sample bits joined in drawn metal at each seam of four
       abutted GDS copies (section 7.6 of the same document).
   * - R9
     - Claim that the kit ships a model for ``fakeram7_64x256``.
     - Minor
     - Not taken: the kit's Verilog is an empty stub. The project's model
       stands in ``sim/fakeram7_64x256.sv``.
     - Sign-off ``macros`` check of LEF, Liberty and model pins.
   * - R10
     - Claim that the cell limit of 96,000 misstates the planned 48,000.
     - Minor
     - Not taken: the limit is twice the estimate because synthesis
       settings alone move the count by half.
     - First synthesis count, reported against the plan in ``runs/``.
   * - S1
     - A USF bit decided early in the span: every final survivor shares its
       symbol, no opponent is found and the soft value is full scale, so a
       doubtful bit outweighs a well-decided one.
     - Serious
     - Fixed. Each soft value comes from the final list of stage
       min(o + 3, N - 1), the last list whose entries still hold the symbol,
       read from the parent store while the next stage runs (specification
       section 3.7). A bit whose rival leaves the list later keeps the gap it
       had. Where no entry of that list disagrees, the worst valid entry's
       gap is used. ``SEARCH_CY`` is unchanged and TRACE is shorter.
     - ``test=early_usf``: four 32-QAM bursts of 48 span symbols in which the
       rival of the bit at symbol 4 trails by 48 at stage 7 and is gone from
       the list by stage 20. The soft value is 48 where the final list gives
       1,024, and every soft value, ``CORR`` and the result match the model.
       The model test checks the same case at M = 32.
   * - S2
     - QPSK or 16-QAM: the copy to the parent store loses the valid bit, so
       empty slots are extended as real parents.
     - Serious
     - The parent store keeps the valid bit; a candidate of an invalid
       parent is invalid and never enters the list.
     - ``test=qpsk`` (stages with 4 and 16 valid entries) against the model.
   * - S3
     - A transfer in the first cycles after ``hresetn`` rises is accepted
       while the slave's synchronized reset is still active, then lost and
       answered OKAY.
     - Serious
     - Such an address phase is recorded and answered with ERROR
       (interface document, section 3.1).
     - ``test=rst_fabric``: an access in the first cycle after the reset,
       with ``hready`` driven high by another slave.
   * - S4
     - A burst that finds no free buffer shifts the burst index of every
       later burst seen by the DSP.
     - Serious
     - The new burst is dropped whole, ``DROP_COUNT`` and ``IRQ.DROP`` show
       it, and each buffer keeps the burst's sequence number, read in
       ``STATUS.SEQ``.
     - ``test=buffers``: a third burst with both buffers taken.

2. Spare cells and metal-only ECOs
==================================

The plan of release 1.1 (spare cells in the base layers and a metal-only
ECO stage, specification sections 6.4 and 8) was reviewed in the same way
against the requirements, the whole plan and its budgets. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - E1
     - Forty clusters take about 80 um2, the floorplan total passes
       16,209 um2, the core width rounds up to 124.20 um and the die becomes
       126.36 x 252.72 um (31,933.7 um2, over the frozen 31,932 um2). The
       tie split of the clock-tree stage would also give each tied spare
       input its own tie cell, about 1,300 cells more.
     - Serious
     - The floorplan budgets at most one cluster of 1.983 um2 for each of
       the 32 grid squares (63.5 um2, total 16,205.4 um2), and 30 are
       placed (59.5 um2). The tie split leaves ``spare_*`` ties alone.
     - Run r20: the floorplan total was 16,205.4 um2 with the spare budget,
       the core stayed 123.12 x 246.24 um and the die 125.28 x 250.56 um
       (31,390.2 um2, aspect 2.000), and 30 clusters (480 cells, 59.5 um2)
       were placed. ``check_floorplan_final`` passed with the spare grid,
       and the sign-off goals ``die_area_um2`` and ``die_aspect`` passed.
       The tie split added 130 tie cells, as in run r19, none of them to a
       spare.
   * - E2
     - The chain stitching finds no clock on a spare flip-flop and stops
       placement. The scan cover of ``check_floorplan`` and the chain trace
       of the scan shift simulation count every scan flip-flop and fail.
     - Serious
     - All three leave out exactly the ``spare_*`` flip-flops whose clock
       pin is on a tie cell. A spare that an ECO clocks counts again and
       must be in a chain.
     - ``make place`` and CI pass with the spares (the stitching leaves out
       60 idle spare flip-flops). In run r20 ``check_floorplan_final`` and
       ``scan_shift`` passed (8,325 of 8,325 scan flip-flops on 8 chains),
       and ``test_check_floorplan`` and ``test_scan_shift`` rejected
       ``spare_flop_clocked.tcl``. Scan shift passed through the chain that
       holds the drill's spare flip-flop (run e01).
   * - E3
     - A drill flip-flop hung on the nearest leaf, under another root clock
       gate than its register, holds stale values while that gate is
       closed, and shift mode hides it because ``scan_en`` opens every gate.
     - Serious
     - The stage connects the clock pin to a leaf under the same root gate
       as the register named, found by tracing the tree.
     - Run e01: the drill's spare flip-flop took the leaf of
       ``u_ctrl/res_valid`` on the free branch, beside which the RTL puts
       the flag. The drill's sign-off passed ``equiv`` against the synthesis of
       the changed RTL, its gate-level simulation ran the patched bench on
       the drill's netlist, and ``check_clock`` passed on its build
       (292.0 ps, 55.0 ps).
   * - E4
     - The register read through the ``u_regs`` read multiplexer failed by
       15.9 ps before the timing ECO (run r09) and hold at FF has 7.83 ps. A
       spare picked by distance alone breaks setup, new scan links get no
       hold buffer, and a metal-only stage may not swap Vt, resize or add
       buffers.
     - Serious
     - The stage tries the nearest spares and keeps the one with the best
       slack, and times setup at SS and hold at FF with extraction and the
       sign-off derates before it writes. Clusters hold a BUFx2 pair for
       hold and take SLVT near ``u_regs`` and the bridge. The drill's read
       takes the reserved bit of ``STATUS`` with the most setup slack.
     - Run e01: the three nearest spares of each type were tried and the
       one with the best slack kept. Setup went from +12.63 to +2.90 ps
       at SS (the bit 30 read) and hold from +6.41 to +6.83 ps at FF, and
       the drill's sign-off passed its timing (+2.90 ps, +8.25 ps). An
       earlier drill run broke the slew limit on the flag's long net, so
       the stage now also stops on slew and capacitance, and the change
       repeats the flag with two spare BUFx4f. A first run showed the spare
       flip-flop's scan input 47.7 ps short of hold when stitched after a
       flip-flop of another root gate, so the stage now stitches before a
       flip-flop on the spare's own leaf.
   * - E5
     - The detailed route stopped on DRT-1231 at one scan-enable pin in
       every run from r14 to r19, and finished only through the timing
       ECO's retry. A stream written straight from the database lacks the
       drawn port shapes, so the 36 sample bits are open at every seam
       while frozen pins, DRC and LVS pass.
     - Serious
     - The cause of the stop (a wire end of the main route on a pin at a
       router worker edge) is removed before each ECO route (run d01), and
       the stage keeps the retry. The port wires now reach the die edge in
       the database itself (run p02), so every stream from it, the stage's
       included, holds them.
     - Run d01: on the data of run r19 the first timing-ECO route was clean.
       Run e01: two drill runs without the search stopped their first
       route on DRT-1231 at ``u_regs/usf_offset[77]`` SI and the retry
       routed clean. With the search, which found that net, the route
       finished in one attempt. ``check_pins`` (36 of 36) and
       ``check_row_drc`` (36 of 36 bits at every seam, no marker added)
       passed on the drill's build.


3. Power recovery
=================

The plan of release 1.2 (power recovery at the same targets, specification
section 9) was reviewed in the same way. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - P1
     - A fine gate enabled by its group's load condition alone gives no
       edge while the synchronous reset is asserted, so a register keeps
       its old value through a reset. The locked ``rst_compute`` run, which
       resets during the search and reads every register against its reset
       value, fails, as does gate-level simulation from all ones.
     - Serious
     - Every fine gate's enable is the group's load condition OR the
       synchronized reset of its domain (``rst`` or ``hrst``), and a gate
       behind a root gate also takes the root gate's enable, which holds
       during reset. Groups were chosen by their open-and-holding share
       (run b02), not by their size. The register bank, whose gate is open
       in 0.01% of the full-load cycles, got none.
     - The locked bench passes all 12 runs on the RTL with the fine gates,
       ``rst_compute`` and both ``rst_both`` runs included (``make
       gate_activity``, run r21), and sign-off's ``bench``, ``coverage`` and
       ``mutants`` pass on it (run r21). Run b02 lists each gated group with
       its open-and-holding share.
   * - P2
     - Detailed route costs 33 to 37 ps of setup against global route. A
       cell downsized at global route with 20 ps left lands near -15 ps,
       and the timing ECO then swaps the cells of the failing paths to
       SLVT.
     - Serious
     - Downsizing at global route was tried with the 60 ps margin and
       passes that route the changed nets again before reading the guard.
       It saved 0.4% of full-load power and took setup at global route
       from +15.30 to -1.92 ps, so it is not used. The threshold recovery
       runs on the extracted routed database after the timing ECO instead,
       and the timing ECO finds nothing to undo on its result.
     - Run d02 (downsizing trial, power and setup at global route), run
       l01 (recovery on the r20 database, ``test_recover_eco``), and run
       r21 (setup at global route, before and after the timing ECO, the
       ECO's swaps, and the recovery after it).
   * - P3
     - A second gate level below the root gates adds 40 to 60 ps and a slow
       edge, and the registers behind it reach 330 to 370 ps against the
       350 ps insertion limit, or the tree pads every other register to
       hold the 80 ps skew.
     - Serious
     - A fine gate behind a root gate takes the free clock and the AND of
       both enables, which passes the same edges and puts it at the level
       of the root gates. The cascaded form was built first and read
       488.3 ps of insertion at the tree before repair. The SRAM clocks and
       a far free leaf are tapped by arrival (``cts_post.tcl``).
     - Trial trees of run r21 before route (488.3 ps cascaded, 317.1 ps
       and 59.7 ps with the gates on the free clock). On run r21 sign-off's
       clock-pin slew at TT failed on 16 pins (116.26 ps on a free register
       hung on an upper net, 60.4 to 78.1 ps on gated leaves). The tree and
       global-route stages now move far registers, split slow nets at any
       level and split the leaves that global route reads slow
       (specification section 6.3). Run r22, from a clean clone: sign-off's
       ``clocks`` passes with 46.79 ps at TT, and ``check_clock`` passes
       with 301.3 ps and 56.6 ps.
   * - P4
     - The root gates are shut in IDLE, so gates below them save nothing
       there, and the IDLE power must fall by 0.27 mW.
     - Serious
     - Fine gates on the free-branch groups that hold through IDLE (sample
       packing, result word, bridge and AHB held registers), and the
       threshold recovery for the leakage, which is most of what remains.
     - Run b01 and b02 (IDLE breakdown), run l01 (recovery alone on r20:
       1.781 to 1.369 mW) and the power of runs r21 and r22 on their final
       databases (1.146 and 1.172 mW in IDLE, 10.12% and 10.06% of full
       load).
   * - P5
     - The metal-only stage found a spare flip-flop's clock from the four
       root gates by name and passed through any other gate, so a spare
       that stands for a fine-gated register lands on a leaf of another
       group and is clocked only when that group loads.
     - Serious
     - Every clock gate counts as a root of its own in the stage
       (``eco_clock_root`` stops at the first gate above a clock pin), and
       the clock domain of the chain link is found through all gates.
     - Run e02 prepared the drill with a second spare flip-flop behind
       ``u_ctrl/u_gate_result`` on r21 without a route (equiv, structure,
       gate-level simulation and scan shift passed on the unrouted change).
       Run e03 on the release 1.2 candidate r22 put that flip-flop on a
       leaf of the fine gate and the other on ``res_valid``'s own clock
       buffer, and routed clean, but the stage's timing step stopped it
       at -44.18 ps on a register read whose decode the change taps. Run
       e04 on the same database, the release's (run r23 built it again),
       with the choice counting the slack at each tapped net's driver and
       both decodes tapped behind their repair buffers, put the two spare
       flip-flops on the same clocks, met timing (+6.51 ps setup, +8.50 ps
       hold), passed scan shift through chains 1 and 2, which hold the used
       spares, and passed its sign-off
       (``signoff run signoff/usfd_eco_drill.toml``: SIGNOFF PASS, 29
       passed, ``frozen`` and ``equiv`` among them). ``make
       test_eco_metal_case`` passed on the same database (run e05).


4. Area recovery
================

The plan of release 1.3 (area recovery and a smaller outline at the same
targets, specification sections 6.1 and 7.2) was reviewed in the same way.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - A1
     - The drill's change tapped seven cells that synthesis named and two
       repair buffers that placement named, anchored on registers named
       after their mapped type, and the stage's cases named
       ``u_bm/s1_product_i[28]$_DFFE_PP_``. A new synthesis renames or
       removes all of them.
     - Serious
     - The change names RTL registers and ports only. Taps are found in a
       register's D cone or forward from the decoded registers, a decode
       behind its first repair-buffer level, and each is used only when its
       function, computed from the Liberty functions, equals the stated
       one. ``make eco_metal_check`` applies a change to any database
       without a route.
     - Run e06: on the release 1.2 final database the rewritten change
       chose the same 19 spares and made the same 61 connections as run
       e04, and passed on its placed database; ``test_eco_metal_check``
       rejects a select of the wrong word and an altered decode. Run e07:
       on the release 1.3 candidate's placed database no net carries the
       bridge's hold term, and the change ORs both flags into the
       read-data register's D, with the old D checked at fixed response
       and address and the new D after the change (18 function checks).
       ``make eco_metal_check`` passed with 42 touched nets, no cell
       changed and +64.67 ps of setup through the change on placement
       estimates, and ``test_eco_metal_check`` also rejects a read word
       expected at 0 in a used ``STATUS`` bit. On the placed database of
       the release run r24 the change took the same D form and passed
       ``make eco_metal_check`` with 18 function checks, 42 touched nets,
       no cell changed and +74.49 ps of setup through the change (170.96
       ps before) on placement estimates. The routed drill on the release
       1.3 database, with its sign-off and scan shift, is open: its D form
       costs 96 to 114 ps of the read path on placement estimates (runs
       r24 and e07), and bits 29 and 30 kept 93.91 and 109.62 ps on c13's
       routed database before the recovery.
   * - A2
     - Area mapping on the tight paths (the stage decode into the
       parent-store fetch, the register read path that the drill taps)
       comes back as SLVT and spends the power band and the drill's margin.
     - Serious
     - Mapping by path: the input cones of the registers below 120 ps at
       global route in r23, and the list merge, the stage decode and the
       register bank's read path whatever their slack, stay on the speed
       map (specification section 7.2). No RTL was restructured.
     - Run s01 gives the placed slack of every tight group for each trial
       against r23. Run c13: sign-off setup +19.34 ps at SS, 155 SLVT
       swaps in the timing ECO (49 in r23), 2,459 SLVT cells after the
       recovery (1,346), ``check_power`` 11.446 mW at full load and
       1.209 mW in IDLE, over the 1.195 mW band. The read path's bit 30
       keeps 22.01 ps at SS against 28 ps, since the recovery slows the
       read cone to its 20 ps guard. The recovery now keeps 40 ps on the
       read paths and swaps the clock leaves to LVT (runs t14 and t15).
       Release run r24: ``check_power`` 11.193 and 1.104 mW, 2,209 SLVT
       cells, setup +9.80 ps. Its read-data bit 11 left the detailed route
       at 10.98 ps, before any recovery, on a select that crosses half the
       die to the read-back multiplexer of ``u_list`` and back, and ends at
       13.56 ps against 28 ps; the other bits keep 33.17 ps or more. The
       read path target stays open after two attempts.
   * - A3
     - Flattening with the flow's ``.`` separator leaves names such as
       ``u_ahb.req_addr``, so the constraints' ``get_cells`` and every
       script that splits names on ``/`` find nothing.
     - Serious
     - Flat synthesis with ``/`` between levels, and the synthesis stage's
       hook gives every cell the name that a hierarchical netlist linked
       flat gives, mapped cells by the unit of their neighbours
       (``flow/usfd/synth_names.tcl``). ``check_names`` holds 66 name
       patterns of every user to the placed netlist in CI and among the
       own checks.
     - ``check_names`` passed on r23's placement and on the candidate's
       (run c13), and rejects ``tests/cases/names_escaped.tcl``. CI on the
       flat netlist at commit 2949efd passed 8 of 8 steps (place with no
       unmatched constraint, ``check_names`` and its case, ``early``).
       Sign-off's ``sdc``, ``constrained`` and ``crossings`` passed on the
       candidate. The flat netlist also lacked the module instances that
       the parasitics' reader needs, which run c13 found and
       ``flow/usfd/synth_hierarchy.tcl`` adds.
   * - A4
     - The plan called the 118.80 um core three width steps below
       123.12 um. It is four steps of 1.08 um.
     - Figure
     - Corrected to four steps.
     - Specification section 6.1 derives the core of 118.80 x 237.60 um
       and the die of 120.96 x 241.92 um (29,262.6 um2) from the recovered
       synthesis (10,172.5 um2 counted).

5. Faults at the bus and sample ports
=====================================

Two faults at the ports of release 1.3 gave wrong data with no error.
Both are mended in the RTL of release 1.4, whose release run r25 gave
SIGNOFF PASS with the release bars and passed every own check. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - F1
     - ``hresetn`` falls in the data phase of a write, and the master in
       reset drives other ``hwdata``. The slave's reset came two or three
       ``hclk`` edges after the pin, so it raised the request with the bus
       data of the reset and the register took that value.
     - Serious
     - ``hresetn`` sets both stages of ``u_hrst_sync`` at once and the
       release stays synchronized (interface document, section 3.1). The
       other synchronizer, of ``rst_n``, delays only a compute reset, which
       clears all that the compute domain takes in that window
       (integration document, section 7.2). The two stages are
       DFFASRHQNx1 flip-flops, for which the kit has no scan flip-flop,
       so they are not on a chain and full scan is missed by them
       (specification section 6.4).
     - ``test=rst_fabric`` passes on the RTL, and in run r25 on the
       synthesized and the final netlist (sign-off's ``gatesim``).
       ``crossings``, with the set pins of both stages listed, passed in
       r25. The fabric reset reaches the slave's flip-flops 576.75 ps
       after ``hresetn`` at SS on r25's final database
       (``runs/c14/reset_assert.tcl``).
   * - F2
     - A ``CFG`` write that clears ``ENABLE`` or changes ``STREAM`` while a
       buffer fills left the partial burst open, so later words of the new
       stream completed it.
     - Serious
     - ``usfd_sample_if`` keeps the open burst's stream and drops the burst
       when ``CFG`` no longer selects it (specification section 2.2). The
       reference model's ``write_config`` does the same.
     - ``test=buffers`` passes on the RTL, and in run r25 on the
       synthesized and the final netlist (sign-off's ``gatesim``). The
       model's ``test_capture_config_write_drops_partial_burst`` passes.
