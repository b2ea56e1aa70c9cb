.. ---------------------------------------------------------------
.. vectors.rst : layout of the model's test vector files
.. ---------------------------------------------------------------

=======================
USFD test vector format
=======================

1. Files
========

The reference model writes one file for each case to ``tests/cases/NAME.hex``,
in ``$readmemh`` form, one 32-bit word a line, with a comment line at the top
naming its generator. Word addresses below are decimal. A file holds a header
of 16 words and then one block of 2048 words for each burst, burst b starting
at word 16 + 2048 b.

2. Header
=========

The header words are listed in the following table.

======  ==============================================================
Word    Content
======  ==============================================================
0       0x5553_4644
1       Number of bursts B (1 to 8)
2       CFG value (ENABLE set)
3       TSC0
4       TSC1
5       Stream ID of the case (also in CFG.STREAM)
6       Number of words of the other stream interleaved per sample (0 or 1)
7..15   Zero
======  ==============================================================

3. Burst block
==============

The words of a burst block are listed in the following table. "Expected"
words are what the detector must show after that burst.

==========  ==============================================================
Offset      Content
==========  ==============================================================
0           Burst index for CMD (0 to 3)
1           Number of samples S of the burst (2 x (CFG.WORDS + 1))
2           SPAN
3           HIST
4           USF_CNT
5..20       PF[0..15]
21..25      CHAN[0..4]
26          Expected SEARCH_CY when the model gives it, else 0
27          1 when a result is expected after this burst
28          Expected res_data
29..31      Zero
32..63      USFMAP[0..31]
64..79      Expected EST[0..15]
80..95      Expected SOFT[0..15]
96..103     Expected CORR[0..7] (24-bit value, sign-extended)
104..127    Zero
128..159    Expected LIST[0..31] in the register's format (0 past M)
160..639    Expected traceback rows 0 to 47, ten words a row (TBDATA[0..9])
640..1023   Zero
1024..1535  Samples 0 to S-1 as {Q, I}, zero past S
1536..2047  Zero
==========  ==============================================================

Rows past SPAN.LEN are zero and need not be compared.
