=================================
Top run 02: macro halos of 2 um
=================================

The macro placer still ran with all macros fixed and put soft blockages of
10 um around each bank and fill macro, so the global
placer lost 20 um of the 80 um spine. The channel hook also treated those
blockages as channels and moved cells caught in them (23 and 14 in the two
passes). Both levels now set the macro halo to the rows' 2 um, and the hook
acts only on its own blockages. The bank was unchanged by it; its macro
placer had made no such blockages.

The following table compares the top before and after (new netlists of
both levels, bank views from bank run 04, slow corner, ideal clock).

======================  ==============  ==============
Figure                  10 um halos     2 um halos
======================  ==============  ==============
Worst setup, scan_en 0  26.9 ps         25.9 ps
Cells moved by the      23 and 14       0 and 0
channel hook
Buffers in the channel  n/r             135
Trial route overflow    none            none
SLVT share              5.9 %           7.7 %
======================  ==============  ==============

The outline is 423.684 x 349.920 um; the die holds 7258 um2 of cells and
taps besides the banks and fill macros, in 45062 cells. The floorplan check
passes every item, with four top chains of 2713 to 2714 flops and
scan_in[4b+3:4b] reaching bank b. The early sign-off run on the placed DEF
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passing. The layout picture is doc/images/tilapia_ldu_placed.png.

The worst paths, each with its stage count and the length of its hops
between cells, are listed below.

=========  ======  ======  ====================================================
Slack      Stages  Hops    Path
=========  ======  ======  ====================================================
25.9 ps    21      109 um  u_miss.u_file.line[2][17] to u_miss.u_link.count[3]:
                           miss-file line match into the L2 link's credit count
30.7 ps    23      131 um  u_miss.u_file.line[2][17] to u_miss.u_queue.ld_hold
31.8 ps    16      59 um   sb_src_reg[9] (west port) to u_scoreboard.sb_stall
35.4 ps    19      99 um   ld0_offset[0] (west port) to u_issue.i0_ld_low[14]:
                           the I0 adder, placed 92 um east of the west edge
=========  ======  ======  ====================================================

Detailed routing, the clock tree, the fast corner and flat timing with the
banks were not run. The bank's paths count only through its placed timing
view, with ideal clocks.
