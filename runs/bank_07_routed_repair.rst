=====================================
Bank run 07: capture tap and routed repair
=====================================

The clock gate of the B4 registers now takes its clock from within the
delay in front of the register tree, one BUFx4 stage short of its end,
through a BUFx12f of its own. Fed three stages short, the 1152 registers
behind it still pulled the mean clock arrival 75 ps below the port
registers at the slow corner (``port_skew/func/SS/core_clk: 0.074721 ns``,
339 of 870 over). One stage short keeps them within the port registers'
spread, and the hold that the B4 registers then lack is padded by the
flow's hold repair.

The routed level is repaired once more before the final report, on
extracted parasitics with scan_en held at 0 as in the functional mode
(flow/scripts/eco_routed.tcl). That repair ended on its first round:

    [INFO RCX-0911] Round 1 kept: setup slack 8.835, total 0.000, hold slack 5.623, pins at or over limits 0.

With that repair and a slew margin of 20 % in the flow's own repairs, no
net exceeds the libraries' 320 ps slew limit (thirteen did in run 05). The
abstract now cuts a corridor for each signal pin out of the
closed layers, since the top's router found no access to pins that the
obstruction covered (DRT-0073 on all 2760 bank pins).

The SRAM clocks lead their launching registers by 84.8 ps at the fast
corner and 208.5 ps at the slow one on the extracted layout, early launch
against late SRAM clock with the 5 % derates
(build/ldu_bank/pnr/reports/asap7/ldu_bank/base/6_sram_clock_lead.rpt).

The following table gives the three states of the clock tree, from the quick
sign-off of slack, clocks, electrical and routing, and the whole run of the
last.

==========================  ============  ============  ============
Figure                      Tap at start  3 stages      1 stage
==========================  ============  ============  ============
Worst setup (SS)            -52.9 ps      7.2 ps        12.9 ps
Worst hold (FF)             9.5 ps        4.0 ps        4.5 ps
Port skew (SS)              125.6 ps      74.7 ps       41.4 ps
Slew over 320 ps            13 pins       0             0
Router markers              0             0             0
Cell area                   n/r           n/r           2509 um2
==========================  ============  ============  ============

The whole sign-off run passed every layout, timing and power check: slack,
clocks (41.4 ps of port skew, clock slew 45.2 ps), electrical, routing, drc
(no marker beyond the stock classes), lvs, grid, ir (0.89 % against the
bank's 1 %), power (71.2 mW) and macros. It failed bench (run ecc, 14
errors from cycle 2857, ERR_LAST), coverage and mutants, which need the
bench to pass, and gatesim (an assertion at ldu_miss_queue.sv line 251 from
every start). Those are results of the RTL and bench, not of the layout.

Global routing stood at -44.8 ps and -2794 ps of total slack, with one gcell
edge short of tracks and 7 % of the die over what detailed routing fills with
ease; detailed routing closed with no marker. Hold repair inserted about
7,300 buffers over the clock tree and global routing stages, mostly at the
B4 registers and the inputs of the delayed registers.
