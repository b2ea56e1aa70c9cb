.. ---------------------------------------------------------------
.. specification.rst : usfd functional and implementation specification
.. ---------------------------------------------------------------

=====================================
USFD EGPRS2-B USF detector, datasheet
=====================================

1. Design
=========

The usfd macro detects the uplink state flag (USF) of EGPRS2-B downlink
bursts for one receive path of the handset modem. Four copies are placed in a
row, abutted west to east, on one shared sample bus. Each copy captures the
bursts of its own stream into one of two burst buffers, estimates the channel,
hands the estimate to the modem DSP over AHB-Lite, prefilters the burst with the
taps that the DSP writes back, runs an M-algorithm tree search over the symbols
that carry the USF, and correlates the soft values at the USF positions with the
eight USF codewords over the four bursts of a radio block. The decision and its
margin leave on a valid/ready result port.

The block is one flat hardened level, ``usfd``, with the sizing parameter
``M`` (number of survivors, 24 to 40 by the requirements, 24 to 32 by the cycle
budget of section 5). All arithmetic is integer and bit-exact to the reference
model (``model/usfd_model.py``).

2. Sample interface
===================

2.1 Pass-through
----------------

The bus passes through three registers in every copy: ``smp_in`` is
registered at the west edge, again at the middle, and again at the east edge,
whose register drives ``smp_out``. The latency is exactly three ``clk`` cycles.
These registers have no reset, so a copy in reset still forwards the other
streams. Capture reads the west register.

2.2 Capture
-----------

A bus word is taken by this copy when valid is 1, its stream ID equals
``CFG.STREAM`` and ``CFG.ENABLE`` is 1. Each taken word with burst start set
increments the 8-bit burst sequence counter ``BURST_SEQ`` (wraps, reset to 0)
and starts a burst:

* When a buffer is filling, the partial burst in it is dropped, ``DROP_COUNT``
  increments, and the new burst restarts in the same buffer.
* Otherwise, when a buffer is free, the burst is written to the free buffer
  (buffer 0 when both are free).
* Otherwise the new burst is dropped whole: ``DROP_COUNT`` increments and its
  samples are ignored until the next burst start.

A ``CFG`` write that clears ``ENABLE`` or changes ``STREAM`` while a buffer
fills drops the partial burst (``DROP_COUNT``, ``IRQ.DROP``) and frees the
buffer. Every drop raises ``IRQ.DROP``. ``DROP_COUNT`` is 8 bits and
saturates. The buffer stores ``BURST_SEQ`` after the increment, so the first
burst after reset carries 1. The value is readable as ``STATUS.SEQ`` while
that burst is detected.

Sample k of a burst (k = 0 for the word with burst start) goes to word k/2 of
the buffer, bits 31:0 for even k and 63:32 for odd k, each as ``{Q, I}``. A word
is written when its odd sample arrives. The burst length ``CFG.WORDS + 1``
words (1 to 256) is sampled at burst start. When the last word is written, the
buffer becomes full. Taken words without burst start while no burst is open
are ignored.

Buffer states are ``FREE`` (0), ``FILL`` (1), ``FULL`` (2) and ``BUSY`` (3,
owned by the detector). The detector takes the buffer that became full first.

3. Detection
============

3.1 Burst lifecycle
-------------------

The detector states, as read in ``STATUS.STATE``, are listed in the
following table.

=====  ==========  ======================================================
Code   State       Activity
=====  ==========  ======================================================
0      IDLE        No burst; waits for a full buffer
1      ESTIMATE    Channel estimate from the training sequence
2      WAIT_TAPS   ``IRQ.EST`` raised; waits for ``CMD.START``
3      SEARCH      Prefilter and tree search over the span
4      TRACE       Soft values of the final list
5      CORR        Correlation with the eight codewords
6      DECIDE      Waits for a free result register, writes the result
=====  ==========  ======================================================

IDLE takes a full buffer (it becomes BUSY) and enters ESTIMATE. ESTIMATE ends
by copying the estimate into ``EST`` and raising ``IRQ.EST``. The DSP then
reads the estimate, writes ``PF``, ``CHAN``, ``SPAN``, ``HIST``, ``USF_CNT``
and ``USFMAP`` as needed, and writes ``CMD`` with ``START`` set and the burst's
index in the radio block (0 to 3). After CORR the buffer is freed and
``IRQ.BURST`` is raised. For index 3, DECIDE follows CORR and the buffer is
freed when the result is written, raising ``IRQ.BURST`` and ``IRQ.RESULT``.

3.2 Channel estimate
--------------------

The training sequence has ``L = CFG.TSC_LEN + 1`` symbols (1 to 32), each
2 bits in ``TSC0``/``TSC1``: bit 2n gives the I sign and bit 2n+1 the Q sign
of symbol n (0 gives +1, 1 gives -1). Word ``w(n, k) = (CFG.TSC_WORD + n + k)
mod 256`` of the buffer holds the even-phase sample (bits 31:0) and the
odd-phase sample (bits 63:32). For delay k = 0 to 7 and phase p = 0, 1::

    acc_re = sum over n of ( r_I * t_I + r_Q * t_Q )
    acc_im = sum over n of ( r_Q * t_I - r_I * t_Q )
    EST[2k + p] = { sat16(rnd(acc_im, 6)), sat16(rnd(acc_re, 6)) }

where ``r`` is the phase-p sample of word w(n, k), ``rnd(a, s) = floor((a +
2^(s-1)) / 2^s)`` (round half up, arithmetic) and ``sat16`` clamps to
[-32768, 32767]. In hardware the coefficient is ``c = (t_I, -t_Q)`` fed to the
same complex multiplier as the prefilter.

3.3 Prefilter
-------------

The prefilter gives one symbol-spaced complex value for each span symbol
n = 0 to N-1 (``N = SPAN.LEN``), at burst symbol ``s = SPAN.START + n``. With
the 16 complex 12-bit taps ``f[0..15]`` of ``PF`` and ``w = (s + j) mod 256``::

    acc = sum over j = 0..7 of ( f[2j] * even(w) + f[2j+1] * odd(w) )
    y[n] = ( sat16(rnd(acc_re, 10)), sat16(rnd(acc_im, 10)) )

with the full complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.
Lane 0 forms the even-phase products and lane 1 the odd-phase ones, one buffer
word a cycle, eight cycles a symbol.

3.4 Constellations
------------------

``CFG.MOD`` selects QPSK (0, P = 4), 16-QAM (1, P = 16) or 32-QAM (2, P = 32);
code 3 is refused. A symbol is its point index, 5 bits wide. The coordinates
are as follows.

* QPSK: ``x_I = idx[0] ? -1 : +1``, ``x_Q = idx[1] ? -1 : +1``.
* 16-QAM: ``x_I = L[idx[1:0]]``, ``x_Q = L[idx[3:2]]``, ``L = {-3, -1, +1, +3}``.
* 32-QAM (cross): indices count rows from ``x_Q = -5`` up to ``+5`` and, within
  a row, ``x_I`` from the left, skipping the four corners: 0 to 3 are
  ``x_Q = -5, x_I = -3, -1, 1, 3``; 4 to 9 are ``x_Q = -3, x_I = -5 .. 5``;
  10 to 15 ``x_Q = -1``; 16 to 21 ``x_Q = +1``; 22 to 27 ``x_Q = +3``; 28 to 31
  ``x_Q = +5, x_I = -3, -1, 1, 3``.

Soft bit b of a symbol is bit b of its index.

3.5 Tree search
---------------

A list entry holds a valid bit, an 18-bit metric, the parent index (rank in the
previous stage's list, clog2(M) bits), its symbol ``x_n`` and the three earlier
symbols ``x_(n-1), x_(n-2), x_(n-3)``. The channel is ``h[0..4]`` of ``CHAN``
(12-bit complex, same scale as y).

Stage 0 has one parent: valid, metric 0, symbol ``HIST.X1`` and earlier symbols
``HIST.X2, X3, X4``. Stage n > 0 has the M entries of stage n-1's final list as
parents, in rank order, with offset ``o`` = metric of rank 0 (o = 0 in stage 0).
For each parent p and each point x in index order, the candidate is::

    e      = y[n] - h0*x - h1*x1(p) - h2*x2(p) - h3*x3(p) - h4*x4(p)
    bm     = min(2^18 - 1, rnd(sat16(e_re)^2 + sat16(e_im)^2, CFG.BM_SHIFT))
    metric = min(2^18 - 1, (metric(p) - o) + bm)

with ``x1(p)`` the parent's symbol and ``x2..x4`` its earlier symbols, ``rnd(a,
0) = a``, and the new entry ``{valid(p), metric, p, x, x1(p), x2(p), x3(p)}``.
A candidate of an invalid parent is invalid and never enters the list.

The final list of a stage is the first M valid candidates of a stable sort by
metric of all candidates in generation order (parents in rank order, points in
index order), followed by invalid entries. So an existing entry wins a tie
against a new candidate, and among candidates the earlier one wins. In hardware
the four candidates of one parent and points 4g to 4g+3 are sorted and merged
into the list in one cycle; an empty slot loses to every valid candidate.
Invalid entries read as all zeros.

3.6 Traceback storage
---------------------

After stage n, row n of the traceback memories is written with ``{parent,
symbol}`` of every final entry, 10 bits each, entry i at bits 10i+9:10i of the
320-bit row. Entries 0 to 15 go to ``u_tb0`` (bits 159:0 of its word, the
rest zero) and 16 to M-1 to ``u_tb1``, the rest of whose word is zero, so
``TBDATA`` reads 0 for entries M to 31. Invalid entries write zeros. Rows are
readable over AHB through ``TB_ROW`` and ``TBDATA``. The detector itself does
not read them back.

3.7 Soft values
---------------

A list entry holds its own symbol and the three before it, so the symbol at
span offset o is held by the lists of stages o to o + 3. The soft value of a
USF position is formed from the final list of the last of these stages that
the span has. For USF position q (0 to ``USF_CNT - 1``) with span offset
``o_q`` and bit index ``b_q``, this is stage ``s_q = min(o_q + 3, N - 1)``,
where the symbol sits at depth ``d = s_q - o_q`` (0 for the entry's symbol
``x_n``, 1 to 3 for ``x_(n-1)`` to ``x_(n-3)``). With the V valid entries of
that list in rank order and their metrics ``m_k``::

    d0   = bit b_q of entry 0's symbol at depth d
    gap  = m_k - m_0 for the lowest k in 1..V-1 whose bit differs from d0,
           else m_(V-1) - m_0 (0 when V = 1)
    soft = d0 ? -min(gap, 32767) : +min(gap, 32767)

A position with ``o_q >= N`` or ``b_q > 4`` gives soft value 0. Unused
positions (q >= ``USF_CNT``) give 0.

The gap is taken while the path with the other bit value is still in the
list. Its descendants may leave the list in later stages, because their
branch metrics grow or because other paths fill the list, but the bit then
keeps the small gap that it had rather than the spread of the final list.
Each stage's list is read once, while the next stage runs, and the final list
of the last stage is read in TRACE (section 5). ``SOFT`` changes only at the
end of TRACE.

3.8 Correlation and decision
----------------------------

For each codeword c = 0 to 7, with ``w_(c,q)`` = bit c of ``USFMAP[q].CW``::

    burst_sum(c) = sum over q of ( w_(c,q) ? -soft_q : +soft_q )
    CORR[c] = burst_sum(c)                       for burst index 0
    CORR[c] = sat24(CORR[c] + burst_sum(c))      otherwise

with ``sat24`` clamping to [-2^23, 2^23 - 1]. After burst index 3 the decision
is the codeword with the largest ``CORR`` (lowest c on a tie) and the margin is
``CORR[best] - max over c != best of CORR[c]`` (0 to 2^24 - 1).

4. Clocks
=========

4.1 Clock gates
---------------

Four root clock gates on ``clk`` feed the MAC lanes, the search (branch
metrics and list), the soft values and correlation, and the register bank.
Each gate's enable includes the synchronized compute reset. The gate of the
soft values is open in SEARCH as well as in TRACE and CORR, because the soft
values are formed during the search. The sample interface,
bridge, control and result register are on the free branch.

Eleven fine clock gates stop the clock of register groups that hold their
value in most cycles in which their root gate is open, or in which the free
clock runs (section 9). Each fine gate is an ICGx1 behind
``usfd_clock_gate``, with its test enable on ``scan_en``. Its enable is the
group's own load condition OR the synchronized reset of its domain, because
every register with a synchronous reset needs clock edges while the reset
is asserted. A gate of a group behind a root gate takes the free clock and
the AND of the root gate's enable with its own, which passes exactly the
edges of a gate below the root gate and keeps a second gate delay out of
the clock tree. The registers keep their own enable conditions, so a gate
only removes edges on which the register would hold. The following table
lists the fine gates.

==================================  =======  ===========  ======  ==========================================
Gate                                Clock    Root gate    Flops   Enable besides the reset
==================================  =======  ===========  ======  ==========================================
``u_list/u_gate_list``              clk      search       1,056   candidate valid or list clear
``u_bm/u_gate_store``               clk      search       986     stage start or store at the stage end
``u_traceback/u_gate_work``         clk      trace        512     a write of either traceback lane
``u_traceback/u_gate_soft``         clk      trace        512     copy of the working values
``u_corr/u_gate_sum``               clk      trace        200     correlation start or a valid term
``u_corr/u_gate_corr``              clk      trace        192     last term of the burst
``u_corr/u_gate_decision``          clk      trace        78      decision scan or margin load
``u_sample_if/u_gate_pack``         clk      none         121     burst start or a sample of the own stream
``u_ctrl/u_gate_result``            clk      none         37      result write
``u_bridge/u_gate_held``            clk      none         76      access issue, request or response
``u_ahb/u_gate_held``               hclk     none         75      accepted, raised or answered transfer
==================================  =======  ===========  ======  ==========================================

In release 1.2 (run r23) the registers under the fine gates are clocked
within the ``clk`` insertion of 301.3 ps and skew of 56.6 ps at SS that
``check_clock`` reads with the root and fine gates included (section 6.3);
``hclk``, whose one gate is ``u_ahb/u_gate_held``, has 135.9 ps of
insertion and 4.9 ps of skew, with no limit. The hand-off views document
gives the insertion at each corner and the power for four copies.

The standard-cell power in IDLE must be at most 14% of its power at full
load, both taken at TT.

5. Cycle budget
===============

Each stage after the first costs M x P/4 cycles of merges plus a refill of
five cycles (parent store load and four branch-metric stages). A prefilter
result takes 14 cycles. The search starts with the prefilter of span symbols 0
and 1, and stage 0 (P/4 + 5 cycles) runs under the second, so stage 1 starts 32
cycles after the count starts, at every modulation. For a span of N
symbols::

    SEARCH_CY = 32 + (N - 1) x (M x P/4 + 5)    for N >= 2
    SEARCH_CY = 21 + P/4                        for N = 1

A span of one symbol therefore takes 22, 25 and 29 cycles at QPSK, 16-QAM
and 32-QAM. At 32-QAM with 48 span symbols the search takes 12,299 cycles at
M = 32 and 9,291 at M = 24, the built value. The target is at most 12,500 cycles of ``SEARCH_CY``
a burst and 50,000 a radio block, both stated at M = 32.

The soft values of a stage's list are formed in the 20 cycles after the list
is final, while the next stage runs, and the parent store is read in the first
19 of them. A stage must therefore last at least 19 cycles (M x P/4 + 5 >= 19,
or M >= 14 at QPSK), and smaller M is refused at elaboration. ``SEARCH_CY`` does
not include this work. TRACE then takes 22 cycles at every span length, for
the last list and the copy to ``SOFT``.

6. Floorplan and clocking
=========================

6.1 Outline
-----------

The core is a rectangle twice as tall as wide, with the long edges west and
east, sized for 53% utilization at the floorplan. The following table
derives it from the synthesis of release 1.3 (section 7.2), in which logic
off the block's tight paths is mapped for area.

========================================  ==========
Item                                      Area (um2)
========================================  ==========
Standard cells after synthesis            9,565.6
Scan flip-flops over plain ones           606.9
Spare clusters (32 x 1.983, section 6.4)  63.5
SRAMs (2 x 702.2 + 2 x 1,556.1)           4,516.7
Tap cells                                 102.6
Total                                     14,855.3
Core at 53% (14,855.3 / 0.53)             28,028.9
========================================  ==========

With the height twice the width, the width is sqrt(28,028.9 / 2) = 118.38 um,
which ``flow/usfd/floorplan.tcl`` rounds to 118.80 um on the placement grid
(110 steps of 1.08 um), and the height is 237.60 um. The core measures
28,226.9 um2 and 52.63% at the floorplan. The width stays 118.80 um up to a
total of 15,096 um2, above which it rounds up to 119.88 um. The spare
clusters are budgeted at one for every square of their grid.

The die is the outline that the chip floorplan, the LEF abstract and the
abutted copies see, so it must be twice as tall as wide too (1.99 to 2.01),
within the 31,932 um2 frozen at the RTL freeze. Around a 2:1 core that holds
only when the north and south margins are twice the west and east ones. The
margins are 1.08 um west and east and 2.16 um north and south, one width step
and one height step of the core, which gives a die of 120.96 x 241.92 um
(29,262.6 um2, aspect 2.000), four width steps and 2,127.6 um2 (6.8%) below
the die of release 1.2 (125.28 x 250.56 um). The west margin lies on the site grid and the
south margin on the row and M4 track grids.

6.2 Placement of macros and pins
--------------------------------

The data flows from the west edge to the north edge, and the regions follow
it, as listed in the following table.

=====================  =====================================================
Region                 Contents
=====================  =====================================================
Middle band            ``smp_in`` on the west edge and ``smp_out`` on the
                       east edge at equal offsets on M4, port registers at
                       each edge
West edge              ``u_bb0`` above and ``u_bb1`` below the band, flush
                       with the edge, mirrored so that their pins face east
North corners          ``u_tb0`` north-west (pins east) and ``u_tb1``
                       north-east (pins west), flush with both edges
North edge             Result port on M5
South edge             AHB-Lite, clocks, resets and scan on M5, ``clk`` at
                       the centre
=====================  =====================================================

Each SRAM keeps a channel of at least 5 um in front of its pin edge for hold
buffers.

Every signal port has one buffer, and each clock port its tree's root buffer,
placed beside its pin, so that the pin's wire stays out of the models and the
chip sees one cell input or output at the pin. The distance from the pin's
centre to the cell's centre (Manhattan) must not exceed 5 um. The nearest
legal place lies in the first row or column of the core, at most 2.4 um from
the pin (the 2.16 um margin, half the 0.192 um pin depth and half a 0.27 um
row). The rest allows the legalizer to slide a buffer along the edge where
the buffers stand closer than their own widths (pins 0.288 um apart on the
sample bus and 0.384 um apart on M5, BUFx2 to BUFx4 cells 0.32 to 0.43 um
wide). Five micrometres of M4 or M5 wire add about 1 fF and well under 1 ps.
The port nets themselves are kept from timing repair, so that repair buffers
go behind the port buffer. The power grid has M1 and M2 rails, M5 and M6 straps and M7 straps
that are the block's supply pins. M8 and M9 stay empty for the chip grid.

The chip grid's M8 straps run east-west over the block, VDD and VSS
alternating, with one strap of each net every 21.6 um (VDD at 5.4 um and VSS
at 16.2 um above the south die edge, then every 21.6 um). Static IR drop is
judged with the supply fed at each crossing of such a strap with an M7 strap
of the same net, and 2.5 mW for each SRAM. The drop must stay within 2% of
the supply on each rail.

6.3 Clocks
----------

``clk`` enters at the centre of the south edge, where the root buffer sits,
and the trunk runs north to the centre of the core. The four root clock gates
of section 4.1 are the first gated level below the trunk, so that their delay
is inside the insertion delay, and each drives its own subtree from the
centre of its registers. Clock nets are routed on M6 and M7, and the leaves
serve up to 40 registers within 40 um. Each SRAM clock pin has its own buffer
beside the pin, fed from the free net within 60 um whose arrival brings the
SRAM nearest the registers. The clock-pin slew at TT must stay within 60 ps
after routing, and the tree stage holds it with three rules, because the
routed edges come 15 to 20 ps slower than the placement estimate (run r09)
and some leaves far slower (run r21).

1. A register more than 50 um from its clock driver moves to a leaf of its
   own domain within 25 um, or else gets buffers of its own beside it, fed
   from the net of its domain whose arrival brings it nearest the mean
   register arrival.
2. A clock buffer whose sinks see edges slower than 40 ps at the slow
   corner in the placement estimate is replaced by a BUFx24. A net still
   slower, at any level, is cut in two where the larger half is smallest,
   and the half farther from the driver gets a buffer of its own, in up to
   four rounds. A buffer right below a gate is only widened, since a second
   one would load the gate's ICGx1.
3. After global route, a leaf whose registers see more than 45 ps at the
   slow corner in the global-route estimate is cut in two once, and timing
   is repaired again.

Insertion delay must stay within 350 ps and skew within 80 ps at the slow
corner, with the gates included. ``hclk`` drives only the AHB slave and its
synchronizers.

6.4 Spare cells
---------------

The macro carries spare cells in its base layers, so that a functional fix
found after the chip's base layers are frozen can be made in the metal
layers alone (section 8). The spares stand in clusters, each enough for a
change of about 20 gates and two flip-flops when the clusters around it are
counted. The contents of one cluster are listed in the following table.

========  ======  ===========  ===============================================
Type      Count   Cell         Use
========  ======  ===========  ===============================================
inv       2       INVx1        inversion, clock-free delay
nand      2       NAND2x1      general logic
nor       2       NOR2x1       general logic
aoi       1       AOI22x1      two-way select, sum of products
oai       1       OAI22x1      product of sums
xor       1       XOR2x1       compare, parity
buf       2       BUFx2        a delay pair for hold on a new path
drive     1       BUFx4f       a new net with many loads
sdf       2       SDFHx1       new state, with scan
tielo     1       TIELOx1      ties every spare input of the cluster
tiehi     1       TIEHIx1      a constant 1 for a change
========  ======  ===========  ===============================================

The cells are those that the flow allows (no ``xp`` or ``x1p`` drive). One
cluster is 3.888 um wide and two rows tall (0.54 um), 16 cells and
1.983 um2. Its cells are named ``spare_<row>_<col>_<type><n>``, with the grid
row counted from the south and the column from the west, so that scripts,
the sign-off configuration and ECO records name them by pattern.

The clusters stand on a grid of 4 columns and 8 rows of 29.70 um squares over
the core, one cluster at the centre of each square, or at the nearest
position within 10 um of it that lies on two rows and clear of the taps, the
SRAM halos (1.08 um) and the 5 um channels in front of the SRAM pins. The
grid is computed by ``flow/usfd/spares.tcl`` from the core and macro boxes,
found by query, after the taps and before the power grid and global
placement. The cells are fixed, so the placer works around them. The two
squares under the traceback SRAMs (7_0 and 7_3) hold no position within
reach, so the macro carries 30 clusters, 480 cells and 59.5 um2.

Every input of a cluster (the flip-flops' D, SI, SE and CLK included) is
tied low by the cluster's ``TIELOx1``, and the outputs are open, so a spare
switches never and adds leakage alone. A spare flip-flop with its clock pin
on a tie cell loads no clock tree and holds no state that scan or function
reads. Full scan means every functional flip-flop, so the chain stitching,
the scan cover of ``check_floorplan`` and the chain trace of the scan shift
simulation leave out the ``spare_*`` flip-flops whose clock pin is on a tie
cell. They also leave out the two stages of the fabric reset synchronizer
``u_hrst_sync``, which ``hresetn`` sets at once (interface document,
section 3.1). Both map to DFFASRHQNx1, for which the kit has no scan
flip-flop, so they are not on a chain and the full-scan target is missed by
these two flip-flops. A spare flip-flop that an ECO clocks counts again and
must be in a chain. The tie split of the clock-tree stage, which gives each further
load of a long tie net its own tie cell, leaves the spare ties alone, since
their loads stand within 2 um of them. The combinational spares and the tie
nets are marked dont_touch, so that the placement stage's buffer removal
and repair leave them. The flip-flops are not, because the tree builder
stops on a dont_touch flip-flop.

Each cluster takes the threshold voltage of the logic around it, chosen in
the clock-tree stage once the logic is placed: the Vt that most logic cells
within 10 um have, or SLVT where most of those cells belong to the register
bank, the bridge or the AHB slave, whose read path is among the tightest of
the block. The Vt variants of a cell have one footprint, so nothing moves.

The spares count in every figure of cells: the SLVT share, the utilization,
the idle power and the cell count against the plan. ``check_floorplan``
holds every cluster to the grid. Each square clear of the SRAMs must hold
one complete cluster within 11 um of its centre (10 um and the rounding to
rows and sites), fixed, outside every keep-out, with every input on its own
tie and no output loaded, and no spare flip-flop clock pin on a clock net.

7. RTL freeze
=============

The RTL is frozen at M = 24 from the commit that records run r09. Its
synthesis measures 10,912.0 um2 of standard cells (90,092 cells with the
SRAMs), and the 53% starting utilization of section 6.1 gives a core of
123.12 x 246.24 um. The die area of the first layout, 127.44 x 250.56 um
(31,931.4 um2), is the frozen outline's upper bound, and section 6.1 gives
the 2:1 die of 125.28 x 250.56 um within it. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and the reason is
recorded with the change.

The core width was frozen at 123.12 um with the outline of release 1.0.
Release 1.3 recovers standard-cell area by synthesis alone (section 7.2),
and the width was derived once more from that synthesis by the rule of
section 6.1 and frozen again at 118.80 um. The floorplan still computes the
width from the synthesized area and reports it, but keeps the frozen
width, so that a later RTL or synthesis change moves the utilization and
never the outline.

The following RTL changes were made after the freeze.

=========  ==================================================================  ==================
Release    Change                                                              Reason
=========  ==================================================================  ==================
1.2        Eleven fine clock gates (section 4.1), the result word of           runs b01 and b02
           ``usfd_ctrl`` in its own process, a ``scan_en`` input on eight
           units and the free clock and root enable on four of them
=========  ==================================================================  ==================

7.1 Planned size
----------------

The requirements estimated about 48,000 cells at M = 32. Trial synthesis of
the full RTL at M = 24, the lowest value allowed, gave 90,088 standard cells
and the four SRAMs (run r09), and this count is the planned size of the
macro. The following table sets the requirements' estimate of each unit
against the synthesized count, taken from the hierarchy of the synthesis
report with each unit's submodules included.

==========================  ===========  ============  =====================================
Unit                        Estimate     Synthesized   Main contributor
                            (M = 32)     (M = 24)
==========================  ===========  ============  =====================================
``usfd_sample_if``          1,000        967
``usfd_mac``                6,000        13,206        two Booth complex lanes, 4,480 each
``usfd_bm``                 10,500       25,924        parent store, four lanes of 1,771
``usfd_list``               17,000       17,057        sorted list with four-way merge
``usfd_traceback``          4,500        8,615         eight paths, soft values
``usfd_corr``               1,500        7,869         eight 24-bit accumulators and adders
``usfd_regs``               5,500        14,758        1,711 flip-flops behind the read mux
``usfd_ahb``, bridge        1,200        734
``usfd_ctrl``               1,500        736
Top level, gates, resets    none         222           glue, four clock gates, two resets
SRAMs                       none         4
Total                       48,700       90,092
==========================  ===========  ============  =====================================

Nothing is added or removed to reach a size. Scan, the clock tree and
repair change the count after synthesis, and the README gives the count of
the signed-off layout.

7.2 Synthesis
-------------

The netlist is synthesized flat, with ``/`` between the levels of its
names, so that constants and unused outputs cross unit boundaries. Logic
is mapped for speed or for area by the paths that it lies on, not by unit.
Each speed group of ``flow/usfd/synth_groups.tcl`` names registers at the
end of the block's tight paths, and the input cones of those registers are
mapped for speed, with Kogge-Stone adders. Everything outside the cones is
mapped for area, with the library's carry chains. The groups are listed in
the following table with the worst setup slack of their registers at
global route in release 1.2 (run r23, SS with OCV), and every register
below 120 ps is in one of them. The 120 ps hold the recovery guard of
20 ps, the route loss of about 60 ps and a reserve of 40 ps for the
slower map.

========  ===================================================  ==========  ===============================
Group     Registers                                            r23 (ps)    Reason
========  ===================================================  ==========  ===============================
read      ``u_bridge/*``, ``u_ahb/*``                          68.6        register read multiplexer and
                                                                           decodes, tapped by the
                                                                           metal-only stage
fetch     ``u_bm/fetch_parent_code``, ``fetch_metric``,        16.6        stage decode of ``u_ctrl`` into
          ``cand``, ``s4_total``                                           the parent-store fetch select
products  ``u_bm/s1_product_i``, ``s1_product_q``              21.1        branch-metric products
control   ``u_ctrl/*``                                         96.7        stage control
write     ``u_regs/usf_offset``, ``usf_bit``, ``pf_i``         112.3       register writes below 120 ps
merge     ``u_list/*``                                         163.5       list merge
gates     every clock gate's enable                            79.8        clock gate enables
========  ===================================================  ==========  ===============================

The read group is mapped on its own and the other groups at once. Mapped
together, the longer paths of ``u_bm`` and ``u_list`` set the mapper's
target and left the read multiplexer as a chain of 30 gates, 76 ps short
at placement (run s01). The mapper names its cells at the top of a flat
netlist, so each takes the unit of most of its named neighbours
(``flow/usfd/synth_names.tcl``), and every instance path keeps the form
``u_unit/...``. Registers and clock gates keep their RTL paths. The
synthesis counts 10,172.5 um2 by the rule of section 6.1 (9,565.6 um2 of
cells and 606.9 um2 of scan excess), 11.8% below release 1.2's
11,533.3 um2.

8. Metal-only ECO
=================

A functional fix found after the chip's base layers are frozen is made on
the signed-off routed database of a release with the spare cells of
section 6.4 and new wires alone. ``make eco_metal ECO=eco/NAME`` runs it
as a scripted stage, and the release's RTL, bench and scripts stay as they
are. The change folder holds the following files.

==============  ==============================================================
File            Contents
==============  ==============================================================
README.rst      The function of the change, written as a change to this
                specification or the interface document
rtl.patch       The RTL change, applied to a copy of the sources
bench.patch     The bench change, a directed test of the change
change.tcl      The change as spare cells and pin connections
design.json     The design file of the changed RTL and bench, for sign-off
==============  ==============================================================

The change file uses five commands, listed in the following table, and
names registers and ports by their RTL names only. Every other net that it
taps is found by connectivity from those anchors (``eco_register``,
``eco_tap_at``, ``eco_tap_decode``) and used only when its Boolean
function, computed from the Liberty functions of its cone, matches the one
that the change states (``eco_check``, ``eco_expect``), so a change
survives a new synthesis. ``make eco_metal_check`` applies a change to any
database without a route, a synthesis trial's placed one for instance.

=============================  ================================================
Command                        Effect
=============================  ================================================
``eco_spare LABEL TYPE NEAR``  Takes a free spare of a type near an instance
                               or pin
``eco_connect LABEL/PIN NET``  Moves a spare input from its tie to a net
``eco_drive LABEL/PIN NET``    Gives a spare output a new net
``eco_move INST/PIN NET``      Moves an input of an existing cell to a net
``eco_clock LABEL REGISTER``   Clocks a spare flip-flop like a register and
                               stitches it into a chain
=============================  ================================================

For each spare the stage tries the nearest free cells of the type within
40 um of the named place, connects the change to each in turn, and keeps
the one with the worst slack highest, counting the slack at its own pins
and the setup slack at the driver of each net that its inputs tap, since
the wire to a far spare slows every path through that driver (run e03).
It stops when no free spare
of the type lies within reach. A spare flip-flop's clock pin goes to a
leaf net under the same clock gate as the register named, or on the
free branch if that register is, found by tracing the tree. Every clock
gate counts as a root of its own there, a fine gate of section 4.1 too,
so a spare that stands for a fine-gated register is clocked only when
that register's group is. Its scan enable
joins ``scan_en`` and it is stitched between two neighbouring flip-flops of
the nearest chain of its clock, never between the two stages of a
synchronizer.

The stage then destroys the wires of the touched nets, and of any net
whose wire ends on one of its pins at a worker edge of the router's first
pass (run d01), and routes them again, with an incremental global route
and a detailed route that is started again in a new session after a stop
on a pin without access point (DRT-1231), as the timing ECO of the release
is. It times setup at the slow
corner and hold at the fast corner with extracted parasitics and the
sign-off derates, and stops on a negative slack before it writes the final
database. The release's final stage then writes the fill, the extraction,
the stream with the port wires and the views into ``build/eco_NAME``. The
stage adds, removes, moves and resizes no cell and touches no filler or
tap cell. It compares every instance with the start database and stops on
any difference of master, place or orientation.

A change that misses timing cannot be repaired by the stage, because
resizing, a Vt swap or a new buffer would change the base layers. It takes
other spares, a spare buffer pair for hold, or another place in the logic.

Each change is signed off by its own configuration,
``signoff/usfd_eco_NAME.toml``, with the limits of the release and a
``[frozen]`` table whose start is the release database and which keeps its
base layers, pins and outline. Its ``files.synth`` is the synthesis of the
changed RTL, so that the equivalence check holds the changed netlist to
the changed function, and its design file names the changed RTL and bench.


9. Power
========

9.1 Targets
-----------

Power is taken at TT (0.7 V, 25 C) on the netlist and parasitics of the
layout, with the activity of the two windows of the workload bench that
``check_power`` simulates: full load (9,251 ``clk`` cycles of a 32-QAM
burst in search) and IDLE (1,600 cycles with other streams on the bus).
Release 1.1 (run r20) read 16.250 mW of standard-cell power at full load
and 1.781 mW in IDLE. Release 1.2 must reach the following figures with
every other target of the specification unchanged.

==========================================  ====================================
Figure                                      Target
==========================================  ====================================
Standard-cell power, full load              at most 14.62 mW (10% below r20)
Standard-cell power, IDLE                   at most 1.51 mW (15% below r20)
IDLE against full load                      at most 14%
Slack of a cell the recovery slows          at least 20 ps of setup at SS, hold
                                            met at FF
==========================================  ====================================

9.2 Where the power goes
------------------------

The breakdown of run r20 (run b01) gives the following standard-cell
figures (mW).

==================  ==========  ==========  ==========================================
Group               Full load   IDLE        Main contributor
==================  ==========  ==========  ==========================================
Sequential          6.030       0.627       clock pins, 5.279 mW at full load
Combinational       7.031       0.576       ``u_bm`` and ``u_list`` logic; in IDLE,
                                            0.392 mW of leakage
Clock network       3.189       0.578       leaf buffers, 2.647 mW at full load
Leakage (all)       0.339       0.437       SLVT cells, 0.299 and 0.393 mW
==================  ==========  ==========  ==========================================

Of the 5.279 mW of clock-pin power at full load, 4.935 mW falls in cycles
in which the register keeps its value. Run b02 gives the share of cycles in
which each register group's gate is open and the group holds. Under the
search gate the list holds in 75% of the cycles and the parent store in
99%, and under the trace gate the working values, soft values and
correlator registers hold in over 99%. In IDLE the root gates are shut, and
only the free branch is clocked, where 454 of 562 flip-flops hold through
the whole window.

9.3 Levers
----------

The breakdown orders the levers as follows, and each is judged on a run
before it is kept.

1. Fine clock gates on the holding groups (section 4.1), for the clock
   pins and leaf buffers at full load, and on the free-branch groups that
   hold through IDLE.
2. Threshold recovery on the routed database, for the leakage, which is
   most of the IDLE power left once the free branch is gated. A scripted
   stage after the timing ECO swaps SLVT to LVT and LVT to RVT, in the
   order of leakage saved, while each swapped cell keeps 20 ps of setup at
   SS and hold at FF. Paths to the bridge's read-data registers
   (``u_bridge/rsp_rdata``) keep 40 ps: the register read path must keep
   28 ps at SS, and the metal-only stage of section 8 taps it and cannot
   repair it. In run c13 the 20 ps guard alone took read bit 30 from
   109.62 to 22.01 ps. A swap that the stage's rollback undid is tried
   once more in the next round, since the rollback undoes cells by an
   estimate of their delay and undoes more than a shared path needs. On
   c13's timing ECO database (run t14) the two changes gave 2,339 SLVT
   cells against 2,459, 86.61 against 88.24 uW of TT leakage and a worst
   read bit of 40.93 ps, in 665 s against 372 s.
3. Downsizing at global route, for the switching power of the logic. It
   must keep the 20 ps guard plus the 33 to 37 ps that detailed route
   costs. Run d02 found it saved 0.4% and cost the whole setup margin, so
   it is not used.
4. Clock buffers sized to the clock-pin slew limit. The fine gates left
   leaves and upper nets whose routed edges broke the 60 ps limit (run
   r21), so the tree needs more buffers, not fewer (section 6.3), and this
   lever is not used.
5. Clock leaves in LVT, for the IDLE power of release 1.3. The tree is
   built in SLVT, and the threshold recovery first swaps every clock
   buffer that drives register or SRAM clock pins to LVT, as one group
   that is undone if setup or hold fails after it. The trunk keeps SLVT,
   since most of the insertion delay is there. On candidate c13's final
   database (run t15) the 328 leaves in LVT took IDLE from 1.209 to
   1.154 mW and full load from 11.446 to 11.234 mW, with clk insertion
   309.8 ps and skew 57.5 ps (302.7 and 54.8 ps), setup +11.97 ps at SS,
   hold +8.87 ps at FF and a clock-pin slew of 46.11 ps at TT. The whole
   tree in LVT read 1.078 mW in IDLE, but 343.3 ps of insertion against
   the 350 ps limit and -18.46 ps of setup, and is not used.

9.4 Measured
------------

Run r22, built from a clean clone with the fine gates, the threshold
recovery and the clock tree of section 6.3, and run r23, the release run of
release 1.2, which built the same layout again, read 11.650 mW of
standard-cell power at full load and 1.172 mW in IDLE (10.06%) in
``check_power``, 28.3% and 34.2% below run r20. The recovery took the SLVT
share to 1.51% and the TT leakage of the standard cells from 434.45 to
69.48 uW. Setup is +6.42 ps at SS and hold +3.79 ps at FF, and the
clock-pin slew at TT is 46.79 ps. Sign-off's whole-run power is 24.35 mW,
5.22 mW of it in the standard cells. The fine gates alone gave 12.604 and
1.594 mW at global route in run r21, against 16.543 and 1.839 mW for r20
at the same stage.

Release 1.3 holds the power of release 1.2 within 2% on the smaller
outline (full load at most 11.883 mW, IDLE at most 1.195 mW). Its release
run r24 read 11.193 mW at full load and 1.104 mW in IDLE (9.86%) in
``check_power``, with the clock leaves in LVT (lever 5), 2,209 SLVT cells
(2.65%) and 65.66 uW of TT leakage after the recovery. Setup is +9.80 ps
at SS and hold +8.24 ps at FF, ``clk`` insertion 315.0 ps and skew
56.0 ps, the clock-pin slew at TT 45.24 ps, and sign-off's whole-run power
24.14 mW. Candidate c13, with the tree wholly in SLVT, read 11.446 and
1.209 mW.
