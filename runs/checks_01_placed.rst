=====================================================
Checks 01: project checks on the placed layouts
=====================================================

The project's own checks were first run on the placed DEFs of both levels
(``make -f tools/checks.mk scan-flush flat-timing check-outline slvt-layout
CHECK_STAGE=placed``), before the routed views existed. Both netlists were
read back from the DEFs. Flat timing then had no parasitics and no clock
tree, so its slack is optimistic and the port-register arrivals could not be
measured. It is a development run and is not a sign-off result.

1 Scan shift
============

The simulation shifted a random pattern through every chain with scan enable
high and compared each output with the input delayed by the stitched length.
All 4 bank chains and all 20 top chains came out with the expected length and
polarity. The following lines are from ``scan_tilapia_ldu_sim.log``.

::

    chain 15: 673 flops, inverted: 1898 cycles compared, 0 wrong
    chain 16: 2505 flops, inverted: 66 cycles compared, 0 wrong
    chain 19: 2506 flops, upright: 65 cycles compared, 0 wrong
    SCAN FLUSH PASS: 20 chains

The trace found no inverter on any scan path, so every chain inverts once per
flop. Of the top's 10,021 scan flops, 5,192 are clocked through its 20 clock
gates, and 2,080 of the bank's 2,690 through its 6, so the gates' test enable
was exercised. The top's run, with the four banks' netlists, took 2 s in the
simulator.

One SI pin of the placed bank netlist was then rewired by hand in a copy, to
the output of the flop nine places earlier on chain 3
(``u_output.rsp_data[147]`` to ``u_output.rsp_data[138]``). The trace
reported chain 3 forking after 201 flops, and the simulation failed on its
own, as the next lines show.

::

    chain 3 edge 673: scan_out 1, expected 0
    chain 3: 673 flops, inverted: 65 cycles compared, 28 wrong
    ERROR: ... SCAN FLUSH FAIL: 1 of 4 chains

2 Flat timing
=============

The next table gives the worst slack of the flat design, without parasitics
and with ideal clocks.

======  ======  ==========  ==========  =================
Mode    Corner  Setup WNS   Hold WNS    Hold endpoints
======  ======  ==========  ==========  =================
func    slow    113.1 ps    12.8 ps     0
func    fast    327.7 ps    -3.6 ps     48
shift   slow    6476.4 ps   13.0 ps     0
shift   fast    6691.0 ps   -3.6 ps     47
======  ======  ==========  ==========  =================

The hold misses at the fast corner are the fill macros' write data pins
(``u_miss.u_fill.u_fill_hi.u_macro/wdata_in[*]``), whose 50 ps hold is met
only once the clock tree gives the macros their early clock. They are expected
before the tree and are not a finding.

The hit path was found with all eight register stages through every bank
(I0, A1, B2, the data macros, B4, B5, B6, R7 and R8). The next table gives
the worst setup slack of cycle 7, each bank's return, at the slow corner.
Without wires these figures say nothing yet about the 375 um return from
banks 1 and 3.

========  ===================
Bank      Cycle 7 setup slack
========  ===================
u_bank0   532.6 ps
u_bank1   599.6 ps
u_bank2   543.2 ps
u_bank3   565.6 ps
========  ===================

Each bank interface has 1,781 port registers at the top and 679 in the bank.
Their clock arrivals were not measured, since the clocks were ideal.

3 Outlines and SLVT
===================

Both outlines are rectangles equal to their floorplans' (205.848 x 135.000 um
and 423.684 x 349.920 um), and both channels between the west and east banks
are 11.976 um. The SLVT share of the placed layouts is 4.9% in the bank and
7.7% at the top.

4 Targets and what measures them
================================

The next table assigns each target of the requirements to the sign-off
command (its check and the limit in ``signoff/*.limits.toml``), to the
testbench (a goal that sign-off judges from the bench's figures), or to a
project script.

==================================================  ===========================================================
Target                                              Measured by
==================================================  ===========================================================
Core clock 937.5 MHz, scan shift 100 MHz            sign-off: sdc and slack (``timing.clock`` period_ns)
No asynchronous clocks                              sign-off: crossings and constrained
Uncertainty 32 ps setup, 8 ps hold                  sign-off: sdc (``uncertainty_ns``)
Functional and scan shift modes                     sign-off: every timing check, in both modes
Full scan                                           ``scan-flush`` (every flop on a chain, all chains shift);
                                                    the floorplan check (no flop without scan)
Clock gating                                        the RTL's clock gate wrapper; ``scan-flush`` shows the
                                                    gated flops shift through the gates' test enable
Port input and output delays                        sign-off: sdc (``timing.port``)
Partition outline rectangular                       ``check-outline``
Partition 54% starting utilization                  the floorplan check (``check_floorplan.py``)
Partition M1 to M6, one third of M6 free            sign-off: routing (``top_layer``); the floorplan check
                                                    (M6 blockage share)
Top outline rectangular                             ``check-outline``
Channels between partitions at most 12 um           ``check-outline`` (both channels); the floorplan check
                                                    (north channel and its cells)
Top M1 to M7, power on M8 and M9                    sign-off: routing (``top_layer``, ``top_supply_layer``);
                                                    the floorplan check (supply mesh)
SLVT at most 25% of cells                           ``slvt_share.py`` on the synthesized netlists and, by
                                                    ``slvt-layout``, on the final layouts
Static IR drop at most 3% per rail                  sign-off: ir at each level (1% and 2%); ``ir-drop-sum``
                                                    for the two added
Setup at SS, hold at SS and FF, 5% OCV              sign-off: slack and sdc at each level; ``flat-timing``
                                                    across the hierarchy
Load-hit latency of 8 cycles on every bank,         the bench's goals ``hit_latency_cycles`` and
in simulation                                       ``hit_latency_spread_cycles``
Load-hit latency met in flat timing                 ``flat-timing`` (eight stages and their slack per bank)
Two loads per cycle, no stall of an independent     the bench's goals ``loads_per_cycle`` and
bundle                                              ``independent_stalls``
Port registers balanced across the hierarchy        ``flat-timing`` (arrival within 5% of the period of the
                                                    mean of both sides)
Clock-path slew                                     not measured: no constraint sets
                                                    ``set_max_transition -clock_path``, which ``clock-slew``
                                                    confirms and would fail on
==================================================  ===========================================================

The 5% bar on port-register arrival across the hierarchy is the one that
sign-off holds a level's own port registers to on this kit, since the
specification states the balance but gives no figure. The check of scan
chains in the floorplan check is structural; the flush is the only one that
simulates them.

5 Not run
=========

Flat timing with parasitics and a clock tree, the port-register arrivals and
the drop sum wait for the routed top and both levels' whole sign-off runs. The
scan flush of the routed netlists waits for the routed top.
