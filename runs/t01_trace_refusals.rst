=================================================
t01_trace_refusals : reads refused in TRACE
=================================================

The interface document refuses reads of ``TBDATA`` and ``LIST`` during
SEARCH and TRACE and of ``SOFT`` during TRACE. Before this run no bench run
reached TRACE with such a read. The ``ahb_errors`` run polled ``STATUS``
after SEARCH, and at commit 0d75808 it printed the following line and
passed::

  note: TRACE ended before the refused reads were checked

Cause
=====

TRACE lasts 22 ``clk`` cycles (27.5 ns). One transfer through the bridge
takes about six ``hclk`` cycles, because the request and the acknowledge
each pass a two-flop synchronizer, so a poll that reads TRACE returns after
most of TRACE is over.

Fix
===

Commit 990ca6c times the reads from the ``CMD.START`` write instead, as
section 1.1 (Reads in TRACE) of the verification document describes. The
read is taken 2,907 ``hclk`` cycles after the start, the edge nearest to
the middle of TRACE for a ``SEARCH_CY`` of 9,291. A trial copy of the bench
moved a ``STATUS`` read over 17 offsets around that edge, one burst each,
with the ``hclk`` phases of seeds 1, 6, 13 and 28. The states read were the
same for every seed, as the following table shows.

=================  =========
Offset (hclk)      State
=================  =========
-8 to -4           SEARCH
-3 to +3           TRACE
+4 to +8           CORR
=================  =========

The three reads are placed in bursts 1 to 3 of the ``workload`` case, after
a ``STATUS`` read at the same offset in burst 0. Commit 434c4c3 adds
``make test_trace_refusals``, which runs ``ahb_errors`` on a copy of the
RTL that grants the three reads in TRACE.

Results
=======

``signoff run signoff/usfd.toml --only lock,design,bench,mutants -j 2`` at
commit 434c4c3 took 7 min 34 s and gave the following lines::

  FAIL  lock         1 of 2 items passed, 0 s
          fail files: 1 of 1 locked files are missing or changed: signoff/usfd.limits.toml
  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 132 s
  PASS  mutants      2 of 2 items passed, 452 s
  SIGNOFF FAIL usfd (not signed off): 3 passed; failed: lock; not run: ...

The lock check failed because the locked limits file holds the die area
and aspect goals of the outline at RTL freeze, which the committed
``signoff/usfd.limits.toml`` does not hold yet. No other line of the file
differs, and the bench and mutant checks do not read these goals.

The ``ahb_errors`` run passed, with the ``STATUS`` read in TRACE and the
three reads answered with ERROR. The twelve runs took 4.7 s together. The
mutant counts are compared with the run at commit 0d75808 in the following
table.

==========================  ====================  ====================
Figure                      0d75808               434c4c3 (t01)
==========================  ====================  ====================
General draw caught         28 of 30 (93.3%)      28 of 30 (93.3%)
Control draw caught         19 of 20 (95%)        19 of 20 (95%)
Survivors                   8, 13, 96             8, 13, 96
Set aside                   103                   104
Proved without effect       106                   107
==========================  ====================  ====================

Both runs drew the same mutants, and the control numbers from 102 on moved
by one place. ``make test_trace_refusals`` passed, with the ``ahb_errors``
run failing on all three reads::

  BENCH FAIL ahb_errors: errors burst 1: read of 294 in TRACE answered OKAY, expected ERROR
  BENCH FAIL ahb_errors: errors burst 2: read of 220 in TRACE answered OKAY, expected ERROR
  BENCH FAIL ahb_errors: errors burst 3: read of 19c in TRACE answered OKAY, expected ERROR

``make gate_activity`` passed every bench run at the same commit
(``GATES PASS``). The new ``ahb_errors`` run gave 3,976 ``mac_clk``, 37,144
``search_clk`` and 37,457 ``trace_clk`` pulses, none while idle.

Not checked
===========

Coverage and the gate-level runs were not part of t01, so the new reads
have run on the RTL alone.
