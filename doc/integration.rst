##############################
Tilapia-LDU Integration Notes
##############################

Tilapia-LDU is handed over as one hard block, the top level ``tilapia_ldu``,
which holds four placements of the cache bank ``ldu_bank`` around its spine.
The core places the block with its west edge towards the issue stage and the
register file and its east edge towards the L2. Both levels run on the one
clock ``clk`` and the one reset ``rst_n``. These notes give the budgets that
each level was built to, what the core must provide at the block's boundary,
and the figures measured on the final layouts (section 9). Port behaviour is
specified in the Tilapia-LDU Interface, and the timing targets derive from the
Tilapia-LDU Specification, section 11.

=====================
1 Bank port budgets
=====================

Every bank port is registered on both sides. Requests leave the top's A1
registers and are captured at the bank edge in B2, and responses leave the
bank's B6 registers for R7 in the return crossbar or for the miss-file stage
input. The top takes 60% of the period for its register and wire on each side,
which is an input and output delay of 0.6 x 1066.67 = 640 ps at the bank. The
bank keeps 1066.67 - 640 - 32 = 394.67 ps between each port and its first or
last register. In flat timing both shares make one path of 1034.67 ps.

Every bank input except ``scan_in`` is launched by a register of the top, whose
clock-to-output is over 30 ps at FF, so the bank's minimum input delay is
25 ps. ``scan_in`` comes from the top's scan ports and keeps 0 ps. Outputs have
a minimum output delay of 0 ps. The budgets are the same at SS and FF, and in
mode ``shift`` every bank port has 3.0 ns each way.

The port groups of the bank are given in the following table, in mode
``func``.

=============  ===========================================  ====  =========  ==========  =========  ================
Group          Ports                                        Dir   Top share  Bank share  Min delay  Far side
=============  ===========================================  ====  =========  ==========  =========  ================
requests       ``req_valid``, ``req_op``, ``req_set``,      in    640 ps     394.67 ps   25 ps      A1
               ``req_tag``, ``req_byte``, ``req_size``,
               ``req_signed``, ``req_dest``, ``req_lane``,
               ``req_seq``
write data     ``req_wdata``, ``req_be``                    in    640 ps     394.67 ps   25 ps      store queue,
                                                                                                    fill staging
configuration  ``cfg_``                                     in    640 ps     394.67 ps   25 ps      register block
reset          ``rst_n``                                    in    640 ps     394.67 ps   25 ps      reset rank
responses      ``rsp_`` to the return crossbar              out   640 ps     394.67 ps   0 ps       R7
miss reports   ``rsp_`` without data, to the miss file      out   640 ps     394.67 ps   0 ps       miss-file stage
error events   ``ecc_``                                     out   640 ps     394.67 ps   0 ps       register block
scan enable    ``scan_en``                                  in    640 ps     394.67 ps   25 ps      top's scan port
scan inputs    ``scan_in``                                  in    640 ps     394.67 ps   0 ps       top's scan ports
scan outputs   ``scan_out``                                 out   640 ps     394.67 ps   0 ps       top's scan ports
=============  ===========================================  ====  =========  ==========  =========  ================

The flat timing check reports the slack of two groups by name, through the
load-hit stages that cross them: requests in cycle 2 (A1 to B2) and responses
in cycle 7 (B6 to R7). The other groups are timed in the same sessions and are
held by the whole design's worst slack, but have no figure of their own. The
time that each side of cycles 2 and 7 takes, and both levels' own slack at
their ports, are given in sections 9.1 and 9.2.

=====================
2 Clock
=====================

There is one clock port, ``clk``, on the west edge. The constraints name it
``core_clk`` (1066.67 ps, 937.5 MHz) in mode ``func`` and ``scan_clk``
(10 ns) in mode ``shift``, with 32 ps of setup and 8 ps of hold uncertainty in
both. There is no other clock, no divided clock and no asynchronous input.

The clock enters at the west end of the spine, and the top's tree runs along
the spine to each bank's clock pin in the middle of its spine edge. The tree
builder balances each bank's ``clk`` pin by the insertion delay of the bank's
timing view, so that the bank's port registers line up with the top's A1 and
R7 registers. The bank's clock pin must therefore be reached at the top's mean
arrival less the bank's own mean insertion delay, and flat timing holds every
register on both sides of a bank's ports within 5% of the period (53.3 ps) of
their common mean.

Inside a bank the SRAM clock pins are taken from an earlier branch than the
registers that drive them (B2 and the read-modify-write buffer). The lead must
be at least 60 ps at FF to cover the macros' 50 ps hold and the 8 ps
uncertainty without delay cells, and at most about 70 to 95 ps at SS, so that the
SRAM output holds until the B4 registers have captured it (Tilapia-LDU
Specification, section 11.3).

The insertion delay and skew of both levels, the arrival needed at the bank's
clock pin, the SRAM lead and the hold buffers by class are given in section
9.3.

==========================
3 Top port budgets
==========================

The top's port budgets count from the mean clock arrival at its registers.
Every output is driven from a register, except ``scan_out``, which comes from
the ends of the chains. Every input reaches a register within its cycle. The
budgets of each edge in mode ``func`` are given in the following table.

=====  ======================================================  ===========  ============  =============  ===============
Edge   Ports                                                   Input delay  Output delay  Left inside    Min input delay
=====  ======================================================  ===========  ============  =============  ===============
west   ``rst_n``, ``ld0_``, ``ld1_``, ``st_`` and ``sb_`` in,  430 ps       480 ps        604.67 ps in,  0 ps
       ``ld_stall``, ``st_stall``, ``sb_stall``, ``rf0_``,                                554.67 ps out
       ``rf1_`` and ``rff_`` out
east   ``l2_``                                                 580 ps       580 ps        454.67 ps      0 ps
south  ``reg_``                                                530 ps       530 ps        504.67 ps      0 ps
scan   ``scan_en``, ``scan_in``, ``scan_out`` (south edge)     430 ps       480 ps        604.67 ps in,  0 ps
                                                                                          554.67 ps out
=====  ======================================================  ===========  ============  =============  ===============

The scan ports carry no functional value while ``scan_en`` is low, so in mode
``func`` they take the west budget, the smallest that the specification allows.
In mode ``shift`` every port has 3.0 ns each way. The minimum input delay is
0 ps at every port of the top, so the core must hold each input until the mean
clock arrival at the top's registers. The bank's 25 ps of section 1 applies
only inside the top, where its inputs are launched by the top's registers.

Flat timing does not report its slack by edge. Where the worst path of one of
the top's own sign-off checks starts or ends at a port, the port and its edge
are given in section 9.2, and every path of every edge is held by the whole
design's worst slack of section 9.1.

=============================
4 Power grid and IR drop
=============================

The bank's grid has M1 and M2 rails on the 0.54 um row pitch, M5 straps of
0.12 um on a 5.4 um pitch, and pairs of 0.288 um M6 straps on a 9.6 um period.
The M6 straps are the bank's supply pins. The macros' M4 supply bars are joined
by the M5 straps that cross them. In every 9.6 um period of M6 a stripe of
3.2 um (50 tracks) is a routing blockage that the bank's abstract leaves open,
so that one third of its M6 tracks belong to the top's signals. M7 above a
bank belongs to the top alone.

The top's grid has the same rails and M5 straps, M6 straps on a 5.4 um pitch in
the spine and channels, M7 straps of 0.544 um on a 5.4 um pitch, and an M7 pair
of either net beside every column of the banks' M6 pin shapes. Its M8 and M9
mesh repeats nine straps of 1.6 um a bump pitch. The block is fed at the bumps
of the core's flip-chip array, with VDD and VSS pads of 16 um on a 50 um
pitch for each rail, VSS offset by half a pitch in both axes, and the array
centred on the die. The sign-off sources of each rail are points on M9 under
its pads.

The static drop limit is 3% of the 0.63 V supply (18.9 mV) on each rail. The
drops of the two levels add, so the limit is shared as given in the following
table, with every macro active in every cycle at 3 mW for each 256x128 macro
and 1 mW for each other macro.

==========  ============================================  ======  =======
Level       Counted                                       Share   Drop
==========  ============================================  ======  =======
bank        from its M6 pins to its cells and macros      1%      6.3 mV
top         from the bumps to the bank pins and the       2%      12.6 mV
            spine's cells
both        from the bumps to every cell, on each rail    3%      18.9 mV
==========  ============================================  ======  =======

The sources, the drop of each level and rail, their sum, the M6 share that the
bank keeps and the workload power are given in section 9.4.

=====================
5 Scan
=====================

Every flip-flop is a scan flip-flop, and every clock gate takes its test enable
from ``scan_en``. Each bank has four chains and the top four of its own, so the
top has 20. Bits ``4b+3:4b`` of ``scan_in`` and ``scan_out`` are bank b's, and
bits 19:16 the top's own. The chains are inserted in layout, so ``scan_out`` is
tied low in the RTL. They are stitched by location after the first global
placement and put in order of their clock leaves once the tree is built, so
that most shift paths stay on one leaf.

In mode ``shift`` ``clk`` is ``scan_clk`` at 100 MHz and ``scan_en`` is a timed
input, like ``scan_in``, with 0 to 3 ns after the rising edge. Shift, capture
at the scan clock, and ``scan_en`` itself to every scan flip-flop and clock
gate are timed in that mode, so a tester may change ``scan_en`` within 3 ns of
an edge between shift and capture. In mode ``func`` ``scan_en`` must be held
at 0. The tester timing is given in the Tilapia-LDU Specification, section
8.1, and the chain lengths of each level in section 9.5.

=====================
6 Reset
=====================

``rst_n`` is synchronous and active low, on the west edge with the 430 ps input
budget. It must be low for at least two consecutive edges. It is sampled by one
rank of reset registers in ten copies, one for each bank, the miss unit, the
issue registers, the arbiter, the return crossbar, the scoreboard and the
register block. A bank's ``rst_n`` is its copy of the rank, not the pin. The
port handshake outputs sample the pin themselves, so that no port accepts a
transfer while the logic behind it is in reset.

The stages of a reset are given in the following table, where edge r is the
first at which ``rst_n`` is sampled low and edge e the first at which it is
sampled high again. The cycles and outputs are specified in the Tilapia-LDU
Interface, section 4.6.

=========================  =============================================================
Edge or cycle              Event
=========================  =============================================================
edge r                     handshake outputs take their reset values, the rank goes low
edge r+1                   every other register is reset, work in flight is discarded
edges e+1 to e+128         CLEAR of every tag row, two tag macros of each bank in
                           parallel, with the stalls high
cycle e+129                ``ld_stall`` and ``st_stall`` low
cycle e+130                ``sb_stall`` low, a held register request is acknowledged
cycles e+131 to e+138      the eight initial fill credits on ``l2_fill_credit``
=========================  =============================================================

The L2 end of the link must be reset with ``rst_n`` and drop all of its state.
There is one clock domain and one reset, so no part of the unit is reset alone.

=====================
7 L2 credit link
=====================

The L2 link carries line reads and write-through stores in one order and
counts credits in both directions. The rules that the L2 must keep are given
in the following table. The cycle detail is specified in the Tilapia-LDU
Interface, section 4.4.

==================  ===========================================================
Credit              Rule
==================  ===========================================================
request credits     The unit's counter is zero after reset, gains one for each
                    cycle with ``l2_req_credit`` high and loses one for each
                    flit. A credit of cycle c is used at cycle c+3 at the
                    earliest. The L2 holds at most 16 credits outstanding, and
                    returns the first only after it has seen the first fill
                    credit after reset.
fill credits        After initialisation the unit returns ``FILL_CREDITS`` = 8,
                    one a cycle, and then one for each beat that it takes,
                    written or dropped. The credit of a beat taken at edge t is
                    on the port in cycle t+3 when no earlier credit is owed. The
                    L2 sends a beat only while it holds a fill credit.
==================  ===========================================================

A credit travels a loop of five cycles when the L2 registers it on arrival and
drives the next beat from a register, so eight fill credits keep one beat in
every cycle with three cycles to spare for the L2's own delay.

====================================
8 What chip integration provides
====================================

The core and the chip must provide the following at the block's boundary.

=======================  =====================================================================
Item                     Requirement
=======================  =====================================================================
supply                   VDD and VSS at 0.63 V (SS) on the flip-chip bumps of section 4, 16 um
                         pads on a 50 um pitch for each rail, VSS offset by half a pitch, over
                         the whole die; the 3% drop budget counts from the bumps
clock                    ``clk`` on the west edge at 1066.67 ps in ``func`` and 10 ns in
                         ``shift``, with jitter inside the 32 ps setup and 8 ps hold
                         uncertainty, driven no weaker than a ``BUFx4_ASAP7_75t_R``
clock arrival            the core's registers on the block's ports clocked at the top's mean
                         arrival of section 9.3, from which every port budget counts
input drivers            every input driven as by ``BUFx4_ASAP7_75t_R``
                         (``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y``)
output loads             at most 3 fF on every output (``set_load 3``)
input timing             inputs valid by the input delay of section 3 and held for at least
                         0 ps after the mean clock arrival
output timing            outputs captured within the output delay of section 3, with no hold
                         requirement beyond 0 ps after the mean clock arrival
reset                    ``rst_n`` low for at least two cycles, with the L2 end of the link
                         reset together
scan enable              ``scan_en`` at 0 in functional operation; in ``shift`` changed 0 to
                         3 ns after a scan clock edge, between shift and a capture at the scan
                         clock
design rules             transitions within 160 ps on data and 88, 60 and 60 ps at SS, TT and
                         FF on clock paths, fanout within 49, at every boundary net, as the
                         constraints set them (Tilapia-LDU Specification, section 11.6)
pins                     the pin places of the Tilapia-LDU Pin Assignment, section 3, west
                         ports on the spine's west edge, ``l2_`` east, ``reg_`` and ``scan_``
                         through the channel between the south banks
=======================  =====================================================================

=====================
9 Measured figures
=====================

The figures of this section are written by ``scripts/integration_figures.py``
from the build outputs of the final layouts of both levels: the flat timing
summaries and paths, both sign-off reports, each level's clock report, the
bank's SRAM lead report and floorplan check, the scan stitch logs and the drop
sum of both levels. ``make integration-figures`` writes them again from
``build/``, and the generated file names every file that it read and the run.
The script fails, and writes nothing, when an input is missing or a line can't
be read, and ``make integration-figures-bad`` shows that on a truncated flat
timing summary.

.. include:: integration_figures.rst
