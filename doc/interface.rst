.. ---------------------------------------------------------------
.. interface.rst : ports, registers and handshakes of usfd
.. ---------------------------------------------------------------

=====================================
USFD EGPRS2-B USF detector, interface
=====================================

1. Ports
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
res_data      out  32      clk          Result word (section 3.3)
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

2. Register access
==================

2.1 AHB-Lite slave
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

2.2 Register map
----------------

The registers are listed in the following table. "Idle" means detector state
IDLE; "taps" means IDLE or WAIT_TAPS.

======  ==========  ======  ======  ==========================================
Offset  Name        Access  Writes  Fields
======  ==========  ======  ======  ==========================================
0x000   ID          RO              0x5553_4644
0x004   CFG         RW      idle    0 ENABLE, 2:1 STREAM, 4:3 MOD, 8:5 BM_SHIFT,
                                    16:9 WORDS, 21:17 TSC_LEN, 29:22 TSC_WORD
0x008   TSC0        RW      idle    training symbols 0 to 15, 2 bits each
0x00C   TSC1        RW      idle    training symbols 16 to 31
0x010   SPAN        RW      taps    7:0 START (symbol), 13:8 LEN (1 to 48)
0x014   HIST        RW      taps    4:0 X1, 9:5 X2, 14:10 X3, 19:15 X4
0x018   USF_CNT     RW      taps    5:0 positions (0 to 32)
0x01C   CMD         WO      \*      1:0 INDEX, 8 START
0x020   STATUS      RO              2:0 STATE, 4:3 BUF0, 6:5 BUF1, 7 RES_FULL,
                                    15:8 SEQ, 23:16 DROP_COUNT, 25:24 INDEX
0x024   IRQ         RW1C            0 EST, 1 BURST, 2 RESULT, 3 DROP
0x028   IRQ_EN      RW              3:0 enables
0x02C   TB_ROW      RW              5:0 row
0x030   SEARCH_CY   RO              15:0 search cycles of the last burst
0x034   BUSY_CY     RO              15:0 busy cycles of the last burst
0x040   EST[16]     RO              15:0 I, 31:16 Q of T/2 tap k
0x080   PF[16]      RW      taps    11:0 I, 27:16 Q of prefilter tap k
0x0C0   CHAN[5]     RW      taps    11:0 I, 27:16 Q of h0 to h4
0x100   USFMAP[32]  RW      taps    5:0 OFFSET, 8:6 BIT, 23:16 CW
0x180   SOFT[16]    RO              15:0 position 2k, 31:16 position 2k+1
0x1C0   CORR[8]     RO              23:0 accumulator c, sign-extended
0x200   LIST[32]    RO              17:0 metric, 22:18 symbol, 27:23 parent,
                                    31 valid, of final entry i
0x280   TBDATA[10]  RO              row TB_ROW, bits 32j+31:32j
======  ==========  ======  ======  ==========================================

``CMD`` with ``START`` set is accepted only in WAIT_TAPS, and a write with
``START`` clear is accepted in every state and does nothing. A ``SPAN.LEN`` of
0 or over 48, ``USF_CNT`` over 32 and ``CFG.MOD`` of 3 are refused with ERROR.
A search started with ``SPAN.LEN`` 0, its reset value, covers no symbol, so
every soft value is 0, and ``LIST``, ``TBDATA`` and ``SEARCH_CY`` are then
free. Reserved bits are ignored on writes and read 0. Every RW register,
``IRQ``, ``STATUS``, ``EST``, ``SOFT``, ``CORR``, ``LIST``, ``SEARCH_CY`` and
``BUSY_CY`` read 0 after a compute reset. For M below 32, ``LIST`` entries M
to 31 read 0. ``EST`` always holds the
last completed estimate, also during ESTIMATE. ``SOFT`` and ``CORR`` hold the last completed values outside TRACE, and ``LIST`` the final
list of the last search. ``irq`` is the OR of ``IRQ & IRQ_EN``, taken
through a two-flop synchronizer into ``hclk``.

``SEARCH_CY`` counts ``clk`` cycles from the cycle after ``CMD.START`` is
accepted to the write of the last traceback row, inclusive. ``BUSY_CY`` counts
the cycles spent outside IDLE and WAIT_TAPS for the last burst. Both saturate.
``SEARCH_CY`` counts up during the search, and ``BUSY_CY`` is loaded when the
buffer is freed.

3. Resets and handshakes
========================

3.1 Resets
----------

``rst_n`` and ``hresetn`` are asynchronous inputs, each synchronized by a
two-flop chain in its own domain. The chain of ``rst_n`` samples the pin, so
the compute reset is asserted and released two or three ``clk`` edges after
the pin changes. The pin ``hresetn`` sets both flip-flops of its chain at once,
so the fabric reset is asserted as the pin falls and released two or three
``hclk`` edges after it rises. These two flip-flops have an asynchronous set
and are not on a scan chain. Every other flip-flop has a synchronous reset or
none. Registers without reset: the sample pipeline, the held address, data
and response of the bridge, the datapath pipelines and the SRAMs. The
``hclk`` side also synchronizes ``rst_n`` to know when the compute domain is
in reset.

Minimum lengths: ``rst_n`` low for at least 48 ``clk`` cycles (60 ns, 15
``hclk`` cycles); ``hresetn`` low for at least 8 ``hclk`` cycles (32 ns). Both
cover the synchronizers, the root clock gates and the bridge handshake.

A compute reset alone returns the detector to IDLE, frees both buffers, clears
the result register and the registers that section 2.2 gives as reading 0
after a compute reset, and ends any open AHB transfer with ERROR. A fabric
reset alone returns the slave to idle with ``hreadyout`` 1; a transfer cut by
``hresetn`` may or may not take effect in the compute domain, and no other
register changes. From the first ``hclk`` edge that follows the fall of
``hresetn`` by the assertion delay of the integration document, section 7.2,
the slave raises no request and loads no address or write data, so a write
cut in its data phase does not take the bus data of the master's reset. An address phase accepted while the slave's synchronized
reset is still active (the first cycles after ``hresetn`` rises) is answered
with ERROR.

3.2 Bridge
----------

Each accepted transfer crosses to ``clk`` by a level request, held with its
address, direction and write data, and returns by a level acknowledge with the
read data and error flag held. The ``hclk`` side drops the request after it
sees the acknowledge and raises no new one until it sees the acknowledge low.
The ``clk`` side leaves reset disarmed and serves a request only after it has
seen the request low.

3.3 Result port
---------------

``res_data`` is ``{block[4:0], usf[2:0], margin[23:0]}``, where block is the
number of earlier decisions since reset (5 bits, wraps). ``res_valid`` stays 1
until ``res_ready`` is 1 at a rising ``clk`` edge. A decision that finds the register full waits
in DECIDE.


4. Requests that meet
=====================

Requests that can meet on one address or resource are listed in the
following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AHB write of ``PF``, ``CHAN``, ``SPAN``, ``HIST``, ``USF_CNT`` or
       ``USFMAP`` during ESTIMATE, SEARCH, TRACE, CORR or DECIDE
     - ERROR, the register keeps its value and the search uses the old one.
   * - AHB write of ``CFG``, ``TSC0`` or ``TSC1`` outside IDLE
     - ERROR, no change.
   * - AHB read of ``EST`` during ESTIMATE
     - OKAY with the last completed estimate. The new one replaces all 16
       words in one cycle at the end of ESTIMATE.
   * - AHB read of ``TBDATA`` or ``LIST`` during SEARCH or TRACE, or of
       ``SOFT`` during TRACE
     - ERROR. The traceback memories serve only the search then, so a row
       write never meets a register read, and ``SOFT`` is reloaded at the
       end of TRACE.
   * - ``CMD.START`` outside WAIT_TAPS
     - ERROR, no change.
   * - Burst start while a buffer is filling
     - The partial burst is dropped (``DROP_COUNT``, ``IRQ.DROP``) and the new
       burst restarts in the same buffer.
   * - Burst start with both buffers full or busy
     - The new burst is dropped whole (``DROP_COUNT``, ``IRQ.DROP``); its
       ``BURST_SEQ`` value is spent, so later bursts keep their numbers.
   * - Burst start in the cycle in which the detector frees a buffer
     - The start sees the buffer states before the release, so with no other
       free buffer the burst is dropped.
   * - ``CFG`` write that clears ``ENABLE`` or changes ``STREAM`` while a
       buffer fills
     - The partial burst is dropped (``DROP_COUNT``, ``IRQ.DROP``) and its
       buffer is freed.
   * - Buffer fill against the detector's reads
     - Never on one buffer: the sample interface writes only a buffer in
       FILL, the detector reads only the BUSY one.
   * - A decision while ``res_valid`` is 1
     - The detector waits in DECIDE, and the new result is loaded at the next
       ``clk`` edge after ``res_ready`` takes the old one, so ``res_valid`` is
       0 for one cycle.
   * - An IRQ event in the cycle of a write of 1 to that ``IRQ`` bit
     - The event wins and the bit stays 1.
   * - AHB transfer while ``rst_n`` is low or its synchronized copy is
       active in ``hclk``
     - ERROR, nothing is written. A transfer whose request crossed just
       before ``rst_n`` fell may end OKAY, and its write may be lost in the
       reset.
   * - AHB address phase while the slave's own synchronized ``hresetn`` is
       active
     - ERROR in the data phase after the reset ends.
   * - ``hresetn`` during a transfer
     - The slave returns to idle; the write may or may not take effect, and no
       other register changes.
