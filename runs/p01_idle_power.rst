=================================================
p01_idle_power : idle power on the routed netlist
=================================================

``check_power`` was run on the final database of run r09 with its
extracted parasitics, after the check had stopped on the same database
during r09. The commands were as follows (3 threads)::

  make check_power NUM_CORES=3 \
    POWER_DB=<r09 build>/final.odb POWER_SPEF=<r09 build>/final.spef
  make test_check_power NUM_CORES=3 \
    POWER_DB=<r09 build>/final.odb POWER_SPEF=<r09 build>/final.spef

Cause
=====

The r09 run ended with the following line::

  Error: check_power.tcl, 126 stoll

Line 126 calls the power of the load window, and the error came from
``read_vcd``, not from the power report. Verilator dumps the whole model
whatever scope ``$dumpvars`` names, so the load window's VCD (2.0 GB) also
held the bench and its 41 real variables. The VCD reader of OpenSTA skips
the value token of a real variable and takes the identifier that follows
for a new token. The identifier of ``job_cmd_ns[5]`` is ``#(``, which the
reader parsed as a time::

  $var real 64 #( job_cmd_ns[5] $end
  ...
  r0 #(

An identifier that starts with ``0``, ``1``, ``x``, ``z`` or ``b`` is
taken as a value instead, without any message, so earlier runs of the
check may have counted activity against the wrong signals.

Fix
===

The netlist bench is built with a trace scope of ``usfd_tb.dut``
(``sim/usfd_activity.vlt``), so the dump holds wires of the design only.
Before any library is read, the check rejects a dump that declares
anything but wires, has another timescale than 1 ps, or does not start at
its window and end within the last ``clk`` cycle of it, which catches a
truncated file. An error from ``read_vcd`` ends in a FAIL line, and every
group row of the power report must hold four finite numbers. The report
is read with five digits, because the idle figure is a small difference
of two totals and three digits moved the share by up to 0.35 points on
the same dumps (11.00% against 10.83%).

Results
=======

The netlist bench passed the workload (``BENCH PASS``), and each window
annotated 328,660 pins with 645 left unannotated. The figures are compared
with the last earlier figure in the following table.

========================  ========================  ========================
Figure                    Clock-tree database       Final database, r09
                          (placement parasitics)    (extracted SPEF)
========================  ========================  ========================
Full load, cells          12.980 mW                 16.164 mW
Idle, cells               1.780 mW                  1.750 mW
Idle share                13.71%                    10.83%
Limit                     14%                       14%
========================  ========================  ========================

The check ended with the following lines::

  standard-cell power: full load 16.164 mW, idle 1.750 mW
  PASS power: idle 10.83% of full load, limit 14.0%

The load window's sequential and clock groups rose most on the routed
netlist (6.02 mW and 3.07 mW against 4.19 mW and 2.15 mW), so the share
fell. The two SRAM pairs take 9.12 mW in both windows and are not counted.

The first ``power_sim``, which builds the netlist bench, took 16 min 51 s.
With the bench built, ``make check_power`` took 7 min 53 s, of which the
check itself took 4 min 41 s, the three bench runs 3 min 9 s and the
netlist write about one minute.

``test_check_power`` rejected all three cases, as the following table
shows. The case with the clock gates held open builds a bench of its own,
so the first ``make test_check_power`` took 24 min 50 s and a second one
with that bench built took 12 min 31 s. The dump cases fail within 2 s.

========================  ===================================================
Case                      FAIL line
========================  ===================================================
``power_gates_open.tcl``  ``idle 66.56% of full load, limit 14.0%``
``power_dump_real.awk``   ``.../dump_real/idle.vcd declares job_cmd_ns[5] as
                          real, which the VCD reader cannot parse``
``power_dump_cut.awk``    ``.../dump_cut/idle.vcd spans #124686000 to
                          #124732500 ps, not the idle window #124686000 to
                          #126686000``
========================  ===================================================

Not checked
===========

The figures are at TT with the typical SRAM views only. The load window's
dump is still 2.0 GB, since nearly all of it is the design's own
activity. The earlier clock-tree figure rests on a dump that held the
bench's real variables.
