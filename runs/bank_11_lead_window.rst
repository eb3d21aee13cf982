=======================================================
Bank run 11: the SRAM clock lead built to its window
=======================================================

Target of release 1.1: the bank's hold buffers at most 10% of its standard
cells (taps, fillers and decaps left out), counted by the project's clock
report, with the SRAM read-data class removed at its cause. Release 1.0 has
1,421 hold buffers among 13,685 standard cells (10.4%), 840 of them on the
SRAM read data at SS (clock run 01, release run 01).

Cause
=====

The B4 registers capture the SRAMs' read data 196 ps after the SRAM clock
(the macro's one view with its 10% early derate) at every corner, so the
skew S between the B4 registers' late clock and the SRAM pin's early clock
must stay under about 180 ps at SS, and under 175 ps for the 5 ps that the
routed repair keeps (Tilapia-LDU Specification, section 11.3). S is the lead
at SS plus D, the B4 registers' place behind the earliest launching register.

Read on the release 1.0 flow rebuilt here (commit ``c42234a``, global route,
placement estimates; ``flow/scripts/clock_report.tcl`` and a probe of the
clock arrivals at each macro's pins and its B4 registers):

* The trims set each macro's lead at FF only, in steps of one BUFx6f: a
  macro stopped as soon as its lead was under the aim plus one step, so leads
  ended anywhere from 70 to 80 ps at FF, and 74 to 97 ps at SS.
* The skew S at SS was 142 to 178 ps by macro, highest at ways 1 and 2,
  whose B4 registers sit late in the tree (their capture clock ends 20 ps
  after the other ways'). 416 hold buffers on the read data at global route,
  840 after the routed repair.
* Inserted one at a time on a macro clock pin, RVT buffers add 11 to 35 ps at
  FF and 21 to 90 ps at SS (BUFx2 35/80, BUFx3 23/50, BUFx4f 17/36, BUFx6f
  11/21, BUFx12f 7/9 ps), so their delay grows 1.9 to 2.7 times from FF to
  SS; an SLVT stage of the register side's chain grows 1.55 times (BUFx4 14/22
  ps), whatever its size. Every ps of FF lead moved from the chain into small
  RVT trims takes 0.5 to 1.1 ps off the lead at SS.

Changes
=======

In ``flow/scripts/sram_clock_post.tcl`` and ``flow/ldu_bank/config.mk``:

* The register side's SLVT chain is built to the aim plus a reserve of 40 ps
  at FF (``SRAM_CLOCK_TRIM_RESERVE``).
* Each macro then takes up to four trims from ``SRAM_CLOCK_TRIM_CELLS``
  (BUFx2, BUFx3, BUFx4f, BUFx6f and BUFx12f, RVT), the ones whose delay grows
  most first. A trim is kept when the macro's lead at FF stays at or above the
  65 ps aim and the slew at every pin of its trims stays within 90 ps at SS
  (``SRAM_CLOCK_TRIM_SLEW``, the worst that the branch alone gave a macro
  pin). The first trim stands beside the branch's driver and drives the wire
  to the macro; further ones go in ahead of it.
* The B4 clock gate stays two chain stages short of the register tree's root
  (``SRAM_CAPTURE_EARLY`` 2). Three stages were adopted first (commit
  ``c6d2dca``) and taken back (commit ``a947f96``), as given below.

The top's configuration gives no ``SRAM_CLOCK_TRIM_CELLS`` and keeps the
single-cell trims, so its clock tree is built as in release 1.0.

Trials
======

All trials start from the same bank placement (the release 1.0 floorplan)
and rebuild the clock tree and global route; the hold buffers are those of
the clock report at global route (before the routed repair) or on the routed
level where routed. Buffers: all hold buffers; SRAM: the read-data class;
ports: the port-input class.

==============================================  =======  =====  =====  ============  =======================
Trial                                           Buffers  SRAM   Ports  S at SS (ps)  Leads FF / SS (ps)
==============================================  =======  =====  =====  ============  =======================
release 1.0 flow, global route                  995      416    547    146-178       70-80 / 74-97
release 1.0 flow, routed (release run 01)       1,421    840    547    130-194       79.4 / 88.9 (least)
trim list, reserve 40, global route             913      168    570    126-164       65-77 / 47-82
same, routed                                    1,056    306    570    164-190       63-91 / 48-93
trim list, reserve 60                           949      366    565    145-167       68-80 / 59-78
trim list, reserve 40, aim 60 at FF             840      193    570    124-163       n/r
trim list, reserve 40, aim 60, B4 tap 3         1,008    0      932    102-144       n/r
trim list, reserve 40, B4 tap 3                845      0      806    102-143       63-77 / 42-80
same, routed                                    875      24     806    160-163       75-91 / 57-98
release flow, tap 2, routed (release run 02)    1,016    249    580    131-198       62-91 / 46-93
==============================================  =======  =====  =====  ============  =======================

S at SS on the routed rows is the range of the buffered read-data chains in
the clock report; on the global-route rows it is the probe's range over the
twelve data and check-bit macros. The leads are those of the SRAM clock lead
report, on placement estimates after the clock tree's repair, or on the
routed level with extracted parasitics.

Two earlier trials, on the check-bit macros' alternative floorplan of bank
run 12, kept one trim cell and raised only its count: with up to six BUFx6f
trims, 1,140 hold buffers at global route (604 on the read data); with the
chain aimed two trims higher and up to seven trims, 1,421 (852). Their builds
were not kept; the figures are those of their clock reports.

Findings:

* The trim list takes the lead at SS under the lead at FF: 42 to 80 ps at SS
  for 63 to 77 ps at FF on estimates, against 74 to 97 ps at SS before.
* A larger reserve (60 ps) spent the trims' count on large cells and gave no
  more; an aim of 60 ps at FF gave little more, since the cells' steps (7 to
  35 ps at FF) leave each macro's lead up to one step above the aim anyway.
* The B4 tap three stages short removes the read-data class at global route
  and leaves 24 buffers on it after the routed repair. It moves the B4
  registers, which are port registers too, earlier: the port registers then
  lie -45.9 to 39.2 ps from their mean at SS, and the port inputs take 236
  more hold buffers at FF, since the mean that their budgets count from moves
  earlier. In the first runs of release run 02 this layout missed sign-off:
  the register that the port budgets count from (the one nearest the mean at
  every corner) lay among the B4 registers in the flow and among the others
  in sign-off, 36 ps later at SS, and ``rst_n`` missed setup at SS by 29 ps at
  11 registers. With 700 of the 2,704 registers about 45 ps ahead of the
  rest, the mean falls between two groups and the choice is not stable, so
  the tap went back to two stages.
* Routing raises every lead by 10 to 20 ps: the SRAM branch's wires arrive
  earlier on the routed layout than their estimates. Trimming again on the
  routed level would take that off; it is not done in this release.

Result
======

The release flow (trim list over a 40 ps reserve, B4 tap two stages short,
and the routed repair of release run 02) gives on the routed bank of release
run 02:

    clock_report: 1016 hold buffers in 718 chains
    sram_read_data      249 buffers, skew 167.0 to 198.0 ps at SS
    port_inputs         580 buffers
    register_to_register 151 buffers, skew 77.9 to 103.5 ps at FF
    scan_shift           32 buffers

The read-data buffers stand on the data macros of ways 1 and 2, whose B4
registers take their clock 20 to 30 ps later than the other ways' (the skew
is 186 to 198 ps there, 131 to 169 ps at the other macros); at those macros
the routed lead at SS is 88 to 91 ps against a window of 67 to 79 ps
(specification section 11.3). The read-data class falls from 840 to 249 but
is not removed. The register-to-register class is new: with the longer delay
ahead of the register tree, the B4 registers lead the syndrome registers by
78 to 104 ps at FF.

The share against the bank's standard cells is given in release run 02 and is
under the 10% target. Detailed routing of that placement closed at the first
try at the pinned four threads, and at eight threads too (release run 02).

Insertion delay grows with the reserve: the registers' mean late arrival is
503 ps at SS and 315 ps at FF, against 461 and 288 ps in release 1.0. The top
balances its bank-port registers against it (specification section 8.3).
