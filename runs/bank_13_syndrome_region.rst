================================================
Bank run 13: syndrome registers held in a region
================================================

Target: as bank run 12.

Cause read: the syndrome registers (B5, ``u_syndrome``), which take the read
data of all four ways, are placed by the placer at a mean x of about 132 um,
in way 2's channel, so the read data of ways 0 and 1 cross the way 2 macros on
M6 (bank run 12).

Change: an inclusive region for the ``u_syndrome`` registers in the middle
of the bank, between the way 1 and way 2 macros, so that the ways' read data
meet half way, on the release 1.0 floorplan.

Result: global routing failed, with its tightest areas at 503% to 695% of
what detailed routing can fill. The region packs the syndrome registers and
their logic into rows between macros that have no room for their fan-in, and
every way's read data converge on it. The run was made in the earlier work;
its script and log were not kept and it was not repeated, so its figures are
those read from its log then. Missed; not adopted.
