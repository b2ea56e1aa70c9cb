======================================================
t14_recover_guard : read-path guard and retried swaps
======================================================

Run t14 ran the threshold recovery stage of commit b71db76
on the timing ECO database of candidate c13 (``make recover`` with the
ECO database held by ``-o``, 4 threads, in a build folder of its own). It
judges two changes of ``flow/usfd/vt_recover.tcl`` before the release run.

Causes read on c13
==================

* Read path. Before the recovery, the read-data bits of
  ``u_bridge/rsp_rdata`` kept 49.17 ps (bit 6) to 167.71 ps at SS on the
  final extraction, bit 29 93.91 ps and bit 30 109.62 ps. After it, bit 30
  kept 22.01 ps: the recovery slows any cell down to its 20 ps guard, and
  the register read path must keep 28 ps.
* IDLE power. ``make power_breakdown`` on c13 and on release 1.2's run r23
  gives 1.209 against 1.172 mW: TT leakage 88.0 against 68.5 uW (SLVT
  cells 63 against 47 uW, ``u_list`` 16.2 against 3.1 uW), and the free
  ``clk`` leaf buffers 0.273 against 0.232 mW (17 leaves with three
  BUFx24 against 15 with two). Of c13's SLVT cells outside the clock
  tree, 1,033 are in ``u_bm`` (832 at 20 to 30 ps of setup) and 748 in
  ``u_list`` (308 at 30 to 60 ps), against 621 and 0 in r23. The stage's
  rollback undid 9,511 swaps and never tried them again.

Changes
=======

* Paths to the 32 read-data registers keep a guard of 40 ps: the 28 ps
  target and 12 ps of reserve. The rollback reads them beside the paths
  under 20 ps, the guard rounds and the verification undo swapped cells
  on them, and the final check refuses a changed cell on any of up to 100
  paths to each bit under 40 ps (``tests/cases/recover_read_path.tcl``
  in ``make test_recover``).
* A swap that the rollback undid is queued once more in the next round.

Result
======

::

  usfd recover: before, read path worst 49.17 ps at u_bridge/rsp_rdata[6]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: round 1, 4746 undone swaps queued again
  usfd recover: round 2, 5288 undone swaps queued again
  usfd recover: verification 3, 46744 cells swapped, 0 under the guard, 29.1 s
  usfd recover: after  cells 83321  SLVT 2339 (2.81%)  LVT 8223  RVT 72759
  usfd recover: TT leakage of the standard cells 272.79 uW before, 86.61 uW after (-68.2%)
  usfd recover: after, setup 19.35 ps, hold 7.67 ps (SS setup 19.35 ps, FF hold 7.67 ps)
  usfd recover: 0 swapped cells below the 20.0 ps guard
  usfd recover: after, read path worst 40.93 ps at u_bridge/rsp_rdata[7]$_DFFE_PP_/D (guard 40 ps)
  usfd recover: 664.8 s in all

Against c13's stage (46,554 swaps, 2,459 SLVT cells, 88.24 uW, 372 s),
the read path keeps its guard and the retried swaps take 120 SLVT cells
and 1.63 uW of TT leakage more, for 293 s more. The leakage gain is about
a tenth of the 14 uW by which c13 missed the IDLE band, so the retry alone
does not close it; the clock leaves and the SLVT cells on the 20 to 30 ps
paths of ``u_bm`` are the larger causes, and neither was changed here.
Both changes are kept for the release run.
