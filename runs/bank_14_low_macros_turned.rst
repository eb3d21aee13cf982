==================================================
Bank run 14: low data macros turned by 180 degrees
==================================================

Target: as bank run 12.

Cause read: a data macro's write-data pins lie in the upper half of its pin
edge, its read-data pins in the lower half. With the low macro of each way
mirrored (MY), the write data of both macros of a way cross the bank in one
band on M6 (bank run 12).

Change: on the floorplan of bank run 12, the low data macros are turned by
180 degrees (``BANK_LOW_ORIENT = R180`` in a scratch copy of
``flow/scripts/bank_macros.tcl``), so that their write-data pins come into the
lower half and the write data cross in two bands, with the region of each
way's B4 registers made to cover the read pins of both macros.

Result, at the release 1.1 clock tree, run here:

    [INFO GRT-9011] Tightest area (137.9, 59.3) (140.2, 61.6) um: 149% of what detailed routing can fill; 8.0% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The earlier work's trial of the same change read 150% and 8.8%. The second
band lands in the middle of the data row, where the read data of the turned
macros now leave from the upper half of their edge and meet the way's
address and clock pins at the top. Missed, worse than both bank run 12 and
the release 1.0 floorplan; not adopted, and the scratch change was not kept.
