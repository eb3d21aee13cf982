############################
Tilapia-LDU Release Notes
############################

Release 1.3 of Tilapia-LDU is the nonblocking load unit and 128 KB four-bank
L1 data cache of one VLIW DSP core, in ASAP7 at 937.5 MHz, as one hard block
``tilapia_ldu`` that holds four placements of the bank partition ``ldu_bank``.
Release 1.3 is signed off (tag ``v1.3``, commit ``cedc195``): its clean run at
commit ``e7c4794`` gave SIGNOFF PASS at both levels, and the project's own
checks passed on its layouts (section 2.2). Release 1.2 (tag ``v1.2``, commit
``1cbb127``) was the release before it. Release 1.3 mends the miss path's
``ld_stall``, which release 1.2 raised while miss entries were free, adds the
bench tests that see such a stall, corrects the interface and the
specification in ten places, and rebuilds both levels; the bank's RTL and
layout flow are unchanged. These notes give what the release holds, what
changed, the run that its figures come from, what is signed off, and what
stays open. Section 3 keeps the notes of release 1.2, section 4 those of
release 1.1 and section 5 those of release 1.0.

==========
1 Contents
==========

The release holds the sources and scripts that rebuild every view, and the
views that ``make handoff`` writes from them for each level. The views are
listed in the following table.

==========================  ===========================================================
View                        Files in build/handoff/LEVEL/
==========================  ===========================================================
Layout                      ``LEVEL.gds``
Abstract                    ``LEVEL.lef``
Timing, SS, FF and TT       ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
Parasitics                  ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
Netlist                     ``LEVEL.v``, and ``LEVEL_physical.v`` with physical cells
Constraints                 ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, standing alone
Manifest                    ``MANIFEST.csv``, one row a file with the commit
==========================  ===========================================================

The block's ports and registers are specified in the Tilapia-LDU Interface,
its design in the Tilapia-LDU Specification, and its budgets and boundary in
the Tilapia-LDU Integration Notes.

=============
2 Release 1.3
=============

Release 1.3 mends the miss path's ``ld_stall``: release 1.2 raised it while
miss entries were free, against the requirement that a miss never stalls an
independent bundle. Its figures come from release run 06 at commit
``e7c4794``.

2.1 What changed
----------------

* The miss wait queue raises ``ld_hold`` only when the loads that it holds
  after an edge exceed the miss entries free after that edge by more than 4
  (Tilapia-LDU Specification, section 5.2). The miss file counts its free
  entries in a register, checked against its busy flags by an assertion. The
  queue holds ``MISS_ENTRIES`` + 34 operations, 42 at the built 8 entries: up
  to ``MISS_ENTRIES`` + 26 loads (4 beyond the free entries before it holds,
  and 22 that can still arrive once ``ld_stall`` rises) and the 8 stores of
  the write buffer. In release 1.2 it rose when more than 2 loads stood in
  the queue, so that two bundles of two misses in consecutive cycles raised
  ``ld_stall`` for one cycle with every entry free.
* The testbench sees such a stall. ``test=capacity`` counts ``ld_stall`` from
  the first miss of its burst of ``MISS_ENTRIES`` - 1 lines in bundles of two
  misses, and ``test=independent`` opens with two bundles of two misses to
  absent lines in consecutive cycles and then sends misses in one or both
  slots and in runs of consecutive bundles, counting every stall of a bundle
  that needs no outstanding load from the cycle in which a miss is taken
  (section 14.1). On release 1.2's RTL they read 3 stall cycles and 33
  (both fail); on release 1.3's, 0 and 0.
* The interface and the specification are corrected in ten places: the
  conflict queue's ``ld_stall`` rule and its forced-store exception, the
  ``st_stall`` rule of the write buffer with the number of stores that raise
  it, the scan ports' func budget (430 ps in, 480 ps out), the bank's M6
  stripes at its 135.0 um height, the victim counter, the uncorrectable
  granules of a load, the undefined bytes of a write flit, the next register
  request after one dropped early, and a second invalidate-all write by its
  edge.
* The RTL change alters the top's netlist only. Both levels are rebuilt and
  signed off from an empty build folder; the bank's layout is that of
  release 1.2's floorplan and flow.

The change comes after the RTL freeze (section 12.1 of the specification)
because a test of the requirements failed on the frozen RTL.

2.2 Release run 06
------------------

``make signoff PNR_SO_JOBS="8 --record"`` from a fresh clone of commit
``e7c4794``, into an empty build folder at four layout threads, ran for
96 min 3 s and ended with status 0::

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tilapia_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing, with the eight register stages on every bank's path, the scan
flush (4 and 20 chains), the outline, channel, drop-sum, SLVT, clock-slew and
crossing-count checks passed on its layouts, and each of them failed its bad
input. ``make handoff`` on that build passed its views check at both
levels. The bank's figures equal release run 05's but for the bench's cycle
count and activity. The figures are set against release 1.2
(release run 05) in the following table; the run's record is
runs/release_06_clean.rst.

=========================================  ======================  ======================
Figure                                     Release 1.2 (run 05)    Release 1.3 (run 06)
=========================================  ======================  ======================
``independent_stalls`` (new tests)         33 on release 1.2's RTL 0
``ld_stall`` cycles in ``test=capacity``   3 on release 1.2's RTL  0
Synthesized cells, top                     36,049                  38,560
Bank setup and hold slack (sign-off)       +29.6 and +3.9 ps       +29.6 and +3.9 ps
Top setup and hold slack (sign-off)        +24.7 and +12.2 ps      +25.3 and +12.1 ps
Flat setup at SS, hold at FF               +5.4 and +4.1 ps        +5.4 and +4.1 ps
Port registers from their mean (flat)      38.7 ps at SS           30.2 ps at SS
Data transition, limit 160 ps              154.5 ps (bank, SS)     154.5 ps (bank, SS)
Clock transition, top, 88/60/60 ps         73.6/55.9/52.2 ps       71.0/45.3/43.5 ps
Bank hold buffers                          779 (4.8%)              779 (4.8%)
Top hold buffers                           3,693 (6.4%)            3,080 (5.2%)
Static IR drop, sum of both levels         1.78% and 2.00%         1.78% and 2.00%
SLVT share, bank and top                   9.8% and 12.4%          9.8% and 10.3%
Mutants caught, top                        29 of 30, 19 of 20      29 of 30, 19 of 20
=========================================  ======================  ======================

2.3 Open items
--------------

The open items of release 1.3 are given in the following table; those of
release 1.2 stand as section 3.3 gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - ``test=capacity`` at 24 entries
     - The bench's capacity run fails at ``MISS_ENTRIES`` = 24 on the
       testbench's own choice of destination: its capacity check loads into
       ``r20``, which a miss still held in the queue names, so the scoreboard
       holds the bundle. The release builds 8 entries, at which it passes.
       Listed as a miss.
   * - Pipeline protocol model
     - ``protocol/ldu_pipeline.m`` still holds release 1.2's hold rule (more
       than 2 queued loads) and was not run on this release; it checks no
       property of ``ld_stall``.
   * - Earlier figure of independent bundles
     - Releases 1.0 to 1.2 gave 0 stalls from tests that could not see one;
       their RTL stalls (section 3).

=============
3 Release 1.2
=============

Release 1.2 closes two gaps of release 1.1's constraints: no constraint file
set a transition, fanout or capacitance limit, and ``scan_en`` was a constant
in both modes (design review R31 and R32). Its figures come from release run
05 at commit ``a1e7d7d``.

3.1 What changed
----------------

* Every constraint file of both levels and both modes sets the design-rule
  limits derived in section 11.6 of the Tilapia-LDU Specification: 160 ps of
  transition on data paths, 88, 60 and 60 ps on clock paths at SS, TT and FF,
  and a fanout of 49. The capacitance stays at the Liberty's own limit, the
  last load index of every table.
* The shift mode of both levels takes ``scan_en`` as an input, 0 to 3 ns
  after the mean clock arrival, instead of holding it at 1. Shift paths,
  capture at the scan clock and ``scan_en``'s own paths to every scan
  flip-flop and clock gate are timed at SS and FF, at both levels and in
  flat timing, which now counts ``scan_en``'s endpoints.
* The layout builds to the limits. The placer keeps only its second repair
  pass; the repair after placement keeps no slew margin; every wire of the
  top's trees is held to 50 um; the SRAM clock trims stop at the clock-path
  limit at SS.
* The sign-off's electrical check does not hold the constraints' clock-path
  limit (a ``tool:`` row in ``signoff/pending``), so the project's clock-slew
  check, which only skipped before, measures every pin of both levels' clock
  networks at SS, TT and FF against it.
* The bank's floorplan is fitted to the nets that cross it. The check-bit
  macros of ways 1 and 2 stand in their own channels, about 4.8 um clear of
  the low data macro and with their pins west, each moved by whole sites
  until its pin edge is clear of the M5 straps (bank run 17, section 9.2 of
  the specification); under the middle walls they had closed every
  north-south cut below the data row. The band below the check-bit macros of
  ways 0 and 3 holds no cells, pins stand two M5 tracks apart and 0.4 um
  clear of the M5 straps, and the bank's tree has wires of at most 50 um and
  no non-default rule (bank run 15). ``make crossing-count`` counts the
  crossing nets at every macro edge against the free tracks, and runs with
  the project's layout checks. The bank's height is held within the area
  that the RTL freeze locked.
* The routed repair of both levels runs in rounds, each a session of its own
  that is kept only when the router leaves no violation and fewer nets are
  over their transition limits, with none newly over (bank run 16); the
  bank's clock rounds read TT as well as SS and FF.
* The bank's abstract keeps the wires of other nets closed inside its pin
  corridors, except on the pins' own tracks (release run 05).
* The top's layout flow gives ``scan_en``'s setup into the banks two core
  clocks by a multicycle path, a layout target only, and repairs setup with
  15 ps in hand; sign-off times ``scan_en`` in the shift mode.

3.2 Release run 05
------------------

``make signoff PNR_SO_JOBS="8 --record"`` from a fresh clone of commit
``a1e7d7d``, into an empty build folder at four layout threads, ran 76 min
41 s and ended with status 0::

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tilapia_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing, the scan flush (4 and 20 chains), the outline, channel,
drop-sum, SLVT, clock-slew and crossing-count checks passed on its layouts,
and each of them failed its bad input. ``make handoff`` on that build first
failed its views check at the top, on the ``scan_en`` setup arcs one period
apart: the check timed the routed top with the layout flow's multicycle path
on ``scan_en``, which the model writer leaves out of the views. Commit
``b7d5d50`` leaves that path out of the check's timing as well, and changes no
layout and no sign-off input; ``make handoff`` at ``b7d5d50`` on the same build
passed its views check at both levels. Two clean runs before it failed at the top and
are recorded in the run's record (runs/release_05_clean.rst). The figures are
set against release 1.1 (release run 03) in the following table.

=========================================  ======================  ======================
Figure                                     Release 1.1 (run 03)    Release 1.2 (run 05)
=========================================  ======================  ======================
Bank outline                               205.848 x 135.0 um      205.848 x 135.0 um
Crossing count, tightest full cut          0.93 (x = 119.6 um)     0.61 (x = 86.2 um)
Crossing count, tightest band cut          1.25 (x = 137.7 um)     0.89 (x = 119.6 um)
Global route, tightest area                136%                    139%
Global route, die above 100%               6.3%                    1.4%
Bank detailed route                        closes, first try       closes, first try
Bank setup and hold slack (sign-off)       +29.5 and +9.1 ps       +29.6 and +3.9 ps
Top setup and hold slack (sign-off)        +20.5 and +8.0 ps       +24.7 and +12.2 ps
Flat setup at SS, hold at FF               +19.1 and +10.2 ps      +5.4 and +4.1 ps
Port registers from their mean (flat)      37.6 ps (bank)          38.7 ps at SS
Data transition, limit 160 ps              none set                154.5 ps (bank, SS)
Clock transition, 88/60/60 ps              none set                81.6/52.7/48.2 ps (bank)
Bank hold buffers                          1,016 (7.7%)            779 (4.8%)
Bank SRAM read-data hold buffers           249                     0
Top hold buffers                           4,026 (7.2%)            3,693 (6.4%)
Static IR drop, sum of both levels         1.79% and 2.15%         1.78% and 2.00%
SLVT share, bank and top                   16.2% and 12.4%         9.8% and 12.4%
Mutants caught, top                        29 of 30, 19 of 20      29 of 30, 19 of 20
=========================================  ======================  ======================

3.3 Open items
--------------

The open items of release 1.2 are given in the following table; those of
release 1.1 stand as section 4.4 gives them, except that the bank's SRAM read
data and register-to-register hold buffers are gone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Routing margin
     - 139% at the tightest global-route area, beside the way 1 check-bit
       macro, against 100%; 1.4% of the die above 100% meets the 2%. The nets
       from the west half cross that macro on M6 between the top's stripes;
       a lane below it and a narrower gap moved the hot spot without lowering
       it (bank run 17). Detailed routing closes at the first try.
   * - Clock-path limit
     - Held by the project's clock-slew check at every pin of both levels'
       clock networks at SS, TT and FF, since the sign-off's electrical check
       does not hold ``set_max_transition -clock_path`` (``tool:`` row, tried
       again with sign-off 1.6d on bank run 17's layout).
   * - DRC sample
     - The sign-off's DRC runs its deck on a sample of windows (59 of the
       bank's 294, 301 of the top's 1,505). The markers that failed the first
       clean run lay outside the bank's own sample.
   * - Flat timing margin
     - Setup +5.4 ps at SS (B5 to B6 in every bank) and hold +4.1 ps at FF,
       against +19.1 and +10.2 ps in release 1.1.
   * - Mutants 98 and 20
     - As release 1.1 lists them (section 4.4).

=============
4 Release 1.1
=============

4.1 What changed
----------------

* The bank's SRAM clock lead is built to a window that holds at both corners,
  derived in section 11.3 of the Tilapia-LDU Specification: at least 60 ps at
  FF for the macros' input hold, and at most 175 ps less the B4 registers'
  clock offset at SS for the hold of the read data. The SLVT delay ahead of
  the register tree is 40 ps longer at FF than the lead needs, and each macro
  takes RVT trims from a list of cells, those whose delay grows most towards
  SS first, down to the aim (``flow/scripts/sram_clock_post.tcl``, bank run
  11).
* The routed repair hands its extraction to the timer before the port
  budgets are read again; they were read on no wire at all before, and the
  repair then closed input hold against a reference register 27 ps late.
* Clock leaves whose farthest register is over 20 um from their buffer are
  split on the routed level (30 um before).
* The scan reorder after the clock tree takes each chain's end at the first
  repeater that serves the scan-out port alone, so that it can't move a
  repeater that also drives functional logic.
* Each scan-out port fed from a flop over 50 um away gets a buffer of its
  own beside the flop in the routed repair
  (``flow/scripts/scan_end_buffer.tcl``); the far chain ends had slowed the
  flops' shared outputs past the 320 ps slew limit at SS (release run 02).
* The top's routed repair closes its inputs' hold with 25 ps more in hand,
  since flat timing counts the port budgets from the unit's mean clock
  arrival, 27 ps ahead of the top's own at FF (Tilapia-LDU Specification,
  section 11.1; design review R30).
* A proof harness states that no write of a store slot is sent between the
  slot's take and its release (``formal/store_flits/``, ``make
  proof-store-flits``); it is not decided (section 4.4).
* Three floorplans were tried for the bank's routing margin (bank runs 12 to
  14); none met the target and none was adopted.

4.2 Source of the figures
-------------------------

Every figure of this section comes from release run 03: ``make signoff``
from a clean checkout of commit ``d0afae1`` into an empty build folder, at
the pinned four layout threads, 90 min 35 s. It gave SIGNOFF PASS at both
levels; flat timing in both modes at SS and FF, the scan flush of the bank's
4 and the top's 20 chains, the outline, channel, drop-sum and SLVT checks
passed, each check then failed its bad input, and the clock-slew check
skips. ``make handoff`` from a clean clone of the same commit on that build
passed its views check at both levels. The clean run before it, at commit
``fc1dc37``, gave SIGNOFF PASS at both levels and failed flat timing (hold
-7.7 ps at FF on 161 of the top's input paths); commit ``d0afae1`` mends it.
Both runs are recorded in ``release_03``; release runs 01 and 02 and bank
runs 11 to 14 in their own records. The bank's layout equals release run
02's byte for byte.

4.3 Release 1.0 and 1.1
-----------------------

The figures of both releases are given in the following table. Those of
release 1.0 come from release run 01, the bank's global route of release 1.0
from its flow rebuilt at commit ``c42234a``. Setup, hold and flat timing rest
on the SRAM macros' typical-only timing view and are estimates.

=========================================  ======================  ======================
Figure                                     Release 1.0             Release 1.1
=========================================  ======================  ======================
Bank global route, tightest area           137%                    136%
Bank global route, die over 100%           6.1%                    6.3%
Bank detailed routing, first try           closed                  closed
Bank hold buffers                          1,421 of 13,685         1,016 of 13,213
                                           (10.4%)                 (7.7%)
  on the SRAM read data                    840                     249
  on port inputs                           547                     580
  register to register                     1                       151
Top hold buffers                           3,159 of 57,451         4,026 of 55,909
                                           (5.5%)                  (7.2%)
  on port inputs                           1,790                   2,903
SRAM clock lead, least at FF and SS        79.4 and 88.9 ps        61.8 and 46.1 ps
Bank insertion delay at SS, mean           461 ps                  503 ps
Top insertion delay at SS, mean            623 ps                  680 ps
Setup slack at SS, bank and top            +31.1 and +10.2 ps      +29.5 and +20.5 ps
Hold slack at FF, bank and top             +2.3 and +11.8 ps       +9.1 and +8.0 ps
Flat timing, setup at SS and hold at FF    +6.5 and +2.6 ps        +19.1 and +10.2 ps
Static IR drop, bank VDD and VSS           0.64% and 0.62%         0.65% and 0.79%
Static IR drop, top VDD and VSS            1.14% and 1.36%         1.14% and 1.36%
Drop sum, VDD and VSS, at most 3%          1.78% and 1.98%         1.79% and 2.15%
Clock slew at TT, bank and top             48.0 and 49.3 ps        48.0 and 45.0 ps
Port skew at SS, bank and top              41.8 and 20.2 ps        37.6 and 35.4 ps
Power at TT, bank and top                  71.1 and 310.8 mW       71.3 and 311.4 mW
SLVT share, bank and top                   11.9% and 13.5%         16.2% and 12.4%
Channels between banks                     11.976 um               11.976 um
Routed cells, whole design, taps included  136,947                 133,517
Top mutants caught, all and control        29 of 30, 19 of 20      29 of 30, 19 of 20
DRC and LVS                                clean                   clean
Views check                                passes                  passes
=========================================  ======================  ======================

4.4 Open items
--------------

The open items of release 1.1 are given in the following table; those of
release 1.0 that are not named here stand as section 5.3 gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Routing margin of the bank
     - Missed after three attempts and listed in ``signoff/pending``. The
       bank's global route reads 136% of what detailed routing can fill at
       its tightest area and 6.3% of the die over 100%, against 100% and 2%.
       The best attempt, the check-bit macros of ways 2 and 3 moved under the
       high data macros, read 121% and 4.1% but raised the SRAM read data's
       hold buffers to 1,963 and was not adopted (bank run 12). The crowded
       strips lie over the pin sides of the way 1 and way 2 macros, where a
       check-bit macro sits under a data macro; about 1,500 of the bank's own
       east-west nets cross them in the release 1.0 flow (13 of them ports) on
       the two thirds of M6 that the top leaves. Detailed routing closed at
       the first try at four threads (and at eight in release run 02).
   * - Top control mutant 98
     - ``rtl/top/ldu_store_buffer.sv:76``: the flit count written when a
       store slot is taken, inverted, survives. Reading: the count is written
       again at the slot's release and read only when a write of the slot is
       sent; a slot's writes are queued only at its release, and a slot is
       offered again only after its last write is sent. If that holds, the
       value written at the take is never read and the mutant is equivalent.
       The proof of the property on the store buffer and the L2 link as
       written (``make proof-store-flits``) holds in its base case, but its
       induction was not decided in 30 minutes at depths 1 to 3 (Yices), nor
       in 75 minutes at depths 1 and 2 (stopped), nor at depth 1 with Z3, nor
       by PDR; the mutant is therefore open, argued
       equivalent and not proven. The harness stands in for the rest of the
       load unit by the rules that it keeps (takes follow the offer and the
       stall, each taken slot is released once, reads and a release never
       share a cycle), which are not proven either. A store buffer that frees
       a slot one write early fails it from reset (``make
       proof-store-flits-cases``). No test of the testbench was changed.
   * - SRAM read data of ways 1 and 2
     - 249 hold buffers remain, against 840. The B4 registers of the two
       middle ways take their clock 20 to 30 ps after the others, which
       narrows their window at SS to 67 to 79 ps, and routing raises every
       lead by 10 to 20 ps over its estimate, to 88 to 91 ps there. Trimming
       the leads again on the routed level is not done. Tapping the B4 gate
       three stages short removes the class but makes the port budgets'
       reference register unstable between the flow and sign-off (bank run
       11).
   * - Register-to-register hold buffers in the bank
     - 151, from 1: with the longer delay ahead of the register tree, the B4
       registers lead the syndrome registers by 78 to 104 ps at FF.
   * - Top hold buffers
     - 4,026, from 3,159: the inputs are closed with 25 ps more in hand for
       flat timing (2,903 on port inputs); the top's sign-off alone would
       need about 600 fewer.
   * - Part-select in the mutant flow
     - The sign-off command (1.6d) keeps mutants out of the
       read-modify-write buffer by itself. ``make check-part-select`` still
       shows Verilator 5.046 misreading the part-select.
   * - Clock-slew check
     - Skips, since no SDC sets a clock slew limit; sign-off's clocks check
       holds the 60 ps limit at TT (48.0 and 45.0 ps).

=============
5 Release 1.0
=============

The rest of these notes are those of release 1.0, whose figures come from
release run 01 at commit ``b208776``.

5.1 Source of the figures
-------------------------

Every figure below comes from release run 01, which rebuilt both levels from
an empty build folder at one commit and signed them off. The runs are given in
the following table.

======================================  =========  ==========================================
Run                                     Commit     Result
======================================  =========  ==========================================
``make signoff`` from a clean checkout  b208776    layouts of both levels, SIGNOFF PASS at
                                                   both, flat timing and every own check pass
Whole sign-off of ``ldu_bank``          9c856aa    SIGNOFF PASS with the bank testbench, on
                                                   the same layouts
``make handoff``                        fdc0718    views of both levels, views check passes
======================================  =========  ==========================================

The commits after b208776 change checks, benches, the hand-off view script
and documents. None changes the RTL, the constraints, the designs' files or
the layout flow, so the layouts of the clean run are those of the release.
The runs and their report lines are recorded in the run record
``release_01``.

5.2 Signed-off results
----------------------

Both levels give SIGNOFF PASS from the installed sign-off command, with 28
checks passed at the bank and 29 at the top. The main results are given in
the following table. Setup, hold and flat timing, the SRAM clock lead and the
slack of cycle 7 rest on the SRAM macros' typical-only timing view (section 13
of the Tilapia-LDU Specification) and are estimates.

===================================  ==================  ==================
Figure                               ldu_bank            tilapia_ldu
===================================  ==================  ==================
Setup slack at SS (estimate)         +31.1 ps            +10.2 ps
Hold slack at FF (estimate)          +2.3 ps             +11.8 ps
Static IR drop, worst rail           0.64%, limit 1%     1.36%, limit 2%
DRC markers, router markers          0, 0                0, 0
Clock slew at TT                     48.0 ps             49.3 ps
Port skew                            41.8 ps             20.2 ps
Power at TT                          71.1 mW             310.8 mW
Mutants caught, all and control      30 of 30, 20 of 20  29 of 30, 19 of 20
Line and branch coverage             100%, 100%          99.6%, 98.2%
===================================  ==================  ==================

The project's own checks on the final layouts pass. Flat timing across both
levels keeps +6.5 ps of setup at SS and +2.6 ps of hold at FF (estimates), the
eight stages of the load-hit path are found on every bank, and cycle 7 keeps
24.8 ps. Every one of the 24 scan chains flushes in simulation. The IR drops of
the two levels add up to 1.78% on VDD and 1.98% on VSS against 3%. The SLVT
share is 11.9% at the bank and 13.5% at the top against 25%. The clock gate
check finds no gate that passes an edge outside its group's loads in the
bench's eleven runs.

The views check of ``make handoff`` passes at both levels. The bank's Liberty
arcs agree with its routed timing within 1.1 ps and the top's within 1.6 ps,
with no arc optimistic by more than the Liberty's rounding of 0.01 ps.

5.3 Open items
--------------

The open items and limitations of release 1.0 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Part-select in the mutant flow
     - ``signoff/pending`` keeps one row, marked as a fault of the sign-off
       command's mutant flow. Its Verilog of the read-modify-write buffer's
       tag-row update is misread by Verilator, so that module is simulated as
       written in the mutant runs and holds no mutant. ``make check-part-select``
       shows the fault.
   * - Hold buffers of the bank
     - 1,421 hold buffers, 10.4% of the bank's 13,685 standard cells, against
       a goal of 10%. Most stand on the SRAM read data at SS, where the skew
       between the SRAM and B4 clocks is 130 to 194 ps against the SRAM's
       196 ps clock-to-output.
   * - Routing margin of the bank
     - Detailed routing closes narrowly at the way 2 check-bit macro (142% of
       capacity at one global-routing cell). It closed at the first try in
       both clean runs, but 5 of 12 earlier trials from one placement did not.
   * - Top mutant 20
     - The test pin of the B5 data clock gate of one bank inverted survives at
       the top. It changes only the write-data pins of the macros while they
       are not written, which no port shows. The clock gate check, which
       watches the gate directly, fails on it.
   * - Bank testbench at a release run
     - The bank testbench counts in the bank's coverage and mutant checks,
       but not at a sign-off release run, where the bank's mutant check
       catches 29 of 30 (the size clamp of sizes 6 and 7 survives), and not in
       its gate-level runs.
   * - Collisions without a bench test
     - The Tilapia-LDU Interface names the cases that no bench test shows,
       among them ERR_INJECT written while stores are in flight, the exact
       edge of a store's error event and of CNT_CONFLICTS, a core that breaks
       the destination rule, and the L2 memory across a reset.
   * - Clock slew check
     - The project's clock-slew check skips, since no constraint sets a slew
       limit on clock paths. The sign-off's clocks check holds the 60 ps limit
       at TT.
   * - SRAM timing
     - The macros have a typical timing view only, so every timing figure
       above that involves them is an estimate.
