=====================================
Bank run 04: spread buses, density 0.45
=====================================

With a new bank netlist (8693 cells, 2690 flip-flops) the run 03 setup gave
95.7 ps of slack, but the trial route rated 8 % of the die over capacity.
The crowded gcells lay along the south edge between x = 40 and 120 um, where
place_pins had packed all 644 request and response pins next to the logic,
and in the row gap beside tag 0.

The wide buses now take fixed parts of the west half: store data and byte
enables the west quarter, load results the next quarter, and the narrow
request and response ports anywhere in the west half. The placement density
went from 0.60 to 0.45, so the band logic spreads into the second row.

The following table gives the three states (slow corner, ideal clock).

======================  ===========  ============  ============
Figure                  Run 03 set   Spread pins   Density 0.45
======================  ===========  ============  ============
Worst setup, scan_en 0  95.7 ps      105.3 ps      86.2 ps
Trial route violations  14645        2995          none
Die over capacity       8 %          6 %           0
Standard cells          12275        11246         11479
SLVT share              11.9 %       6.3 %         4.9 %
======================  ===========  ============  ============

The bank now routes globally without overflow. The outline is 205.848 x
135.000 um at 54.0 % utilization at the floorplan (55.2 % placed, 1981 um2
of cells and taps), and the floorplan check passes every item. The early
sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing. The layout picture is
doc/images/ldu_bank_placed.png.

The worst paths, each with its stage count and the length of its hops
between cells, are listed below.

=========  ======  ======  ====================================================
Slack      Stages  Hops    Path
=========  ======  ======  ====================================================
86.2 ps    11      237 um  u_control.b4_hit[0] to u_syndrome.syndrome[26]: hit
                           vector through the way select and syndrome tree
92.8 ps    16      151 um  u_control.b5_check to u_output.rsp_data[17]:
                           correction enable from the east half across the
                           256-bit output
114.3 ps   11      181 um  u_ways.way_data[75] to u_syndrome.syndrome[10]: way
                           0's B4 register in its channel to the syndrome
                           register east of the middle
=========  ======  ======  ====================================================

Detailed routing, the clock tree and the fast corner were not run. Hold
slack at placement is with ideal clocks only.
