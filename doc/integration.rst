.. ---------------------------------------------------------------
.. integration.rst : hand-off views of the usfd macro
.. ---------------------------------------------------------------

===========================
USFD hand-off views
===========================

1. Views
========

The usfd macro is handed to chip integration as the views in the following
table. ``make views`` writes them to ``build/usfd/views/`` from the
database named by ``USFD_DB`` (``build/usfd/final.odb`` by default).

====================  ==========================================================
File                  Content
====================  ==========================================================
``usfd.gds``          Layout, copied from ``USFD_GDS``
``usfd.lef``          Abstract from ``write_abstract_lef -bloat_occupied_layers``
``usfd.v``            Netlist without tap, filler and decap cells
``usfd.sdc``          Functional constraints with every query resolved
``usfd_ss.lib``       Late timing model at SS, 0.63 V, 100 C
``usfd_tt.lib``       Late timing model at TT, 0.70 V, 0 C
``usfd_ff.lib``       Late timing model at FF, 0.77 V, 25 C
``usfd_ss_min.lib``   Early timing model at SS
``usfd_tt_min.lib``   Early timing model at TT
``usfd_ff_min.lib``   Early timing model at FF
``usfd_*.spef``       Parasitics that each model was written from
====================  ==========================================================

The constraints are written in the slow corner session with the driving
cell of every input, as signed off. The port budgets reference the clock
pin of the register nearest the mean clock arrival, so ``usfd.sdc`` holds
for the macro's own netlist and not for the model.

2. Timing models
================

The models of each corner are written in an OpenROAD session of their
own, with that corner's cell libraries loaded. With several corners in one
session the fast model takes the slow corner's clock-to-output. The
SRAM Liberty views are typical only and serve all three corners, so every
figure through an SRAM is an estimate.

The session reads the parasitics of its corner. A SPEF given as
``USFD_SPEF_ss``, ``USFD_SPEF_tt`` or ``USFD_SPEF_ff`` is used as it is.
Otherwise the routed database is extracted once with the platform's
OpenRCX rules, which hold a single process corner, and that SPEF serves the
three models. ``USFD_PARASITICS`` set to ``placement`` or ``global_routing``
gives estimates for a database before detailed routing, for trials only.

The clocks are propagated and the inputs carry no driving cell
(``USFD_NO_DRIVING_CELL=1``), because the driver's delay at ``clk`` would
otherwise be counted into every arc. The inputs see instead the output
slew of ``BUFx4_ASAP7_75t_R`` into 2.88 fF, as listed in the following
table. ``write_timing_model`` runs with no load on the outputs, as it adds
the load from the tables of the output drivers.

======  ==============
Corner  Input slew (ps)
======  ==============
SS      21
TT      14
FF      10
======  ==============

A model holds the following arcs: setup and hold of each input against
``clk`` or ``hclk`` as scalars, clock to output as a table over the output
load, and the insertion delay of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``). It carries no derate, so the chip applies its
own on-chip variation to the macro's arcs. Note that the setup and hold
values do not follow the input slew.

``write_timing_model`` writes one clock-to-output table for each output and
edge. It holds the latest arrival over every register that reaches the
output at zero load, plus the change in the port buffer's own delay with
load. A hold check at the chip needs the earliest arrival, which is up to
29.5 ps lower at SS in run v03. The wire between the port buffer and the pin also adds
delay with load, which the buffer's table leaves out (24.5 ps for 10 fF on
the 91 um of ``scan_out[6]`` at FF, run v03). Each corner therefore has a late and an
early model, which the chip reads as a pair, for example::

  read_liberty -max usfd_ss.lib
  read_liberty -min usfd_ss_min.lib

Both are written in one session from the model of ``write_timing_model``
and differ only in the clock-to-output tables. These hold the late or the
early arrival and slew at the pin, timed on the macro without derates at
every load of the table axis, with the SPEF read again after each load.
Their axis counts the pin capacitance of the model, since the chip adds it
to the load on the pin. Setup, hold and the insertion delays are those of
``write_timing_model`` in both models.

3. Checks
=========

``make check_liberty`` compares every arc of each pair of models with the
same arc timed on the extracted macro at that corner, at the input slews
above and 10 fF on every output. The late arcs (setup, late clock to output
and late insertion delay) are taken from the late model and the early arcs
(hold, early clock to output and early insertion delay) from the early
model, which the check reads with ``read_liberty -min``. Setup and hold are
compared as margins against the clock pin, and the insertion delay as the
latency report shows it. The clock-to-output tables come from the same
analysis as the macro's arcs, so for them the check confirms the load axis,
the pin capacitance and the interpolation at 10 fF. An arc that differs
by more than 10 ps, an arc found on one side only and a model arc that the
check did not compare each fail it.
On the views of run r11 it compared 850 arcs at each corner, and none
differed by more than 0.22 ps.

``make check_pins`` reads the abstract and requires that bit k of
``smp_out`` leaves the east edge at exactly the offset and layer at which
bit k of ``smp_in`` enters the west edge. It then places a second copy at
x = the macro width and requires that every ``smp_out`` shape of the west
copy touches the ``smp_in`` shape of the same bit of the east copy, and that
no other pin shapes of the two copies touch. Obstructions are not part of
this check. The abstract obstructs every routing layer over the whole
outline, so the sample pins lie inside the obstruction of their own copy
and touch that of the other copy at the common edge.

``make test_check_liberty`` and ``make test_check_pins`` run the cases of
``tests/cases`` on which each check must fail.

4. Four abutted copies
======================

4.1 Array
---------

The modem places four copies of the macro abutted west to east, and
``smp_out`` of each copy drives ``smp_in`` of its east neighbour.
``make check_array`` times that row flat in OpenSTA, once from the final
netlists with their parasitics and once from the Liberty models, and
writes its reports to ``build/usfd/array/``.

The top (``usfd_array.v``, written by the check from ``final.v``) holds
the copies ``u_copy1`` to ``u_copy4``. ``clk`` and ``hclk`` are array
ports that reach every copy's clock pin with no delay between them, and
the first copy's ``smp_in`` and the last copy's ``smp_out`` are array
ports. ``rst_n``, ``hresetn``, ``hready`` and ``res_ready`` are tied high,
every other input is tied low (``scan_en`` among them, so the functional
mode is timed), and the other outputs are left open. The sample bus is
therefore the only connection between copies.

The array takes the clocks, the uncertainties and the derates of the
functional constraints, with the SRAM arcs derated by 10%. Every array
input sees the input slew of the corner's models (section 2) and every
output 10 fF. The array ports carry the sample budgets of the macro
(625 ps and 0 ps), counted from the clock pin of the reference register
named in ``usfd.sdc``, in the first copy for ``smp_in`` and in the last
for ``smp_out``. They are timed on the netlists only, because the models
hold no such register (section 1).

4.2 Netlist and model timing
----------------------------

Each copy reads ``final.v`` and the SPEF of the corner's models
(``usfd_ss.spef`` or ``usfd_ff.spef``) under its instance path, with the
platform's WC or BC cell libraries. A net that leaves one copy and enters
the next is annotated only on the driver's side by ``read_spef -path``,
and OpenSTA then counts neither copy's port wire. The check therefore
joins the two port nets of each sample bit into one net of the top at
their common port node, and does the same for the array ports, ``clk``
and ``hclk``. On ``smp_out[5]`` into ``smp_in[5]`` at SS this raised the
load of the port buffer from 0.51 to 0.92 fF (run a01). A session fails if
a net stays partially annotated or a driver on a sample path has no
parasitics.

The model sessions read the late model with ``read_liberty -max`` and the
early model with ``read_liberty -min`` at SS, TT and FF. Both kinds of
session time every path with the derates and again without them. In run
a01 a netlist session took about 3.7 minutes and 4.1 GB at two threads,
and the whole check 7.5 minutes.

The check traces the sample latency in the netlists. From every bit of
the array's ``smp_out`` it follows the fan-in back to one register and
then along that register's D pin, until it reaches the same bit of
``smp_in``. It requires 12 registers, three in each copy, which are the
three cycles of the pass-through (specification section 2.1).

4.3 Results
-----------

The check fails on a negative slack, a bit without a path, a model that
differs from the netlist by more than 10 ps without derates on any
copy-to-copy path, a latency other than three cycles a copy, a missing
file and any stop of a session. The copy-to-copy figures of run a01, on
the views of run r11, are listed in the following table. The three
neighbour pairs give equal figures, because the copies and their clocks
are equal. A difference is the largest over the 36 bits of model slack
less netlist slack.

======  =====  ==========  ==========  ==================  ===============
Corner  Check  Netlist     Model       Difference without  Difference with
               slack (ps)  slack (ps)  derates (ps)        derates (ps)
======  =====  ==========  ==========  ==================  ===============
SS      Setup  +769.07     +785.06     -3.85               +17.83
SS      Hold   +247.35     +270.45     +4.32               +24.79
TT      Setup  not run     +929.55
TT      Hold   not run     +180.77
FF      Setup  +993.67     +1004.00    -1.50               +11.14
FF      Hold   +109.95     +123.85     +1.82               +14.37
======  =====  ==========  ==========  ==================  ===============

The array ports, timed on the netlists with the macro's budgets, are
listed in the following table (run a01).

==========================  ========  =======  ========  =======
Path                        SS setup  SS hold  FF setup  FF hold
==========================  ========  =======  ========  =======
``smp_in`` to ``u_copy1``   +365.33   +81.57   +483.92   +22.09
``u_copy4`` to ``smp_out``  +323.35   +182.86  +455.07   +90.87
==========================  ========  =======  ========  =======

Every one of the 36 bits passes through 12 registers from ``smp_in`` to
``smp_out``, three in each copy, so the row adds 12 ``clk`` cycles of
latency.

The hold slack between neighbours, +109.95 ps at FF, is the clock skew
that the chip may spend between neighbouring copies with the east copy's
clock later, on top of the 8 ps uncertainty and the 5% derates. With the
east copy's clock earlier, the setup slack of +769.07 ps at SS bounds the
skew instead.

Without derates the models agree with the netlists within 4.32 ps. With
the sign-off derates they read up to 17.83 ps of setup and 24.79 ps of
hold optimistic. A setup or hold arc of a model holds the capture copy's
clock latency and input delay, and a cell-delay derate at the chip does
not reach a check arc. The chip should therefore take the skew it may
spend from the netlist figure above, or keep 25 ps of it in reserve when
it times the models with derates.

Only the functional mode was timed. The netlists were not timed at TT, the
tied ports carry no paths between copies, and the paths inside each copy
are timed but not reported, since the macro's own sign-off covers them.

``make test_check_array`` runs the check with
``tests/cases/array_slow_sample.tcl``, which adds 1,250 ps of wire delay
to bit 17 between ``u_copy2`` and ``u_copy3``. The check must fail on the
setup of that path. In run a01 it failed at every corner, on both the
netlists (-496.31 ps at SS) and the models (-480.61 ps at SS).
