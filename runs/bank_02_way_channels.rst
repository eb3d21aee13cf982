=====================================
Bank run 02: B4 registers in channels
=====================================

In run 01 the placer left the channels of ways 0 and 3 empty and put every
B4 register near the middle of the bank, against the floorplan of the
specification. Each way's 288 B4 registers (u_ways.way_data and
u_ways.way_check) are now held by an inclusive region to their own channel.

The first region spanned the full height of the data macros, at a placement
density of 0.35. The trial route then rated the middle of the bank at 268 %
of capacity, with 11 % of the die over capacity. The check-bit macro of way
2 abutted tag 0, so the two formed a 25 um wall across the second row; every
east-west wire at x = 103 um had to squeeze through the 9 um band below it.

Two changes followed. The check-bit macros moved to the east side of their
pocket, flush with the channel, which leaves an 8.4 um row gap between tag 0
and the check-bit macro of way 2. The regions were cut to the height of the
read pins (the check-bit macro's read pins up to the top of the data macros'
read pins), since the B4 registers load only from those.

The following table gives the two steps (slow corner, ideal clock,
scan_en at 0).

======================  ==============  ==============
Figure                  Full regions    Read-pin regions,
                                        check bits east
======================  ==============  ==============
Tightest gcell demand   268 %           153 %
Die over capacity       11 %            10 %
Edges without tracks    621             5
Worst setup slack       n/r             -192.8 ps
Total negative slack    n/r             -2447 ps
======================  ==============  ==============

The worst path then ran from the hit vector register u_control.b4_hit[2]
through the way select of 288 bits and the syndrome tree into
u_syndrome.syndrome[5]; at a density of 0.35 the select line's fan-out was
spread over the band, and its buffers alone took 380 ps. Run 03 returns to a
denser placement. The layout picture of this run was not kept.
