==========================================
t15_clock_leaves : clock leaves in LVT
==========================================

Run t15 judges a lever for the IDLE power of release 1.3 on the final
database and parasitics of candidate c13, before it enters the flow.
``runs/t15/clock_vt.tcl`` swapped clock cells to LVT in a copy of
``final.odb``, and the project's ``check_clock``, ``slack_histogram``
(func at SS and FF) and ``power_breakdown`` (c13's power bench windows)
read the copy with c13's final extraction. ``runs/t15/clock_pin_slew.tcl``
read the worst slew at TT over every ``CLK`` pin. Footprints are equal
across Vt, so the parasitics stand; no cell was resized or moved and no
timing was repaired.

Cause
=====

``make power_breakdown`` on c13 gives 0.620 of the 1.209 mW of IDLE
standard-cell power to the clock network: 0.320 mW in the free trunk,
0.273 mW in the free ``clk`` leaves and 34 uW of leakage, 26 uW of it in
the leaves of all branches. The tree is built of BUFx12 and BUFx24 in
SLVT (``CTS_BUF_LIST``), and the threshold recovery leaves every
clock-tree cell as it is.

Results
=======

==================================  ============  ============  ============
Figure                              c13           leaves LVT    whole tree
                                                                LVT
==================================  ============  ============  ============
Clock cells swapped                 0             328           418
IDLE standard-cell power            1.209 mW      1.154 mW      1.078 mW
Full-load standard-cell power       11.446 mW     11.234 mW     11.122 mW
Clock tree in IDLE                  0.620 mW      0.578 mW      0.510 mW
``clk`` insertion, skew (SS, OCV)   302.7, 54.8   309.8, 57.5   343.3, 58.2
Setup at SS (func)                  +19.34 ps     +11.97 ps     -18.46 ps
Hold at FF (func)                   +9.70 ps      +8.87 ps      +6.05 ps
Clock-pin slew at TT                44.51 ps      46.11 ps      not read
==================================  ============  ============  ============

The whole tree in LVT leaves 6.7 ps under the 350 ps insertion limit and
fails setup. The leaves alone meet the IDLE band of 1.195 mW with 41 uW to
spare and keep every clock target. The recovery stage takes the leaves
first, as one group undone on a setup or hold failure, and then recovers
the logic against that timing (specification section 9.3, lever 5).

In the flow
===========

The recovery stage of commit d2fa3f8, run on c13's timing ECO database as in
run t14 (6 threads), took the leaves first and then the logic::

  usfd recover: 328 clock leaves to LVT, setup 13.33 ps, hold 5.56 ps
  usfd recover leaves: clk  registers  8238  insertion  310.2 ps  earliest  252.3 ps  skew  57.9 ps
  usfd recover: after  cells 83321  SLVT 2089 (2.51%)  LVT 8567  RVT 72665
  usfd recover: TT leakage of the standard cells 272.79 uW before, 63.49 uW after (-76.7%)
  usfd recover: after, setup 15.22 ps, hold 6.96 ps (SS setup 15.22 ps, FF hold 6.96 ps)
  usfd recover: 328 clock leaves from SLVT to LVT
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover: after, read path worst 40.06 ps at u_bridge/rsp_rdata[20]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 615.2 s in all

Against run t14 the TT leakage falls from 86.61 to 63.49 uW. The IDLE
power of this database was not read: check_power needs the final
stage and the power bench, which the release run gives.
make test_recover on run t14's database refused its three cases,
recover_read_path with the case's derate of 1.08 on
u_bridge/reg_addr[0] (40.93 to 39.00 ps).
