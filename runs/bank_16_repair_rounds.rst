===============================================================
Bank run 16: the routed repair in rounds, on the locked outline
===============================================================

Target: the bank at its locked outline (205.848 x 135.0 um, 27,789 um2) with
a routed repair and edits that leave no violation, and sign-off's slack and
electrical checks and the clock-slew check passing, before a clean run. Every
layout below was built at four threads in a scratch folder, from the
committed floorplan of bank run 15 with the height held to 135.0 um; each
rebuilds release run 04's second run up to its detailed route (global route
134% at its tightest area, (111.7, 9.1) to (114.0, 11.4) um, and 6.6% of the
die above 100%; detailed route with no violation in 9.5 min).

What release run 04 left
========================

The data-net repair's third round of release run 04 destroyed the wires of 9
nets and routed them again, and the router left all 9 open. They were read
from that run's database:

==========  ========================================  =====================================
Net         Driver (um)                               Loads (um)
==========  ========================================  =====================================
net8739     rebuffer8743, INVx3 (86.2, 21.3)          _11939_ (125.5, 7.6)
net8803     rebuffer8807, INVx3 (133.1, 8.4)          rebuffer8808 (92.8, 11.6)
net9195     rebuffer9199, INVx2 (106.7, 23.8)         _12780_, _12781_ (131, 7.0), one flop (104.4, 11.6)
net10258    rebuffer10570, INVx4 (138.2, 24.3)        load_slew14766 (108.2, 24.3)
net13733    load_slew14269, BUFx8 (130.4, 46.4)       _12934_ (106.8, 45.6)
net14009    load_slew14545, BUFx12f (108.2, 8.6)      _12263_ (133.4, 8.4)
net14296    load_slew14832, BUFx8 (139.0, 22.1)       load_slew14833 (108.4, 23.8)
net1310     rebuffer1314, INVx1 (130.4, 64.3)         load_slew14269, BUFx8 (130.4, 46.4)
net13938    load_slew14474, BUFx2 (138.4, 24.0)       load_slew14832, BUFx8 (139.0, 22.1)
==========  ========================================  =====================================

Seven of them cross the way 2 check-bit macro (x = 111.3 to 119.6 um, y = 8.7
to 50.7 um) between the way 1 channel and the way 2 channel, all below the
tag macros, at the tightest area of the global route. Their drivers are
repeaters that the timing repair had put on both sides of the macro. The
other two feed BUFx8 cells that the repair had just legalized into the full
band beside it. The crossing count of the placed layout at 135.0 um (c23
below) fails at that macro: the full cut at its east edge holds 1,617 nets on
1,610 free tracks (1.00), where the committed floorplan at 135.27 um read 0.95
at most, and the band below it 533 nets on 457 tracks (1.17)::

    crossing-count: FAIL, 1 over their tracks, worst: cut 119.644 full: 1617 nets on 1610 tracks (1.00)

The repair kept the third round although its reroute left open nets, since it
never counted the router's violations.

Fix: rounds that leave nothing worse
====================================

The repair now runs as a chain of sessions (section 8.3 of the Tilapia-LDU
Specification). The scan-chain edits are routed again up to twice while the
router leaves a violation, and the flow stops if one is still left. Each round of the net repair then runs in a session of its own on the
last database kept, and writes its own only if the router leaves no
violation, no net comes over its limit, and fewer nets are over their limits
or within 10% of them (on data nets, setup and hold may not fall below zero
either). A cell that the legalizer carries more than 10 um from where it was
meant to stand is taken back with its edit, except a clock net's copy of its
driver. Each round prints its verdict::

    Net repair (clock), round 1: kept: 6 resized, 0 buffers added, 12 nets routed again; nets over their aims 10 -> 5, over their limits 6 -> 1
    Net repair (clock), round 2: kept: 0 resized, 1 buffers added, 3 nets routed again; nets over their aims 5 -> 4, over their limits 1 -> 0
    Net repair (data), round 1: undone: 11 nets newly over their limits: net5514 (_11861_/B 362.4 ps at slow), ...; its 39 nets are tried one at a time
    Net repair (data), round 2: undone: 4 nets newly over their limits: _04941_ (_13379_/A 373.6 ps at slow), ...; 1 of its 1 nets not tried again
    Net repair (data), round 3: undone: every edit was carried over 10 um by the legalizer; 1 nets not tried again

On clock nets the repair closes. A buffer driver becomes a BUFx16f, a net
whose driver is that already is split by a copy of its driver, the root
buffer below one of the bank's clock gates moves halfway to the centre of its
loads (a copy below a clock gate overloaded the gate's output, 100.4 ps at SS,
and that round was undone), and the SRAM trim of the way 2 check-bit macro, which drove
its clock pin at 95.3 ps at SS, becomes a BUFx12f of its own Vt.

On data nets it does not. The timing repair leaves six nets over 160 ps at SS
(345.5, 307.5, 224.3, 209.6, 169.3 and 166.2 ps on c23). They cross the way 2
check-bit macro, and the router leads them round it: on the scratch layout
c25, net12895 runs 186.8 um between pins 15 um apart, and net12431 158.1 um
between pins 55 um apart, both climbing to y = 80 um over the way 2 data
macro. A round that gives them repeaters reroutes their neighbours as far
round and was undone each time (11 and 4 nets newly over their limits), and a
repeater for one of them, halfway along or at the far side of its detour,
found no free site within 13.5 to 24.8 um. Every round left the layout as it found it.

Runs
====

======  =====================================================  ==============================================================
Run     Change                                                 Result
======  =====================================================  ==============================================================
c21     rounds in sessions, with the split of every long       the edits' reroute took about 25 min and closed on its first
        clock leaf (28 leaves)                                 retry; clock round 1 undone (a copy below the clock gate);
                                                               stopped
c23     c21 without the leaf split; skip only the nets that    edits 2 min; clock nets over their limits 6 -> 1 -> 0; timing
        caused an undone round, then one net a round; trims,   repair setup +43.4 ps, hold +10.2 ps; 6 data nets over 160 ps
        moves; cells carried over 10 um taken back             left; sign-off slack passes, electrical fails; clock-slew
                                                               fails at TT
c23     c23 with the leaf split restored, a trim that is the   the edits' reroute closed on its first retry; the branch net
(2)     BUFx12f of its Vt moved halfway to its macro, and      above four split leaves stayed at 96.4 ps at FF (its copy was
        cells carried over 10 um taken back                    carried 19.1 um and taken back); clock-slew fails at SS, TT
                                                               and FF (97.7 ps at FF); data as c23 (8 pins at SS, worst
                                                               296.1 ps); slack passes; the top on it passes sign-off's slack
                                                               and electrical checks and flat timing
c26     c23 (2) without the leaf split, a clock net's copy     the committed flow (8ed2557): clock nets over their limits
        of its driver kept wherever it lands                   6 -> 1 -> 0, as on c23; trim moves undone (one trim came over
                                                               88 ps at SS); five data rounds kept on nets within 10% of
                                                               the limit, the six over it left; sign-off slack passes
                                                               (+44.7 ps, +8.3 ps), electrical fails as on c23 (worst
                                                               333.5 ps at SS); clock-slew as on c23 (TT: 15 pins up to
                                                               62.6 ps)
c22     the top with the repair in rounds and the scan_en      sign-off slack and electrical pass (+17.9 ps, +11.4 ps); flat
        multicycle, on bank run 15's c18r bank                 timing passes (SS setup +25.4 ps, FF hold +10.1 ps); 9 clock
                                                               nets over their limits -> 0
c24,    the bank's minimum input delay 45 ps instead of 25     hold buffers at the tree 400 against 1,154 (c24); routed
c25     (hold attempt, not adopted)                            1,983 (10.9%) against 2,307 (12.6%) on c23
======  =====================================================  ==============================================================

Sign-off and the project's checks on c23 and the top built on it::

    ldu_bank     PASS  slack        36 of 36 items passed
    ldu_bank     FAIL  electrical   13 of 19 items passed
                   fail slew/func/SS: 8 pins over; worst load_slew16865/A 0.3334 ns (at most 0.16), rebuffer8402/Y 0.3103 ns (at most 0.16)
                   fail slew/func/TT: 5 pins over; worst load_slew16865/A 0.2431 ns (at most 0.16), load_slew16856/A 0.2291 ns (at most 0.16)
                   fail slew/func/FF: 4 pins over; worst load_slew16856/A 0.1979 ns (at most 0.16), load_slew16865/A 0.197 ns (at most 0.16)
    ldu_bank     figures: setup_slack_ns=0.044704 hold_slack_ns=0.008433
    tilapia_ldu  PASS  electrical   19 of 19 items passed
    tilapia_ldu  PASS  slack        36 of 36 items passed
    tilapia_ldu  figures: setup_slack_ns=0.019789 hold_slack_ns=0.011928

    ldu_bank     SS     extracted     88.0     3234    2710      0  83.0 sram_trim10347/Y
    ldu_bank     TT     extracted     60.0     3234    2710     15  62.6 u_tag_0.u_macro/clk
    ldu_bank     FF     extracted     60.0     3234    2710      0  58.5 u_tag_0.u_macro/clk
    tilapia_ldu  SS     extracted     88.0    11331   10049      0  70.8 sram_trim17681/Y

Flat timing of that pair passed in both modes at SS and FF: setup +21.8 ps at
SS and hold +10.2 ps at FF in func, the eight register stages found on every
bank's path, port registers within 24.2 ps of their mean (limit 53.3 ps), and
scan_en timed to all 20,825 scan flip-flops and clock gates in shift (setup
5,401.2 ps at SS, hold 33.6 ps at FF). The scan_en multicycle of the top's layout
flow therefore holds flat timing at SS, which read -9.2 ps on c18r's pair
without it.

With ``set_max_transition -clock_path`` at 10 ps at every corner, sign-off
1.6d's electrical check on c23 listed the same data pins and no clock pin, so
it still does not hold the clock-path limit (``signoff/pending``).

The bank's hold buffers
=======================

The bank's inputs hold for 25 ps after the mean clock arrival of its
registers. On c18r at FF that mean is 330.6 ps, and the registers that
capture the inputs are clocked 10.8 to 22.2 ps after it. About 1,040 B4
registers behind their clock gate are clocked 5 to 30 ps early and pull the
mean ahead of the port registers, which are spread by only 1.2 ps between
their quartiles. The input delay's reference register is clocked 20.4 ps
before the mean at its early arrival, so the budget places the inputs 4.6 ps
after the mean at the hold check. In flat timing the earliest arrival at a
bank input is 34.0 ps after the bank's mean (35.0 ps on a data input), and
the worst flat hold into a bank input is +74.5 ps. These figures were read
with OpenSTA on c18r's netlists and parasitics.

A minimum input delay of 45 ps (c24, c25) cut the input hold buffers from
716 to 321, but the SRAM read-data class rose from 1,137 to 1,580 on its own
tree (whose clock rounds were undone), and the bank stayed over the target (1,983 of 18,161 standard cells,
10.9%). The budget is left at 25 ps, since the specification derives it from
the launching register alone and the port-skew limit of 53.3 ps allows the
top's port registers to lead the bank's; only one layout's flat timing would
support a larger one. By class on c23:

=====================  ========  ======  ==========================
Class                  Buffers   Chains  Skew, mean (ps)
=====================  ========  ======  ==========================
SRAM read data         1,137     813     174.6
port inputs            716       321     n/a
register to register   398       153     75.8
scan shift             42        22      60.2
scan enable            7         2       n/a
untimed in func        7         4       n/a
total                  2,307     1,315   12.6% of 18,241 cells
=====================  ========  ======  ==========================

Open
====

- Six data nets of the bank over the 160 ps limit on the locked outline,
  round the way 2 check-bit macro, where the crossing count fails at 1.00.
  The repair cannot mend them without moving others as far round; the
  floorplan at that macro has to give them tracks.
- The clock-slew check at TT on c23 (15 pins up to 62.6 ps): the rounds read
  SS and FF only, and splitting every long leaf ahead of them (c23 (2)) hung
  more copies on the branch nets and failed every corner, so the flow does
  not split leaves ahead of the rounds.
- The bank's hold buffers, 12.6% on c23, against at most 10%.
- No clean run was made, so release 1.2 is not made.
