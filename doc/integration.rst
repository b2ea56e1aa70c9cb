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
otherwise be counted into every arc. ``write_timing_model`` runs with no
load on the outputs, as it adds the load from the tables of the output
drivers.

A model holds the arcs listed in the following table. It carries no
derate, so the chip applies its own on-chip variation to the macro's arcs.

=======================  ==============================  ==============================
Arc                      Table axes                      Range
=======================  ==============================  ==============================
Setup and hold           clock pin slew, input slew      5 to 90 ps, 5 to 320 ps
Clock to output          clock pin slew, output load     5 to 90 ps, 1.44 to 92.16 fF
Insertion delay          clock pin slew                  5 to 90 ps
=======================  ==============================  ==============================

Setup and hold are ``rise_constraint`` and ``fall_constraint`` tables over
``related_pin_transition`` (the ``clk`` or ``hclk`` pin) and
``constrained_pin_transition`` (the input). The clock-to-output delay and
slew tables run over ``input_net_transition`` at the clock pin and
``total_output_net_capacitance``, and the insertion delay
(``min_clock_tree_path``, ``max_clock_tree_path``) over
``input_net_transition``. The clock slew axis has points at 5, 10, 20, 40,
60 and 90 ps, and the input slew axis those of the cell libraries, 5, 10,
20, 40, 80, 160 and 320 ps.

``write_timing_model`` gives setup, hold and insertion delay as scalars at
the slews that are set. The session therefore runs it once at the nominal
slews of section 3, again at every point of the data slew axis with the
clock pins at the nominal slew, and at every point of the clock slew axis
with the data inputs at the nominal slew. Each table entry is the nominal
value plus the change along each axis. A data slew moves only the path
from its own input to the registers, and a clock slew only the clock
arrival at the registers, so the two changes add.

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
every load of the table axis with the clock pins at the nominal slew, with
the SPEF read again after each load. The change with clock slew is timed
at zero load and added to every load. The load axis counts the pin
capacitance of the model, since the chip adds it to the load on the pin.
The setup, hold and insertion delay tables are the same in both models.

3. Input and clock slews
========================

The models hold over the range of slew that the chip may present at the
data inputs and at the ``clk`` and ``hclk`` pins, as listed in the
following table. The nominal point of both ranges is the output slew of
``BUFx4_ASAP7_75t_R`` into 2.88 fF, the specification's driver.

======  ==============  ==================  ==============  ===============
Corner  Low, both (ps)  Nominal, both (ps)  Data high (ps)  Clock high (ps)
======  ==============  ==================  ==============  ===============
SS      5               21                  320             85
TT      5               14                  320             60
FF      5               10                  320             50
======  ==============  ==================  ==============  ===============

The data range ends at the signal slew limit of sign-off, 320 ps, which is
also the highest point of the cell libraries' tables. The clock range
covers a chip tree built like the macro's own from ``BUFx12_ASAP7_75t_SL``
and held to the clock-pin slew limit of sign-off, 60 ps at TT. Such a
buffer reaches 60 ps of output slew at TT into 83 fF, and 84.8 ps at SS
and 47.3 ps at FF into the same load, read from the cell libraries with
the input slew equal to the output slew, as in a chain of these buffers.
The high points are these figures rounded up to a multiple of 5 ps. The
same buffer into its lowest table load of 5.76 fF (the pin and a short
wire) gives 15.5, 10.9 and 9.3 ps. Both ranges start at 5 ps, the lowest
point of the cell libraries' tables, so that a stronger driver or a clock
mesh at the pin is covered as well.

4. Checks
=========

``make check_liberty`` compares every arc of each pair of models with the
same arc timed on the extracted macro at that corner, with 10 fF on every
output, at the nine pairs of the low, nominal and high clock pin slew and
data input slew of section 3. The late arcs (setup, late clock to output
and late insertion delay) are taken from the late model and the early arcs
(hold, early clock to output and early insertion delay) from the early
model, which the check reads with ``read_liberty -min``. Setup and hold are
compared as margins against the clock pin, and the insertion delay as the
latency report shows it. The clock-to-output tables come from the same
analysis as the macro's arcs, so for them the check confirms the load axis,
the pin capacitance, the added clock slew change and the interpolation at
10 fF. An arc that differs by more than 10 ps, an arc found on one side
only and a model arc that the check did not compare each fail it.
On the views of run r11 (run v04) it compared 7,650 arcs at each corner,
850 at each point, and none differed by more than 0.31 ps. The
scalar setup, hold and insertion delays written before missed by up to
74.1 ps at SS.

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
