=====================================================
Checks 03: project checks on the final layouts
=====================================================

The project's checks were run on the final layouts of both levels
(``make -f tools/checks.mk scan-flush check-outline slvt-layout clock-slew``
and ``make -f mk/checks.mk flat-timing -j4``): the bank's final DEF of 00:16
with its extracted views of 00:33, and the top's final DEF and extraction of
00:54. Both netlists were read back from the DEFs. The bank's DEF is the one
that its whole sign-off run read.

1 Scan shift
============

All 4 bank chains and all 20 top chains shifted with their stitched length
and polarity through the routed netlists, clock trees and repair buffers
included (``SCAN FLUSH PASS: 4 chains`` and ``SCAN FLUSH PASS: 20 chains``).
The trace found every one of the 2,690 bank and 10,021 top scan flops on a
chain.

2 Flat timing
=============

Every loaded net had parasitics, from the top's extraction and the bank's
under each of the four instance paths. The next table gives the worst slack
of the flat design.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    slow    7.0 ps      15.3 ps
func    fast    214.4 ps    3.6 ps
shift   slow    6394.1 ps   21.9 ps
shift   fast    6634.1 ps   6.6 ps
======  ======  ==========  ==========

The worst setup path lies inside each bank (``u_syndrome.syndrome[30]``,
7.0 ps), 5.9 ps less than the bank's own sign-off run gave for its worst path
(12.9 ps), with the bank's clock driven by its views' port driver. The worst hold path is the store address input at
the top (``u_issue.i0_st_addr[15]``, 3.6 ps at the fast corner).

The hit path holds all eight register stages through every bank. The next
table gives the worst setup slack of cycle 7, each bank's return, and of the
tightest bank cycle, at the slow corner.

========  ===============  ===============  ===============
Bank      Cycle 7 (B6-R7)  Cycle 3 (B2-M3)  Cycle 5 (B4-B5)
========  ===============  ===============  ===============
u_bank0   18.5 ps          28.6 ps          25.4 ps
u_bank1   14.6 ps          30.7 ps          25.4 ps
u_bank2   21.5 ps          28.7 ps          25.4 ps
u_bank3   12.3 ps          30.8 ps          25.4 ps
========  ===============  ===============  ===============

The next table gives the clock arrival of the port registers on both sides of
each bank interface (1,779 at the top and 679 in the bank), against the bar of
53.3 ps from their mean.

========  ======  ==========  ===========  ==================
Bank      Corner  Top mean    Bank mean    Worst from mean
========  ======  ==========  ===========  ==================
u_bank0   slow    655.2 ps    661.1 ps     33.1 ps
u_bank1   slow    654.0 ps    644.3 ps     27.3 ps
u_bank2   slow    655.5 ps    662.1 ps     30.7 ps
u_bank3   slow    654.3 ps    643.8 ps     28.7 ps
u_bank0   fast    373.1 ps    364.8 ps     13.3 ps
u_bank1   fast    372.6 ps    362.4 ps     14.7 ps
u_bank2   fast    373.3 ps    365.2 ps     13.1 ps
u_bank3   fast    372.6 ps    361.6 ps     15.2 ps
========  ======  ==========  ===========  ==================

The verdict was ``FLAT TIMING PASS``. Against the trial on the top's clock
tree (Checks 02), the balance of the two sides went from 49 to 6 ps, and
cycle 7 from bank 1 from -93.2 to 14.6 ps.

3 Outlines and SLVT
===================

Both outlines are rectangles equal to their floorplans', and both channels
between the west and east banks are 11.976 um. The SLVT share of the final
layouts is 7.1% in the bank (19,343 cells) and 11.5% at the top (60,808
cells). No constraint file sets ``set_max_transition -clock_path``, so the
clock-path slew was not measured.

4 Static drop
=============

The drop sum read both levels' whole sign-off runs, each on the final DEF
above. It failed on both rails, as the next table shows.

======  ===========  ===========  ===========  ========
Rail    Bank         Top          Together     Limit
======  ===========  ===========  ===========  ========
VDD     0.637%       3.030%       3.667%       3%
VSS     0.889%       3.260%       4.149%       3%
======  ===========  ===========  ===========  ========

The top alone is over its own share of 2%, which its sign-off run fails as
well (``3.2599 % (at most 2), 22.8 mV at u_bank0``). Its worst drop lies at
the north banks' instances, where the top's grid delivers the banks' power to
their M6 pins. The bank stays within its 1%.

5 Not run
=========

The clock-path slew was not measured, since no constraint limits it. The
SLVT share and the outlines were counted on the final DEFs only.
