===================================================================
Bank run 17: the check-bit macros of ways 1 and 2 in their channels
===================================================================

Target: on the placed bank at the locked outline (205.848 x 135.0 um), every
full cut of ``make crossing-count`` at 0.90 or less of its free tracks, where
the floorplan of bank runs 15 and 16 read 1.00 (cut x = 119.644 um: 1,617 nets
on 1,610 tracks); then, on the chosen floorplan, sign-off's slack, electrical
(SS, TT and FF) and goals checks and the clock-slew check passing on the bank,
and the top rebuilt on that bank passing its slack, electrical, clock-slew
and flat timing checks.

Every layout below was built here at four threads, in scratch folders, from
commit 5df17a2 with the change named. Crossing figures are read from the
placed DEF (3_place); global route is the flow's GRT-9011 line and setup the
flow's worst slack after the global route's repair (FLW-0009).

Cause
=====

Between the way channels stand walls of two abutted data macros, 84 um high
along the north edge. A second-row macro under a wall closes every
north-south cut through it below the data row; the nets that cross there have
only the 9 um band below it and M6, whose free tracks the top's stripes thin
to two thirds. On the floorplan of bank run 15 the check-bit macros of ways 1
and 2 stood under the middle walls (x = 59.8 to 68.2 and 111.3 to 119.6 um),
and the cuts at their pin edges were the tightest on every floorplan tried
(0.93 to 1.04). The write data, the response logic and the far ways' read
data cross there, since the request and response pins are in the west half of
the spine edge.

Floorplans
==========

======  ===========================================  ========================================  ===================================  ==========================================
Run     Change                                       Tightest full cut                         Global route                         Verdict
======  ===========================================  ========================================  ===================================  ==========================================
F1      check-bit macros of ways 1 and 2 inside      FAIL: 1.04 at 68.182 (1,669 / 1,610);     not run                              the macro meets the low data macro at a
        their channel, flush with the low data       0.89 at 119.644 (1,439 / 1,610)                                                corner, so the wall still runs from the
        macro, mirrored                                                                                                             band to the north edge
F2      as F1, 4.83 um clear of the low data         PASS: 0.60 at 86.204 (1,503 / 2,488)      118% at (78.7, 9.1) to (80.9,        chosen
        macro, pins west (R0), no lane below                                                   11.4) um; 1.1% above 100%; setup
                                                                                               -0.9 ps
F3      as F2, pins east (MY)                        PASS: 0.62 at 86.204 (1,534 / 2,488)      116%; 1.4%; setup -105.7 ps          not adopted: setup
F4      as F2, 2.7 um clear                          PASS: 0.59 at 86.204 (1,471 / 2,488)      140% at (70.7, 27.4) to (73.0,       not adopted: the hot spot moves into the
                                                                                               29.6) um; 1.7%; setup +5.3 ps        2.7 um gap
F5      F2 with a soft lane below the two macros     PASS: 0.62 at 86.204 (1,548 / 2,488)      119% at (78.7, 13.7); 1.4%;          no better than F2
                                                                                               setup +43.5 ps
F6      F2 with a hard lane below the two macros     PASS: 0.61 at 86.204 (1,517 / 2,488)      119% at (73.0, 39.9); 1.0%;          no better than F2
        (taps under it removed)                                                                setup +2.0 ps
======  ===========================================  ========================================  ===================================  ==========================================

The full cuts of F2 by group, at the edges of the walls between ways 0 and 1
and between ways 1 and 2 (nets; free tracks of M2, M4 and M6)::

     cut x  row   way0  way1  way2  way3  write  tags  response  control  scan  clock  demand  supply  ratio
    68.182  full   200   219     7     0    842     2       368       83    70      6    1797    3420   0.53
    86.204  full   110   238     9     0    600     2       406       73    59      6    1503    2488   0.60
   102.924  full     0     3    33    27    468   128       433       91    52      6    1241    2400   0.52
   119.644  full     0     1   272   124    486   128       282       63    66      3    1425    3420   0.42

    crossing-count: PASS, 36 cut rows and 42 edge windows within their tracks

The cuts at 68.182 and 119.644 um, which held 1,600 and 1,617 nets on 1,610
tracks under the old floorplan, now have the area under the low data macro
open below the data row (3,420 free tracks). The tightest cut is the west edge
of the tag 0 macro (0.60), which closes the band from y = 29.1 to 50.7 um only.
The tightest band row is 0.86 (cut 102.924), where the old floorplan had band
rows up to 1.17.

F1 shows that the count sees a wall that only meets at a corner: with the
check-bit macro flush against the low data macro's edge, inside the channel,
the two macros still form one barrier from the band to the north edge. The
gap of 4.83 um is half of what the channel leaves beside the macro, and puts
the tag 0 macro's pins 4.86 um from the back of the way 1 check-bit macro.

What the rest of the global route shows
=======================================

The congestion map of F2 (make congestion-map, window 50 to 115 um) shows
the overflow over the way 1 check-bit macro, on M6 in the bands between the
top's stripes, and in the band below it: nets from the west half cross the
macro there, where M1 to M4 are closed. A lane below the macro (F5, F6) and a
narrower gap (F4) moved the hot spot without lowering it. The routing margin
of release 1.1 (at most 100% and 2%) is therefore met for the share of the die
(1.1%) and missed for the tightest area (118%).

The chosen floorplan on scratch (c27)
=====================================

F2 with the clock-net rounds of the routed repair reading TT as well (commits
52faf00 and 680bb28), built through the routed repair and views:

- Detailed route: no violation at the first try. Routed repair: the scan
  edits left no violation; clock rounds: 3 nets over their aims and none over
  their limits before the first round, both rounds undone (one took an SRAM
  trim to 93.5 ps at SS, the other left no fewer nets over their aims); data
  rounds: no net over its limit before the first round, one round kept (45 ->
  27 nets over their aims).
- Sign-off of the bank (``signoff run signoff/ldu_bank.toml -j 8``, whole
  run): 28 checks pass, among them::

      PASS  electrical   19 of 19 items passed
      PASS  slack        36 of 36 items passed
      PASS  drc          3 of 3 items passed
      PASS  lvs          7 of 7 items passed
      PASS  goals        2 of 2 items passed
      figures: ... die_area_um2=27789 ... setup_slack_ns=0.014003 hold_slack_ns=0.010712

  The record check fails on five figures against the record of release run
  03 (synthesis cells 8,931 against 8,693, cell area, timed endpoints,
  exceptions, wire length), since only a recorded run writes them anew.
- Clock-slew (make clock-slew): SS 86.6 ps of 88 (sram_trim8401/Y), TT 55.1
  of 60, FF 46.8 of 60; no pin over at any corner. The clock pins at TT that
  failed on bank run 16 (up to 62.6 ps) are within the limit.
- Hold buffers (make ldu_bank-clock-report): 1,300 of 16,456 standard cells
  (7.9%): SRAM read data 117, port inputs 1,066, scan shift 51, register to
  register 64, output port 1, untimed in func 1. Bank run 16's c23 had 2,307
  (12.6%).
- The top rebuilt on this bank: sign-off's slack and electrical checks pass
  (setup +16.1 ps, hold +12.6 ps); clock-slew passes (top: SS 70.7, TT 53.9,
  FF 50.4 ps); flat timing passes (func SS setup +7.6 ps, FF hold +11.3 ps;
  shift hold +22.5 and +11.3 ps; eight stages on every bank's path; port
  registers within 28.6 ps of their mean against 53.3; scan_en timed to all
  20,825 SE and test-enable pins in shift).
- The clock-path limit tried again with sign-off 1.6d: with the bank's
  constraints' clock-path limit set to 10 ps, the electrical check passed 19
  of 19 items, against clock pins of up to 86.6 ps at SS.

The bank's ports keep their regions (section 9.6 of the specification); the
pin placer puts them within those regions by the cells behind them, so their
places move from one layout to the next (686 of 693 by a median of 1.3 um
between bank run 16's c25 and this layout).


In the clean run
================

Release run 05's first clean run (commit 7fa0989) built this layout byte for
byte and signed the bank off, but the top's DRC found a via of the bank's grid
32 nm from the way 2 check-bit macro's pins: an M5 strap stood 0.05 um inside
that macro's pin edge. The macros in the channels now move by whole sites
until no strap lies within 0.1 um inside their pin edge (way 1 stays at
4.806 um, way 2 moves to 4.752 um). On that layout (release run 05 at
a1e7d7d) the crossing count's tightest full cut is 0.61 and the global route
reads 139% at (73.0, 47.9) to (75.2, 50.2) um, beside the way 1 check-bit
macro's top corner, with 1.4% of the die above 100%; both levels sign off
(runs/release_05_clean.rst).
