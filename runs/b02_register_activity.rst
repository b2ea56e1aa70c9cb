=============================================================
b02_register_activity : open and holding cycles of registers
=============================================================

Release 1.2 recovers power with clock gates finer than the four root
gates of specification section 4.1. This run measures, for every register
group of the release 1.1 netlist (run r20), the share of cycles in which
its root gate is open and the register keeps its value, in the two windows
of ``check_power``. These are the cycles in which a gate of the register
alone could stop its clock.

Method
======

``scripts/register_map.tcl`` reads the final database of r20 and lists
every flip-flop with its master, the net on its ``CLK`` pin, its output
net and its register group. The clock is followed from the pin through
buffers and inverters to the output of a ``u_gate_*`` clock gate or to a
clock port. Every flip-flop is an ``SDFHx1`` with its output on ``QN``.
The 60 spare flip-flops are marked in the table and not counted.
Synthesis names a flip-flop after its RTL register with one bit index and
appends the cell type, so the group is the name with both removed, as the
following lines of the script's log show::

  u_ahb/hrdata[0]$_DFFE_PP_                        u_ahb/hrdata
  u_bm/s3_metric[25]$_SDFFCE_PN0P_                 u_bm/s3_metric
  u_bridge/armed_q$_SDFFE_PP0N_                    u_bridge/armed_q
  u_traceback/g_lane[0].a_select[0]$_DFFE_PP_      u_traceback/g_lane[0].a_select

The table holds 8,325 flip-flops in 250 groups, and every group lies under
one root. The ``u_ahb`` slave and its reset synchronizer are clocked by
``hclk``, and their cycles are ``hclk`` cycles (4 ns).

``scripts/register_activity.py`` reads each window dump of the power check
as a stream. The dumps were written by the netlist bench of r20 in
``<r20 build>/power/design``. A cycle starts at a rising edge of the root
port (``clk`` or ``hclk``) inside the window. The first time step of a
dump only sets the initial values, and both windows start in the high
phase of ``clk``. A flip-flop's clock is open in every cycle in which its
pin rises, and it changes in every cycle in which its output net changes.
The simulation has no delays, so a pin edge and the output change it
causes fall in the same time step as the root edge, and the changes are
binned by that edge. A group is open in a cycle when the clock of any bit
rises, and it holds when no bit changes. The removable flop-cycles of a
group are its flip-flop count times its open-and-holding cycles, which is
what a gate of the whole group that knew every load in advance would
remove. Unit and root figures are weighted by flip-flops. Note that a
register reloaded with its own value counts as holding, so the
open-and-holding share is an upper bound of the cycles in which the
register is not loaded.

The two runs were made with the following commands (2 threads)::

  make register_activity NUM_CORES=2 REGISTER_DB=<r20 build>/final.odb \
    REGISTER_RUN=<r20 build>/power/design REGISTER_OUT=runs/b02 REGISTER_TAG=r20
  make test_register_activity NUM_CORES=2 REGISTER_DB=<r20 build>/final.odb \
    REGISTER_RUN=<r20 build>/power/design

The first took 1 min 21 s and read the full-load dump of 2.0 GB in one
pass. It wrote the six tables in ``runs/b02`` (groups, units and roots of
each window), each headed by a line that names the script, the run and
the window. The second read the IDLE dump as it is, and refused a
flip-flop table with one renamed output net and a dump cut after 100 time
steps::

  PASS test_register_activity: the design's IDLE window is read
  FAIL register_activity: 1 net of the table not in scope usfd_tb.dut of the VCD (u_ahb/_078__lost)
  PASS test_register_activity: register_activity rejects register_map_lost_net
  FAIL register_activity: VCD ends at #124732500 ps, before the window end #126686000 ps
  PASS test_register_activity: register_activity rejects power_dump_cut

Results
=======

The full-load window runs from 35,347 to 46,911 ns (9,251 ``clk`` and
2,891 ``hclk`` cycles) inside the search of burst 1, and the IDLE window
from 124,686 to 126,686 ns (1,600 and 500 cycles). In both windows no
output changed before the first root edge or away from a root edge, all
bits of each group saw the same open cycles, and no group changed in a
cycle without a clock edge.

The figures of each root are given in the following table. Open is the
share of window cycles with the clock open, Hold the share with the clock
open and the register holding, and Of open the same cycles as a share of
the open ones.

=================  =====  ======  ======  =========  ==========  ======  ======  =========
Window                    Full load                              IDLE
-----------------  -----  -------------------------------------  -------------------------
Root               Flops  Open %  Hold %  Of open %   Removable  Open %  Hold %  Removable
=================  =====  ======  ======  =========  ==========  ======  ======  =========
``clk``              475  100.00   70.50      70.50   3,097,749  100.00   77.26    587,200
``hclk``              87  100.00   99.97      99.97     251,433  100.00  100.00     43,500
``u_gate_mac``     1,176    7.64    6.05      79.14     658,014    0.00    0.00          0
``u_gate_regs``    1,711    0.01    0.01     100.00       1,711    0.00    0.00          0
``u_gate_search``  3,094   99.96   65.89      65.92  18,859,371    0.00    0.00          0
``u_gate_trace``   1,782  100.00   99.59      99.59  16,417,776    0.00    0.00          0
All                8,325   66.14   51.38      77.68  39,286,054    6.08    4.77    630,700
=================  =====  ======  ======  =========  ==========  ======  ======  =========

Both windows give 77.7% and 78.5% of the open flop-cycles as holding. At
full load, ``u_gate_trace`` is open in every cycle of the search while its
registers hold in 99.6% of them, and ``u_gate_search`` holds in 65.9%.
In IDLE the four root gates stay shut, and only the free branch is clocked.

The figures of each unit are given in the following table.

===============  =====  ======  ======  =========  ==========  ======  ======  =========
Window                  Full load                              IDLE
---------------  -----  -------------------------------------  -------------------------
Unit             Flops  Open %  Hold %  Of open %   Removable  Open %  Hold %  Removable
===============  =====  ======  ======  =========  ==========  ======  ======  =========
``u_ahb``           85  100.00   99.97      99.97     245,651  100.00  100.00     42,500
``u_bm``         2,038   99.96   60.91      60.94  11,484,267    0.00    0.00          0
``u_bridge``        83  100.00   99.99      99.99     767,746  100.00  100.00    132,800
``u_corr``         510  100.00  100.00     100.00   4,718,010    0.00    0.00          0
``u_ctrl``         118  100.00   72.77      72.77     794,337  100.00  100.00    188,800
``u_hrst_sync``      2  100.00  100.00     100.00       5,782  100.00  100.00      1,000
``u_list``       1,056   99.96   75.49      75.53   7,375,104    0.00    0.00          0
``u_mac``        1,176    7.64    6.05      79.14     658,014    0.00    0.00          0
``u_regs``       1,711    0.01    0.01     100.00       1,711    0.00    0.00          0
``u_rst_sync``       2  100.00  100.00     100.00      18,502  100.00  100.00      3,200
``u_sample_if``    272  100.00   60.29      60.29   1,517,164  100.00   60.29    262,400
``u_traceback``  1,272  100.00   99.43      99.43  11,699,766    0.00    0.00          0
All              8,325   66.14   51.38      77.68  39,286,054    6.08    4.77    630,700
===============  =====  ======  ======  =========  ==========  ======  ======  =========

The 30 groups with the most removable flop-cycles at full load are listed
in the following table. Changed is the number of cycles in which any bit
changed.

==================================  ===========  =============  =====  ======  ======  =========  =======  =========
Group                               Unit         Root           Flops  Open %  Hold %  Of open %  Changed  Removable
==================================  ===========  =============  =====  ======  ======  =========  =======  =========
``u_list/entries``                  u_list       u_gate_search  1,056   99.96   75.49      75.53    2,263  7,375,104
``u_traceback/soft_value``          u_traceback  u_gate_trace     512  100.00  100.00     100.00        0  4,736,512
``u_bm/parent_symbols``             u_bm         u_gate_search    480   99.96   99.44      99.48       48  4,415,520
``u_bm/parent_metric``              u_bm         u_gate_search    432   99.96   99.44      99.48       48  3,973,968
``u_traceback/work_odd``            u_traceback  u_gate_trace     256  100.00   99.95      99.95        5  2,366,976
``u_traceback/work_even``           u_traceback  u_gate_trace     256  100.00   99.94      99.94        6  2,366,720
``u_corr/sum``                      u_corr       u_gate_trace     200  100.00  100.00     100.00        0  1,850,200
``u_corr/corr``                     u_corr       u_gate_trace     192  100.00  100.00     100.00        0  1,776,192
``u_sample_if/wr_data``             u_sample_if  clk               64  100.00  100.00     100.00        0    592,064
``u_mac/est_taps``                  u_mac        u_gate_mac       512    7.64    7.64     100.00        0    361,984
``u_ctrl/res_data``                 u_ctrl       clk               32  100.00  100.00     100.00        0    296,032
``u_sample_if/even_sample``         u_sample_if  clk               32  100.00  100.00     100.00        0    296,032
``u_bridge/reg_wdata``              u_bridge     clk               32  100.00   99.99      99.99        1    296,000
``u_bridge/rsp_rdata``              u_bridge     clk               32  100.00   99.99      99.99        1    296,000
``u_bm/s3_metric``                  u_bm         u_gate_search     33   99.96   87.80      87.83    1,125    268,026
``u_corr/best``                     u_corr       u_gate_trace      24  100.00  100.00     100.00        0    222,024
``u_corr/dec_margin``               u_corr       u_gate_trace      24  100.00  100.00     100.00        0    222,024
``u_corr/second``                   u_corr       u_gate_trace      24  100.00  100.00     100.00        0    222,024
``u_bm/parent_valid``               u_bm         u_gate_search     24   99.96   99.96     100.00        0    221,928
``u_traceback/g_lane[0].c_choose``  u_traceback  u_gate_trace      24  100.00   97.54      97.54      228    216,552
``u_traceback/g_lane[1].c_choose``  u_traceback  u_gate_trace      24  100.00   97.28      97.28      252    215,976
``u_bm/fetch_parent_code``          u_bm         u_gate_search     24   99.96   93.43      93.47      604    207,432
``u_traceback/g_lane[0].b_differ``  u_traceback  u_gate_trace      23  100.00   97.45      97.45      236    207,345
``u_traceback/g_lane[1].b_differ``  u_traceback  u_gate_trace      23  100.00   97.19      97.19      260    206,793
``u_traceback/g_lane[0].a_select``  u_traceback  u_gate_trace      20  100.00   96.44      96.44      329    178,440
``u_traceback/g_lane[1].a_select``  u_traceback  u_gate_trace      20  100.00   96.44      96.44      329    178,440
``u_traceback/d_best``              u_traceback  u_gate_trace      18  100.00   99.49      99.49       47    165,672
``u_bm/offset``                     u_bm         u_gate_search     18   99.96   99.44      99.48       48    165,582
``u_traceback/g_lane[0].d_metric``  u_traceback  u_gate_trace      18  100.00   97.42      97.42      239    162,216
``u_traceback/g_lane[1].d_metric``  u_traceback  u_gate_trace      18  100.00   97.20      97.20      259    161,856
==================================  ===========  =============  =====  ======  ======  =========  =======  =========

``u_list/entries`` is one group of 1,056 flip-flops, because synthesis
flattens the list into one vector. A gate for each entry would hold at
least in the cycles in which the whole list holds, and this was not
measured.

In IDLE, 66 of the 69 free-branch groups (454 of 562 flip-flops) hold
through the whole window. They are listed in the following table. The other
three are the pass-through registers ``u_sample_if/west``,
``u_sample_if/middle`` and ``u_sample_if/smp_out`` (108 flip-flops,
specification section 2.1), which change in every IDLE cycle.

=================================  ====  =====
Group                              Root  Flops
=================================  ====  =====
``u_ahb/error_first_q``            hclk      1
``u_ahb/error_second_q``           hclk      1
``u_ahb/hrdata``                   hclk     32
``u_ahb/req``                      hclk      1
``u_ahb/req_addr``                 hclk     10
``u_ahb/req_wdata``                hclk     32
``u_ahb/req_write``                hclk      1
``u_ahb/u_ack_sync/meta``          hclk      1
``u_ahb/u_ack_sync/q``             hclk      1
``u_ahb/u_compute_rst_sync/meta``  hclk      1
``u_ahb/u_compute_rst_sync/q``     hclk      1
``u_ahb/u_irq_sync/meta``          hclk      1
``u_ahb/u_irq_sync/q``             hclk      1
``u_ahb/wait_q``                   hclk      1
``u_bridge/ack``                   clk       1
``u_bridge/active_q``              clk       1
``u_bridge/armed_q``               clk       1
``u_bridge/reg_addr``              clk      10
``u_bridge/reg_req``               clk       1
``u_bridge/reg_wdata``             clk      32
``u_bridge/reg_write``             clk       1
``u_bridge/response_q``            clk       1
``u_bridge/rsp_error``             clk       1
``u_bridge/rsp_rdata``             clk      32
``u_bridge/u_req_sync/meta``       clk       1
``u_bridge/u_req_sync/q``          clk       1
``u_ctrl/block_q``                 clk       5
``u_ctrl/busy_count_q``            clk      16
``u_ctrl/busy_cy``                 clk      16
``u_ctrl/corr_start``              clk       1
``u_ctrl/est_start``               clk       1
``u_ctrl/last_started_q``          clk       1
``u_ctrl/mac_run_q``               clk       1
``u_ctrl/next_stage_q``            clk       6
``u_ctrl/pf_ready_q``              clk       1
``u_ctrl/pf_start``                clk       1
``u_ctrl/pf_symbol``               clk       8
``u_ctrl/res_data``                clk      32
``u_ctrl/res_valid``               clk       1
``u_ctrl/search_cy``               clk      16
``u_ctrl/stage_run_q``             clk       1
``u_ctrl/state``                   clk       3
``u_ctrl/tb_wr_row``               clk       6
``u_ctrl/trace_start``             clk       1
``u_ctrl/trace_tail_q``            clk       1
``u_hrst_sync/meta``               hclk      1
``u_hrst_sync/rst``                hclk      1
``u_rst_sync/meta``                clk       1
``u_rst_sync/rst``                 clk       1
``u_sample_if/buf_seq``            clk      16
``u_sample_if/buf_state``          clk       4
``u_sample_if/burst_seq``          clk       8
``u_sample_if/busy_buf``           clk       1
``u_sample_if/drop_count``         clk       8
``u_sample_if/drop_event``         clk       1
``u_sample_if/even_sample``        clk      32
``u_sample_if/fill_buf``           clk       1
``u_sample_if/last_word``          clk       8
``u_sample_if/odd``                clk       1
``u_sample_if/oldest_full``        clk       1
``u_sample_if/open``               clk       1
``u_sample_if/word_addr``          clk       8
``u_sample_if/wr_addr``            clk       8
``u_sample_if/wr_buf``             clk       1
``u_sample_if/wr_data``            clk      64
``u_sample_if/wr_en``              clk       1
=================================  ====  =====

Checks
======

A separate awk count over the same dumps, not committed, counted the
rising edges of the four clock-gate outputs (``GCLK``) and of ``clk``. In
IDLE it found 1,600 ``clk`` edges and none at any gate output, which
matches the zero open cycles of the gated roots. At full load it found
707, 9,247, 9,251 and 1 edges at ``u_gate_mac``, ``u_gate_search``,
``u_gate_trace`` and ``u_gate_regs``, the open cycles of the table.

The same count listed the time steps in which any bit of
``u_bm/parent_metric`` changed. The parent store is loaded once a stage,
and a stage lasts M x P/4 + 5 = 197 cycles at M = 24 and 32-QAM
(specification section 5). The count found 48 loads, the figure of the
table. The first two are 13 cycles apart, the length of stage 0 (P/4 + 5),
the next gap is 200 cycles, and the other 45 gaps are 197 cycles.
``u_bm/stage_y_i`` changed 48 times, with one gap of 16 cycles and 46 of
197 cycles. ``u_traceback/soft_value`` changes only at the end of TRACE
(specification section 3.7) and ``u_mac/est_taps`` only in ESTIMATE
(section 3.2), and neither changed in the full-load window.

Not measured
============

The share counts a reload with the register's own value as holding, so it
is an upper bound. The removable flop-cycles are not power: the clock-pin
energy of each flip-flop, the gates' own power and their enable logic were
not estimated, and no gate was added to the netlist. Groups were taken
from the synthesized names only, so registers that share an enable in the
RTL were not merged.
