##########################
Tilapia-LDU Floorplan Note
##########################

The top level ``tilapia_ldu`` holds four instances of the bank ``ldu_bank``,
2 x 2 around a spine that runs from west to east between the bank rows. Every
bank turns its pin edge to the spine, so the north banks are placed R0 and the
south banks MX. A load hit leaves its bank from the B6 registers in the band
along the spine edge, crosses the spine to R7 in the return crossbar, and
reaches the register-file write ports from R8 at the west edge. A miss leaves
from the same B6 registers for its bank's capture registers at the miss-file
stage input. Every figure below was read from the final DEFs named in
section 7.

=====================
1 Outlines and banks
=====================

.. include:: floorplan_outlines.rst

=====================
2 Macros
=====================

Each bank has its eight data macros along the edge away from the spine, in
four way columns. In each column the low macro is mirrored to face the high
macro across the way's channel. The check-bit macros and the two tag macros
form a second row nearer the spine, and the top's two fill macros stand at the
east end of the spine.

.. include:: floorplan_macros.rst

=====================
3 Spine
=====================

.. include:: floorplan_spine.rst

The placer keeps the miss unit's logic nearer the middle of the spine than
the first plan had it (section 9.1 of the Tilapia-LDU Specification). The
issue registers, the scoreboard, the store queue, the return crossbar, and
most of the store write buffer (``u_miss.u_store``) and the fill staging
(``u_miss.u_fill``) sit in the west third, near the west pins that they serve,
and so does the centroid of the arbiter (124.2 um), which spreads to 229.4 um.
The register block, the miss wait queue and the miss file have their centroids
in the middle third, west of the channel. The east third holds the fill macros
and part of the L2 link registers beside the east pins.

=====================
4 Return-path stages
=====================

.. include:: floorplan_stages.rst

The way registers of B4 fill the four way channels, and its control part lies
in the band along the spine edge. B6 and most of B5 lie in that band, with
some syndrome registers of B5 in the way channels. R7 and R8 sit together at the west end of the spine, in its
south half. The miss-file stage input of every bank sits in the middle of the
spine around the channel, not at the east end that section 3 of the
Tilapia-LDU Specification names, so a miss report from the east banks crosses
about as far as one from the west banks.

=====================
5 Cycle 7
=====================

.. include:: floorplan_wire.rst

The response buses of the east banks cross about 255 to 310 um to R7, and
those of the west banks 35 to 95 um. The traced bits of bank 3 have up to
378.2 um of routed wire, 3 um over the estimate of about 375 um in section
11.2 of the Tilapia-LDU Specification, and those of bank 1 up to 311.3 um.
Cycle 7 meets setup from every bank; its least slack, 92.7 ps, is from bank 3,
the farthest.

=====================
6 Picture
=====================

The top's floorplan with the registers of every return-path stage is shown in
the following picture. Each flip-flop is drawn as a 1.2 um square, and the
lines join each bank's B6 response centroid to the centroid of R7 and to that
bank's miss-file stage input, drawn as an L and not along the routed wire.

.. image:: images/floorplan_stages.png
   :alt: Top floorplan with the return-path stages of every bank

=========================
7 Source of the figures
=========================

The tables of sections 1 to 5 are written by ``scripts/stage_places.py``, and
the picture by ``scripts/floorplan_picture.py``, from the final DEFs of both
levels and the cell and macro LEFs of the kit. ``make floorplan-note`` writes
them again from ``build/``. Bank stages are read in the bank's DEF and mapped
through each instance's origin and orientation. A stage is the set of
flip-flops given in the following table, and a box or centroid is that of the
flip-flops' cell centres.

======================  =========  ======================================================
Stage                   Level      Flip-flops
======================  =========  ======================================================
B4                      bank       ``u_ways.*``, ``u_control.b4_*``
B5                      bank       ``u_syndrome.*``, ``u_control.b5_*``
B6                      bank       ``u_output.*``
B6 response             bank       ``u_output.rsp_*``
R7                      top        ``u_return_xbar.r7_*``, ``u_return_xbar.g_lane*.r7_*``
R8                      top        ``u_return_xbar.r8_*``, ``u_return_xbar.g_lane*.r8_*``
miss-file stage input   top        ``u_miss.u_queue.arrival_*[b]`` for bank b
======================  =========  ======================================================

The cycle 7 slack is the worst setup and hold slack from the B6 registers of
each bank instance to R7, as the flat timing check reports it for its session
of the func mode at the slow corner. A routed length counts the wiring of the
DEF, without vias. The tables in this checkout were read from the layouts of
release run 06 (commit e7c4794), and their slack from that run's flat timing
check, which passed in all four sessions.
