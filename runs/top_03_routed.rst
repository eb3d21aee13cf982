===================================
Top run 03: clock tree, route, sign-off
===================================

The top went from a new placement through the clock tree, routing and the
repair on extracted parasitics to GDS, with the routed bank's views, and was
signed off whole. The tree builder balanced each bank's clock pin against the
clock tree delays of the bank's timing view (124.9 to 424.3 ps at the slow
corner): the pins are clocked at 214 to 258 ps there, and the top's
registers at up to 719 ps. The fill macros' clock pins hang on an early branch
as in the bank; the long register tree already gave them a lead of 107 ps at
the fast corner, so no delay went in.

Three faults stopped the route on the way, each fixed at its cause:

- The bank abstract covered its own pins, and the router found no access to
  any of the 2760 bank pins (DRT-0073). The abstract now has a corridor from
  each pin to the edge, 0.12 um wider than the pin on each side, with the
  bank's supply straps kept closed in it.
- The fill macro's M4 obstruction starts 0.1 um inside its edge, and the
  router ran wire ends into that strip beside the macro's supply bars (about
  580 markers, and shorts that stopped extraction with RCX-0577). The flow
  reads a copy of the kit's LEF closed over the pin edge, as the other SRAMs
  are, named under the macro in the sign-off configuration.
- The pin placer packed the 117 register and scan ports at the east end of
  the south channel, one on every track of M5 and M7 (23 markers, "more nets
  than tracks"). They are now spread evenly over the channel by script.

With the fill macros 0.288 um apart and the gap closed to routing, the route
ended with no marker. The routed repair took setup from -87.4 ps to 14.3 ps:

    [INFO RCX-0910] Routed: setup slack -87.407, total -1390.368, hold slack 1.556, pins at or over limits 44.
    [INFO RCX-0911] Round 2 kept: setup slack 14.320, total 0.000, hold slack 5.475, pins at or over limits 8.

The following table gives the stages (slow corner unless named; the flow's
figures leave scan_en free, sign-off holds it).

==========================  ============  ============  ============
Figure                      Placed (02)   Global route  Signed off
==========================  ============  ============  ============
Worst setup                 25.9 ps       -177.4 ps     18.2 ps
Total negative slack        0             -588.3 ps     0
Worst hold                  32.4 ps       n/r           3.8 ps (FF)
Gcell edges short           0             0             n/a
Router markers              n/r           n/a           0
Cell area                   7258 um2      n/r           8610 um2
==========================  ============  ============  ============

Sign-off passed slack, clocks (27.3 ps of port skew, clock slew 37.2 ps),
electrical, routing, lvs, grid, power (311 mW), macros, gatesim, bench,
coverage and mutants. It failed on:

- ir: 3.03 % on VDD (21.2 mV at u_bank1) and 3.26 % on VSS (22.8 mV at
  u_bank0), against the top's 2 %. Standard cells at the east end dropped
  2.1 %, so the mesh and the M7 straps share the drop. The next layout has
  eleven M8 and M9 straps a bump pitch in place of seven and M7 straps at
  5.4 um in place of 10.8 um; it was not signed off in this run.
- drc: two V0.M1.AUX.3 markers in the top's own cells, at (177.09, 170.77)
  and (108.58, 173.48) um, not yet diagnosed.
- structure: 23 inputs are never read, bits 31:30 of the load bases and
  offsets among them; that is for the RTL to list or read.
- levels: the bank's last run says FAIL, and its RTL changed since.
- record: the top has no row in runs/signoff.csv yet.

Hold repair added about 9,700 buffers over the clock tree and global routing
stages; the top holds 60,808 placed cells at 81 % utilisation. Flat timing
across both levels was not run here.

Two denser grids followed, each through GDS and a sign-off of ir, routing,
slack and electrical only. The following table gives them against this run.

==========================  ============  ============  ============
Figure                      7 straps,     11 straps,    9 straps,
                            M7 10.8 um    M7 5.4 um     M7 5.4 um
==========================  ============  ============  ============
Drop on VDD                 3.03 %        1.77 %        2.08 %
Drop on VSS                 3.26 %        1.97 %        2.08 %
Worst setup                 18.2 ps       17.3 ps       8.6 ps
Worst hold                  3.8 ps        5.7 ps        6.4 ps
Router markers              0             0             0
==========================  ============  ============  ============

Eleven straps a pitch leave 0.67 um between the 1.6 um straps, under the
1.0 um that M8 wants beside wires over 1.0 um wide (the router reported 337
supply spacing markers), so the flow keeps nine. drc, lvs and the other
checks were not run on either of the two later layouts.
