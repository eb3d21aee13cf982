==================================================
Limits run 01: layouts under the design-rule limits
==================================================

Release 1.2 sets transition, fanout and clock-path limits in every
constraint file (Tilapia-LDU Specification, section 11.6) and times
``scan_en`` in the shift mode. These runs read what the limits cost on the
layouts of release 1.1 and then rebuilt both levels to them. All of them ran
in scratch clones of the working tree with build/ under /var/cache, four
layout threads each, two to four side by side. None is a clean run.

Release 1.1's layouts against the new constraints
=================================================

``signoff run --only slack,clocks,electrical`` on the layouts of release run
03, with trial limits of 160 ps on data, 84, 60 and 48 ps on clock paths and
a fanout of 32, and the shift mode with ``scan_en`` free:

    ldu_bank    slew/func/SS: 2463 pins over; worst u_data_w3_lo.u_macro/wd_in[57] 0.5483 ns (at most 0.16)
    ldu_bank    slew/func/TT: 824 pins over; slew/func/FF: 566 pins over
    ldu_bank    fanout: 73 pins over; worst rebuffer1440/Y 63 (at most 32)
    ldu_bank    hold/shift/FF: -0.009699 ns, scan_en to u_syndrome.data[138]$_DFF_P_/SE; 25 of 9500 endpoints miss
    tilapia_ldu slew/func/SS: 27 pins over; worst clkbuf_leaf_0__11481_/A 0.2682 ns (at most 0.16)
    tilapia_ldu slack: 36 of 36 items passed

The bank's SRAM write data reached 548 ps at SS, while release run 03's own
slew report on the same layout read its worst pin at 0.311 ns against
0.320 ns (a cell input): the macros' pins and the drivers of these nets were
held to no limit there.
The bank's ``scan_en`` missed hold in the shift mode because its flow timed
it with the functional inputs' 25 ps of hold; the flow now takes 0 ps, as
the shift mode does.

The same bank run with the clock-path limit at 10 ps at every corner listed
the same 2,463, 824 and 566 pins, none on a clock path: the sign-off's
electrical check does not hold ``set_max_transition -clock_path``. That is
the ``tool:`` row in ``signoff/pending``; ``make clock-slew`` stands in.

Top level
=========

The top was rebuilt on the bank views of release 1.1 (runs t1 to t7).

==========  ========================================================  =================================================
Run         Change                                                    Result
==========  ========================================================  =================================================
t1          new constraints, flow as in release 1.1                   57,742 cells before the repair after placement
                                                                      (49,805 in release 1.1): the placer's first repair
                                                                      pass buffered cells that were still spread
t2          placer keeps its second pass only, no slew margin         53,074 cells; slack and electrical pass; clock
                                                                      slew 79 ps at TT on a split leaf's input
t3          split leaf's copy halfway, clock limits 88/60/60          gated store-slot branches 100 to 133 ps at TT
t4          tree wires at most 50 um                                  fill macros' branch 71 ps at TT
t5          the fill macros' branch too                               clock slew passes at SS, TT and FF (worst 47.4,
                                                                      49.5 and 70.6 ps); routed repair stopped on a scan
                                                                      chain traced 11 repeaters deep (limit 10)
t6, t7      chain trace to 30 repeaters; edits ahead of detailed      slack, electrical and clock slew pass; 4,353 to
            routing or after the tree                                 4,543 hold buffers
==========  ========================================================  =================================================

On t7 with release 1.1's bank (its DEF, netlist and extraction), flat
timing passes in both modes, and in the shift mode it times ``scan_en`` to
every one of the 20,781 scan flip-flops' SE pins and the 44 clock gates'
test enables:

    func   slow  extracted   propagated        20.6        0.0      0       11.8        0.0      0
    func   fast  extracted   propagated       229.9        0.0      0       10.6        0.0      0
    shift  slow  extracted   propagated      6018.5        0.0      0       11.8        0.0      0
    shift  fast  extracted   propagated      6389.4        0.0      0       10.6        0.0      0
    shift  slow        20781          44     20825     6018.5       73.5
    shift  fast        20781          44     20825     6389.4       29.3
    FLAT TIMING PASS

The clock-slew check on release 1.1's bank fails at every corner (39 pins
over 60 ps at TT, worst 116.0 ps at the input of a split leaf's copy, which
stood at its registers' centre), which the split leaf halfway now avoids at
the top. The sign-off's clocks check, whose audit sessions time ``scan_en``
in the shift mode now, took 50 minutes at the top (t6), against about four
before; a release run takes that much longer.

Bank
====

The bank did not close. Its global route read 136% at the tightest area in
release 1.1; the added repair buffers take it to 139 to 143%, and most runs
ended on a crowded corner of the spine edge at x = 110 to 120 um, beside a
row of port pins one track apart and an M5 strap's via stacks. The ECC
logic's full adders stood there too in most runs, but without them (x13)
631 of the 984 violations still lay in that corner.

==========  ========================================================  =================================================
Run         Change                                                    Result
==========  ========================================================  =================================================
dev05       new constraints, flow as in release 1.1                   placed wire 393k um (328k in release 1.1);
                                                                      global route 137 to 143%; detailed routing not
                                                                      closed after 19 min (stopped)
dev06       scan_en's setup budget 0 ps in the flow, fanout 49        global route failed, 163%
e1, e2      release 1.1's netlist with the limits, the new netlist    placed wire 399k and 346k um: the limits, not the
            without                                                   netlist, raise the wire
e3          placer keeps no repair pass                               placed wire 320k um; global route failed, 143%
x1          placer keeps its second pass, no slew margin              global route 140%, detailed route closed in 16 min;
                                                                      the routed repair's reroutes left one short on M4
                                                                      at (119.15, 2.30), against a via stack
x3, x4      one site of padding; density 0.40                         SRAM lead 58.3 ps at FF (under 60); global route
                                                                      failed
x5, x6      padding in detailed placement only                        detailed routing stalled at 87 and 35 violations
x7          clock-path limits 88/60/60, split leaf halfway            detailed route closed in 12.5 min; the routed
                                                                      repair left the same short, 401 pins over limits
                                                                      after 11 rounds
x8          tree wires at most 50 um                                  1,981 violations after detailed routing
x9          x7's route, routed repair off the tracks                  the same short
x10, x11    scan ends and leaves edited ahead of detailed routing     901 and 367 violations
x12         the edits after the tree                                  66 violations after 28 min; final report stopped
                                                                      on shorts
s1          x7 without the repair at global routing                   57 violations after 19 min
v3          x7's route, routed repair without the scan-end edit       the reroute of 15 split leaves left 20
                                                                      violations
x13         full adders barred in synthesis and layout                global route 145%; 984 violations after 6 min
==========  ========================================================  =================================================

In x12 the 20 x 10 um corner held 648 cells against 406 in release 1.1,
among them 219 slew buffers and 60 timing repeaters placed by the repair at
global routing.

The committed flow is that of x7, whose detailed route closes; the scan ends,
split leaves and far scan ends are edited in the routed repair as in
release 1.1. Every reroute of an edit on that closed route has failed so
far, the scan-end edit's with one short at the spine edge and the leaf
split's with 20 violations, and that is what stays open.
