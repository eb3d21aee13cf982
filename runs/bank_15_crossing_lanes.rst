======================================================
Bank run 15: crossing lanes under the check-bit macros
======================================================

Target: under the design-rule limits of section 11.6 of the Tilapia-LDU
Specification, a bank whose detailed route closes at the first try and whose
routed repair and edits leave no violation, with sign-off's slack and
electrical checks and the clock-slew check passing. Limits run 01 records 17
layouts of the release 1.1 floorplan that each ended at x = 110 to 120 um of
the spine edge, below the way 2 check-bit macro.

Crossing count
==============

``make crossing-count`` (scripts/crossing_count.py) reads a placed DEF and,
at every macro edge and at x = 115 um, counts the signal nets whose pins lie
on both sides of the cut, by group, against the horizontal tracks of M2, M4
and M6 that no macro, blockage, strap or via stack takes there. A second row
of each cut counts the band below the low macro row alone (y = 0 to 9 um),
with the nets whose pins on one side all lie in that band. The band rows are
printed and not judged, since such a net may climb over the macro to M6,
which the full row counts. The verdict also takes the pins per 5 um of the
spine edge against its free M5 tracks. ``make crossing-count-cases`` shows the
count failing a crowded cut and stopping on seven layouts that it cannot read.

Every figure below was read from the placed DEF (3_place) of the run named.

=================================  ===============================  ===============================  ===========  =======
Floorplan                          Tightest full cut                Tightest band cut                Band rows    Verdict
                                                                                                     over
=================================  ===============================  ===============================  ===========  =======
release 1.1 (release run 03)       0.93 at 119.6 (1,496 / 1,610)    1.25 at 137.7 (563 / 450)        6            PASS
limits run 01, x7 (0e4222b)        0.99 at 68.2 (1,608 / 1,622)     1.17 at 115.0 (552 / 473)        4            PASS
c1, pins two tracks apart          0.99 at 68.2 (1,605 / 1,622)     1.23 at 119.6 (582 / 473)        7            PASS
c2, check-bit macros 2, 3 east     1.04 at 68.2 (1,679 / 1,622)     1.10 at 119.6 (513 / 466)        4            FAIL
c3, way select per pair (RTL)      0.98 at 68.2 (1,622 / 1,657)     1.15 at 86.2 (586 / 511)         1            PASS
c5, pins as committed              1.00 at 68.2 (1,626 / 1,622)     1.36 at 115.0 (642 / 473)        7            FAIL
c9, c5 with crossing lanes         0.95 at 68.2 (1,547 / 1,622)     1.07 at 86.2 (500 / 466)         1            PASS
=================================  ===============================  ===============================  ===========  =======

The full cuts at the pin sides of the way 1 and way 2 low macros (x = 68.2
and 119.6 um) are the tightest on every floorplan, at 0.93 to 1.04, and the
band below the check-bit macros of ways 1 and 2 held up to 642 crossing nets
on 473 tracks. In the groups of the count, the write data (372 to 821 nets),
the response logic (222 to 572, with the way select and the ECC logic) and
the read data of the far ways cross there. The spine edge is within its
tracks on every floorplan (0.42 at most with M5 and M3; 0.99 with M5 alone on
release 1.1 and x7, where the pins stood one track apart).

Layouts
=======

The runs were made here at commit 62488d1 with the changes named, at four
threads, in scratch folders. Global route is the flow's GRT-9011 line.

======  ===============================================  ===============  ===========  =============================================
Run     Change (on the run above unless named)           Global route     Detailed     Routed repair and sign-off
                                                                          route
======  ===============================================  ===============  ===========  =============================================
x7      limits run 01, committed at 0e4222b              139%, 7.4%       12.5 min     reroute of the edits left one short
c1      pins two M5 tracks apart and 0.4 um from the     134%, 5.6%       3.0 min, 0   slack passes; 50 pins over 160 ps at SS,
        straps' assumed places                                                         worst 440 ps, on nets led round the check-bit
                                                                                       macros at up to 17 times their length
c2      c1 with the check-bit macros of ways 2 and 3     144%, 6.1%       not run      global route failed (GRT-0232)
        under the high data macros
c3      c1 with the way select per pair kept as a        135%, 7.1%       not run      10,280 cells against 8,931; not adopted
        module (RTL)
c4      c3 with the response pins in the middle          153%, 7.3%       not run      not adopted
c5      c1's pins with the straps read from the grid     136%, 6.8%       16.6 min, 0  580 pins at or over the limits after 12
                                                                                       rounds; stopped
c6, c7  B5, B6 and RMW data registers held between       n/a              not run      the tree stopped: SRAM lead 14.2 ps at FF
        the pairs
c9      c5 with cell-free lanes under the check-bit      130%, 6.5%       1.2 min, 0   slack passes; 3 clock pins at 205 ps;
        macros                                                                         clock-slew 16, 60 and 27 pins over at SS,
                                                                                       TT and FF; 3,296 hold buffers (17.2%)
c10     c9 with lanes 2 um wider                         144%, 7.6%       not run      not adopted
c11     c9 with the tree aimed at 60 ps, its cells at    129%, 5.9%       0.7 min, 0   slack and electrical pass; clock-slew 5, 7
        most 50 um apart, trims chosen at 75 ps                                        and 6 over; 2,185 hold buffers (12.2%)
c13     c11 with the B5 registers held between the       480%             not run      global route failed, as in bank run 13
        pairs
c14     c11 with the tree's cells at most 25 um apart    135%, 5.4%       1.5 min, 0   slack and electrical pass; clock-slew 3, 4
                                                                                       and 4 over; 1,876 hold buffers (10.1%)
c15     c14 without non-default rules on the tree        129%, 6.3%       1.5 min, 0   1 pin at 162 ps; clock-slew 6, 10 and 10
                                                                                       over; 1,670 hold buffers (8.9%)
c16     c14 with clock wires from M2                     136%, 5.9%       7.6 min, 1   not adopted
c17     c9 with cells 25 um apart, no rules, no aim      129%, 6.0%       1.1 min, 0   hold -12.3 ps at FF; 4,021 hold buffers
c18     c9 with cells 50 um apart, no rules, no aim      127%, 6.2%       1.0 min, 0   2 pins at 180 ps; clock-slew 1, 7 and 6
                                                                                       over; 2,404 hold buffers (13.2%)
c14r    c14 with the routed repair of clock nets         135%, 5.4%       1.5 min, 0   slack, electrical and clock-slew pass;
                                                                                       setup +9.0 ps, hold +3.0 ps; 1,872 hold
                                                                                       buffers (10.1%); the top built on it passed
                                                                                       its slack and electrical checks, but flat
                                                                                       timing put the banks' port registers up to
                                                                                       61.9 ps from the mean of both sides (53.3)
c18r    c18 with the routed repair of clock and data     127%, 6.2%       1.0 min, 0   slack (setup +46.8 ps, hold +9.0 ps),
        nets (committed at bb85ba9)                                                    electrical and clock-slew pass; 2,396 hold
                                                                                       buffers (13.2%)
======  ===============================================  ===============  ===========  =============================================

Cause and fix
=============

The pins alone (c1, c5) took the spine edge off the list of faults, but the
routed slews of c1 showed the cause: every net over the limit ran between the
pocket west of a check-bit macro and the way channel east of it, at y = 5 to
47 um, and was routed at 3 to 17 times its span. The band below the macro
was full of cells and their pin access, and M6 over the macro has two thirds
of its tracks, so the router led those nets round the macro. With no cells in
the band below each check-bit macro (c9), detailed routing closed in a
tenth of the time, the routed repair left 16 pins at its limits instead of
580 at the same pins, and the band rows of the crossing count fell from seven
over their tracks to one.

The clock nets that cross the way 2 check-bit macro still came out at 100 to
205 ps. A tree aimed at 60 ps with its cells at most 25 um apart (c14) took
most of them below the limit, but it was deeper: its timing view put the
clock-tree path at 601 ps at SS against a mean of 547 ps at the port
registers (508 against 471 in release 1.1), and the top, which balances its
own port registers to the view, then stood up to 62 ps after the east banks'
port registers in flat timing. Without that aim, with wires of at most 50 um
and without non-default rules on the tree (c18), the gap is 30 ps. The
routed repair now takes what is left (flow/scripts/clock_net_repair.tcl): each
clock net with a load within 10% of the clock-path limit at SS or FF gets the
strongest clock buffer as its driver and is routed again ahead of the timing
repair, and each other net that the timing repair leaves within 10% of the
160 ps limit gets a BUFx8 and a new route after it. On c18 that took 7 clock
nets, left 4 under the limit and over the aim (the SRAM trims, which are
held, at 82 to 84 ps at SS), and took all 25 data nets under the aim.

A per-pair way select in the RTL (c3) cut the raw read data of ways 2 and 3
that crossed the middle of the bank, but its pair outputs and 1,350 more
cells took their place, and the global route was no better, so the RTL was
not changed. The tightest full cut stays at 0.95 to 1.0 of its tracks on
every floorplan tried, so the outline's aspect was not changed: the width is
set by the macros and the 14 um channels (section 9.2 of the specification).

Open
====

- The routing-margin target of release 1.1 (at most 100% at the tightest
  global-route area and at most 2% of the die over 100%) is missed: 127% and
  6.2% on the committed floorplan (c18r); the best figures were 127% (c12,
  c18) and 5.4% (c14). Three distinct
  floorplans were tried in this run (pins, check-bit macros moved, crossing
  lanes), with the way select per pair as a fourth, so the item stays in
  signoff/pending with the committed figure.
- Hold buffers are 13.2% of the bank's standard cells on c18r (10.1% on
  c14r), against at most 10%. The bank's inputs take 1,460 of them at FF, the
  SRAM read data 607 (skew 155 to 217 ps at SS) and register-to-register
  paths 265, mostly from B4 to B5. Release 1.1 had 1,016 (7.7%).
- These are scratch runs. The release run repeats the committed flow from a
  clean checkout.
