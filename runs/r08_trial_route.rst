===========================================
r08_trial_route : first detailed route
===========================================

The r07 global route (RTL of commit 2c1aca0, before the soft-value change)
was taken through detailed routing, fill, extraction and the GDS with
``make final`` (8 threads). The router converged in 6 iterations, from
31,549 violations after the first to none, in 59 min 22 s with a peak of
28.5 GB. Routing used M2 to M7, 524,931 um of wire and 986,204 vias.

Sign-off
========

``signoff run`` was run on this layout with the layout, timing and logic
groups (``--out build/sig_p1``, 6 jobs). The RTL had moved on to the soft
values of each stage list by then, so ``power`` and ``ir``, which run the
workload on the final netlist, stopped at the first soft value that the
older netlist computes by the earlier rule::

  ERROR power  the workload test=workload fails on the final netlist:
               BENCH FAIL workload: ... SOFT[0]: read 11aeee52, expected 2694e394

The results are given in the following table.

==================================  =========================================
Check                               Result
==================================  =========================================
placement, macros, grid, routing    pass
drc, lvs                            pass (28,697 markers in 16 rules that
                                    stock blocks break too are not judged)
structure, crossings, equiv         pass
parasitics, corners, electrical     pass
constrained, exceptions, sdc        pass
slack                               fail: setup -8.6 ps at SS, 12 endpoints
                                    (``u_regs/pf_*`` from the bridge)
clocks                              fail: 16 register clock pins over 60 ps
                                    at TT (80.9 ps at ``u_corr/sum[41]``)
power, ir                           not measured (older netlist)
antenna                             not applicable (no rules in the kit)
==================================  =========================================

The flow's own extracted report agreed with sign-off on setup (-8.62 ps).
Hold was +2.9 ps at FF. The ``clk`` insertion delay after extraction was
304.4 ps with 55.3 ps of skew, against 347.1 ps at global route, so the
global-route estimate of the clock is pessimistic by about 40 ps.

Fixes that followed
===================

- Setup lost about 9 ps and hold about 7 ps from global route to the
  extracted layout. Setup and hold are now repaired with 15 ps margins
  (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``).
- The slow clock pins sit on leaves of the trace branch that drive long
  nets. After global route each BUFx12 clock buffer whose sinks see more
  than 55 ps becomes a BUFx24, and timing is repaired again.
- An ECO stage (``flow/usfd/eco.tcl``) repairs timing on the routed
  database. Tried on this layout, its repair touched 57 nets, but the
  detailed router then worked through the whole block and had reached
  29 GB after 4 minutes, which the machine could not hold beside the next
  build; the trial was stopped and its result is unknown.
