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
budget of section 7). All arithmetic is integer and bit-exact to the reference
model (``model/usfd_model.py``).

2. Ports
========

The ports are listed in the following table. Sample-bus bits are I in 15:0,
Q in 31:16 (two's complement each), stream ID in 33:32, burst start in 34 and
valid in 35.

============  ===  ======  ===========  =====================================
Port          Dir  Width   Clock        Function
============  ===  ======  ===========  =====================================
clk           in   1                    Compute clock, 800 MHz
rst_n         in   1       async        Compute-domain reset, active low
hclk          in   1                    Fabric clock, 250 MHz
hresetn       in   1       async        Fabric-domain reset, active low
smp_in        in   36      clk          Sample bus from the west neighbour
smp_out       out  36      clk          Sample bus to the east neighbour
res_data      out  32      clk          Result word (section 6.6)
res_valid     out  1       clk          Result valid
res_ready     in   1       clk          Result accepted
hsel          in   1       hclk         AHB-Lite slave select
haddr         in   12      hclk         Byte address in the 4 KB window
htrans        in   2       hclk         Transfer type
hwrite        in   1       hclk         Write
hsize         in   3       hclk         Size, only 3'b010 is accepted
hwdata        in   32      hclk         Write data
hready        in   1       hclk         Bus ready (previous transfer done)
hrdata        out  32      hclk         Read data
hreadyout     out  1       hclk         Slave ready
hresp         out  1       hclk         Response, 1 = ERROR
irq           out  1       hclk         Interrupt, level, active high
scan_en       in   1       both         Scan shift enable
scan_in       in   8       both         Scan chain inputs
scan_out      out  8       both         Scan chain outputs
============  ===  ======  ===========  =====================================

3. Sample interface
===================

3.1 Pass-through
----------------

The bus passes through three registers in every copy: ``smp_in`` is
registered at the west edge, again at the middle, and again at the east edge,
whose register drives ``smp_out``. The latency is exactly three ``clk`` cycles.
These registers have no reset, so a copy in reset still forwards the other
streams. Capture reads the west register.

3.2 Capture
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

Every drop raises ``IRQ.DROP``. ``DROP_COUNT`` is 8 bits and saturates.
The buffer stores the burst's ``BURST_SEQ`` value, readable as
``STATUS.SEQ`` while that burst is detected.

Sample k of a burst (k = 0 for the word with burst start) goes to word k/2 of
the buffer, bits 31:0 for even k and 63:32 for odd k, each as ``{Q, I}``. A word
is written when its odd sample arrives. The burst length ``CFG.WORDS + 1``
words (1 to 256) is sampled at burst start. When the last word is written, the
buffer becomes full. Taken words without burst start while no burst is open
are ignored.

Buffer states are ``FREE`` (0), ``FILL`` (1), ``FULL`` (2) and ``BUSY`` (3,
owned by the detector). The detector takes the buffer that became full first.

4. Detection
============

4.1 Burst lifecycle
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
4      TRACE       Traceback and soft values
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

4.2 Channel estimate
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

4.3 Prefilter
-------------

The prefilter gives one symbol-spaced complex value for each span symbol
n = 0 to N-1 (``N = SPAN.LEN``), at burst symbol ``s = SPAN.START + n``. With
the 16 complex 12-bit taps ``f[0..15]`` of ``PF`` and ``w = (s + j) mod 256``::

    acc = sum over j = 0..7 of ( f[2j] * even(w) + f[2j+1] * odd(w) )
    y[n] = ( sat16(rnd(acc_re, 10)), sat16(rnd(acc_im, 10)) )

with the full complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.
Lane 0 forms the even-phase products and lane 1 the odd-phase ones, one buffer
word a cycle, eight cycles a symbol.

4.4 Constellations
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

4.5 Tree search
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

4.6 Traceback storage
---------------------

After stage n, row n of the traceback memories is written with ``{parent,
symbol}`` of every final entry, 10 bits each, entry i at bits 10i+9:10i of the
320-bit row. Entries 0 to 15 go to ``u_tb0`` (bits 159:0 of its word, the
rest zero) and 16 to M-1 to ``u_tb1``. Invalid entries write zeros. Rows are
readable over AHB through ``TB_ROW`` and ``TBDATA``.

4.7 Soft values
---------------

After the last stage, the traceback follows the V = min(8, valid entries)
best final entries back through rows N-1 to 0 and takes path k's symbol at
each span symbol. With final metrics ``m_k``, for USF position q (0 to
``USF_CNT - 1``) with span offset ``o_q`` and bit index ``b_q``::

    d0   = bit b_q of path 0's symbol at o_q
    gap  = m_k - m_0 for the lowest k in 1..V-1 whose bit differs from d0,
           else m_(V-1) - m_0 (0 when V = 1)
    soft = d0 ? -min(gap, 32767) : +min(gap, 32767)

A position with ``o_q >= N`` or ``b_q > 4`` gives soft value 0. Unused
positions (q >= ``USF_CNT``) give 0.

4.8 Correlation and decision
----------------------------

For each codeword c = 0 to 7, with ``w_(c,q)`` = bit c of ``USFMAP[q].CW``::

    burst_sum(c) = sum over q of ( w_(c,q) ? -soft_q : +soft_q )
    CORR[c] = burst_sum(c)                       for burst index 0
    CORR[c] = sat24(CORR[c] + burst_sum(c))      otherwise

with ``sat24`` clamping to [-2^23, 2^23 - 1]. After burst index 3 the decision
is the codeword with the largest ``CORR`` (lowest c on a tie) and the margin is
``CORR[best] - max over c != best of CORR[c]`` (0 to 2^24 - 1).

5. Register access
==================

5.1 AHB-Lite slave
------------------

The slave decodes the whole 4 KB window. A transfer is accepted when ``hsel``,
``hready`` and ``htrans[1]`` are 1. It must be 32-bit (``hsize = 3'b010``)
and word-aligned. Any other size or alignment, an unmapped address, a write to
a read-only register, a write that the current state forbids, a read of
``TBDATA`` or ``LIST`` during SEARCH or TRACE, a read of ``SOFT`` during TRACE, and any transfer while the compute domain is
in reset gets a two-cycle ERROR response (``hreadyout`` 0 with ``hresp`` 1,
then ``hreadyout`` 1 with ``hresp`` 1) and changes nothing. An accepted
transfer holds ``hreadyout`` low until the compute domain answers, then ends
with OKAY. Reads of write-only bits return 0. Burst types are treated as single
transfers.

5.2 Register map
----------------

The registers are listed in the following table. "Idle" means detector state
IDLE; "taps" means IDLE or WAIT_TAPS.

======  =========  ======  ======  ==========================================
Offset  Name       Access  Writes  Fields
======  =========  ======  ======  ==========================================
0x000   ID         RO              0x5553_4644
0x004   CFG        RW      idle    0 ENABLE, 2:1 STREAM, 4:3 MOD, 8:5 BM_SHIFT,
                                   16:9 WORDS, 21:17 TSC_LEN, 29:22 TSC_WORD
0x008   TSC0       RW      idle    training symbols 0 to 15, 2 bits each
0x00C   TSC1       RW      idle    training symbols 16 to 31
0x010   SPAN       RW      taps    7:0 START (symbol), 13:8 LEN (1 to 48)
0x014   HIST       RW      taps    4:0 X1, 9:5 X2, 14:10 X3, 19:15 X4
0x018   USF_CNT    RW      taps    5:0 positions (0 to 32)
0x01C   CMD        WO      taps*   1:0 INDEX, 8 START
0x020   STATUS     RO              2:0 STATE, 4:3 BUF0, 6:5 BUF1, 7 RES_FULL,
                                   15:8 SEQ, 23:16 DROP_COUNT, 25:24 INDEX
0x024   IRQ        RW1C            0 EST, 1 BURST, 2 RESULT, 3 DROP
0x028   IRQ_EN     RW              3:0 enables
0x02C   TB_ROW     RW              5:0 row
0x030   SEARCH_CY  RO              15:0 search cycles of the last burst
0x034   BUSY_CY    RO              15:0 busy cycles of the last burst
0x040   EST[16]    RO              15:0 I, 31:16 Q of T/2 tap k
0x080   PF[16]     RW      taps    11:0 I, 27:16 Q of prefilter tap k
0x0C0   CHAN[5]    RW      taps    11:0 I, 27:16 Q of h0 to h4
0x100   USFMAP[32] RW      taps    5:0 OFFSET, 8:6 BIT, 23:16 CW
0x180   SOFT[16]   RO              15:0 position 2k, 31:16 position 2k+1
0x1C0   CORR[8]    RO              23:0 accumulator c, sign-extended
0x200   LIST[32]   RO              17:0 metric, 22:18 symbol, 27:23 parent,
                                   31 valid, of final entry i
0x280   TBDATA[10] RO              row TB_ROW, bits 32j+31:32j
======  =========  ======  ======  ==========================================

``CMD`` with ``START`` set is accepted only in WAIT_TAPS; a write with
``START`` clear is accepted and does nothing. A ``SPAN.LEN`` of 0 or over 48,
``USF_CNT`` over 32 and ``CFG.MOD`` of 3 are refused with ERROR. Reserved bits
read 0. For M below 32, ``LIST`` entries M to 31 read 0. ``EST`` always holds the
last completed estimate, also during ESTIMATE. ``SOFT`` and ``CORR`` hold the last completed values outside TRACE, and ``LIST`` the final
list of the last search. ``irq`` is the OR of ``IRQ & IRQ_EN``, taken
through a two-flop synchronizer into ``hclk``.

``SEARCH_CY`` counts ``clk`` cycles from the cycle after ``CMD.START`` is
accepted to the write of the last traceback row, inclusive. ``BUSY_CY`` counts
the cycles spent outside IDLE and WAIT_TAPS for the last burst. Both saturate.

6. Clocks, resets and handshakes
================================

6.1 Resets
----------

``rst_n`` and ``hresetn`` are asynchronous inputs, each synchronized by a
two-flop chain in its own domain. Every other flip-flop has a synchronous
reset or none. Registers without reset: the sample pipeline, the held address,
data and response of the bridge, the datapath pipelines and the SRAMs.
The ``hclk`` side also synchronizes ``rst_n`` to know when the compute domain is
in reset.

Minimum lengths: ``rst_n`` low for at least 48 ``clk`` cycles (60 ns, 15
``hclk`` cycles); ``hresetn`` low for at least 8 ``hclk`` cycles (32 ns). Both
cover the synchronizers, the root clock gates and the bridge handshake.

A compute reset alone returns the detector to IDLE, frees both buffers, clears
the counters, the ``IRQ`` bits, the result register and the register bank to
its reset values, and ends any open AHB transfer with ERROR. A fabric reset
alone returns the slave to idle with ``hreadyout`` 1; a transfer cut by
``hresetn`` may or may not take effect in the compute domain, and no other
register changes. An address phase accepted while the slave's synchronized
reset is still active (the first cycles after ``hresetn`` rises) is answered
with ERROR.

6.2 Bridge
----------

Each accepted transfer crosses to ``clk`` by a level request, held with its
address, direction and write data, and returns by a level acknowledge with the
read data and error flag held. The ``hclk`` side drops the request after it
sees the acknowledge and raises no new one until it sees the acknowledge low.
The ``clk`` side leaves reset disarmed and serves a request only after it has
seen the request low.

6.3 Clock gates
---------------

Four root clock gates on ``clk`` feed the MAC lanes, the search (branch
metrics and list), the traceback and correlation, and the register bank. Each
gate's enable includes the synchronized compute reset. The sample interface,
bridge, control and result register are on the free branch.

6.4 Result port
---------------

``res_data`` is ``{block[4:0], usf[2:0], margin[23:0]}``, where block counts
decisions (5 bits, wraps, reset 0). ``res_valid`` stays 1 until ``res_ready``
is 1 at a rising ``clk`` edge. A decision that finds the register full waits
in DECIDE.

7. Cycle budget
===============

Each stage after the first costs M x P/4 cycles of merges plus a refill of
five cycles (parent store load and four branch-metric stages). A prefilter
result takes 14 cycles. The search starts with the prefilter of span symbols 0
and 1, and stage 0 (P/4 + 5 cycles) runs under the second, so stage 1 starts 32
cycles after the count starts, at every modulation. For a span of N >= 2
symbols::

    SEARCH_CY = 32 + (N - 1) x (M x P/4 + 5)

At 32-QAM with 48 span symbols this is 12,299 cycles at M = 32 and 9,291 at
M = 24, the built value. The target is at most 12,500 cycles of ``SEARCH_CY``
a burst and 50,000 a radio block, both stated at M = 32.
