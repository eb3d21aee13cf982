==================================
Top run 01: first top placement
==================================

The first placement of the top used the bank's abstract and timing views
from bank run 03, the 2 x 2 floorplan around a 79.92 um spine and an
11.976 um channel, and the top's power mesh. It met timing at the slow
corner (22.5 ps of slack, scan_en at 0) and routed globally without
overflow. The floorplan check failed one item, "channel cells": seven
logic cells stood in the channel between the west and east banks, among
them _43278_ (AND4x1_ASAP7_75t_R) and remap14785 (NAND3xp33_ASAP7_75t_R).

The soft blockages over the channel keep the global placer out, but the
timing repair and the legalizer may still put logic there. A hook after
detailed placement and after the repair step now moves every logic cell in
the channel to the nearer spine edge and legalizes with the channel closed
by a hard blockage, its buffers held in place. The first form of the hook
still let the legalizer push two cells back, which the check found, so the
channel is closed while legalizing.

The following table gives the run before and after the hook.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Logic cells in channel  7           0
Worst setup, scan_en 0  22.5 ps     21.1 ps
Trial route overflow    none        none
======================  ==========  ==========

The layout picture of this run was not kept.
