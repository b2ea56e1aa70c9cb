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
the abutment, because the abstract obstructs M1 to M7 over the whole
outline, so the sample pins lie inside the obstruction of their own copy
and touch that of the other copy at the common edge.

The same check fails on any obstruction or pin shape on a layer above M7
(V7, M8, V8, M9, V9 or Pad), since those layers belong to the chip grid. It
also requires ``VDD`` with ``USE POWER`` and ``VSS`` with ``USE GROUND``,
each with at least one shape on M7, and fails on any other supply pin. A
layer name outside the ASAP7 stack stops the check.

``make test_check_liberty`` and ``make test_check_pins`` run the cases of
``tests/cases`` on which each check must fail.
