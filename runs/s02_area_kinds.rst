=============================================================
s02_area_kinds : synthesized area of each unit by kind
=============================================================

Release 1.3 recovers standard-cell area. This run splits the synthesized
standard-cell area of each unit of release 1.2 into read and select
multiplexers, arithmetic, other logic, the gates around the flip-flops and
the flip-flops themselves, so that the recovery can start where the area
is.

Method
======

``scripts/synth_kinds.tcl`` runs as the synthesis script of the flow's own
Yosys step (``do-yosys`` with ``SYNTH_SCRIPT``), in a work folder of its
own, so it sees the release's settings: kept hierarchy with a minimum
keep size of 0, ``-noabc``, the Kogge-Stone ``$lcu`` map, no adder map,
the ABC speed script at ``-D 1250`` and the same ``dont_use`` list. It
reads release 1.2's canonicalized checkpoint and repeats the flow's coarse
synthesis and the start of its fine step (``opt -fast -full``,
``memory_map``, ``opt -full``). Every coarse cell is then tagged with a
kind by its type, as the following table shows.

============  ==============================================================
Kind          Cells
============  ==============================================================
mux           ``$mux $pmux $bmux $bwmux $shiftx $demux``
arith         ``$alu $macc $mul $div $mod $lcu $fa`` and the magnitude
              comparators, which ``alumacc`` has already turned into ``$alu``
other         every other coarse cell (``$and $or $xor $not $reduce_*
              $logic_* $eq $ne $shl $shr``), the 407 gates that ``opt``
              adds without a tag, ties and pass-through buffers
ff_gates      gates that flip-flop legalization adds: load enables,
              synchronous resets and the inverter on the ``QN`` output
ff            flip-flops (``DFFHQNx1``)
cell          cells instantiated in the RTL, here the clock gates
============  ==============================================================

Each kind is techmapped alone and its fine gates keep the tag. The rest of
the flow's fine step and its flip-flop mapping (``opt -fast``,
``opt -purge``, ``dfflibmap``, ``opt``, ``setundef -zero``) then run on the
whole design, so that the same flip-flops survive as in the flow. ABC maps
the gates of one kind at a time, module by module, with the flow's
arguments, and the new library cells take the kind's tag. The ties and
pass-through buffers are added as in the flow. The area of each kind comes
from ``stat -liberty`` on its tag, and modules are summed by unit through
the instance path in their names (``usfd_bm_lane$usfd.u_bm.g_lane[0].u_lane``
belongs to ``u_bm``). The joint area of each unit is read the same way
from release 1.2's synthesized netlist. The SRAM macros are left out of
both.

The script fails on a missing checkpoint or netlist, on a unit of the top
level with no cells after coarse synthesis, on any cell left unmapped after
its kind, on a unit whose isolated sum is more than 25% from its joint
area, on a unit whose flip-flop area differs from the joint one by more
than 1%, on flip-flop area tagged with another kind and on a module area
of ``stat`` that it cannot parse. Instances inside generate blocks
(``u_m_limit``, which exists only for M > 32) are not units.

The two targets were run with the following commands (2 threads)::

  make synth_kinds NUM_CORES=2 KINDS_FROM=<release 1.2 build>
  make test_synth_kinds NUM_CORES=2 KINDS_FROM=<release 1.2 build>

The first took 3 min 44 s, of which ABC took 142 s. It ended with::

  synth_kinds: PASS, 20 units within 25 % of the joint area, table in .../area/kinds.csv

Results
=======

The joint total of 10,926.46 um2 equals the flow's synthesis report of
release 1.2 (15,337.22 um2) less its four SRAMs (4,410.76 um2). Both
mappings hold 8,325 flip-flops, and their area (2,427.57 um2 in all) is
equal in every unit.

The area of each unit by kind is given in the following table, in um2,
largest joint area first. Isolated is the sum of the kinds, each mapped
alone, and Diff is the isolated sum against the joint area. The reset
synchronizers are ``u_rst_sync`` and ``u_hrst_sync``, the root clock gates
the four ``u_gate_*`` and the SRAM wrappers ``u_bb0``, ``u_bb1``, ``u_tb0``
and ``u_tb1``.

=======================  =======  =======  =======  ========  =======  ======  =========  =========  ======
Unit                     Mux      Arith    Other    FF gates  FF       Clock   Isolated   Joint      Diff %
                                                                       gates
=======================  =======  =======  =======  ========  =======  ======  =========  =========  ======
``u_bm``                   263.6  1,436.6    483.6     482.3    594.3     0.3    3,260.6    3,088.6    +5.6
``u_list``                   0.0    621.9    919.5     169.5    307.9     0.3    2,019.1    2,209.1    -8.6
``u_regs``                 653.8      0.3     43.1     701.6    498.9     0.0    1,897.8    1,732.7    +9.5
``u_mac``                  167.0    152.6    804.3     304.5    342.9     0.0    1,771.3    1,705.7    +3.8
``u_traceback``             74.8     51.7    196.3     376.6    370.9     0.5    1,070.8    1,014.8    +5.5
``u_corr``                 224.4    193.8     75.4     158.8    148.7     0.8      801.9      828.1    -3.2
``u_sample_if``              3.1      5.2      7.1      52.5     79.3     0.3      147.4      137.1    +7.6
``u_ctrl``                   5.0     15.3      8.0      41.2     34.4     0.3      104.2       91.5   +13.9
``u_ahb``                    0.2      0.0      2.1      21.5     24.8     0.3       48.8       49.6    -1.6
``u_bridge``                 0.0      0.0      0.5      21.1     24.2     0.3       46.1       47.0    -1.9
top level                   17.6      0.0      1.3       0.0      0.0     0.0       18.9       19.6    -3.4
reset synchronizers (2)      0.0      0.0      0.1       0.3      1.2     0.0        1.6        1.6     0.0
root clock gates (4)         0.0      0.0      0.0       0.0      0.0     1.0        1.0        1.0     0.0
SRAM wrappers (4)            0.0      0.0      0.0       0.0      0.0     0.0        0.0        0.0     0.0
Total                    1,409.5  2,477.5  2,541.4   2,329.9  2,427.6     3.9   11,189.6   10,926.5    +2.4
=======================  =======  =======  =======  ========  =======  ======  =========  =========  ======

The share of each kind in the isolated sum of a unit is given in the
following table, in percent. Each share applied to the unit's joint area
gives an estimate of that kind's area in the release.

===============  =====  =====  =====  ========  =====
Unit             Mux    Arith  Other  FF gates  FF
===============  =====  =====  =====  ========  =====
``u_bm``           8.1   44.1   14.8      14.8   18.2
``u_list``         0.0   30.8   45.5       8.4   15.3
``u_regs``        34.5    0.0    2.3      37.0   26.3
``u_mac``          9.4    8.6   45.4      17.2   19.4
``u_traceback``    7.0    4.8   18.3      35.2   34.6
``u_corr``        28.0   24.2    9.4      19.8   18.5
``u_sample_if``    2.1    3.5    4.8      35.6   53.8
``u_ctrl``         4.8   14.7    7.7      39.6   33.0
``u_ahb``          0.5    0.0    4.2      44.0   50.8
``u_bridge``       0.0    0.0    1.1      45.8   52.5
Total             12.6   22.1   22.7      20.8   21.7
===============  =====  =====  =====  ========  =====

Arithmetic is the largest kind of ``u_bm`` (1,437 um2) and, with the
metric comparators of ``u_list`` (622 um2), makes up 83% of the
design's arithmetic. ``u_list`` has no multiplexer cells, because its slot
selects are written as AND-OR terms, so they fall into its other logic
(920 um2 in all). In ``u_regs``, the multiplexers (654 um2) and the gates of
its 1,711 flip-flops (702 um2) together take 71% of the unit. Over the
design, the flip-flop gates take nearly as much area as the flip-flops.

Isolated mapping adds 263 um2 (2.4%) to the joint total. Units range from
-8.6% (``u_list``) to +13.9% (``u_ctrl``). Because each kind is mapped
alone, ABC cannot share logic between kinds or fold the ``QN`` inverter of
a flip-flop into the next gate, so the kinds are estimates whose sum only
approaches the release's area.

Failing inputs
==============

``make test_synth_kinds`` ran five bad inputs, and each made the script
fail with its line, as the following table shows. The target took
8 min 56 s.

==================================  ===============================================================
Input                               First FAIL line
==================================  ===============================================================
checkpoint path with no file        ``missing .../area/no_checkpoint/none.rtlil``
``kinds_empty_unit.tcl``            ``unit u_corr has no cells after coarse synthesis``
``kinds_arith_unmapped.tcl``        ``arith: 30777 cells left unmapped, for example
                                    usfd_bm_lane$usfd.u_bm.g_lane[3].u_lane/...simplemap_bitop$149162``
``kinds_flop_as_other.tcl``         ``u_rst_sync has 0.583 um2 of flip-flops outside the ff kind``
``KINDS_TOLERANCE=1``               ``u_sample_if isolated 147.42 um2 against joint 137.07 um2,
                                    beyond 1 %``
==================================  ===============================================================

With ``KINDS_TOLERANCE=1``, every unit with logic and the total failed, from
``u_ahb`` (-1.6%) to ``u_ctrl`` (+13.9%).

Files
=====

``runs/s02/kinds.csv`` was written by ``scripts/synth_kinds.tcl`` through
``make synth_kinds`` and holds the table above with three decimals, the
flip-flop areas of both mappings and the shares. Its header lines state
how it was computed.

Not checked
===========

The kinds follow the coarse cell types, not the intent of the RTL. AND-OR
multiplexers, equality decoders and shifters count as other logic, and
hold multiplexers that coarse synthesis folds into flip-flop enables count
as flip-flop gates. The gates of the flip-flops were not split into
enables, resets and output inverters. Only synthesis was measured, so the
scan flip-flops, repair buffers, sizing, threshold voltages and clock tree
of the final database are not in these figures. The isolated mappings were
not timed.
