=====================================================
r01_flowdev : floorplan scripts on a throwaway netlist
=====================================================

The floorplan, pin, macro, power-grid and scan scripts were first run on a
throwaway netlist that has the top's ports, the four SRAM wrappers, the
clock gates, the synchronizers and about 900 flip-flops. The outline was
forced to a core of 102.6 x 205.2 um (DIE_AREA and CORE_AREA on the command
line), since that netlist is far below the macro's size.

Results
=======

The table lists what was checked on the placed database.

=========================  ==============================================
Item                       Result
=========================  ==============================================
Sample pins                36 pairs on M4, west and east at equal offsets
Result, AHB, scan pins     north and south on M5, clear of the M5 straps
SRAMs                      burst buffers MY on the west edge, traceback
                           memories MY (north-west) and R0 (north-east)
rtl_macro_placer           skipped ("MPL-0017 No unfixed macros")
Power grid                 M1/M2 rails, M5, M6 and M7 straps, pins on M7
Scan                       923 flip-flops swapped, eight chains, chain 7
                           on hclk
check_floorplan            23 passed, 1 failed (utilization 26.9%, as
                           expected for the forced outline)
=========================  ==============================================

Problems found
==============

The first run lost every crossing bound: write_sdc after the scan swap
wrote ``set_max_delay -from [get_clocks clk] 1250`` with no ``-to``,
because the swap rebuilds the synchronizer flip-flops that the exception
lists named. From the swap on, the stage passes on the committed SDC
(``orfs_write_sdc`` replaced in ``flow/usfd/scan.tcl``) and every later
stage sources it afresh.

``MIN_BUF_CELL_AND_PORTS`` is not exported at placement, so the chain
script names its port buffer in ``USFD_SCAN_BUFFER``.

The case ``tests/cases/floorplan_flipped_sram.tcl`` mirrors the
north-east SRAM. ``make test_check_floorplan`` shows that the check
rejects it::

  FAIL macro_u_tb1: u_tb1/u_ram MY at 71.510,160.560, pins east pins face east, channel leaves the core
  22 passed, 2 failed

Not checked: routing, the picture of the placed cells only at low
resolution.
