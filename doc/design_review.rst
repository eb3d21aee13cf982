#########################
Tilapia-LDU Design Review
#########################

The plan of Tilapia-LDU was reviewed against the Tilapia-LDU requirements
before any design work, by working concrete cases through it. Findings R1 to
R12 come from that review and R13 to R17 from the review of the changes that
followed. R18 to R22 were found while the specification was written, R23 to R25 in
the hold repair of the routed levels, R26 to R28 in the preparation of
the release, R31 and R32 when release 1.1's constraints were read for the hand-off,
R33 to R36 when the bank's floorplan was fitted to those constraints, and
R37 and R38 from release run 04, R39 from the bank's crossing count at
the locked outline, and R40 from the miss-path stall tests. Every fix
below is part of the Tilapia-LDU Specification and the Tilapia-LDU Interface.
Bench runs are named by their plusargs. The protocol models are run by
``make model`` outside CI. The floorplan check is the project's own script
scripts/check_floorplan.py, and the SRAM clock lead report is written by the
flow on each routed level.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load to line X misses and a store to X is taken a cycle later. The store
       reaches the L2 on its own path before the load's read, so the older load
       returns the younger store's data.
     - high
     - Every store is written through on the unit's own L2 link. Loads and stores
       reach the miss file in A1 order through one in-order wait queue, where a
       store releases its write behind every older read and marks the entries of
       its line.
     - ``make model``, ``test=stores``
   * - R2
     - A bundle with a load to r5 stalls on a pending r3 while ``ld_stall`` is
       low. Its load is taken in every cycle of the stall, sets r5 pending and
       then holds the bundle on its own destination for good.
     - high
     - A load is taken only when ``ld_stall`` and ``sb_stall`` are both low, and
       only taken loads set pending bits.
     - ``test=scoreboard``
   * - R3
     - With the check after its register, ``sb_stall`` has 1066.67 - 480 - 32 =
       555 ps for a check of about 500 ps plus the clock insertion and 5% OCV,
       which misses by about 44 ps.
     - high
     - The check runs in the cycle of taking, against the pending bits of the
       next cycle, and ``sb_stall`` leaves a register.
     - ``test=scoreboard`` (function), sign-off of the ``sb_`` and ``ld`` input
       paths into the check register at SS
   * - R4
     - At two hits per cycle, the write cycle reserved for an INSTALL delays a
       hit to that bank, whose consumer stalls although it depends on no miss.
       Giving loads priority instead starves the INSTALL.
     - high
     - Read halves and WRITEs take only bank cycles that no load wants (refined
       by R16).
     - ``test=independent``
   * - R5
     - An entry has written its only load through ``rff`` and waits for a bank
       cycle for its INSTALL. A new miss to its line merges into it, is never
       written, and its register stays pending.
     - medium
     - An entry takes no loads once it starts to drain, and the later miss
       allocates a new entry.
     - ``make model``, ``test=misses``
   * - R6
     - Under a miss to a new line every four cycles the miss file is never
       empty, so invalidate-all never starts. A CLEAR between an INSTALL's tag
       read and tag write is undone by that write.
     - medium
     - Invalidate-all raises ``ld_stall`` at once, waits until the pipeline, the
       queues and every entry with its installs have drained, and then runs the
       CLEARs. It is acknowledged at once, and a status bit shows its end.
     - ``test=registers``
   * - R7
     - Banks that leave reset after the top miss the first CLEARs and keep their
       power-up tags. Credit pulses sent just after reset reach a counter still
       in reset, and a transfer taken as reset falls has no rule.
     - medium
     - One reset rank reaches every register through the same stages, the CLEARs
       start after reset, the L2 returns request credits only after the first
       fill credit, and a transfer taken as ``rst_n`` falls is discarded.
     - ``test=reset``
   * - R8
     - With correction off, a partial store over a word with a single-bit error
       in another granule writes fresh check bits over the bad bit, which then
       reads as good.
     - medium
     - A STORE read always checks and corrects, writes an uncorrectable granule
       back poisoned, and reports every error.
     - ``test=ecc``
   * - R9
     - The top's registers (I0, four A1, R7, R8, the fill registers, the staging
       register, 16 entries and the pending bits) come to about 5,400
       flip-flops, so the top is nearer 24,000 cells than 16,000.
     - medium
     - The wait queue is sized from the loads in flight, the free miss entries
       and the stores (Tilapia-LDU Specification, section 5.2). The first synthesis
       counts both levels, sets ``MISS_ENTRIES`` within 8 to 24 nearest the
       estimate, and the planned sizes are corrected without padding or cutting
       function.
     - first synthesis of both levels, in its run record, ``test=capacity``
       (the wait queue at its depth and ``ld_hold``)
   * - R10
     - Four way pairs in a 190 um bank leave 14.06 um channels with 10 um rows
       between the halos, which the stock tap rule leaves bare, so the B4
       registers there fail the tap rule.
     - medium
     - Each channel keeps rows of at least 14 um (18.036 um between the macros),
       which makes the bank 205.9 um wide.
     - the floorplan check, ``signoff run --early`` on the placed bank
   * - R11
     - An SRAM clock lead of 60 ps set at the slow corner is about 31 to 35 ps at
       the fast corner, under the 50 ps hold and 8 ps uncertainty of the macros.
     - medium
     - The lead is specified as a window at both corners: at least 60 ps at
       the fast corner and at most 175 ps less the B4 registers' clock offset
       (about 70 to 95 ps) at the slow corner
       (specification section 11.3).
     - sign-off of hold into the SRAM pins at the fast corner, at both levels and
       in flat timing, and the SRAM clock lead report
   * - R12
     - Request and return registers for each bank in the middle of the spine add
       a stage to the hit path, which then takes nine cycles.
     - medium
     - The middle of the spine carries repeated buses only.
     - ``test=workload`` (``hit_latency_cycles`` 8, spread 0), sign-off of the
       cycle 7 paths in flat timing
   * - R13
     - A store waits in the wait queue for an entry whose INSTALL of the store's
       word is held back for that store, so neither moves. Granting the INSTALL
       instead writes the line without the store's bytes.
     - high
     - INSTALLs are cancelled, not held. For a store taken at edge s and granted
       at A1 at edge g, the back end withdraws the install of its word from
       cycle s+2 until the store leaves the wait queue at edge g+9, and the
       front end refuses an INSTALL read half of its bank, set and tag in
       cycles g+1 to g+8. The entries of the line are marked at edge g+9.
     - ``make model``, ``test=stores``
   * - R14
     - In a cycle with ``ld_stall`` high and ``sb_stall`` low the waiting bundle
       does not issue, but the next bundle's specifiers are taken, so the next
       ``sb_stall`` judges the wrong bundle.
     - high
     - Specifiers are taken only when ``ld_stall`` and ``sb_stall`` are both low,
       and otherwise the last ones taken are checked again.
     - ``test=scoreboard``
   * - R15
     - A second STORE to a bank, granted while the first one's WRITE is pending,
       overwrites the bank's one read-modify-write buffer, and the first WRITE
       puts the second store's word into the first store's set.
     - high
     - From a STORE or INSTALL read grant until its WRITE or its cancellation, no
       other STORE or INSTALL goes to that bank. Loads to other sets continue. A
       store with no enabled byte gets no WRITE and opens no read-modify-write.
       In the bank a WRITE always closes the buffer, so a second WRITE writes
       nothing.
     - ``test=stores``, ``make model``
   * - R16
     - An INSTALL half that has waited 16 cycles takes its bank's next cycle
       ahead of a hit, which returns late and stalls an independent bundle.
     - medium
     - An INSTALL is cancelled, not forced, when its request has waited 16
       cycles for a read half, when its WRITE is not granted 21 cycles after its
       read half, or when a load wants its blocked set. Its loads still complete
       through ``rff``, and only STORE halves are forced.
     - ``test=independent``
   * - R17
     - The buffers in the 12 um channel between the west and east banks stand in
       8 um rows, which the stock tap rule leaves without taps.
     - medium
     - A floorplan script places a tap in every row of the channel, and the
       floorplan check fails on a row piece with cells and no tap.
     - the floorplan check, ``signoff run --early`` on the top
   * - R18
     - ``rst_n`` is sampled low at edge r, but the stall registers are reset from
       the rank at edge r+1 and are still low in cycle r+1. The core issues a
       bundle that I0 takes as it is reset, so a port accepts a transfer while
       the logic behind it is in reset.
     - medium
     - The port handshake registers sample ``rst_n`` themselves and take their
       reset values at edge r. The reset lasts at least 2 cycles, so that on
       release they load values of the reset state.
     - ``test=reset``
   * - R19
     - The arbitration rules order a store only against loads. Two stores to one
       word that wait for their bank can be granted younger first, and the cache
       and the L2 then end with the older store's bytes.
     - high
     - Stores are granted in the order in which they were taken.
     - ``test=stores``, ``make model``
   * - R20
     - The rule that ``sb_`` carries the bundle after the waiting one says
       nothing when no bundle waits. A core that then presents no specifiers
       lets the next bundle issue unchecked against a pending source.
     - medium
     - ``sb_`` carries the bundle that will wait next, the unit takes it whenever
       both stalls are low, and the core advances both bundles together.
     - ``test=scoreboard``
   * - R21
     - The front end's install window for a store closes when the store's
       response reaches the back end, which withdraws the install request from a
       register a cycle later. In that cycle the INSTALL is granted and writes
       the line without the store.
     - high
     - The back end compares from cycle s+2, for a store taken at edge s, and its
       install request reflects the store from cycle s+3. The front end's window
       runs from cycle g+1 to g+8 after the store's A1 grant at edge g, which is
       at least s+2, so it lies inside the back end's window.
     - ``make model``, ``test=stores``
   * - R22
     - With 4 fill credits, a beat taken at edge t returns its credit in cycle
       t+3, and an L2 that registers the credit and its next beat sends that beat
       at edge t+5 at the earliest. Fills then arrive at 4 beats in 5 cycles, 102
       of the 128 bits per cycle that the link carries.
     - medium
     - ``FILL_CREDITS`` is 8, which keeps one beat in every cycle with 3 cycles
       to spare for the L2's own delay.
     - ``test=misses`` (back-to-back fills from a prompt L2 model)
   * - R23
     - The SRAM lead of 85 ps at FF, built from LVT delay stages and an RVT
       register tree against an SLVT SRAM branch, grows to 235 ps at SS. The
       B4 registers capture the SRAM's data 196 ps after its clock at every
       corner, so all 1,152 B4 bits miss hold at SS and take 6,430 hold
       buffers.
     - high
     - The register side is SLVT and the SRAM side RVT. The SLVT chain is
       made 40 ps longer at FF than the lead needs and each macro takes RVT
       trims, chosen from a list of cells, down to the aim, so the lead at SS
       falls below the lead at FF. The B4 clock gate is tapped two stages
       short of the register tree's root (specification sections 8.3 and
       11.3). The routed bank keeps 249 hold buffers on the read data of ways
       1 and 2 (release run 02).
     - clock report of the routed bank (``make ldu_bank-clock-report``), the
       bank's sign-off run
   * - R24
     - At the top, flops that are neighbours on a scan chain sit on leaves 33
       to 68 ps apart with the derates of a 14-level tree, and 5,743 hold
       buffers pad the shift paths.
     - medium
     - The chains are put in order of their clock leaves after the tree is
       built (specification section 8.2).
     - clock report of the routed top, the scan flush simulation
   * - R25
     - A bank input with a minimum delay of 0 ps from the mean clock arrival
       is checked against a reference register that shares no clock path with
       the capturing register, so the derates on the whole insertion delay
       cost about two hold buffers on each of some 300 input bits.
     - low
     - The bank's minimum input delay is 25 ps, under the clock-to-output of
       the top's launching registers (specification section 11.2).
     - flat timing across both levels (hold of the bank inputs)
   * - R26
     - A chip team times the core against the top's Liberty, whose hold of
       ``ld1_base[0]`` is 4 ps shorter than the layout's, because the model
       writer does not follow an adder's carry into its own sum output.
     - medium
     - The top's views are corrected by the delay of the paths through arcs
       that start at an output pin, measured port by port on the routed top.
     - views check of ``make handoff`` at SS, FF and TT
   * - R27
     - The bank is handed over as a view of its own, but its size input was
       tested only through the top, which never sends sizes 6 and 7, so a
       wrong clamp of those sizes could pass.
     - low
     - The Tilapia-LDU Interface gives the bank's result for every
       ``req_size``, and a bank testbench drives the bank at its ports.
     - bank testbench ``test=sizes``, the bank's mutant check
   * - R28
     - A clock gate that opens in every cycle changes no port, so the bench
       cannot see a lost gating condition, and the power figure grows without
       a failure.
     - low
     - Every clock gate is watched in the bench's runs against the loads of
       its group and an idle window.
     - ``make check-clock-gates``, ``check-clock-gates-cases``
   * - R29
     - A store slot's flit count is written when the slot is taken and again
       at its release, and read only when a write of that slot is sent to the
       L2. If a write of a slot could go out between its take and its
       release, the count written at the take would decide when the slot is
       freed. Control mutant 98, drawn on that value, survived the bench of
       release 1.3.
     - low
     - None needed if no such write exists: a slot's writes are queued only
       at its release, and a slot is offered again only once its last write
       is sent. A proof harness on the store buffer and the L2 link as
       written states this; its base case holds and its induction was not
       decided in 30 minutes (75 at depths 1 and 2), so the property is
       argued and not proven. Since the bench's request-queue section was
       added to ``test=capacity``, the sign-off's mutant check finds mutant
       98 caught in that run's later section with one request credit (a
       write flit with no byte enabled), while the RTL with a count of 1, 2
       or 3 written at the take passes ``test=capacity`` at seeds 1 to 3 in
       the simulator; what the run sees of the drawn mutant is not known.
     - ``make proof-store-flits`` (undecided, a listed miss),
       ``make proof-store-flits-cases`` (a buffer that frees a slot one write
       early fails from reset)
   * - R30
     - The flat analysis of the whole unit counts the top's port budgets from
       the mean clock arrival over all its registers, the banks' included,
       which at FF lies 27 ps ahead of the mean over the top's own registers
       that the top's sign-off reads. Inputs closed to +6 ps at the top then
       read -7.7 ps of hold on 161 paths in flat timing.
     - medium
     - The routed repair of the top closes the inputs' hold with 25 ps more
       in hand (``ECO_INPUT_HOLD_EXTRA``); the written constraints keep the
       budgets.
     - flat timing of the final layouts at FF in both modes
   * - R31
     - No constraint file sets a transition, fanout or capacitance limit.
       Data slew is held only to the Liberty's 320 ps default, the last
       index of the delay tables, and clock slew only at the registers'
       clock pins at TT. On the layouts of release 1.1 the bank's SRAM
       write-data pins reached 548 ps at SS with no check failing, and the
       top's worst slew at SS, 268 ps, stood on a gated clock branch.
     - medium
     - Every constraint file sets the limits derived in section 11.6 of the
       Tilapia-LDU Specification (160 ps on data, 88, 60 and 60 ps on clock
       paths at SS, TT and FF, fanout 49), and the repair after placement,
       the clock tree and the routed repair build to them. The sign-off's
       electrical check does not hold the clock-path limit, so the
       project's clock-slew check measures every pin of both levels' clock
       networks at each corner against it.
     - sign-off's electrical check at SS, TT and FF and ``make clock-slew``
       on the top rebuilt to the limits (run t7, limits run 01), ``make
       clock-slew-cases``; the bank's layout under the limits is open, so
       no clean run shows the item closed
   * - R32
     - ``scan_en`` is a constant in both modes, 0 in ``func`` and 1 in
       ``shift``, so neither level nor flat timing times its tree to the
       scan flip-flops' SE pins and the clock gates' test enables, nor the
       change between shift and capture.
     - medium
     - The shift mode takes ``scan_en`` as an input 0 to 3 ns after the mean
       clock arrival, so shift, capture at the scan clock and ``scan_en``'s
       own paths are timed at SS and FF; the layout flow repairs those paths,
       the bank's timing views carry ``scan_en``'s arcs, and flat timing
       counts its endpoints in the shift mode.
     - sign-off's slack check in ``shift`` on the top rebuilt to the limits
       (run t7, limits run 01), flat timing's ``scan_en`` table on the
       layouts of release run 03 (every one of 20,825 endpoints timed at SS
       and FF) and ``make flat-timing-cases`` (case ``scan_en_held``); the
       bank's layout under the limits is open, so no clean run shows the
       item closed
   * - R33
     - The read data of the far ways, the write data and the response logic
       cross the low macro row beside each way's check-bit macro, where only
       the 9 um band below the macro and two thirds of M6 over it are free.
       Every layout of the bank under the design-rule limits ended there,
       with nets led round the macro at up to 17 times their length.
     - high
     - The band below each check-bit macro holds no cells and is left to the
       crossing nets as a lane of M2 and M4 tracks (section 9.2 of the
       Tilapia-LDU Specification). The crossing count compares the nets at
       every macro edge with the free tracks there.
     - ``make crossing-count`` on the placed bank and ``make
       crossing-count-cases``; detailed routing of the bank closing at the
       first try and sign-off's electrical check on bank run 15 and the
       first run of release run 04; the bank at the locked outline is open
       (release run 04's second run), so no clean run shows the item closed
   * - R34
     - The bank's pins stand one M5 track apart and up to the M5 straps,
       whose via stacks leave a pin beside them no room to turn onto M4.
     - medium
     - Pins stand at least two M5 tracks apart and 0.4 um clear of every M5
       strap that reaches the spine edge (section 9.6 of the Tilapia-LDU
       Specification).
     - the crossing count's spine-edge windows (0.44 at most) and the
       routed bank with no violation at the edge (bank run 15, release run
       04); no clean run shows the item closed
   * - R35
     - The layouts tried under the new limits changed settings of the flow,
       not the geometry that the failing corner pointed at.
     - medium
     - Each floorplan candidate is judged by the crossing count and at global
       route before a detailed route: pins, check-bit macros moved, a way
       select per pair and crossing lanes were tried, and the lanes kept.
     - bank run 15 (crossing counts of seven floorplans, 18 layouts)
   * - R36
     - A clock net that crosses a check-bit macro can be routed round it,
       and its far loads then come out at 100 to 205 ps against the 60 ps
       clock-path limit at TT and FF, which the sign-off's electrical check
       does not hold.
     - medium
     - The bank's tree keeps its wires within 50 um, and the routed repair
       gives each clock net with a load within 10% of the limit at SS or FF
       the strongest clock buffer, or splits it where its driver is that
       already, and routes it again (section 8.3 of the Tilapia-LDU
       Specification).
     - ``make clock-slew`` and ``make clock-slew-cases``; on bank run 16's
       c23 the clock nets closed at SS and FF and 15 pins read up to 62.6 ps
       at TT, which the repair then did not read; the bank's clock rounds now
       read TT too, and release run 05's clock-slew check passed at both
       levels (bank 81.6, 52.7 and 48.2 ps at SS, TT and FF)
   * - R37
     - A round of the routed net repair that left the layout worse was kept:
       release run 04's data-net repair rerouted 9 nets across the way 2
       check-bit macro in its third round, the router left them open, and
       the final report stopped on the opens.
     - high
     - Each round of the net repair runs in a session of its own and writes
       its database only if the router leaves no violation and fewer nets
       are over their limits, with none newly over; else the database stays
       as it was and the round's culprits are not tried again (section 8.3
       of the Tilapia-LDU Specification).
     - the round verdicts of bank run 16 (c21, c23) and release run 05: every
       undone round left the database as it was, and release run 05's
       sign-off found no open or short at either level
   * - R38
     - The die area was read against its goal only in the clean run: every
       layout since the design-rule limits was 135.27 um high, 27,845 um2
       against the 27,790 um2 of the RTL freeze, and release run 04's first
       run failed on it.
     - medium
     - The bank's height is held to the last row within the goal, and the
       floorplan prints each layout's outline against it.
     - the bank's outline line in every layout of bank run 16 (205.848 x
       135.0 um, 27,789 um2); sign-off's goals check passed in release run
       05's whole run at 27,789 um2
   * - R39
     - A second-row macro under each middle wall closed every north-south cut
       through the wall below the data row: with the check-bit macros of
       ways 1 and 2 there, the cut at x = 119.6 um held 1,617 crossing nets
       on 1,610 free tracks at the locked outline, and the router led six
       data nets round the way 2 check-bit macro, over the 160 ps transition
       limit.
     - high
     - The check-bit macros of ways 1 and 2 stand in their own channels,
       4.83 um clear of the low data macro, so the area under each middle
       wall opens into the channel above them (section 9.2 of the
       Tilapia-LDU Specification).
     - ``make crossing-count`` and ``make crossing-count-cases``; bank run 17
       (six floorplans; the chosen one 0.60 at its tightest full cut, global
       route 118% and 1.1%); release run 05 (0.61, electrical check passing
       at both levels with no data pin over 160 ps)
   * - R40
     - Two bundles of two misses to two absent lines in consecutive cycles
       stand in the wait queue's buffer and head registers together for one
       cycle. ``ld_hold`` counted more than 2 queued loads, so ``ld_stall``
       rose for one cycle with two of the eight entries busy, against the
       requirement that a miss never stalls an independent bundle.
     - high
     - ``ld_hold`` rises only when the queued loads exceed the free entries by
       more than 4, and the queue is ``MISS_ENTRIES`` deeper to hold them
       (section 5.2 of the Tilapia-LDU Specification).
     - ``test=capacity`` (no ``ld_stall`` from the first miss of its burst)
       and ``test=independent`` (0 stalls), each failing on the former rule
       (3 stall cycles and 33 stalls); release run 06
