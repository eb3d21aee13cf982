=============================================
Release run 01: clean rebuild and sign-off
=============================================

Release 1.0 takes its figures from one rebuild of both levels from an empty
build folder. ``make signoff`` was run from a fresh clone with build/ linked
to an empty cache folder, at the pinned four layout threads, with
``PNR_SO_JOBS="8 --record"`` so that each sign-off run wrote its figures to
runs/signoff.csv.

First run at 4598ae3
====================

The first clean run, at commit ``4598ae3``, rebuilt both layouts and gave
SIGNOFF PASS at both levels. The bank's detailed routing closed at the first
try. The scan flush and flat timing passed, and then the outline check
stopped the run after 1 h 44 min:

    FAIL   layout             [Errno 2] No such file or directory: '.../build/ldu_bank/pnr/results/asap7/ldu_bank/base/2_floorplan.def'

The check reads the floorplan DEFs, but its rule did not name them, so only
a build in which another target had written them could pass it. Commit
``b208776`` adds both DEFs to the rule's prerequisites.

Second run at b208776
=====================

The second clean run, at commit ``b208776``, gave:

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tilapia_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with these slack, IR and DRC items in the two reports:

    ldu_bank    slack setup/func/SS  0.031131 ns, u_control.b4_hit[3]$_SDFF_PP0_/QN to u_syndrome.syndrome[3]$_DFF_P_/D
    ldu_bank    slack hold/func/FF   0.002254 ns, req_lane to u_input.meta[6]$_SDFF_PP0_/D
    ldu_bank    ir drop/VDD          0.63743 % (at most 1), 4.46 mV at u_check_w0.u_macro (12.54, 29.904)
    ldu_bank    ir drop/VSS          0.619 % (at most 1), 4.33 mV at u_check_w1.u_macro (64.002, 29.52)
    ldu_bank    drc deck             ran 258 rules, no marker
    tilapia_ldu slack setup/func/SS  0.010231 ns, ld1_base[0] to u_issue.i0_ld_low[29]$_DFF_P_/D
    tilapia_ldu slack hold/func/FF   0.011811 ns, u_miss.u_link.l2_req_data[93]$_DFFE_PP_/QN to u_miss.u_link.l2_req_data[79]$_DFFE_PP_/SI
    tilapia_ldu ir drop/VDD          1.1397 % (at most 2), 7.98 mV at u_bank1 (320.748, 244.07)
    tilapia_ldu ir drop/VSS          1.3583 % (at most 2), 9.51 mV at u_bank3 (320.748, 106.131)
    tilapia_ldu drc deck             ran 258 rules, no marker

The project's own checks then read:

    SCAN FLUSH PASS: 4 chains
    SCAN FLUSH PASS: 20 chains
    Mode   Corner Parasitics  Clocks       Setup WNS        TNS   Ends   Hold WNS        TNS   Ends
    func   slow  extracted   propagated         6.5        0.0      0       12.0        0.0      0
    func   fast  extracted   propagated       174.5        0.0      0        2.6        0.0      0
    shift  slow  extracted   propagated      6377.5        0.0      0       27.8        0.0      0
    shift  fast  extracted   propagated      6632.1        0.0      0       10.1        0.0      0
    FLAT TIMING PASS
    PASS   north channel      11.976 um between u_bank0 and u_bank1, at most 12, facing over 135.000 um
    PASS   south channel      11.976 um between u_bank2 and u_bank3, at most 12, facing over 135.000 um
    PASS   VDD  0.637 % in the bank and 1.140 % at the top, 1.777 % together, at most 3 %
    PASS   VSS  0.619 % in the bank and 1.358 % at the top, 1.977 % together, at most 3 %
    SKIP   clock slew at the clock tree's pins: no constraint sets set_max_transition -clock_path (4 files read)
    slvt_share: PASS 11.9% SLVT (limit 25.0%)
    slvt_share: PASS 13.5% SLVT (limit 25.0%)

Each own check then failed its bad input as it must (scan flush, flat timing,
outline, drop sum and clock slew), and ``make signoff`` ended with status 0
after 1 h 40 min.

The bank's detailed routing closed at the first try again. Both clean runs
wrote the same DEFs and netlists at both levels, byte for byte, and GDS that
differ only in their time stamps. These equal the layouts of bank run 10 and
top run 07, and every figure recorded then came out the same: setup, hold, IR
drop, clock slew, port skew, power, the flat timing table, the cell counts
(scripts/cell_counts.py on the clean DEFs gave doc/cell_counts.rst unchanged)
and the clock report of both levels (insertion, port registers and hold
buffers by class). The figures written by ``--record`` equal those already in
runs/signoff.csv, so the file did not change. The SRAM clock lead report of
the routed bank was not run on the clean build; its figures come from bank run
10, whose DEF is the same.

Bank sign-off with the bank testbench
=====================================

Commit ``593a685`` added the bank testbench as an extra bench of the bank's
configuration (mutant run 02). The bank's whole sign-off was run again at
commit ``9c856aa`` on the layouts of the first clean run, which equal those of
the second, and gave ``SIGNOFF PASS ldu_bank: 28 passed``, with 30 of 30 and 20
of 20 mutants caught and 100% line and branch coverage. The top's run does not
read the bank's bench, so it was not repeated.

Hand-off views
==============

``make handoff`` at commit ``fdc0718``, with ``HANDOFF_SOURCE`` on the second
clean build, wrote twelve views a level and passed its views check after its
bad case failed on every planted fault:

    ldu_bank: 12 files in .../ldu_bank, commit fdc0718727b6
    tilapia_ldu: 12 files in .../tilapia_ldu, commit fdc0718727b6
    PASS   arcs slow              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 1.05 ps at output_late rsp_seq[2] fall
    ldu_bank: views agree
    PASS   arcs slow              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.59 ps at output_late scan_out[13] rise
    PASS   arcs fast              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.07 ps at output_late l2_req_data[21] rise
    PASS   arcs typical           7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.43 ps at output_late l2_req_data[73] fall
    tilapia_ldu: views agree

Commits after the clean run
===========================

``git diff --stat b208776..v1.0`` lists the clock gate check (tests/, two
make includes and the Makefile's ``check-own``), the bank testbench (tb/) and
its ``[[extra_bench]]`` entry in signoff/ldu_bank.toml, the top's view script
(flow/scripts/top_views.tcl, read only by the hand-off rule) and
tools/handoff.mk, and documents and records. No RTL, constraint, design file,
flow configuration or script that the layout runs reads changed, so the
layouts of the clean run are those of the release.

Open items
==========

* The sign-off's mutant check of the top was not repeated after the clean
  run; its figures (29 of 30, 19 of 20) are those of the second clean run.
* The views were written once, from the second clean build, and not from a
  third rebuild at the tag.
