.. ---------------------------------------------------------------
.. units.rst : unit partition and internal interfaces
.. ---------------------------------------------------------------

========================
USFD units and interfaces
========================

1. Partition
============

The top module ``usfd`` holds the units below, the four SRAM wrappers, the
four root clock gates and the reset synchronizers. Every unit takes its
(gated) clock ``clk`` and the active-high synchronous reset ``rst`` of its
domain. A pulse is one ``clk`` cycle wide. ``IW = $clog2(M)``.

The units and their clocks are listed in the following table.

================  ===========  =============================================
Module            Clock        Function
================  ===========  =============================================
usfd_sample_if    clk (free)   Pass-through pipeline, capture, buffer states
usfd_mac          mac gate     Two complex MAC lanes: estimate and prefilter
usfd_bm           search gate  Parent store, ISI, four branch-metric lanes
usfd_list         search gate  Sorted survivor list, four-candidate merge
usfd_traceback    trace gate   Soft values from the stage lists
usfd_corr         trace gate   Codeword correlation, decision
usfd_regs         regs gate    Register bank and read multiplexer
usfd_ctrl         clk (free)   Burst lifecycle, stages, gate enables, result
usfd_bridge       clk (free)   Compute side of the bridge
usfd_ahb          hclk         AHB-Lite slave and fabric side of the bridge
================  ===========  =============================================

2. List entry
=============

An entry is a packed vector of ``EW = 39 + IW`` bits, listed from the most
significant field down in the following table.

==========  ======  ========================================================
Field       Width   Meaning
==========  ======  ========================================================
valid       1       Entry holds a survivor
metric      18      Path metric
parent      IW      Rank of the parent in the previous stage's list
sym         5       Symbol x(n)
hist        15      {x(n-1), x(n-2), x(n-3)}, x(n-1) in bits 14:10
==========  ======  ========================================================

An invalid entry is all zeros.

3. Interfaces
=============

3.1 usfd_list
-------------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
clear           in   1          Pulse: every entry becomes invalid (zero)
cand_valid      in   1          The four candidates are merged this cycle
cand            in   4 x EW     Candidates sorted, cand[0] first
entries         out  M x EW     Registered list, entries[0] best
==============  ===  =========  =============================================

``clear`` and ``cand_valid`` never meet. The merge follows section 3.5 of the
specification: an existing entry wins a tie, invalid entries lose to every valid
candidate, an invalid candidate never enters.

3.2 usfd_bm
-----------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
cfg_mod         in   2          CFG.MOD
cfg_bm_shift    in   4          CFG.BM_SHIFT
chan_i, chan_q  in   5 x 12     h0 to h4
hist            in   20         HIST register
y_i, y_q        in   16         Prefilter value of this stage, held
stage_start     in   1          Pulse: start a stage
first_stage     in   1          With stage_start: stage 0 (parent from hist)
list_entries    in   M x EW     Loaded into the parent store at stage_start
cand_valid      out  1          Candidates valid
cand            out  4 x EW     Sorted candidates of one parent, 4 points
stage_done      out  1          Pulse: the list is final this cycle
parent_valid    out  M          Parent store valid bits
parent_metric   out  M x 18     Parent store metrics
parent_symbols  out  M x 20     Parent store {sym, hist}
==============  ===  =========  =============================================

At ``stage_start`` (cycle t) the parent store loads ``list_entries`` (or the
initial parent) with the renormalization offset ``list_entries[0].metric``
(0 in stage 0), and ``y_i``/``y_q`` are latched. The list is cleared in the
same cycle by the controller. Candidates for parents 0 to NP-1 (NP = 1 in
stage 0, else M) and point groups 0 to P/4-1 issue one group a cycle;
``stage_done`` is 1 in the first cycle in which ``entries`` hold the merge of
the last group. The controller may raise ``stage_start`` again in that cycle,
so a stage of K groups takes K + 5 cycles.

The store loads ``list_entries`` also at ``stage_done``, so that it holds the
final list of every stage, the last one included, from the next cycle until
the next ``stage_done``. The ``parent_*`` outputs show the store as it is.

3.3 usfd_mac
------------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
est_start       in   1          Pulse: compute the estimate
cfg_tsc_word    in   8          CFG.TSC_WORD
cfg_tsc_len     in   5          CFG.TSC_LEN
tsc             in   64         {TSC1, TSC0}
pf_start        in   1          Pulse: prefilter one symbol
pf_symbol       in   8          Burst symbol s, with pf_start
pf_i, pf_q      in   16 x 12    Prefilter taps
rd_en           out  1          Buffer read
rd_addr         out  8          Buffer word address
rd_data         in   64         Word read, one cycle after rd_en
est_done        out  1          Pulse: est_taps final
est_taps        out  16 x 32    {Q, I} of each T/2 tap, held
pf_done         out  1          Pulse: pf_y final
pf_y_i, pf_y_q  out  16         Prefilter result, held
busy            out  1          An estimate or prefilter is running
==============  ===  =========  =============================================

``est_start`` and ``pf_start`` only arrive while ``busy`` is 0. The
multiplier operands are held still while no result is used.

3.4 usfd_traceback
------------------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
start           in   1          Pulse: the last list is being read
span_len        in   6          SPAN.LEN
list_done       in   1          Pulse: the store takes the final list
list_stage      in   6          Stage of that list, with list_done
parent_valid    in   M          Parent store valid bits
parent_metric   in   M x 18     Parent store metrics
parent_symbols  in   M x 20     Parent store {sym, hist}
usf_offset      in   32 x 6     USFMAP offsets
usf_bit         in   32 x 3     USFMAP bit indices
usf_cnt         in   6          USF_CNT
soft_value      out  32 x 16    Soft values, held
done            out  1          Pulse: soft final
==============  ===  =========  =============================================

Each ``list_done`` starts a scan of the store, positions 2p and 2p + 1 in
cycle p + 1 after it (p = 0 to 15), through four pipeline stages: bit of
every entry, first disagreeing or last valid entry, its metric, then the
signed gap. A position whose source stage (specification section 3.7) equals
``list_stage`` takes its value, and a position without a soft value takes 0
in every scan. The values collect in working registers and are copied to
``soft_value`` after the scan that follows ``start``, so ``soft_value``
changes once a burst. The store is read up to 19 cycles after ``list_done``.
The controller connects ``list_done`` and ``list_stage`` to ``tb_wr_en`` and
``tb_wr_row``, and ``start`` comes one cycle after the last ``list_done``.

3.5 usfd_corr
-------------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
start           in   1          Pulse: correlate the soft values
burst_index     in   2          CMD.INDEX of this burst
soft_value      in   32 x 16    Soft values
usf_cw          in   32 x 8     USFMAP codeword bits
usf_cnt         in   6          USF_CNT
corr            out  8 x 24     Accumulators, held
done            out  1          Pulse: corr final (and decision, index 3)
dec_usf         out  3          Decision, with done at index 3
dec_margin      out  24         Margin, with done at index 3
==============  ===  =========  =============================================

3.6 usfd_sample_if
------------------

==============  ===  =========  =============================================
Port            Dir  Width      Meaning
==============  ===  =========  =============================================
smp_in          in   36         Bus from the west port
smp_out         out  36         Bus to the east port
cfg_enable      in   1          CFG.ENABLE
cfg_stream      in   2          CFG.STREAM
cfg_words       in   8          CFG.WORDS
wr_en           out  1          Buffer write
wr_buf          out  1          Buffer written
wr_addr         out  8          Word address
wr_data         out  64         Word
take            in   1          Pulse: the oldest full buffer becomes busy
release_buf     in   1          Pulse: the busy buffer becomes free
full_valid      out  1          A full buffer waits
busy_buf        out  1          Index of the busy buffer
buf_state       out  2 x 2      State of buffers 0 and 1
busy_seq        out  8          BURST_SEQ of the busy buffer's burst
drop_count      out  8          DROP_COUNT
drop_event      out  1          Pulse: a burst was dropped
==============  ===  =========  =============================================

The top enables a buffer for ``wr_en`` with ``wr_buf`` equal to its index, or
for ``rd_en`` of the MAC while it is the busy buffer. The sample interface never
writes the busy buffer, so the two never meet.

3.7 Traceback memory port
-------------------------

The controller writes row n at ``stage_done`` of stage n, and the register
bank reads row ``TB_ROW`` for ``TBDATA`` outside SEARCH and TRACE. The two
never meet.
