==========================================================
Bank run 12: check-bit macros of ways 2 and 3 moved east
==========================================================

Target of release 1.1: on the bank's global route, the tightest area at most
100% of what detailed routing can fill and at most 2% of the die above 100%,
at the frozen RTL, the 205.848 x 135.0 um outline and the locked limits.

Before
======

The release 1.0 flow, rebuilt here at commit ``c42234a`` from an empty build
(the same global route as release run 01):

    [INFO GRT-9011] Tightest area (111.7, 39.9) (114.0, 42.2) um: 137% of what detailed routing can fill; 6.1% of the die is above 100%.

The congestion map (``make congestion-map``, doc/images/ldu_bank_congestion_1_0.png)
shows two strips crowded in the horizontal direction over the full height of
the macros: x = 111 to 119.6 um, over the east half of way 2's low data macro
and the way 2 check-bit macro below it, and x = 60 to 68 um over way 1's.
These are the macros' pin sides, next to the way channels. Over a macro only
M5 (vertical) and M6 (horizontal) are free, since M1 to M4 are the macro's
obstruction, and the top keeps a third of M6 by blockage, so horizontal
demand there has two thirds of one layer.

The crowded gcell edges of the way 2 strip (x = 110.5 to 119.7 um, 2,302
edges) carry 1,523 nets; 13 of them are bank ports and 11 are clock nets. The
strip is crowded by the bank's own east-west nets, not by port wires as bank
run 09 supposed. Read on release run 01's global route with net scripts that
were not kept: about 700 nets cross the way 2 check-bit macro, mostly the read
data of ways 0 and 1 from their B4 registers to the syndrome registers (B5),
which the placer puts in way 2's channel, the B5 outputs back west to the
output stage (B6), and the write data and addresses that run to the macros of
every way. About half of the M6 demand over the macros belongs to nets with
pins on two or more macros.

Change
======

``BANK_CHECK_HIGH_WAYS = 2 3`` in ``flow/scripts/bank_macros.tcl``: the
check-bit macros of ways 2 and 3 sit under the high data macro of their way
(R0) instead of the low one (MY), and the tag macro of way 2 moves to the low
side. The middle of the bank, from way 1's channel to way 2's, then has no
full-height macro below the data row, so the east-west nets there cross only
the data macros.

Figures
=======

===============================================  ============  ===========  ===============================
State                                            Tightest      Die > 100%   Hold buffers at global route
===============================================  ============  ===========  ===============================
release 1.0 flow                                 137%          6.1%         995 (416 SRAM read data)
check-bit macros east, release 1.0 clock tree    125%          4.0%         2,370 (1,840), earlier trial
check-bit macros east, release 1.1 clock tree    121%          4.1%         2,537 (1,963)
===============================================  ============  ===========  ===============================

    [INFO GRT-9011] Tightest area (142.5, 14.8) (144.8, 17.1) um: 125% of what detailed routing can fill; 4.0% of the die is above 100%.
    [INFO GRT-9011] Tightest area (143.6, 4.6) (145.9, 6.8) um: 121% of what detailed routing can fill; 4.1% of the die is above 100%.

The hold buffers of the first moved row are from a trial of the earlier
work whose build was not kept; the other rows were run here. The map of the
second row is doc/images/ldu_bank_congestion_check_east.png.

Result
======

Missed: the crowded share falls by a third and the tightest area by 16
points, but both stay over the targets, and the hot spot moves to the new
position of the way 2 check-bit macro, south-east of its channel. With the
move, the SRAM read data's skew at SS rises to 179 to 217 ps (the clock
report's range; the cause in the clock tree was not read), and the read data
take 1,963 hold buffers at global route, against 0 on the release 1.0
floorplan with the release 1.1 clock tree (bank run 11). The floorplan is
not adopted.
