======================================
Bank run 03: density and timing repair
======================================

At a density of 0.60 with the regions of run 02, the cells of the way select
gathered again and the slack rose to -124.5 ps, with the tag compare path
(u_control.s3_meta[44] to u_control.b4_hit[3]) the worst. That path held a
string of seven single inverters that the timing-driven global placement had
built; no timing repair runs in the flow's placement stage until the clock
tree.

Placement now ends with the flow's own repair step on the legal placement
(3_6_place_repair_timing), whose result stands as 3_place for the clock
tree. It found 90 failing endpoints and closed all of them, removing 339
buffers, inserting 396 and resizing 8824 instances, 4133 of them by a change
of threshold (tools/logs/pnr_placement.txt holds the router's lines).

The following table gives the run before and after the repair step (slow
corner, ideal clock).

======================  ==============  ==============
Figure                  Density 0.60    With repair
======================  ==============  ==============
Worst setup, scan_en 0  -124.5 ps       112.7 ps
Worst setup, scan_en    -124.5 ps       63.0 ps
free
Total negative slack    -523 ps         0 ps
SLVT share              n/r             8.8 %
Tightest gcell demand   146 %           144 %
Die over capacity       7 %             7 %
======================  ==============  ==============

Timing met, but the trial route still reported that the bank would not
route. This state was committed with the floorplan scripts.
