======================================
Bank run 05: first clock tree and route
======================================

The bank went from its placed database (run 04) through the clock tree,
global and detailed routing to GDS and a whole sign-off run. The SRAM clock
pins were taken off the clock net before the tree and hung on a branch of
their own from the clock port after it. That branch, built by the tree
builder with four levels, reached the macros at 110 ps at the fast corner,
close to the 128 ps of the earliest register, so the lead of 60 ps was made
by five stages of BUFx4 in front of the clock pins of the 390 registers that
drive the macros (the B2 input and read-modify-write registers).

Timing closed on the extracted layout at every corner, but sign-off failed
on three layout checks:

- The check-bit and tag macros abutted the data macros. The end pins of the
  two rows then lie closer to the other macro than M4 spacing allows, and
  the router left six markers, one at each second-row macro
  (``rules/Metal_Spacing/M4: 6 ... _02819_ and inst:u_check_w0.u_macro at
  16.708 51.000 um``).
- The delayed leaves moved the B2 registers away from the mean clock arrival
  (``port_skew/func/SS/core_clk: 0.11004 ns (at most 0.053334),
  u_input.meta[47]$_SDFF_PP0_/CLK at 0.4007, mean 0.2906``), and one delayed
  leaf drove its registers with a slow edge (``slew/func/TT: 71.62 ps (at most
  60), u_buffer.tags[6]$_DFFE_PP_/CLK``).
- Thirteen long nets driven by small repair buffers exceeded the libraries'
  320 ps slew (``slew/func/SS: 13 pins over; worst
  u_ways.way_data[504]$_DFF_P_/SI 0.5911 ns``).

Hold repair after the tree hit its buffer limit (RSZ-0508, 3403 buffers),
mostly at the inputs of the delayed registers and at the B4 registers that
take the SRAMs' read data.

The following table gives the stages of the run (slow corner unless named).

==========================  ============  ============  ============
Figure                      Placed (04)   Global route  Signed off
==========================  ============  ============  ============
Worst setup                 86.2 ps       -59.7 ps      19.9 ps
Total negative slack        0             -259.7 ps     0
Worst hold                  19.2 ps       n/r           8.9 ps (FF)
Gcell edges short           0             0             n/a
Router markers              n/r           n/a           6
Cell area                   1981 um2      2398 um2      2257 um2
==========================  ============  ============  ============

The sign-off checks slack, corners, drc, lvs, ir, power, macros and grid
passed. gatesim (an assertion in ``ldu_miss_queue``) and mutants (22 of 30)
failed on the RTL and bench and are not layout results.
