==========================================
Hand-off run 02: the top's timing view
==========================================

The views check of hand-off run 01 failed on the top's Liberty, which missed
15 to 19 of its 7,116 arcs a corner by up to 7.2 ps, every one of them
optimistic. This run found the cause, corrected the view script and ran
``make handoff`` again on the layouts of the clean build at commit
``4598ae3`` (release run 01).

Cause
=====

Every affected arc was the setup of a falling input or the hold of a rising
one. The worst paths of those ports in the routed top run from an adder's
carry output into its own sum output, for example the hold of ``ld1_base[0]``
through ``CI`` to ``CON`` and then ``CON`` to ``SN`` of a FAx1 cell (21.3 ps on
the last arc), or the setup of ``ld1_valid`` through ``B``, ``CON`` and ``SN``
(32.4 ps). The kit's FAx1 has timing groups from its output ``CON`` to its
output ``SN``. The timer follows them, but the model writer's path search
never crosses an arc that starts at an output pin, and the command has no
option that changes this. Timing the routed top with a false path through
``CON`` and ``SN`` of each of its 89 FAx1 cells gave the written model's holds
exactly and its setups within 0.19 ps, which confirms the cause.

Three other settings were tried and left the view as it was or made it
worse: the condition arcs' defaults (20 arcs off), joint inputs (86 arcs off),
and the arc, table and latency options of the writer (no change).

Fix
===

``flow/scripts/top_views.tcl`` writes the top's views through the bank's script
into a staging folder. It then finds the cells with arcs from output pins and
times every port's setup, hold and clock-to-output twice, as the layout has it
and with the paths through those arcs cut by false paths, under the
constraints that the model was written from. The difference is added to that
port's tables, and only in the pessimistic direction. The session fails if a
difference does not land in exactly one table, and the views leave the
staging folder only after the Liberty is corrected. A first version cut the
arcs with set_disable_timing, which also removes their slews and added up to
1.6 ps to 17 arcs that were right, so the false paths were kept. The bank's
views are still written by ``bank_views.tcl`` alone. The same correction run
on the bank finds 426 FAx1 cells and moves no arc.

Results
=======

The views check of ``make handoff`` (``HANDOFF_SOURCE`` on the clean build)
read:

    PASS   arcs slow              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.59 ps at output_late scan_out[13] rise
    PASS   arcs fast              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.07 ps at output_late l2_req_data[21] rise
    PASS   arcs typical           7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.43 ps at output_late l2_req_data[73] fall
    tilapia_ldu: views agree

The next table compares the top's view before and after.

=========  ===========================  ===========================
Corner     Before: arcs off, largest    After: arcs off, largest
=========  ===========================  ===========================
slow       17, 7.17 ps (optimistic)     0, 1.59 ps (pessimistic)
fast       15, 4.07 ps (optimistic)     0, 1.07 ps
typical    19, 5.35 ps (optimistic)     0, 1.43 ps
=========  ===========================  ===========================

The hold of ``ld1_base[0]`` rise at the slow corner now reads 400.84 ps against
400.83 ps in the layout, and the setup of ``ld1_valid`` fall -121.29 ps in both.
The remaining optimistic differences are 0.01 ps at most, on arcs the
correction does not touch, which is the Liberty's rounding to two decimals.

Open items
==========

* Each correction is measured at the view's reference slew and added at every
  slew index of its table. The error at large input or clock slews was not
  measured.
* No path through such an arc reaches an output of the top, so the
  correction of the clock-to-output tables has not yet moved any value.
* The bank's views carry no correction. They agree today, but a bank port
  path through an adder's carry would show only in the views check.
