=====================================
Bank run 06: macro row gap, capture gate
=====================================

The second macro row now stands 0.24 um below the data macros. At first the
gap was left open, and global routing led wires through the sliver between
the rows, whose gcells hold almost no track: it stopped on congestion
(``GRT-0116``, 153 % of capacity at (116.3, 49.0) um). M1 to M4 are now
blocked across the gap, short of the macros' pin edges by 0.3 um, so only
pin access uses it. The router then finished with no marker, and the routing
check passed.

The clock lead was moved from the launching registers' leaves to a delay of
seven BUFx4 stages in front of the whole register tree, which keeps the
port registers together. Alone, that delay made the B4 registers miss hold
at the slow corner: the lead grows from 76 ps at the fast corner to about
210 ps at the slow one, because the SRAM branch is mostly wire and the delay
mostly cells, and the SRAM read data reach the B4 registers without logic.
The clock gate of those registers (``u_ways.u_gate.u_cell``, all 1152 of its
registers take SRAM read data) was therefore fed ahead of the delay. That
pulled the mean clock arrival 125 ps below the port registers at the slow
corner (``port_skew/func/SS/core_clk: 0.12556 ns``, all 870 port registers
over), since the gate holds 43 % of the bank's registers.

The following table compares the two states (quick sign-off of slack,
clocks, electrical and routing).

==========================  ==============  ==============
Figure                      Run 05          Run 06
==========================  ==============  ==============
Router markers              6               0
Worst setup (SS)            19.9 ps         -52.9 ps
Worst hold                  8.9 ps          9.5 ps
Port skew (SS)              110.0 ps        125.6 ps
Slew over 320 ps            13 pins         13 pins
==========================  ==============  ==============
