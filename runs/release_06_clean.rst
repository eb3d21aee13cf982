=============================================
Release run 06: clean rebuild and sign-off
=============================================

Release 1.3 takes its figures from one rebuild of both levels from an empty
build folder. ``make signoff`` was run from a fresh clone of commit
``e7c4794`` with build/ linked to an empty cache folder, at the pinned four
layout threads, with ``PNR_SO_JOBS="8 --record"`` so that each sign-off run
wrote its figures to runs/signoff.csv. No other run shared its cores.

Why the RTL changed after the freeze
====================================

The RTL was frozen at release 1.0 (section 12.1 of the Tilapia-LDU
Specification), and changes only for a test of the requirements that fails
on it. Release 1.2's miss wait queue raised ``ld_hold`` when more than 2 loads
stood in it after an edge, and the front end ORs ``ld_hold`` into
``ld_stall``. Two bundles of two misses to two absent lines in consecutive
cycles, with nothing outstanding, put four loads in the queue for one cycle,
two in its head registers and two in its buffer, while all eight entries were
free; ``ld_stall`` rose for one cycle, against the requirements' "a miss never
stalls an independent bundle" and section 4.2 of the Tilapia-LDU Interface.
The same count raised it in mixed traffic of misses and hits, and for
misses that waited behind a store while entries were free.

The bench had not shown it: ``test=capacity`` read its stall count only after
its burst had entered the miss file, and ``test=independent`` never sent two
misses in one bundle or in consecutive bundles. The protocol models do not
show it either: they take the wait queue as holding only the misses that find
no entry, which is the rule that the RTL now keeps. With the tests of release
1.3 (commits ``9d69a18``, ``1c61ac2``, ``08e4441``), release 1.2's RTL reads 3
stall cycles in ``test=capacity`` and 33 in ``test=independent``, and both
runs fail.

Fix, commit ``1395f2a``: the queue raises ``ld_hold`` when the loads in it
after an edge exceed the miss entries free after that edge by more than 4
(``HOLD_LOADS``), and holds ``MISS_ENTRIES`` + 34 operations, 42 at the built
8 entries (section 5.2 of the specification derives it). The miss file keeps
its free entries as a count register, asserted equal to the entries that are
not busy. The bank's RTL is unchanged. With the fix both runs read 0 stall
cycles at 8 entries, coverage of the top's RTL is 99.6% of lines and 98.2% of
branches, and mutants are caught as before (29 of 30 and 19 of 20; survivors
20 and 98).

At ``MISS_ENTRIES`` = 24, ``test=capacity`` fails on the testbench itself:
its capacity check loads into ``r20``, which a miss still held in the queue
names, and the scoreboard then holds the bundle as it must. That run is
outside the release's sign-off, which builds 8 entries; the test is listed as
a miss in the README.

A scratch build at commit ``1395f2a`` (the fix alone, ``make signoff`` into a
build folder of its own) signed the bank off and passed every check of the
top but ``record``, whose locked figures were release run 05's: the top's
synthesized cells rose from 36,049 to 38,560, its timed endpoints from 55,369
to 57,454, and its cell area from 8,334 to 8,629 um2. Its slack, IR, LVS, clock and
electrical items and its own checks equalled those below. On that build's bank, the func constraints' clock-path limit was
set to 10 ps at every corner and the sign-off's electrical check passed 19 of
19 items again, so the ``tool:`` row stands (the constraints were then
restored).

Run at e7c4794
==============

The clean run, at commit ``e7c4794`` (the fix, the tests, the corrected
documents and the design review; ``make signoff``, 96 min 3 s, ended with
status 0), gave::

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tilapia_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with these slack, IR, DRC, LVS, clock, mutant and electrical items in the
two reports (``report.json``; the worst data slew at each corner in func; the
shift mode reads the same)::

    ldu_bank    slack      setup/func/SS          0.029558 ns (at least 0), u_syndrome.syndrome[25]$_DFF_P_/QN to u_output.rsp_data[134]$_DFF_P_/D
    ldu_bank    slack      hold/func/FF           0.003861 ns (at least 0), u_buffer.tags[17]$_DFFE_PP_/QN to u_syndrome.data[29]$_DFF_P_/SI
    ldu_bank    slack      setup/shift/SS         6.0568 ns (at least 0), scan_en to u_ways.u_gate.u_cell/SE
    ldu_bank    slack      hold/shift/FF          0.003861 ns (at least 0), u_buffer.tags[17]$_DFFE_PP_/QN to u_syndrome.data[29]$_DFF_P_/SI
    ldu_bank    ir         drop/VDD               0.63743 % (at most 1), 4.46 mV at u_check_w0.u_macro (12.54, 29.904)
    ldu_bank    ir         drop/VSS               0.64471 % (at most 1), 4.51 mV at u_check_w2.u_macro (128.576, 29.52)
    ldu_bank    drc        deck                   ran 258 rules; markers in drc/violations.txt
    ldu_bank    lvs        shorts                 0 shorts
    ldu_bank    lvs        opens                  0 of 18456 nets open
    ldu_bank    clocks     port_skew/func/SS/core_clk 0.027119 ns (at most 0.053334), u_input.write_data[133]$_DFF_P_/CLK at 0.5416, mean 0.5144; 0 of 871 port registers over
    ldu_bank    clocks     slew/func/TT           51.019 ps (at most 60), u_ways.way_data[328]$_DFF_P_/CLK; 0 of 2690 pins over
    ldu_bank    mutants    all                    100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    ldu_bank    mutants    control                100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    ldu_bank    electrical slew/func/SS           0 pins over; worst rebuffer9050/A 0.1545 ns (at most 0.16)
    ldu_bank    electrical slew/func/TT           0 pins over; worst rebuffer9050/A 0.1484 ns (at most 0.16)
    ldu_bank    electrical slew/func/FF           0 pins over; worst rebuffer9050/A 0.1466 ns (at most 0.16)
    tilapia_ldu slack      setup/func/SS          0.025342 ns (at least 0), l2_fill_data[122] to u_miss.u_link.fill_data[122]$_DFF_P_/D
    tilapia_ldu slack      hold/func/FF           0.012089 ns (at least 0), u_miss.u_link.l2_req_data[22]$_DFFE_PP_/QN to u_miss.u_link.l2_req_data[118]$_DFFE_PP_/SI
    tilapia_ldu slack      setup/shift/SS         5.5996 ns (at least 0), scan_en to u_bank1/scan_en
    tilapia_ldu slack      hold/shift/FF          0.012089 ns (at least 0), u_miss.u_link.l2_req_data[22]$_DFFE_PP_/QN to u_miss.u_link.l2_req_data[118]$_DFFE_PP_/SI
    tilapia_ldu ir         drop/VDD               1.1384 % (at most 2), 7.97 mV at u_bank1 (320.748, 244.07)
    tilapia_ldu ir         drop/VSS               1.3573 % (at most 2), 9.5 mV at u_bank3 (320.748, 106.131)
    tilapia_ldu drc        deck                   ran 258 rules; markers in drc/violations.txt
    tilapia_ldu lvs        shorts                 0 shorts
    tilapia_ldu lvs        opens                  0 of 61783 nets open
    tilapia_ldu clocks     port_skew/func/SS/core_clk 0.023812 ns (at most 0.053334), u_miss.u_link.fill_data[1]$_DFF_P_/CLK at 0.6663, mean 0.6901; 0 of 1801 port registers over
    tilapia_ldu clocks     slew/func/TT           43.628 ps (at most 60), u_miss.u_store.g_slot[1].data_q[174]$_DFF_P_/CLK; 0 of 10438 pins over
    tilapia_ldu mutants    all                    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside); see mutants/mutants.csv
    tilapia_ldu mutants    control                95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see mutants/mutants.csv
    tilapia_ldu electrical slew/func/SS           0 pins over; worst load_slew15879/A 0.133 ns (at most 0.16)
    tilapia_ldu electrical slew/func/TT           0 pins over; worst load_slew24157/A 0.1044 ns (at most 0.16)
    tilapia_ldu electrical slew/func/FF           0 pins over; worst load_slew24142/A 0.09798 ns (at most 0.16)

The DRC deck ran on 59 of the bank's 294 windows and 301 of the top's 1,505;
the markers that it does not judge lie in rules that stock blocks break too.
Power at TT is 71.0 mW a bank and 310.8 mW the top with its banks. The
bench's figures at both levels: 2.000 loads per cycle, hit latency 8 cycles
with a spread of 0, and ``independent_stalls`` 0. Coverage of the top's RTL
is 99.6% of lines and 98.2% of branches.

The bank's RTL, constraints and flow are those of release run 05. Of the
bank's figures that runs/signoff.csv records, and of its items above, all
equal that run's but the bench's cycle count (3,727 against 3,757, from the
new tests) and the power that the bench's activity gives (71.04 against
71.02 mW). The top's figures against release run 05:

=========================================  ======================  ======================
Figure                                     Release run 05          Release run 06
=========================================  ======================  ======================
Synthesized cells, top                     36,049                  38,560
Timed endpoints, top                       55,369                  57,454
Cell area, top                             8,334 um2               8,629 um2
Wire length, top                           1,004,750 um            968,644 um
Setup slack at SS, top (sign-off)          +24.7 ps                +25.3 ps
Hold slack at FF, top (sign-off)           +12.2 ps                +12.1 ps
Flat setup at SS, hold at FF               +5.4 and +4.1 ps        +5.4 and +4.1 ps
Port skew at SS, top                       21.7 ps                 23.8 ps
Clock slew at TT, top (sign-off)           54.6 ps                 43.6 ps
Data transition at SS, top                 138.6 ps                133.0 ps
Static IR drop, top VDD and VSS            1.14% and 1.36%         1.14% and 1.36%
Top hold buffers                           3,693 (6.4%)            3,080 (5.2%)
Top clock-tree cells                       635                     491
Mutants caught, top                        29 of 30, 19 of 20      29 of 30, 19 of 20
=========================================  ======================  ======================

The top's least setup path moved from ``ld0_base[0]`` into the issue stage to
``l2_fill_data[122]`` into the fill link; the top's clock tree and hold
buffers differ since its placement differs.

Project checks
--------------

Each printed its result line on the run's layouts::

    SCAN FLUSH PASS: 4 chains
    SCAN FLUSH PASS: 20 chains
    FLAT TIMING PASS
    PASS   outline            2 corners, 205.848 x 135.000 um
    PASS   outline            2 corners, 423.684 x 349.920 um
    PASS   north channel      11.976 um between u_bank0 and u_bank1, at most 12, facing over 135.000 um
    PASS   south channel      11.976 um between u_bank2 and u_bank3, at most 12, facing over 135.000 um
    PASS   VDD  0.637 % in the bank and 1.138 % at the top, 1.776 % together, at most 3 %
    PASS   VSS  0.645 % in the bank and 1.357 % at the top, 2.002 % together, at most 3 %
    CLOCK SLEW PASS: 6 sessions, every clock-network pin within its corner's limit
    slvt_share: PASS 9.8% SLVT (limit 25.0%)
    slvt_share: PASS 10.3% SLVT (limit 25.0%)
    crossing-count: PASS, 36 cut rows and 42 edge windows within their tracks
    hold buffers: 779 (4.8% of the standard cells) in 353 chains
    hold buffers: 3080 (5.2% of the standard cells) in 962 chains

Flat timing (both netlists with each bank's SPEF)::

    Mode   Corner Parasitics  Clocks       Setup WNS        TNS   Ends   Hold WNS        TNS   Ends
    func   slow  extracted   propagated         5.4        0.0      0       11.7        0.0      0
    func   fast  extracted   propagated       232.9        0.0      0        4.1        0.0      0
    shift  slow  extracted   propagated      5575.1        0.0      0       11.7        0.0      0
    shift  fast  extracted   propagated      6213.8        0.0      0        4.1        0.0      0

The eight register stages were found on every bank's path (least setup 5.4 ps
at SS, B5 to B6 in every bank)::

    u_bank0  I0-A1 71.2/141.7  A1-B2 433.1/123.1  B2-M3 61.5/228.4  M3-B4 759.7/13.3  B4-B5 41.1/74.3  B5-B6 5.4/123.1  B6-R7 226.9/108.9  R7-R8 734.6/54.8
    u_bank1  I0-A1 71.2/141.7  A1-B2 223.1/233.4  B2-M3 61.5/228.9  M3-B4 760.2/13.3  B4-B5 41.1/74.3  B5-B6 5.4/123.1  B6-R7 124.7/342.0  R7-R8 734.6/54.8
    u_bank2  I0-A1 71.2/141.7  A1-B2 547.2/120.1  B2-M3 61.5/228.3  M3-B4 759.5/13.3  B4-B5 41.1/74.3  B5-B6 5.4/123.1  B6-R7 203.5/155.8  R7-R8 734.6/54.8
    u_bank3  I0-A1 71.2/141.7  A1-B2 234.7/145.5  B2-M3 61.5/228.9  M3-B4 760.2/13.3  B4-B5 41.1/74.3  B5-B6 5.4/123.1  B6-R7 108.6/346.6  R7-R8 734.6/54.8

The banks' port registers stood within 30.2 ps of the mean of both sides at
SS and 14.3 ps at FF (limit 53.3). ``scan_en``'s timing in shift::

    Mode   Corner Scan flops Clock gates     Timed  Setup WNS   Hold WNS
    shift  slow        21198          44     21242     5575.1      109.0
    shift  fast        21198          44     21242     6213.8       54.8

Clock-slew (limit 88, 60 and 60 ps at SS, TT and FF)::

    ldu_bank     SS     extracted     88.0     3104    2710      0  81.6 sram_trim8928/Y
    ldu_bank     TT     extracted     60.0     3104    2710      0  52.7 u_ways.way_data[54]$_DFF_P_/CLK
    ldu_bank     FF     extracted     60.0     3104    2710      0  48.2 u_ways.way_data[737]$_DFF_P_/CLK
    tilapia_ldu  SS     extracted     88.0    11468   10466      0  71.0 sram_trim19270/Y
    tilapia_ldu  TT     extracted     60.0    11468   10466      0  45.3 sram_trim19270/Y
    tilapia_ldu  FF     extracted     60.0    11468   10466      0  43.5 clkbuf_leaf_7__11884_/A

The crossing count's tightest full cut is 0.61 at x = 86.204 um (1,523 nets on
2,488 tracks) and its tightest band cut 0.89 at the same x. Hold buffers by
class: the bank 761 on its inputs, 14 on scan shift and 4 untimed in func;
the top 2,950 on its inputs, 76 on scan shift, 35 register to register and 19
on macro outputs. Every own check then failed its bad input (``make
signoff-own-cases``): the scan flush on the rewired chain, flat timing, the
outline's notched bank and wide channel, the drop sum over 3% and with a
report missing, the clock-slew check's gate with forty flops, and the crossing
count's crowded cut and seven unreadable layouts.

Hand-off views
--------------

``make handoff`` in the run's clone, on its build, passed its views check at
both levels, and its bad case failed on every planted fault::

    PASS   arcs slow              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.93 ps at output_late rsp_data[221] fall
    PASS   arcs fast              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.61 ps at output_late rsp_data[152] fall
    PASS   arcs typical           2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 1.02 ps at output_late rsp_data[238] rise
    ldu_bank: views agree
    PASS   arcs slow              7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.65 ps at output_late scan_out[14] rise
    PASS   arcs fast              7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.16 ps at output_late l2_req_data[103] fall
    PASS   arcs typical           7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.41 ps at output_late scan_out[15] fall
    tilapia_ldu: views agree

Each level's timing views are written one corner a session, from
constraints without driving cells.

Documents from the run
----------------------

The pin tables, the floorplan note, the integration figures, the cell counts
and the pictures of both levels, placed and routed, were written from this
run's build with ``make pins floorplan-note integration-figures`` (sources
named "release run 06 (commit e7c4794)"), ``scripts/cell_counts.py`` and the
flow's picture targets. The bank's congestion map of release run 05 stands,
since the bank's layout figures are unchanged.

What was not run
----------------

- The pipeline protocol model still holds release 1.2's rule (``ld_hold``
  above 2 queued loads, ``protocol/ldu_pipeline.m``) and was not run again;
  it takes that rule as a limit on its inputs and checks no property of
  ``ld_stall``, so it could not show the stall.
- The bench at ``MISS_ENTRIES`` = 24 is not part of the run. Run apart, on
  this commit's sources with the top's default set to 24 (``signoff run
  --only design,bench``), 13 of its 14 runs passed, ``test=independent``
  with ``independent_stalls`` 0 and no assertion failing; ``test=capacity``
  failed ("no L2 read for line 001341 after 400 cycles") on the testbench's
  own choice of ``r20``, which a miss still held in the queue names.
- No ECO or metal-change script of an earlier layout stands unused: the
  routed repair (``flow/scripts/eco_*.tcl``) is part of the flow and ran on
  this layout.
