======================================================
c14_candidate : layout of the mended port faults
======================================================

Candidate c14 lays out the RTL of commit f49e7ec, which mends two faults
at the ports of release 1.3 (design review items F1 and F2), from
synthesis. It ran in a clone of the checkout beside it, with ``build/`` a
link to an empty folder, as ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` from 10:44 UTC, and after the clock tree fix
below as ``make final NUM_CORES=14`` from the placed database from 12:34 UTC.
It is a candidate, not a release run. The stages after the timing ECO's
route ran in the next session with ``NUM_CORES=6``, beside the release
run r25.

Faults and mends
================

``rst_fabric`` (seed 8) of the locked bench lets the master drive random
``hwdata`` from the fall of ``hresetn``. On release 1.3's RTL it failed
with a register that held neither the old nor the new value, because the
slave's reset came two or three ``hclk`` edges after the pin and the slave
raised the request with the bus data of the reset in the meantime.
``u_hrst_sync`` now sets both stages from ``hresetn`` (``usfd_reset_sync``
with ``ASYNC_ASSERT``), which synthesis maps to two DFFASRHQNx1
flip-flops, and the release stays synchronized.

``buffers`` (seed 5) clears ``CFG.ENABLE`` and then changes
``CFG.STREAM`` against a partial burst. On release 1.3's RTL it failed
with the buffer still in FILL and ``DROP_COUNT`` unchanged.
``usfd_sample_if`` now keeps the open burst's stream and drops the burst
when ``CFG`` no longer selects it.

``signoff run signoff/usfd.toml --only bench,design`` on the mended RTL::

  PASS  design       14 of 14 items passed, 12 s
        fail pending/run/test=rst_fabric,seed=8: nothing fails under the pending row ...: remove the row
        fail pending/run/test=buffers,seed=5: nothing fails under the pending row ...: remove the row

The pending rows were then dropped. The model's tests passed 19 of 19,
with ``test_capture_config_write_drops_partial_burst`` new, and the vector
files that ``model/gen_cases.py`` writes are unchanged.
``--only mutants,coverage -j 4`` passed (27 of 30 and 18 of 20 caught,
survivors 7, 13, 26, 97 and 103, coverage 4 of 4).

Flow changes
============

The scan stage stopped on the two plain flip-flops (FLW 923) until it
took the stages of ``u_hrst_sync`` apart, and so does ``check_floorplan``'s
full-scan item. The constraints' query of synchronizer first stages
(``*/meta$*``) also matched a tie cell that synthesis named after the
first stage, whose pins have no clock, and the floorplan stage stopped
there (STA-2200) until the query skipped cells without a clock pin.

The first attempt then stopped in the clock tree stage::

  usfd cts: root buffer clkbuf_0_clk at the clk pin, 4 pins on its net
  [ERROR STA-2204] get_property  is not an object.

The tree builder's clock net repair had put ``wire12435`` between the
``clk`` pin and ``clkbuf_0_clk``. The stage moves the root buffer to the
pin and hands the port's other loads to its output, which put the input
of ``wire12435`` on the output of ``clkbuf_0_clk`` and closed a loop, so
no register of ``clk`` saw a clock when the constraints were read again.
The stage now takes such buffers out first (commit 9869b82)::

  usfd cts: 1 buffers between the clk pin and clkbuf_0_clk removed
  usfd cts: root buffer clkbuf_0_clk at the clk pin, 4 pins on its net

Checks on the placed database
=============================

On the placement of f49e7ec (the project's build, ``NUM_CORES=6``):
``check_floorplan`` 29 of 29, ``test_check_floorplan``, ``check_names``
(67 name patterns), ``test_check_names``, ``make early`` (lock, placement,
constrained, exceptions, sdc) and ``signoff run --only
crossings,structure`` on a copy of the configuration that reads the
placed database all passed. ``runs/c14/reset_assert.tcl`` read the fabric
reset's assertion on that placement at SS with placement estimates::

  corner SS: set pin u_hrst_sync/meta$_DFF_PN1_/SETN 25.70 ps
  corner SS: set pin u_hrst_sync/rst$_DFF_PN1_/SETN 25.70 ps
  corner SS: 85 endpoints reached from hresetn through u_hrst_sync, latest arrival 396.83 ps at u_ahb/hrdata[11]$_DFFE_PP_/D

Stages
======

Global route (``NUM_CORES=14``) gave +15.09 ps of setup (r24 +15.07 ps),
``clk`` insertion 342.5 ps and skew 66.8 ps (r24 334.8 and 60.0 ps), 32
clock leaves split, and 83,559 cells with 12.19% SLVT. The SRAM clock of
``u_bb0`` stood at 341.7 ps against the registers' 275.7 to 342.5 ps,
since no free clock net within 60 um came nearer its target.

The detailed route took 66 min 27 s (14 threads) with a peak of 30.0 GB
and ended with 0 violations and 531,350 um of wire (r24 532,242 um). On
its extraction the timing ECO read::

  usfd eco: before repair, setup 2.55 ps, hold 6.88 ps
  usfd eco: round 1, 2 cells to SLVT, setup 2.55 ps, hold 6.88 ps, 56 pins over the slew limit
  usfd eco: round 2, 0 cells to SLVT, setup 2.55 ps, hold 6.88 ps, 56 pins over the slew limit
  usfd eco: not met by the threshold swap
  usfd eco: split the loads of u_mac/net9582
  usfd eco: split the loads of u_regs/net8897
  usfd eco: 0 cells to resize, 2 nets to split

r24's route left +10.98 ps and no pin over a slew limit, so its ECO did
nothing. Here the ECO splits two nets and routes again. On the routed
database before the ECO, with the ECO's extraction,
``runs/c14/reset_assert.tcl`` read the fabric reset's assertion at SS::

  corner SS: 85 endpoints reached from hresetn through u_hrst_sync, latest arrival 479.70 ps at u_ahb/req_wdata[4]$_DFFE_PP_/D

The path runs from ``hresetn`` through the set arc of
``u_hrst_sync/rst`` (87.77 ps) and the slave's reset decode, a buffered
net of 46 loads, to the held write data.

ECO route and recovery
======================

The ECO's first route stopped ten minutes in on DRT-1231 (the scan
enable of ``u_ahb/req_wdata[6]`` without an access point), and the stage
listed the pin for its next attempt, as designed::

  eco_route: 1 pins without access point, listed for the next attempt

The second attempt was running at the end of the session that started
c14 and was stopped with it. The stage writes ``build/usfd/eco.odb``
before its route, so that file was left without the route, and make took
it as done: a ``make signoff NUM_CORES=6`` in the next session started
the threshold recovery on it and was stopped at once. The file was
removed, attempts 2 to 5 of the stage's loop were run by hand in the same
form (``NUM_CORES=6``, the listed pin kept), and ``make signoff
NUM_CORES=6`` went on from the routed result. The second attempt routed
7 nets in 48 min 7 s (peak 27.6 GB)::

  eco_route: wires of net12173 destroyed for u_ahb/req_wdata\[6\]$_DFFE_PP_/SE
  eco_route: 7 nets rerouted
  eco_route: after routing, setup 2.04 ps, hold 6.88 ps, 0 slew and 0 capacitance violations

The threshold recovery then read::

  usfd recover: before, read path worst 107.07 ps at u_bridge/rsp_rdata[23]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 315 clock leaves to LVT, setup 0.46 ps, hold 6.90 ps
  usfd recover: after  cells 83561  SLVT 1780 (2.13%)  LVT 8133  RVT 73648
  usfd recover: TT leakage of the standard cells 256.08 uW before, 59.30 uW after (-76.8%)
  usfd recover: after, setup 0.62 ps, hold 10.29 ps (SS setup 0.62 ps, FF hold 10.29 ps)
  usfd recover: 46131 cells swapped (L to R 37719, SL to R 3681, SL to L 4731)
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover after: clk  registers  8240  insertion  324.5 ps  earliest  256.2 ps  skew  68.2 ps
  usfd recover: after, read path worst 40.61 ps at u_bridge/rsp_rdata[9]$_DFFE_PP_/D (guard 40 ps)

The clock leaves in LVT took 1.58 ps of the 2.04 ps that the ECO route
left, and the stage keeps them while setup stays met.

Sign-off, in parts
==================

The whole sign-off run of c14 inside ``make signoff`` had passed lock,
placement, size, design, structure, grid, lvs, equiv and crossings when
its memory was needed by the release run's detailed route beside it, and
it was stopped. Two runs with ``--only`` then read the final database::

  signoff run signoff/usfd.toml -j 3 --only slack,corners,electrical
  PASS  electrical   13 of 13 items passed, 580 s
  PASS  slack        42 of 42 items passed, 588 s
  PASS  corners      11 of 11 items passed, 588 s
  figures: period_ns=1.25 setup_slack_ns=0.000622 hold_slack_ns=0.008325

  signoff run signoff/usfd.toml -j 4 --only size,constrained,exceptions,power,clocks,sdc
  PASS  size, power, constrained, exceptions, clocks, sdc (2, 4, 19, 3, 16 and 21 items)
  figures: synth_cells=76982 power_mw=24.152 timed_endpoints=42708 exceptions=13 excepted_endpoints=504 max_delays_ns=1.25

``make swap_guard BUILD=<c14 build>`` from the project's checkout read
the recovery's swaps on the final extraction at SS::

  swap_guard: 46131 swapped cells, 315 of them clock leaves, 0 without a data path, worst setup 20.01 ps at u_bm/_107759_
  PASS swap_guard: every swapped cell keeps 20.0 ps of setup at SS (func) on .../final.spef

Setup at SS is +0.62 ps and hold at FF +8.33 ps. Each figure lies within
2% of the record of ``runs/signoff.csv`` (a slack within 2% of the period,
25 ps). These partial runs are no sign-off; the release run r25 of the
same sources is.

Not run
=======

The rest of c14's sign-off (routing, drc, bench, gatesim, coverage,
mutants, macros, parasitics, ir, rtl, goals, record) was not run on
c14's build; the release run r25, whose final netlist and extraction are
the same files, passed all of it (``runs/r25_release.rst``). Eleven of
the 13 own checks passed on c14's build (listed in r25's record);
``check_row_drc`` and ``check_names`` had not finished when this record
was written.
