================================
Bank run 01: macros on M4 tracks
================================

The first placement of the bank's synthesized netlist put every macro at
the position its floorplan script computed, without snapping. The router's
trial global route then refused the layout: 2712 macro pins, on every one of
the 14 macros, had no access point, since they lay on no M4 track (the
router's lines are kept in tools/logs/pnr_placement.txt).

The SRAM pins are M4 bars whose centres sit 0.060 um above the macro's edge
on a 0.288 um pitch, and the M4 tracks lie at 0.012 um plus multiples of
0.048 um. A macro row must therefore start on a multiple of 0.048 um. The
macro script now lowers each row to the nearest such height, taken from the
block's M4 track grid and the macro's first signal pin, and places the
macros there exactly, so that abutting rows stay abutting.

The following table compares the run before and after the fix (slow corner,
ideal clock, scan_en left free).

======================  ===============  ==================
Figure                  Before           After
======================  ===============  ==================
Macro pins without      2712             0
access
Worst setup slack       99.3 ps          5.1 ps
Tightest gcell demand   not routed       201 %
Die over capacity       not routed       6 %
======================  ===============  ==================

The slack fell because the macros' own paths were now timed through their
pins. The layout still concentrated all logic in the middle channel and
left the outer channels empty, which the picture of this run showed; it was
not kept. Detailed routing was not run.
