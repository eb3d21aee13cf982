=============================================
Release run 04: clean rebuild, not passed
=============================================

Release 1.2 was to take its figures from one rebuild of both levels from an
empty build folder, on the bank floorplan of bank run 15. Two clean runs were
started. Each ran ``make signoff`` from a fresh clone with build/ linked to an
empty cache folder, at the pinned four layout threads, with
``PNR_SO_JOBS="8 --record"``, and no other run shared its cores when it
started. Neither passed, so release 1.2 is not made and release 1.1 (tag
``v1.1``) stays the signed-off release.

First run, commit ea862d2
=========================

The bank rebuilt byte for byte as the scratch run c18r of bank run 15 (equal
``5_route.odb``): global route 127% at its tightest area and 6.2% of the die
above 100%, detailed route closed with no violation in 1.1 min, and the routed
repair took its clock and data nets under the limits. Its sign-off passed 27
checks and failed one::

    PASS  electrical   19 of 19 items passed, 58 s
    PASS  slack        36 of 36 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  ir           2 of 2 items passed, 388 s
    PASS  drc          3 of 3 items passed, 428 s
    FAIL  goals        1 of 2 items passed, 0 s
      fail die_area_um2: 27845 (at most 27790)
    SIGNOFF FAIL ldu_bank (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup slack +46.8 ps and hold slack +9.0 ps. The bank's outline is set
from its cells at 54% utilization, and the netlist synthesized under the
design-rule limits holds a row's worth more cells than release 1.1's, so the
height rounded up to 135.27 um and the die to 27,845 um2, over the 27,790 um2
that the RTL freeze locked. Every layout of bank run 15 and of limits run 01
had that height; none was checked against the goal before this run.

The top was built on that bank. Its routed repair read hold slack -977 ps,
since the layout flow's early input delay on ``scan_en`` (one core clock
before the mean arrival, to give its setup two clocks) was read by hold too.
The run was stopped during the top's sign-off.

Fix: the bank's height is held to the last whole row within the locked area
(``BANK_DIE_AREA_MAX``, flow/scripts/bank_outline.tcl), 205.848 x 135.0 um at
54.0%, and ``scan_en``'s setup takes two core clocks in the top's layout flow
by a multicycle path, with hold kept at the launch edge (commit 9dc2eeb).

Second run, commit 9dc2eeb
==========================

The bank at 135.0 um is a new placement of the floorplan::

    Bank height 135.270 um held to 135.000 um, the last row within 27790.0 um2
    [INFO GRT-9011] Tightest area (111.7, 9.1) (114.0, 11.4) um: 134% of what detailed routing can fill; 6.6% of the die is above 100%.

Detailed routing closed with no violation, in 10.2 min. In the routed repair
the reroute of the 28 split clock leaves left one violation after 14 rounds,
the clock-net repair left one leaf input at 78.5 ps at FF (over the 60 ps
limit) with its driver already the strongest buffer, and the timing repair
closed setup at +33.0 ps and hold at +10.2 ps. The data-net repair's third
round rerouted 9 nets and left 9 opens ("more nets than tracks" at x = 106
to 131 um, y = 8 to 47 um, beside the way 2 check-bit macro), and the final
report stopped on them::

    Violations left: 9 Open.
    [WARNING DRT-9910] 9 violations are left after 9 rounds; this layout does not close.
    [ERROR RCX-0577] 9 faults of the layout; no parasitics are kept.

``make signoff`` ended with status 2 after 50 min, before either level's
sign-off.

Crossing count of the floorplan
===============================

The placed bank of the first run (the floorplan of bank run 15) counts as
follows (``make crossing-count``)::

    band rows over their own tracks (not judged): cut 86.204: 500 nets on 466 tracks (1.07)
    crossing-count: PASS, 32 cut rows and 42 edge windows within their tracks

The tightest full cut is 0.95 at x = 68.2 um (1,547 nets on 1,622 tracks), the
band at the way 2 check-bit macro 0.93 (441 on 473), and the spine edge 0.44
at most (44 pins on 99 M5 tracks in 65 to 70 um, against 0.99 with the pins
one track apart). The second run's placement was not counted.

What stays open
===============

- The bank's routed repair on the locked outline: the data-net repair
  (flow/scripts/clock_net_repair.tcl) reroutes without checking that the
  route closes, so a round that leaves violations is kept. It must stop, or
  undo its round, when the reroute does not close; the leaf split and one
  clock leaf at 78.5 ps at FF also need a second look on this placement.
- The top on the new bank with the multicycle on ``scan_en`` in its flow was
  not built; flat timing on it was not run.
- ``make handoff``, the pictures, the floorplan note and the pin tables of
  release 1.2 wait for a clean run.
