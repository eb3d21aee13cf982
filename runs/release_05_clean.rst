=============================================
Release run 05: clean rebuild and sign-off
=============================================

Release 1.2 takes its figures from one rebuild of both levels from an empty
build folder. ``make signoff`` was run from a fresh clone with build/ linked
to an empty cache folder, at the pinned four layout threads, with
``PNR_SO_JOBS="8 --record"`` so that each sign-off run wrote its figures to
runs/signoff.csv. No other run shared its cores.

Run at 7fa0989, which did not pass
==================================

The first clean run, at commit ``7fa0989`` (the floorplan of bank run 17,
56 min 23 s, ended with status 2), built the bank byte for byte as bank run
17's scratch layout (DEF) and signed it off; the top failed its DRC::

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tilapia_ldu (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          3 of 5 items passed, 2423 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (124.51, 117.76) in tilapia_ldu, (124.47, 117.76) in tilapia_ldu; stock blocks have none
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (99.76, 134.96) in tilapia_ldu, (99.76, 135.00) in tilapia_ldu; stock blocks have none
            note: the deck ran on 301 of the die's 1505 windows; --seed draws others

so ``make signoff`` stopped before the project's checks. The deck runs on a
sample of windows (59 of the bank's 294 in its own run), and both markers lie
in bank 2 (placed FS at the origin), which the bank's own sample did not
cover. Read from the GDS and the DEF:

- M4.S.2 lies inside the bank, at (124.474 to 124.506, 17.244) in its own
  frame: the M4 pad of a VIA45 that the bank's grid drops from an M5 strap
  (x = 124.5 to 124.62 um) onto the supply bar of the way 2 check-bit macro,
  32 nm from the end of a signal pin (``rd_out``) on the macro's west edge.
  The macro's supply bars begin 0.048 um inside that edge and its pins end
  0.024 um inside it; at 4.806 um from the low data macro the edge stood at
  124.450 um, 0.05 um from the strap. The layout's M4 line ends show five such
  places, all on that macro.
- M5.S.2 lies on the bank's pin edge: a wire of the bank's net ``rsp_set[1]``
  on the track between two pins, ending with a via 0.037 um inside the edge,
  and a top wire on the same track starting at the edge, 36 nm from it. The
  abstract's pin corridors, 0.12 um wider than the pins on each side, had
  left that track open to the top.

Fix, commit ``e4047b4``: a check-bit macro in a channel moves by whole sites
until no M5 strap lies within 0.1 um inside its pin edge (way 2 now at
4.752 um), and the abstract keeps every wire and via of a net other than the
corridor's own closed inside the corridors, except over the pins (1,182
pieces on M5). A scratch build at that commit read no M4 or M5 line end
under 40 nm in the bank's GDS or the top's at the bank edges (the same reading
finds the five and the one above on this run's layouts), no via within
0.087 um of any macro's pin edge, and the bank passed sign-off's slack and
electrical checks (setup +29.6 ps, hold +3.9 ps).

Run at e4047b4, which did not pass
==================================

The second clean run, at commit ``2ad98f7`` (the fixes of ``e4047b4`` and a
note, 59 min 43 s, ended with status 2), signed the bank off and failed the
top's routing check::

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tilapia_ldu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  routing      5 of 6 items passed, 1255 s
            fail rules/Lef58EolKeepOut/M5: 4368 in .../routing/violations.txt: _10022_ and inst:u_bank3 at 313.296 134.916 um, ...

The top's DRC passed on its sample. Every item of the routing check's list
is a top wire that lands on a bank pin 0.06 um inside the bank's edge, within
M5's end-of-line keep-out (0.031 um ahead of a line end) of a piece that the
abstract now kept closed: the bank's own wire of that pin's net, beyond the
pin's end on the pin's own track, which the corridor of the neighbouring pin
had taken in. Only the pin's own net meets the top's wire on its track, so
commit ``95d133a`` leaves the pins' tracks open and keeps closed only the
other nets' wires between them (29 pieces on M5, among them the kind of
``rsp_set[1]``'s wire above).

Run at a1e7d7d
==============

The third clean run, at commit ``a1e7d7d`` (``make signoff``, 76 min 41 s,
ended with status 0), built the bank byte for byte (DEF) as the run at
``2ad98f7`` and gave::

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
    tilapia_ldu slack      setup/func/SS          0.024741 ns (at least 0), ld0_base[0] to u_issue.i0_ld_carry[0]$_DFF_P_/D
    tilapia_ldu slack      hold/func/FF           0.012175 ns (at least 0), u_miss.u_link.l2_req_data[108]$_DFFE_PP_/QN to u_miss.u_link.l2_req_data[112]$_DFFE_PP_/SI
    tilapia_ldu slack      setup/shift/SS         5.6175 ns (at least 0), scan_en to u_bank2/scan_en
    tilapia_ldu slack      hold/shift/FF          0.012175 ns (at least 0), u_miss.u_link.l2_req_data[108]$_DFFE_PP_/QN to u_miss.u_link.l2_req_data[112]$_DFFE_PP_/SI
    tilapia_ldu ir         drop/VDD               1.1383 % (at most 2), 7.97 mV at u_bank1 (320.748, 244.07)
    tilapia_ldu ir         drop/VSS               1.3561 % (at most 2), 9.49 mV at u_bank3 (320.748, 106.131)
    tilapia_ldu drc        deck                   ran 258 rules; markers in drc/violations.txt
    tilapia_ldu lvs        shorts                 0 shorts
    tilapia_ldu lvs        opens                  0 of 60501 nets open
    tilapia_ldu clocks     port_skew/func/SS/core_clk 0.021702 ns (at most 0.053334), u_miss.u_link.fill_data[32]$_DFF_P_/CLK at 0.6544, mean 0.6761; 0 of 1798 port registers over
    tilapia_ldu clocks     slew/func/TT           54.567 ps (at most 60), u_miss.u_link.l2_req_data[63]$_DFFE_PP_/CLK; 0 of 10021 pins over
    tilapia_ldu mutants    all                    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside); see mutants/mutants.csv
    tilapia_ldu mutants    control                95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see mutants/mutants.csv
    tilapia_ldu electrical slew/func/SS           0 pins over; worst output1910/A 0.1386 ns (at most 0.16)
    tilapia_ldu electrical slew/func/TT           0 pins over; worst _57485_/A3 0.1082 ns (at most 0.16)
    tilapia_ldu electrical slew/func/FF           0 pins over; worst _57485_/A3 0.1023 ns (at most 0.16)

The DRC deck ran on 59 of the bank's 294 windows and 301 of the top's 1,505;
the markers that it does not judge lie in rules that stock blocks break too.
Power at TT is 71.0 mW a bank and 310.2 mW the top with its banks.

The bank's global route read 139% at its tightest area, (73.0, 47.9) to
(75.2, 50.2) um, and 1.4% of the die above 100%; its detailed route closed at
the first try. The routed repair kept one clock round (2 clock nets over their
limits to none) and three data rounds (one data net over its limit to none).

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
    PASS   VSS  0.645 % in the bank and 1.356 % at the top, 2.001 % together, at most 3 %
    CLOCK SLEW PASS: 6 sessions, every clock-network pin within its corner's limit
    slvt_share: PASS 9.8% SLVT (limit 25.0%)
    slvt_share: PASS 12.4% SLVT (limit 25.0%)
    crossing-count: PASS, 36 cut rows and 42 edge windows within their tracks
    clock_report: 779 hold buffers (4.8% of the standard cells), 3,693 (6.4%)

Flat timing (both netlists with each bank's SPEF)::

    Mode   Corner Parasitics  Clocks       Setup WNS        TNS   Ends   Hold WNS        TNS   Ends
    func   slow  extracted   propagated         5.4        0.0      0       11.7        0.0      0
    func   fast  extracted   propagated       223.3        0.0      0        4.1        0.0      0
    shift  slow  extracted   propagated      5588.9        0.0      0       11.7        0.0      0
    shift  fast  extracted   propagated      6215.8        0.0      0        4.1        0.0      0

The eight register stages were found on every bank's path (least setup 5.4 ps
at SS, B5 to B6 in every bank); the banks' port registers stood within 38.7 ps
of the mean of both sides at SS and 20.2 ps at FF (limit 53.3). ``scan_en``'s
timing in shift::

    Mode   Corner Scan flops Clock gates     Timed  Setup WNS   Hold WNS
    shift  slow        20781          44     20825     5588.9      118.7
    shift  fast        20781          44     20825     6215.8       53.9

Clock-slew (limit 88, 60 and 60 ps at SS, TT and FF)::

    ldu_bank     SS     extracted     88.0     3104    2710      0  81.6 sram_trim8928/Y
    ldu_bank     TT     extracted     60.0     3104    2710      0  52.7 u_ways.way_data[54]$_DFF_P_/CLK
    ldu_bank     FF     extracted     60.0     3104    2710      0  48.2 u_ways.way_data[737]$_DFF_P_/CLK
    tilapia_ldu  SS     extracted     88.0    11339   10049      0  73.6 u_miss.u_link.l2_req_data[28]$_DFFE_PP_/CLK
    tilapia_ldu  TT     extracted     60.0    11339   10049      0  55.9 u_miss.u_link.l2_req_data[63]$_DFFE_PP_/CLK
    tilapia_ldu  FF     extracted     60.0    11339   10049      0  52.2 u_miss.u_link.l2_req_data[63]$_DFFE_PP_/CLK

The crossing count's tightest full cut is 0.61 at x = 86.204 um (1,523 nets on
2,488 tracks) and its tightest band cut 0.89 at x = 119.644 um. Hold buffers
by class: the bank 761 on its inputs, 14 on scan shift and 4 untimed in func
(none on the SRAM read data or register to register); the top 2,980 on its
inputs, 378 register to register, 319 on scan shift, 13 on macro outputs and
3 others. Every own check then failed its bad input (``make
signoff-own-cases``): the scan flush on the rewired chain, flat timing, the
outline's notched bank and wide channel, the drop sum over 3% and with a
report missing, the clock-slew check's gate with forty flops, and the crossing
count's crowded cut and seven unreadable layouts.

Hand-off views
--------------

``make handoff`` in the run's clone, on its build, failed its views check at
the top::

    FAIL   arcs slow              2 arcs off: setup scan_en fall view 631.69 layout -434.98 (pessimistic); setup scan_en rise view 646.80 layout -419.87 (pessimistic); ...
    tilapia_ldu: 3 view checks failed

The views check times the routed level itself (flow/scripts/view_arcs.tcl)
from the flow's SDC, which holds the top's layout-only multicycle path on
``scan_en``; the model writer leaves multicycle paths out of the views, so the
two stood one period (1,066.67 ps) apart. A first try at ``d547b30`` wrote the
views without that path and changed nothing (taken back at ``61adfd4``).
Commit ``b7d5d50`` leaves it out of the check's own timing; it changes no
layout and no sign-off input. ``make handoff`` at ``b7d5d50``, in the same
clone and on the same build, then passed (its bad case fails on every planted
fault)::

    PASS   arcs slow              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.93 ps at output_late rsp_data[221] fall
    ldu_bank: views agree
    PASS   arcs slow              7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.69 ps at output_late scan_out[2] fall
    PASS   arcs fast              7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.14 ps at output_late l2_req_data[19] fall
    PASS   arcs typical           7120 arcs (1508 hold, 2052 output_early, 2052 output_late, 1508 setup), largest gap 1.40 ps at output_late scan_out[0] fall
    tilapia_ldu: views agree

Documents from the run
----------------------

The pin tables, the floorplan note, the integration figures, the cell counts
and the pictures of both levels, placed and routed, were written from this
run's build with ``make pins floorplan-note integration-figures`` (sources named
"release run 05 (commit a1e7d7d)"), ``scripts/cell_counts.py`` and the flow's
picture targets; the bank's congestion map with ``make congestion-map
CONGESTION_WINDOW=50,0,115,135``.
