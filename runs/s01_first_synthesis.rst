=====================================
S01 First synthesis of both levels
=====================================

The first synthesis ran on the complete RTL of both levels at full size, with
registers kept and scan-ready flip-flops, at the slow corner (``make synth-all``
and ``make synth-sweep``). Its purpose was to count cells and to choose
``MISS_ENTRIES``. The counts below are taken from the synthesis summaries
quoted in ``tools/logs/sweep_and_early.txt`` and ``tools/logs/first_synthesis.txt``.

1 Counts
========

The next table gives the cell counts. The top is counted without its four
banks.

============================ ========= ========== ========= ==============
Netlist                      Cells     Flip-flops Buffers   Cell area um2
============================ ========= ========== ========= ==============
ldu_bank                     8,693     2,690      1,514     1,441.2
tilapia_ldu, 8 entries       35,548    10,021     7,465     5,613.7
tilapia_ldu, 16 entries      39,836    10,887     7,844     6,301.4
tilapia_ldu, 24 entries      44,960    11,754     8,604     7,049.1
============================ ========= ========== ========= ==============

The bank's macros add 13,071.4 um2 by the Liberty area (13,362.6 um2 by the
LEF outlines). The synthesis estimate met the clock at every count, with 0 to
5 ps to spare, and the SLVT share was 0.7% in the bank and 2.3% to 3.5% at the
top.

2 Decision
==========

The specification sets ``MISS_ENTRIES`` within 8 to 24 to come nearest the
cell estimate of the top's own logic, 16,000 cells. Every count lies far above
it, and 8 comes nearest, so the RTL default became 8. The planned sizes were
then corrected in the specification to about 36,000 cells for the top's own
logic and 9,000 for a bank. Most of the top's state is in the miss wait queue
(32 items), the store write buffer and the staging register. No function was
added or removed to move a count.

3 Found during the run
======================

Synthesis first counted the clock tree's depth into the port budgets and built
the address adder on the issue inputs as a slow ripple chain, about 200 ps
short. With the tree latency set to zero, as the budgets count from the mean
clock arrival, the adder came out as a parallel-prefix adder and met the
estimate. The front end also moved the low 15 bits of the address sum ahead of
I0, which halved the carry chain on the input path.

4 Not checked
=============

These are synthesis estimates only. No placed or extracted timing existed at
this point.
