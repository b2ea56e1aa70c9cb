======================================================
a01_array : four abutted copies timed flat on r11
======================================================

This run times the row of four abutted copies with ``make check_array``
(commit 4fbb73b) on the signed-off layout of run r11. The final netlist,
SPEF and SDC of r11 and its ``views/`` folder were copied into a build
folder of their own, and the check and its bad-input test were run there::

  make check_array BUILD=build/usfd NUM_CORES=2
  make test_check_array BUILD=build/usfd NUM_CORES=2

The check took 7 min 29 s and peaked at 4.06 GB, in one netlist session
at a time. The test took 7 min 34 s. Both ended with exit status 0.

Port wires between copies
=========================

The first netlist sessions read each copy's SPEF with ``read_spef -path``.
OpenSTA then reported the sample nets between copies, the array ports and
both clocks as partially annotated::

  parasitics: build/usfd/views/usfd_ss.spef on each copy, 912 drivers unannotated, 182 partially

On such a net the port buffer drove the load pin of the next copy alone,
and the port wires of both copies were lost (0.25 fF on ``smp_out[5]`` of
the driving copy, 0.16 fF on ``smp_in[5]`` of the next). The check now
joins the two port nets of each bit into one net of the top at their
common port node, and stops if any net stays partially annotated::

  parasitics: build/usfd/views/usfd_ss.spef on each copy and 182 joined nets, 912 drivers unannotated, 0 partially

The 912 unannotated drivers are open outputs of the dummy clock loads and
the SRAMs and the tied ports, and none lies on a sample path. The effect
on bit 5, in a trial session of two copies at SS without derates, is
listed in the following table.

=============================  ===========  ===========
Figure                         Driver side  Joined
=============================  ===========  ===========
Load of ``output576`` (fF)     0.51         0.92
Setup slack (ps)               +844.35      +842.67
Hold slack (ps)                +343.41      +345.44
=============================  ===========  ===========

Results
=======

Every path was found, and the check passed::

  PASS netlist ff hold  u_copy1 -> u_copy2: 36 paths, worst +109.95 ps (bit 32)
  PASS model-netlist ss hold  u_copy1 -> u_copy2: 36 paths, worst +4.32 ps (bit 18), +24.79 ps with derates (bit 34)
  PASS latency ff: 36 of 36 bits traced from smp_in to smp_out through 12 registers, 3 in each copy
  check_array: setup +769.07 ps (ss, u_copy1 -> u_copy2 bit 5), hold +109.95 ps (ff, u_copy1 -> u_copy2 bit 32), models within 4.32 ps (+17.83 setup, +24.79 hold with derates), latency 12 cycles: PASS

The worst slack of each group and the differences between models and
netlists are listed in the following table. The three neighbour pairs
read equal figures.

======  =====  ==========  ==========  ================  =============
Corner  Check  Netlist     Model       Model less        Model less
               (ps)        (ps)        netlist (ps)      netlist with
                                                         derates (ps)
======  =====  ==========  ==========  ================  =============
SS      Setup  +769.07     +785.06     -3.85             +17.83
SS      Hold   +247.35     +270.45     +4.32             +24.79
TT      Setup  not run     +929.55
TT      Hold   not run     +180.77
FF      Setup  +993.67     +1004.00    -1.50             +11.14
FF      Hold   +109.95     +123.85     +1.82             +14.37
======  =====  ==========  ==========  ================  =============

The array ports kept the macro's own figures, with hold +22.09 ps from
``smp_in`` into ``u_copy1`` and +90.87 ps from ``u_copy4`` to ``smp_out``
at FF.

Models with derates
===================

With the derates the models read optimistic by up to 24.79 ps. The launch
side agrees, because the model's clock-to-output arc is a cell delay and
takes the derate as the netlist's cells do. The capture side does not, as
the worst setup path of bit 5 at SS shows. The netlist derates the capture
copy's clock tree to 227.58 ps and its input path to 162.48 ps::

                 227.58 1477.58   clock network delay (propagated)
                 -16.22 1431.36   library setup time

The model holds the same latency and input path in one check arc, which a
cell-delay derate does not reach::

   0.92   10.98  499.98  499.98 v u_copy1/smp_out[5] (usfd)
                  65.04 1285.04   library setup time

The difference is about 5% of the capture copy's clock latency plus its
input path. It stays in the models, and the hand-off views document
(section 4.3) tells the chip to take the skew it may spend from the
netlist figure.

Bad input
=========

``tests/cases/array_slow_sample.tcl`` put 1,250 ps on the wire of bit 17
from ``u_copy2/output553/Y`` to ``u_copy3/hold16073/A`` (from
``u_copy2/smp_out[17]`` to ``u_copy3/smp_in[17]`` in the models), and the
check failed on that path alone::

  FAIL netlist ss setup u_copy2 -> u_copy3: 36 paths, worst -496.31 ps (bit 17)
  FAIL netlist ff setup u_copy2 -> u_copy3: 36 paths, worst -293.37 ps (bit 17)
  FAIL model   ss setup u_copy2 -> u_copy3: 36 paths, worst -480.61 ps (bit 17)
  FAIL model   tt setup u_copy2 -> u_copy3: 36 paths, worst -352.96 ps (bit 17)
  FAIL model   ff setup u_copy2 -> u_copy3: 36 paths, worst -283.35 ps (bit 17)
  PASS test_check_array: check_array rejects tests/cases/array_slow_sample.tcl

Not checked
===========

The netlists were not timed at TT, and the scan shift mode was not timed.
The result port, AHB-Lite, resets and scan were tied or left open, and the
paths inside each copy were timed but not reported. The clocks are ideal
at the array, so the chip's own skew between copies is not part of the
figures.
