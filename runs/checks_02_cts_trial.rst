=====================================================
Checks 02: flat timing trial on the top's clock tree
=====================================================

Flat timing was tried before the top was routed, to see the return path and
the port registers with real clock arrivals. The top came from its clock tree
database (``4_cts.odb``, written to DEF), with its wires estimated from
placement by the platform's layer resistance and capacitance
(``estimate_parasitics -placement``). The banks were the routed bank of
00:16 with its extracted SPEF under each instance path. Every loaded net had
parasitics. The top had had no timing repair after its tree, so hold at the
top is not yet judged by this trial, and none of these figures are sign-off
results.

1 Port registers
================

The first trial counted a clock gate in the return crossbar
(``u_return_xbar.g_lane[1].u_r7_gate.u_cell``) as a port register, since its
enable is fed from the banks' outputs. Its clock pin sits at the root of its
gated branch, 131 ps ahead of the mean, which failed every bank. Only
flip-flops are now counted, as in the level sign-off. The next table gives
the result with that change.

========  ======  ==========  ===========  ==================
Bank      Corner  Top mean    Bank mean    Worst from mean
========  ======  ==========  ===========  ==================
u_bank0   slow    809.7 ps    761.0 ps     43.5 ps
u_bank1   slow    808.5 ps    799.7 ps     31.5 ps
u_bank0   fast    516.6 ps    457.1 ps     51.2 ps
u_bank1   fast    515.4 ps    500.3 ps     40.2 ps
========  ======  ==========  ===========  ==================

Banks 2 and 3 read as banks 0 and 1 within 1.2 ps. Every bank passes the bar
of 53.3 ps, but the west banks' own registers arrive about 50 ps (slow) and
60 ps (fast) before the top's registers at their ports, which leaves about 2 ps
at the fast corner.

2 Slack
=======

The next table gives the worst slack of the flat design.

======  ======  ==========  =========  ==========  =========
Mode    Corner  Setup WNS   Endpoints  Hold WNS    Endpoints
======  ======  ==========  =========  ==========  =========
func    slow    -108.4 ps   30         -36.1 ps    226
func    fast    173.7 ps    0          -56.1 ps    869
shift   slow    6322.9 ps   0          -14.7 ps    19
shift   fast    6603.3 ps   0          -43.6 ps    521
======  ======  ==========  =========  ==========  =========

The setup misses are of two kinds. The worst (-108.4 ps) are ``scan_out``
ports of the north-east bank's chains in the functional mode, where the
constraints give scan outputs the west budget of 480 ps, and the chain ends
cross the die to the south channel. The others are cycle 7, the return from
the east banks into R7 (bank 1 at -93.2 ps, bank 3 at -17.6 ps, banks 0 and 2
at 70.8 and 91.9 ps). The worst return path runs from
``u_bank1/u_output.rsp_op[1]`` through the lane select (fanouts of 21 and
24) and five hold buffers into ``r7_lane[19]``, and its launch clock arrives
87 ps after the capture clock, of which reconvergence credit gives back 45 ps. The hold misses are ports and the scoreboard's specifier
registers, which the top's repair after its tree is meant to mend.

3 Not run
=========

This trial says nothing about the top's routed wires or its repair. It was
not run through ``make`` and left no files in the repository beyond this
record.
