############################
Tilapia-LDU Release Notes
############################

Release 1.0 of Tilapia-LDU is the nonblocking load unit and 128 KB four-bank
L1 data cache of one VLIW DSP core, in ASAP7 at 937.5 MHz, as one hard block
``tilapia_ldu`` that holds four placements of the bank partition ``ldu_bank``.
It carries the git tag ``v1.0``. These notes give what the release holds, the
run that its figures come from, what is signed off, and what stays open.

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

=======================
2 Source of the figures
=======================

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

====================
3 Signed-off results
====================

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

============
4 Open items
============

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
