#########################
Tilapia-LDU Specification
#########################

Tilapia-LDU is the load unit and 128 KB L1 data cache of one core of a media
VLIW DSP. It is built in ASAP7 for a 937.5 MHz clock (1066.67 ps). In every
cycle it takes up to two loads from the issue stage and one store from the
store unit. Hits return in eight cycles, misses stay outstanding in a miss
file, and fills are written into the register file out of order through a
dedicated fill port. A scoreboard stalls the issue stage on the use of a
pending register. The Tilapia-LDU requirements hold over this document. The
ports, registers, protocols and collisions are specified in the Tilapia-LDU
Interface.

=====================
1 Design overview
=====================

The unit has two levels. The cache bank is one partition, ``ldu_bank``, which
is hardened once and placed four times. The top level, ``tilapia_ldu``, holds
the rest of the logic in a spine that runs from west to east between the
banks. The banks are interleaved on 32-byte words, so two loads to different
banks can both be served in one cycle.

The units of the design and their places are listed in the following table.

=====================  ===============  ===============================================
Unit                   Place            Function
=====================  ===============  ===============================================
issue registers        spine, west      capture of both load slots, the store and the
                                        scoreboard specifiers (I0)
scoreboard             spine, west      one pending bit per register, stall-on-use check
address generation     spine, west      ``base + offset``, alignment, bank decode
arbiter                spine, west      conflict queue, store queue, bank grants, A1
                                        request registers
return crossbar        spine, west      four bank outputs to two write ports (R7, R8)
register block         spine, middle    configuration, status, error and event counters
miss unit              spine, east      wait queue, miss file, store write buffer, fill
                                        macros, fill staging, L2 link registers
cache bank (x4)        2 x 2 around     tags, data, check bits, way select, correction,
                       the spine        subword extract, read-modify-write
=====================  ===============  ===============================================

A load is taken in a cycle in which the issue stage can issue its bundle. The
low 15 bits of its address are added and its bank decoded on the way into I0,
and in cycle 1 the tag bits are added and the arbiter grants it its bank.
The bank reads all four ways of data, check bits and tags, selects the way that
hits, corrects a single-bit error and extracts the addressed bytes. The result
returns through the crossbar to one of the two hit write ports ``rf0`` and
``rf1``. A load that misses goes on to the miss file at the east end, which
merges it with other loads of its line or sends a new read to the L2. When the
four beats of the line have arrived, the line is installed in its two banks and
every merged load is written through ``rff``.

A store is written into the cache if its line is present and is always written
through to the L2 over the same link that carries the line reads, so that
stores and reads reach the L2 in the order in which they were taken. The cache
allocates nothing on a store miss.

The size of the design is set by the Tilapia-LDU requirements at about 100,000
cells as placed, 21,000 in each bank and 16,000 at the top, with 58 SRAM
macros.

===============================
2 Addressing and memories
===============================

2.1 Addresses
-------------

Byte addresses are 30 bits wide, which covers a 1 GiB data space. The effective
address of a load is the low 30 bits of ``base + offset``, added in 32 bits,
with its low ``size`` bits then cleared, so that an access of 2\ :sup:`size`
bytes is aligned down to its size. Sizes 0 to 5 give 1 to 32 bytes, and the
reserved codes 6 and 7 act as 5. A store addresses one 32-byte word and carries
a byte enable for each of its bytes.

Lines are 64 bytes long, so each line spans two banks. The address fields are
given in the following table.

========  ===========  ===============================================
Field     Bits         Use
========  ===========  ===============================================
byte      A[4:0]       byte within a 32-byte word
bank      A[6:5]       bank 0 to 3 (A[5] is the word within the line)
set       A[14:7]      one of 256 sets in a bank
tag       A[29:15]     15-bit tag
line      A[29:6]      miss-file and L2 line address
========  ===========  ===============================================

The words of a line with A[6] = 0 are held by banks 0 and 1, and those with
A[6] = 1 by banks 2 and 3. Each line therefore has one word in a west bank and
one in an east bank.

2.2 Memories
------------

Every memory is a macro of the kit behind a wrapper of the project. The macros
are listed in the following table.

====================  =========  ==================================================  ===================
Macro                 Count      Organisation                                        Wrapper
====================  =========  ==================================================  ===================
fakeram_256x128       8 a bank   way w, low or high 16 bytes of the word, row = set  ``ldu_sram_data``
fakeram7_256x32       4 a bank   way w, four granules of 8 check bits, row = set     ``ldu_sram_check``
fakeram7_128x64       2 a bank   set[7] selects the macro, row = set[6:0], four      ``ldu_sram_tag``
                                 ways of {valid, tag} in 16 bits each
fakeregfile_128x64    2 at top   bits 63:0 or 127:64 of a fill beat, row = entry     ``ldu_sram_fill``
                                 x 4 + beat
====================  =========  ==================================================  ===================

That is 56 macros in the banks and 2 at the top, 58 in all. A bank holds
4 ways x 256 sets x 32 bytes, which is 32 KB, and the four banks hold 128 KB.
None of the macros has a write mask, so every write replaces a whole row, and
the bank writes tags and data through a read-modify-write buffer. The fill
macros have one read and one write port and hold 32 lines, which is more than
the largest accepted entry count.

The kit ships no model for fakeram7_128x64 and a model with the wrong ports for
fakeregfile_128x64, so the project writes a model of each of the four macros.
These models replace a row on a write and do not forward write data to the read
port.

2.3 Check bits
--------------

Every 64-bit granule of a word (granule g is bits 64g+63:64g) carries 8 check
bits of a (72,64) SEC-DED Hsiao code, held in byte g of the check-bit row of
its way. Bit j of the 72-bit codeword is data bit j for j below 64 and check
bit j-64 above. The syndrome is the XOR of the stored and the recomputed check
bits, so a syndrome of zero means no error.

The parity-check matrix is fixed as follows, and the bench computes syndromes
from the same definition.

* Data bits 0 to 55 have as their columns the 56 patterns of weight three, in
  ascending order of their value.
* Data bit 56+i (i from 0 to 7) has the complement of the pattern with bits i,
  (i+1) mod 8 and (i+3) mod 8 set, which has weight five.
* Check bit k has the unit column with bit k set.

Every column is distinct and of odd weight, and every check bit covers 26 data
bits. A syndrome equal to a column names the single bit in error, which is
corrected. Any other nonzero syndrome is uncorrectable. A granule written back
as uncorrectable has its fresh check bits XORed with 0x03, which gives a
syndrome of weight two.

2.4 Load result
---------------

The 2\ :sup:`size` bytes at the aligned address are placed in the low bits of
the 256-bit result, the lowest address in bits 7:0. The bits above are copies
of the top bit of the loaded value when ``signed`` is 1 and zero otherwise. A
32-byte load returns the whole word.

=====================
3 Load pipeline
=====================

The load-hit latency is eight cycles for every bank, counted from the issue
input register to the register-file write register, because the compiler
schedules on it. Cycle n is the clock period that ends at rising edge n, and a
transfer taken in cycle n is sampled at edge n. The cycles of a hit are listed
in the following table, each ending in the register named.

=====  ================  ===================================================  ===================================
Cycle  Place             Work                                                 Register at its end
=====  ================  ===================================================  ===================================
0      top, west edge    sum of address bits 14:0, alignment, bank decode     I0, issue input
1      top, spine west   sum of the tag bits, arbitration                     A1, one request register per bank
2      top to bank       wire to the bank port                                B2, bank input
3      bank              fan-out of set and controls to the 14 macros         the macros' own input registers (B3)
4      bank              SRAM read, tag compare                               B4, four ways of data and check
                                                                              bits, hit vector
5      bank              way select, syndrome                                 B5
6      bank              correction, subword extract, sign or zero extension  B6, bank output
7      bank to top       4-to-2 return crossbar                               R7 (spine west), miss-file stage
                                                                              input (spine east)
8      top, west edge    drive to the port                                    R8, ``rf0`` and ``rf1``
=====  ================  ===================================================  ===================================

A load taken at edge n is in I0 from edge n and in R8 from edge n+8. It is
therefore on ``rf0`` or ``rf1`` during cycle n+9, and the register file samples
it at edge n+9. A request on the bank's ``req_`` ports during cycle m gives its
response on ``rsp_`` during cycle m+5 for every operation (``BANK_LATENCY`` = 5).

The bank has no flip-flop rank of its own in cycle 3. The macros register
their enables, addresses and write data at the end of that cycle, and every
one of these pins is driven from the B2 registers or from the registers of the
read-modify-write buffer. Those are the registers that the SRAM clock lead of
section 8.3 is measured against.

The ways are registered before way select, so the tag compare does not gate
the 288-bit data path in the SRAM cycle. The arbiter grants at most one
operation per bank and at most two loads per cycle, and gives each granted load
a return lane. Because every bank has the same latency, the loads granted in
one cycle reach R7 together, and the crossbar never has more than two results.
A load that loses arbitration waits in the conflict queue, which holds four
loads, and completes later than eight cycles. ``ld_stall`` is driven from a
register and rises early enough that no taken load is ever dropped.

The stalls are computed in cycle n and seen by the core in cycle n+1. The
conditions are given in the following table.

================  ==============================================================
Stall             High in cycle n+1 when
================  ==============================================================
``ld_stall``      the loads left in the conflict queue after edge n and the
                  loads taken at edge n are more than 2, or ``ld_hold`` is high
                  in cycle n (section 5.2), or tag initialisation or
                  invalidate-all runs in cycle n+1
``st_stall``      the stores left in the store queue after edge n and the store
                  taken at edge n are more than 2, or ``st_hold`` is high in
                  cycle n (section 4.4), or tag initialisation runs in cycle
                  n+1
``sb_stall``      a specifier checked in cycle n names a pending register
                  (section 6), or tag initialisation has not ended
================  ==============================================================

A slot-0 load that is dropped because slot 1 names its destination (section 6)
is not counted among the loads taken. During reset all three are high
(section 7.4). ``st_stall`` does not rise for invalidate-all.

The middle of the spine carries repeated buses only. No register stage is placed
on the hit path between A1 and R7 outside the banks.

=====================================
4 Ordering and bank operations
=====================================

4.1 Order
---------

Accesses are ordered by the cycle in which each is taken at its port, and in
one cycle the loads come before the store. The arbiter keeps that order for each
bank by the following rules.

* No store is granted ahead of an older load to the same bank.
* No load is granted ahead of an older store to the same bank and set.
* Stores are granted in the order in which they were taken. The store queue at
  A1 holds three stores in taking order.

The load rule compares bank and set only, without the tag, to keep the tag off
the grant path. It is stricter than a same-word rule, so a load also waits for
an older store to another line of its set in that bank. Such a load loses
arbitration in its first cycle and counts in CNT_CONFLICTS. Loads, stores and
fills to other sets may pass one another. The order of the
operations granted in one cycle is carried to the miss file in the sequence
field of the bank request (``req_seq``).

4.2 Bank operations
-------------------

The arbiter issues five operations to a bank. They are given in the following
table.

===========  ============================================  =====================================================
Operation    Reads                                         Writes
===========  ============================================  =====================================================
LOAD         tags, four ways of data and check bits        nothing
STORE        as LOAD, always checked and corrected         nothing (read half of a read-modify-write)
INSTALL      tags                                          nothing (read half of a read-modify-write)
WRITE        nothing                                       the open read-modify-write of the bank, then closes it
CLEAR        nothing                                       zeros into row set[6:0] of both tag macros
===========  ============================================  =====================================================

STORE and INSTALL are read-modify-writes, each granted as a read half and later
as a WRITE. The bank holds the merged word, its check bits and, for an INSTALL,
the new tag row in its one read-modify-write buffer. A WRITE always closes the
buffer, so a second WRITE after one read half writes nothing, and a new read
half replaces a buffer whose WRITE never came.

4.3 Read-modify-write rules
---------------------------

The rules below keep one read-modify-write per bank and keep it off the loads
as far as possible.

* From the grant of a STORE or INSTALL read half until its WRITE is granted or
  the INSTALL is cancelled, no other STORE or INSTALL is granted to that bank
  and no load to that set (the blocked set). Loads to other sets of the bank
  continue.
* A WRITE is granted at least ``RMW_WRITE_GAP`` = 5 cycles after its read half.
* A load wants a bank cycle when it could be granted in it. A load that waits
  for a blocked set does not want the cycle.
* Read halves and WRITEs are granted only in a bank cycle that no load wants.
  At peak two banks are idle in every cycle, so they normally find one at once.
* A STORE read half that has waited 16 cycles at the head of the store queue
  is granted in the next cycle in which its bank is free of an open
  read-modify-write and of older loads, ahead of loads. A STORE WRITE is granted
  ahead of loads 21 cycles after its read half (16 cycles after it became
  ready), or as soon as it is ready when a load waits for its blocked set.
* A STORE read half goes before a waiting INSTALL read half of the same bank,
  unless the INSTALL request has waited 8 cycles.
* An INSTALL is never forced, because a forced install would stall bundles that
  depend on no miss. It is cancelled instead when its request has waited 16
  cycles without a read half, when its WRITE has not been granted 21 cycles
  after its read half, when a load wants its blocked set, or when a store to
  its word is on its way to the miss file (section 5.3). A cancelled INSTALL
  leaves its word uncached, and the loads of its entry still complete through
  ``rff``.
* A STORE whose byte enables are all zero is granted as a read half and never
  gets a WRITE. It opens no read-modify-write and blocks no set, and loads wait
  for it only while it is in the store queue.

4.4 Stores
----------

A STORE writes only on a hit, into the way that hits, with fresh check bits.
Its read always checks and corrects all four granules, whatever the control
register says, so a single-bit error is never written back with valid check
bits. The store's enabled bytes are merged into the corrected word. A granule
that cannot be corrected is written back with the poisoned code of section 2.3,
so it still reads as uncorrectable, unless the store enables all eight of its
bytes. Such a granule holds only new data and is written back with fresh check
bits. Every error that the read finds is reported.

A store with no enabled byte is taken and sent to its bank as a STORE read
half. It writes nothing, but its read is checked like any STORE read, so an
error in that word is reported. It sends no flit.

Every store taken is also written through to the L2, hit or miss, as one write
flit for each 16-byte half that has an enabled byte. The store's data waits in
the store write buffer at the east end, which has 8 slots (``STORE_SLOTS``).
A slot is taken at the edge after the store enters I0 and is freed when the
last write flit of the store has been sent, or when the store passes the wait
queue if it has no flit. The buffer offers one free slot to the front end.
``st_hold`` is registered and is high unless two free slots remain besides the
one offered, and the front end ORs it into ``st_stall``.

4.5 Installs
------------

An INSTALL writes one 32-byte word, its check bits and its tag into one bank. It
reads the set's tag row first. If the line is already present in that bank, it
writes nothing, because that copy already holds every later store. Otherwise
its WRITE takes the lowest invalid way, or else the way of the bank's 2-bit
round-robin victim counter. The counter is 0 after reset and advances only when
an INSTALL WRITE that takes the counter's way, because all four ways were
valid, is performed. A line can never be present twice in one bank.

4.6 Clears
----------

CLEAR writes a row of zeros into both tag macros of a bank, which invalidates
sets r and r+128 at once. Each bank runs the 128 CLEARs of its rows in 128
consecutive cycles, all four banks together. CLEARs run only after reset and
during invalidate-all (section 7.3).

==========================
5 Misses and fills
==========================

5.1 Miss file
-------------

A load that misses leaves the bank with its line address and load details.
Loads and stores reach the miss-file stage in the order in which A1 granted
them, because every bank has the same pipeline. The steps of a load taken in
cycle 0 that misses are given in the following table.

=====  ==========================================================================
Edge   Step
=====  ==========================================================================
7      the bank response, on the bus in cycle 7, is captured at the east end
8      the captures of one cycle are ranked by age and written into the wait
       queue's buffer
9      the two oldest items are in the head registers
10     miss-file stage: merge or allocate, store release and marks
11     the read request leaves the link queue, on ``l2_req_valid`` in cycle 12
=====  ==========================================================================

The miss-file stage is therefore cycle 10. A store granted at A1 at edge g
reaches it at edge g+9, as a load does. The miss file has
``MISS_ENTRIES`` entries (section 12), and each entry sends one L2 read with its
index as ``l2_req_id``. An entry holds its line, up to four loads (destination,
word, byte, size and sign), the beats received and a mark for each word.

The two head items are handled in one cycle. A store goes alone, and a second
load goes only with a first one. A miss merges into a busy entry of its line
that takes loads. An entry takes loads while it has fewer than four, has not
been picked to drain and has no word marked. A
miss that finds no such entry allocates a free entry. Two misses to one line
that reach the stage in one cycle share one entry, the younger merging into the
entry that the older allocated. A fifth load to a line, or a load to a line whose
entry is draining or marked, allocates a second entry for the line, whose read
follows the first.

5.2 Wait queue
--------------

Misses that find no entry free wait in an in-order wait queue, and every store
passes through the same queue so that it stays behind the older misses. The
two oldest operations stand in head registers, from which the miss file takes
up to two loads, or one store, in each cycle.

``ld_hold`` is registered and is high in cycle n+1 when the loads in the queue
after edge n exceed the free entries after edge n by more than 4. The front end
ORs it into the ``ld_stall`` register. Four loads are the queue's content while
two misses a cycle leave it as fast as they arrive, two in the head registers
and two behind them, so such a flow raises ``ld_hold`` only once every entry is
busy. It can also rise while entries are free when more loads than that wait
behind stores, which leave the queue one a cycle. The miss file keeps the count
of free entries as a register, and the RTL asserts that it equals the number
of entries that are not busy.

The queue must take every load that can still arrive after ``ld_hold`` rises.
The loads that can arrive after the back end's state is registered are counted
in the following table.

=================================================================  ================
Source                                                             Loads
=================================================================  ================
I0, A1, B2 to B6 and the miss-file capture register (8 edges)      16
loads taken in the cycle before ``ld_stall`` takes effect           2
conflict queue                                                     4
=================================================================  ================

That is 22 loads. A load that leaves the queue for a new entry lowers the loads
and the free entries alike, and a merge or a freed entry lowers their
difference, so the difference never passes 4 + 22 = 26. With at most
``MISS_ENTRIES`` entries free, the queue holds at most ``MISS_ENTRIES`` + 26
loads. It also holds up to ``STORE_SLOTS`` = 8 stores, since a store holds its
buffer slot from the cycle in which it is taken until its write flits leave.
The depth is therefore ``MISS_ENTRIES`` + 34 operations, which is 42 at
``MISS_ENTRIES`` = 8 (two head registers and a buffer of 40) and 58 at 24. The
RTL asserts that the buffer never overflows.

5.3 Stores at the miss-file stage
---------------------------------

At the miss-file stage a store releases its L2 write behind every older read
and marks the word of each entry of its line. The mark is set when the store
leaves the wait queue. A marked entry installs nothing in the store's bank and
takes no more loads, so a later load to that line allocates a new entry, whose
read follows the write. Its loads, all older than the store, complete with the
fill data, which is the data that they must see.

An INSTALL of a word must not be performed when a store to that word was
granted at A1 after the load that allocated the entry, because the fill then
lacks the store. Holding the INSTALL could deadlock a store that waits in the
queue for the entry, so the INSTALL is cancelled instead. For a store taken at
edge s and granted at A1 at edge g (g is at least s+2), three windows cover
the store without a gap.

* The back end compares every store in its write buffer that has not yet left
  the wait queue with the staged line, from cycle s+2 until the store leaves
  the queue at edge g+9. On a match it withdraws, or never raises, the install
  request for the word from the next edge, and counts the install as done on
  the front end's cancellation pulse.
* The front end refuses an INSTALL read half for the store's bank, set and tag
  in cycles g+1 to g+8 and cancels the INSTALL. This window lies inside the
  back end's, so the two overlap.
* From edge g+9 the store's mark keeps the entry from installing the word.

An INSTALL whose read half was granted before the store's A1 grant cannot be
overtaken, because the store needs the bank's read-modify-write buffer. If its
WRITE was granted before the back end withdrew the request, the store then
finds the installed line and updates it. Otherwise the INSTALL is cancelled
and the word is not installed. The property that the bench checks is that no
INSTALL WRITE writes a word absent from its bank when a STORE to that word was
granted at A1 after the A1 grant of the load that allocated the entry.

5.4 Fills
---------

Fill beats carry their entry and beat number and may arrive in any order and
interleaving. Each beat is written into the fill macros at the edge after it is
taken, and its credit is returned (section 5.5). When an entry has all four
beats, it is picked to drain, round robin among the complete entries, and its
line is read out into the 512-bit staging register, four rows in four cycles.
Two INSTALL requests then go to the line's banks, and each merged load is
extracted, extended and written through ``rff``, one per cycle. The entry is
freed when both installs are done or cancelled and every load is written. The
pending bit of each ``rff`` write is announced one cycle ahead from a register
beside the scoreboard.

The earliest timing of a fill whose last beat is on the port in cycle f, with
the staging register free, is given in the following table.

=====  ===================================================================
Cycle  Event
=====  ===================================================================
f      last beat on ``l2_fill_valid``, taken at edge f
f+1    the beat is written into the fill macros at edge f+1
f+3    the beat's fill credit on ``l2_fill_credit``
f+9    ``inst_valid`` for both words of the line
f+10   ``ann_valid`` for the first load of the entry
f+11   ``rff_wen`` for the first load, then one load in each cycle
=====  ===================================================================

5.5 L2 link
-----------

The L2 link carries line reads and write-through stores in one order, which
is the order in which their loads and stores reached the miss-file stage.
Credits are counted in both directions. The unit holds a request credit for
each flit that it sends, and the L2 holds a fill credit for each beat. The
unit's request-credit counter starts at zero after reset, and the L2 may give
up to 16 credits.

After tag initialisation the unit returns ``FILL_CREDITS`` = 8 fill credits, one
in each cycle, and then one for each beat that it takes, whether the beat is
written or ignored. It returns one credit in every cycle in which it owes one.
A beat taken at edge t is owed from edge t+1, so its credit is on the port in
cycle t+3 when no earlier credit is still owed. A credit then travels a loop of
five cycles when the L2 registers it on arrival and drives the next beat from a
register, so 8 credits keep one beat in every cycle with 3 cycles to spare for
the L2's own delay. The L2 returns its request credits only after it
has seen the first fill credit, so no credit is sent to a counter that is still
in reset.

=====================
6 Scoreboard
=====================

A pending bit is kept for each of the 64 vector registers. A bit is set for
every load taken, hit or miss, and is cleared at the edge after which its
write appears on ``rf0``, ``rf1`` or ``rff``. A bundle issues in a cycle in
which ``ld_stall`` and ``sb_stall`` are both low, and its loads are taken in
that cycle.

In every cycle the core presents on ``sb_`` the 12 source and 4 destination
specifiers of the bundle that will wait to issue in the next cycle. The unit
takes them in every cycle in which ``ld_stall`` and ``sb_stall`` are both low,
and otherwise checks again the specifiers that it last took. The check runs in
the cycle of taking, against the pending bits as they will stand after its
edge. These include the loads taken in that cycle and the writes that will
appear on the three write ports in the next cycle, which are known from R7 and
from the announce register. The result is registered and drives ``sb_stall`` in
the next cycle, the cycle in which that bundle would issue.

The check gets the 604.67 ps that the 430 ps input budget leaves in the cycle,
less the setup of its register, and ``sb_stall`` leaves a register. The loads
taken in the cycle are compared with the specifiers directly, beside the path
through the pending bits. Destination specifiers are checked too, because a
later write to a pending register would otherwise be overwritten by the fill.
Two loads of one bundle to one destination are legal. Slot 1 is performed and
slot 0 is dropped.

A load taken at edge n clears its bit at edge n+8. A bundle that reads its
destination can therefore be taken at edge n+9, nine cycles after the load's
own, without a stall.

===========================================
7 Configuration, errors and reset
===========================================

7.1 Register block
------------------

The register port holds identification, control, status, two saturating error
counters, the last error's bank, set, way, granule and syndrome, error
injection, and counters of loads, hits, misses, merges and conflicts. Unused
addresses read zero and are acknowledged. The map is given in the Tilapia-LDU
Interface, section 3.

7.2 Errors
----------

An error event is one bank access with one or more granules in error. Loads
with correction enabled and every STORE read half are checked. An event is
uncorrectable if any granule is. A load that hits a word with an uncorrectable
granule is written with ``werr`` set, its uncorrectable granules as read and
the others corrected. The flag covers the whole 32-byte word, so it is set even
when the loaded bytes lie in another granule. A load with correction disabled
is not checked, reports nothing and returns the data as stored. The cache is
not scrubbed, so a correctable error is reported on every load that reads it.

Error injection flips one bit, or two adjacent bits (the bit and the bit XOR
1), of the codeword of chosen granules in every WRITE of a chosen bank that
actually writes. That is a STORE WRITE after a hit and an INSTALL WRITE of an
absent line. The setting that applies is the one that the WRITE carries into
B2. Bit positions 72 and above flip nothing. Injection never changes a tag
row.

7.3 Invalidate-all
------------------

A write of invalidate-all is acknowledged at once. It raises ``ld_stall``, waits
until the pipeline, the conflict queue, the wait queue and every miss entry with
its installs have drained and no operation has been granted for 10 cycles, and
then runs the 128 CLEAR cycles. A status bit
shows that it has finished. A wait for an empty miss file alone could last for
ever under a stream of misses, which is why new loads are stopped first.

Stores taken during invalidate-all still complete. Those granted before the
drain ends are performed as usual, and the rest are held at A1 until the CLEARs
end, so no store meets a CLEAR. Every store reaches the L2 in order, and no line
is present in the cache when the status bit sets.

7.4 Reset
---------

``rst_n`` is synchronous and active low. It is sampled by one rank of reset
registers, and every other register is reset from that rank. The rank has ten
copies, one for each bank, the miss unit, the issue registers, the arbiter,
the return crossbar, the scoreboard and the register block, so that each is
placed in its own region. Let edge r be the first edge at which ``rst_n`` is
sampled low. The rank is low from edge r, and all other logic is reset at edge
r+1 and leaves reset together. The port handshake registers sample ``rst_n``
themselves. They are ``ld_stall``,
``st_stall``, ``sb_stall``, ``rf0_wen``, ``rf0_wreg``, ``rf0_werr``,
``rf1_wen``, ``rf1_wreg``, ``rf1_werr``, ``reg_ack``, ``reg_rdata``,
``reg_irq``, ``l2_req_valid``, ``l2_fill_credit`` and ``rff_wen``. They take
their reset values at edge r, so no port accepts a transfer from cycle r+1, in
which the logic behind it is being reset. A
transfer taken in cycle r, the cycle in which ``rst_n`` first falls, is
discarded with the rest of the work in flight.

The minimum reset length is two cycles (``rst_n`` low at two consecutive
edges). On the edge on which ``rst_n`` is first sampled high, the handshake
registers load values computed from the logic behind them. After two low edges
that logic has been reset at the second one, so the values loaded are those of
the reset state. After a single low edge the logic would still hold its state
from before reset, and a stall could fall while the tags are not yet cleared.
Two cycles also cover the rest of the unit, since every other register is reset
directly from the rank and none needs more than one edge to clear.

After reset the tags are cleared by 128 CLEAR cycles. Until they end,
``ld_stall``, ``st_stall`` and ``sb_stall`` are high, ``reg_ack`` and
``l2_req_valid`` are low, and no fill credit is returned. The L2 end of the link
is reset with ``rst_n`` and drops all of its state. There is one clock domain
and one reset, so no part of the unit is reset alone.

===================================
8 Clocks, modes and test
===================================

8.1 Clocks and modes
--------------------

There is one clock port, ``clk``. The constraints name it differently in each
mode, as the following table gives.

=======  ============  ==========  =============  ===========  ============================
Mode     Clock         Period      Setup unc.     Hold unc.    ``scan_en``
=======  ============  ==========  =============  ===========  ============================
func     ``core_clk``  1066.67 ps  32 ps          8 ps         0 (case analysis)
shift    ``scan_clk``  10 ns       32 ps          8 ps         input, 0 to 3 ns after clock
=======  ============  ==========  =============  ===========  ============================

The core clock is one eighth of the 7,500 MT/s LPDDR5 rate. There is no
asynchronous clock and no divided clock.

In the shift mode ``scan_en`` is timed as an input, not held at a constant.
The mode therefore covers the shift paths (``scan_en`` high), the capture
paths at the scan clock (``scan_en`` low) and the paths of ``scan_en`` itself
to the SE pin of every scan flip-flop and the test enable of every clock gate,
for setup and hold at SS and FF at both levels and in flat timing. The tester
is assumed to clock ``clk`` at 100 MHz and to change ``scan_en`` and
``scan_in`` between 0 and 3 ns after a rising edge, counted from the mean
clock arrival at the registers as every port budget is. A stuck-at pattern
then shifts with ``scan_en`` high, lowers it within 3 ns of the last shift
edge, captures on the next scan clock edge, and raises it again within 3 ns of
that edge. A capture at the core clock's period is not constrained, so
at-speed (transition) test is not covered.

8.2 Scan and clock gates
------------------------

Every flip-flop is a scan flip-flop. Each bank has four chains and the top four,
so the top level has 20 chains, and ``scan_in[4b+3:4b]`` and
``scan_out[4b+3:4b]`` are bank b's, bits 19:16 the top's own. The chains are
stitched by location after the first global placement and put in order of
their clock leaves once the tree is built, so that most shift paths stay on
one leaf. ``scan_out`` is tied low in the RTL. Clock gates are the kit's ICG cells behind ``ldu_clock_gate``,
with their test enable on ``scan_en``.

8.3 Clock tree
--------------

The clock enters at the west end of the spine. The top's tree runs along the
spine to the middle of each bank's spine edge, where the bank's clock pin is.
The top's registers on the bank ports (A1 and R7) are balanced against the
bank's own insertion delay, so that the port budgets of section 11.2 hold in
flat timing.

Inside a bank, the SRAM clock pins are taken from an earlier branch than the
registers that drive the SRAM inputs, which are the B2 registers and the
registers of the read-modify-write buffer (section 3). The lead, measured as
the hold check measures it with derates applied, must lie in a window that
holds at both corners (section 11.3): at least 60 ps at FF, which covers the
macros' 50 ps hold and the 8 ps hold uncertainty with no delay cells, and at
most about 70 to 95 ps at SS, so that the SRAM's output does not change before the
B4 registers' hold ends. It is built from cells of two
threshold voltages. The register tree and a chain of SLVT buffers ahead of its
root form the later side, the SRAM branch and RVT trim buffers ahead of each
macro the earlier side. An SLVT stage's delay grows by about 1.55 times from
FF to SS, a small RVT buffer's on a macro clock pin by 2 to 2.7 times. The
chain is made 40 ps longer at FF than the lead needs, and each macro takes
trims, the cells whose delay grows most first, until its lead at FF is as near
the 65 ps aim as the cells allow; every ps of FF lead so moved from the chain
into trims takes 0.5 to 1.1 ps off the lead at SS. The clock gate of the B4
registers takes its clock two chain stages short of the register tree's root.

No wire of the bank's tree runs over 50 um between two of its cells, and its
nets take no non-default rule. A clock net between a way channel and the
middle of the bank crosses a check-bit macro, and the router can lead it round
the macro; with double spacing there was no room over the macro for it. Such
a wire's transition is nearly the same at every corner, so it meets the 60 ps
limit of TT and FF (section 11.6) before the 88 ps of SS. On the routed level of
both levels, each net with a load within 10% of its transition limit at SS or
FF is therefore repaired, clock nets ahead of the timing repair and other nets
after it. A buffer that drives such a net becomes the strongest of its kind
(BUFx16f for clock nets, BUFx8 for data nets). A clock net whose driver is that
buffer already, and is itself driven by a buffer, is split: a copy of its
driver on the same input takes the farther half of the loads, halfway towards
them. A data net gets a BUFx8 ahead of its farther half of loads. Only the
changed nets are routed again. The legalizer places only the new and changed
cells; one that it carries more than 10 um from where it was meant to stand,
out of a full band, is taken back with its edit, except a clock net's copy of
its driver, since its wires would come out longer than those it was to
shorten (release run 04's third data-net round and a scratch round that moved
18 cells up to 40.6 um). A tree aimed at 60 ps
instead was deeper, and its timing view put the bank's clock-tree path 54 ps
after the mean arrival of its port registers, which the top's balance then
carried into flat timing.

Each round of this repair runs in a session of its own and is kept only if
the router leaves no violation, no net comes over its limit that was within it,
and fewer nets are over their limits or within 10% of them; on data nets,
setup and hold slack must also not fall below the lower of zero and their value
before the round. A round that is not kept leaves the database as it was, and
the nets whose edits touched a net that came over its limit are not tried
again; where no such net shows the cause, the round's nets are tried one at a
time from then on. Each kind gets at most eight rounds. The SRAM clock trims
are held, since their delays set each macro's clock lead. A trim that drives
its macro's clock pin over the limit becomes the BUFx12f of its threshold
voltage, and one that is that buffer already moves halfway to the pin. A root
buffer below a clock gate, which a copy would overload, moves halfway to the
centre of its loads instead.

The repair reads SS and FF only, and TT, whose clock-path limit is that of FF,
reads higher: on the scratch layout c23 of bank run 16 the worst clock pin read
58.5 ps at FF and 62.6 ps at TT, and 14 register clock pins 60.3 to 60.7 ps at
TT. Splitting every leaf of 16 registers or more whose farthest register
stood over 20 um away, as the flow did until now, hung the copies on the branch nets
above and took one of them to 97.7 ps at FF, so no leaf is split ahead of the
rounds. The scan-chain edits are routed again up to twice while the router
leaves a violation, and the flow stops if one is still left.

=====================
9 Floorplan
=====================

9.1 Arrangement
---------------

The four banks sit 2 x 2 around a spine that runs west to east across the die.
Bank 0 is north-west, bank 1 north-east, bank 2 south-west and bank 3
south-east. North banks are placed R0 and south banks MX, so every bank has its
ports on the edge that faces the spine. The request and response ports are in
the west half of that edge and the clock pin in its middle.

The west end of the spine holds the issue registers, the scoreboard, address
generation, the arbiter, the A1 registers and the return crossbar. The middle
carries the repeated request, return, write-data and miss-report buses, with no
register stage on the hit path, and the register block beside the channel. The
east end holds the two fill macros and the L2 link registers. The miss unit's
logic is placed by timing along the west and middle thirds, next to the
arbiter, the store queue and the west ports that it serves, and its capture
registers of the miss reports stand beside the channel (Tilapia-LDU Floorplan
Note, section 3). The channel between the west and east banks holds only buffers and taps, and the
register and scan ports enter through it from the south edge.

The regions of the first outline are given in the following table, with the
origin at the south-west corner of the die.

==============  ==================  ==================  ===========
Region          x (um)              y (um)              Orientation
==============  ==================  ==================  ===========
bank 2          0 to 205.9          0 to 160            MX
bank 3          217.9 to 423.8      0 to 160            MX
spine           0 to 423.8          160 to 240
bank 0          0 to 205.9          240 to 400          R0
bank 1          217.9 to 423.8      240 to 400          R0
channel         205.9 to 217.9      0 to 160 and
                                    240 to 400
==============  ==================  ==================  ===========

9.2 Bank outline
----------------

The width of the bank is set by its data macros and the tap rule. The eight
data macros form four way pairs along the edge away from the spine. In each
pair the low macro is mirrored (MY) to face the high macro across a logic
channel that holds both macros' pins and that way's B4 registers. The stock tap
rule places no tap in a row shorter than 14 um beside a macro, so each channel
keeps rows of at least 14 um between the 2 um macro halos. The channel is
therefore at least 14 + 2 x 2 = 18 um. A way column, 2 x 16.72 + 18 = 51.44 um,
is rounded up to a whole number of 0.054 um sites, 51.462 um, which leaves a
channel of 18.022 um, and the bank is 4 x 51.462 = 205.848 um wide.

The check-bit macros of ways 0 and 3 stand under their low data macro, flush
with the channel and mirrored, so their pins face the channel below the data
row. Those of ways 1 and 2 stand in their own channel below the data row,
about 4.8 um clear of the low data macro and not mirrored, so their pins face west
into the free area under the low data macro, which opens into the channel
above them. The two tag macros stand under the high data macros of ways 1 and
2 and face those ways' channels, 4.86 and 4.91 um from the back of the
check-bit macro in the channel. The gap is half of what the channel leaves
beside the macro, moved by whole sites until the macro's pin edge is clear of
the M5 straps: a strap within 0.1 um inside the pin edge drops its via onto
the macro's supply bars, which begin 0.048 um inside that edge, within M4
spacing of the signal pins (4.806 um for way 1 and 4.752 um for way 2). The datapath and port registers fill the band along the spine
edge.

Between the way channels stand walls of two abutted data macros. A
second-row macro under a wall closes every north-south cut through it below
the data row, and the nets that cross the wall there (the write data, the
response logic with the way select and the ECC logic, and the read data of the
far ways) have only the 9 um band below it and M6, whose free tracks the top's
stripes thin to two thirds. With the check-bit macros of ways 1 and 2 under the
middle walls, the cuts at their pin edges (x = 68.2 and 119.6 um) held 1,600
and 1,617 crossing nets on 1,610 free tracks at the 135.0 um outline, and the
router led nets round the way 2 check-bit macro at up to twelve times their
length. A check-bit macro in a channel that meets the data macro at a corner
closes the cut as well (1.04 of the free tracks at x = 68.2 um); with the gap
the tightest full cut takes 0.60 of its free tracks (Tilapia-LDU bank run 17).

The band below each check-bit macro of ways 0 and 3, 8.4 um wide and 9 um
high, holds no cells. It is a crossing lane whose M2 and M4 tracks are left to
the nets that pass the macro between a way's channel and the middle of the
bank. Without the lanes those nets took M6 over the macro and the router led
some of them round it at up to 17 times their length. The check-bit macros in
the channels have no lane: the area on either side of them is open. The
crossing count (``make crossing-count``) gives, at every macro edge, the
crossing nets by group against the free tracks of M2, M4 and M6, and its
figures for each floorplan tried are in the bank's run records.

The height is set from the cells at the 54% starting utilization that the
Tilapia-LDU requirements give. Utilization is counted as sign-off counts it, as
the area of the cells and the macros over the core, with flip-flops at the area
of their scan twins. The height is therefore

   H = (13,362.6 um\ :sup:`2` + C) / (0.54 x 205.904 um)

rounded up to the 0.27 um row, where 13,362.6 um\ :sup:`2` is the area of the
14 macros and C is the cell area of the bank's first synthesis. The height
may not be less than the data row (84 um) and the check-bit row (42 um) with a
band of logic along the spine edge, and the floorplan script warns where the
cells alone would give less.
The die may not pass the 27,790 um\ :sup:`2` that the RTL freeze locked, so the
height is held to the last whole row within that area, 135.0 um, where the
rounded-up height would pass it (the netlist built to the design-rule limits
gave 135.27 um); the utilization then stays at 54.0%.

The first outline is 205.9 x 160 um, which holds 4,427 um\ :sup:`2` of cells at
54% (an estimate of 0.21 um\ :sup:`2` a cell, with the scan flip-flops at
0.3645 um\ :sup:`2`). It leaves a band of 160 - 84 - 42 = 34 um. The outline used
is recorded in the run record of the bank's first floorplan.

9.3 Spine
---------

The spine's height is set by the horizontal tracks that its buses need where
they cross the channel. The wires that cross it with every A1 register at the
west end are counted in the following table.

======================================================================  =====  =====
Bus                                                                     Dir    Wires
======================================================================  =====  =====
request fields of banks 1 and 3, without write data (2 x 49)            east   98
write data and byte enables of banks 1 and 3 (2 x 288)                  east   576
store address, word, enables and slot to the store write buffer         east   317
configuration of banks 1 and 3 (2 x 14)                                 east   28
miss reports of banks 0 and 2, responses without data (2 x 51)          east   102
install done                                                            east   4
hit returns of banks 1 and 3 (2 x 266)                                  west   532
install requests with four words, set and tag                           west   1,051
fill write and its announcement                                         west   270
holds, store slot, idle and event counts                                west   12
error events of banks 1 and 3 (2 x 22)                                  west   44
total                                                                          3,034
======================================================================  =====  =====

The long buses run on M4 and M6, whose pitches are 0.048 um and 0.064 um. An
80 um spine gives 1,667 M4 and 1,250 M6 tracks, and 70% of them (2,042) are
planned for signals, the rest going to the grid's vias and to detours. The
install words and the fill write (1,321 wires) enter no port on the way, so
they may run on the top's M6 stripes over the bank rows, which give about 709
tracks in each row (section 9.5). The remaining 1,713 wires then use 84% of the
spine's planned tracks, and a spine of 1,713 / 25.5 = 67 um would be the least.
The 80 um spine keeps 16% in hand, and its height is confirmed from the
global-route congestion map.

The top is 2 x 205.904 + 12 = 423.808 um wide and 2 x 160 + 80 = 400 um high
with the first bank outline. Its height follows the bank's.

9.4 Channel and taps
--------------------

The channel between the west and east banks is 12 um wide, the most that the
Tilapia-LDU requirements allow. It carries the 117 register and scan wires from
the south edge on M5 and M7, which have 250 and 187 tracks in it. Its rows are
12 - 2 x 2 = 8 um long between the banks' halos, so the stock tap rule gives them
no taps. A script of the floorplan places a tap cell in every row of the
channel, since one tap covers an 8 um row within the 30 um tap distance. The
project's floorplan check fails on any row piece that holds cells but no tap.

9.5 M6 for the top
------------------

The bank leaves at least one third of its M6 tracks to the top. Its M6 is a
routing blockage in stripes of 3.2 um (50 tracks) on a 9.6 um period, starting
at the bank's lower edge, and the bank's abstract leaves those stripes open.
The 135.0 um bank has 2,109 M6 tracks at the 0.064 um pitch, and its stripes
are 14 whole ones and one of 0.6 um at its upper edge, about 709 tracks
(33.6%). The bank's own M6 power straps lie in the two thirds that it keeps.
M7 above the banks belongs to the top alone.

9.6 Pins
--------

The pins of each edge are counted in the following table.

===============  =======  =============================================================
Edge             Pins     Ports
===============  =======  =============================================================
top, west        1,372    ``clk``, ``rst_n``, ``ld0_``, ``ld1_``, ``ld_stall``, ``st_``,
                          ``sb_``, ``rf0_``, ``rf1_``, ``rff_``
top, east        315      ``l2_``
top, south       117      ``reg_``, ``scan_`` (through the channel)
bank, spine      691      every bank port, ``req_`` and ``rsp_`` in the west half
===============  =======  =============================================================

The west pins are spread over the spine's 80 um on M4 and M6 and take 47% of
those layers' tracks there. The bank's pins stand at least two M5 tracks apart
and 0.4 um clear of every M5 strap that reaches the spine edge, since a strap's
via stacks leave a pin beside it no room to turn onto M4. The bank's 644
request and response pins then take 76% of the places that the west half of
its spine edge leaves at that spacing.

============================
10 Power grid and IR drop
============================

The bank's grid uses M1 and M2 rails, M5 straps on a 5.4 um pitch and M6
straps on the 9.6 um period of the top's stripes, and its M6 straps are its
power pins. The macros' M4 supply bars are joined by the M5 straps that cross
them. The top's M8 and M9 mesh reaches the bank pins and the spine's grid
through via stacks. The top is fed at the bumps of the core's flip-chip array,
which has VDD and VSS pads of 16 um on a 50 um pitch for each rail, offset by
half a pitch. With the first outline that is about 8 x 8 bumps for each rail.

The static drop is at most 3% of the 0.63 V supply (18.9 mV) on each rail. The
drops of the two levels add, so the limit is shared as 1% (6.3 mV) in the bank,
measured from its M6 pins, and 2% (12.6 mV) at the top, from the bumps to the
bank pins and the spine's cells. The drop is computed with every macro active
in every cycle, at 3 mW for each 256x128 macro and 1 mW for each other macro.
The macro loads are given in the following table.

==============================  ============  ===============
Level                           Macro power   Current at 0.63 V
==============================  ============  ===============
bank (8 x 3 mW + 6 x 1 mW)      30 mW         47.6 mA
top, fill macros (2 x 1 mW)     2 mW          3.2 mA
die (4 banks and the top)       122 mW        193.7 mA
==============================  ============  ===============

The logic's power is taken from the workload run at sign-off and comes on top.

=====================
11 Timing budgets
=====================

11.1 Port budgets
-----------------

The timing targets are met at SS, 0.63 V, 100 C, with hold also at FF, 5% OCV,
a setup uncertainty of 32 ps and a hold uncertainty of 8 ps. Port budgets count
from the mean clock arrival at the registers. Every input is driven by a BUFx4 cell and
every output loaded with 3 fF. The port budgets of the top are given in the
following table, with the time that each leaves inside the unit.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Input delay
     - Output delay
     - Left inside
   * - west (``ld``, ``st``, ``sb`` and ``rst_n`` in, ``rf0``, ``rf1`` and ``rff`` out)
     - 430 ps
     - 480 ps
     - 604.67 ps in, 554.67 ps out
   * - east (``l2_``)
     - 580 ps
     - 580 ps
     - 454.67 ps
   * - south (``reg_``)
     - 530 ps
     - 530 ps
     - 504.67 ps
   * - scan (``scan_``, south edge) in func
     - 430 ps
     - 480 ps
     - 604.67 ps in, 554.67 ps out
   * - every port in shift
     - 3.0 ns
     - 3.0 ns
     - 6.968 ns

The scan ports enter at the south edge but carry no functional value while
``scan_en`` is low, so in func they take the west budget. Every output of the
top is driven from a register, except ``scan_out``, which comes from the ends
of the chains. Every input reaches a register within its cycle.

The top's sign-off reads the banks as views, so its mean clock arrival is that
of the top's own registers. Timed flat, the unit's mean counts the banks'
registers too, and at FF it lies about 27 ps ahead (382.9 against 409.6 ps
on the clean build at commit ``fc1dc37``). An input's hold must hold against
both, so the top's routed repair closes the inputs' hold with 25 ps more in
hand than its other paths (``ECO_INPUT_HOLD_EXTRA``), which took 831 hold
buffers in release run 03.

11.2 Bank port budgets
----------------------

Every bank port is registered on both sides, by A1 and B2 on the way in and by
B6 and R7 on the way out. The bank's budgets give the top 60% of the period for
its register and wire on each side, which is an input and output delay of
0.6 x 1066.67 = 640 ps. The bank keeps 1066.67 - 640 - 32 = 394.67 ps from each
input port to its first register and from its last register to each output.
The bank's scan ports take the same budget in func and 3.0 ns in shift.

Every bank input is launched at the top by a register, whose clock-to-output
is over 30 ps at FF, so the bank's inputs hold for at least 25 ps after the
mean clock arrival. That is the bank's minimum input delay. At 0 ps, the
derates on the bank's whole insertion delay, which the input delay's reference
register shares with no capture register, cost about two hold buffers on every
input bit. Flat timing checks the hold of these paths across both levels.

In flat timing the two shares make one path of 1034.67 ps. Cycle 2 carries A1 to
B2 of the farthest bank, and cycle 7 carries B6 through the return crossbar to
R7. From banks 1 and 3, the response pins lie up to about 300 um east of R7, so
cycle 7 has about 375 um of repeated wire and the crossbar in its 640 ps
(estimate).

11.3 SRAM clock lead
--------------------

The SRAM clock pins lead the registers that drive them (B2 and the
read-modify-write buffer) by a lead L, measured as the hold check measures it,
with derates: the SRAM pin's late arrival against the earliest launching
register's early arrival. L must lie in a window that holds at both corners.

*Lower bound, at FF.* At the SRAM's inputs, the hold check requires
clock-to-output plus wire to be at least 50 + 8 - L ps, which holds for any
path when L is at least 58 ps. The lead is required to be at least 60 ps at
the fast corner on the routed layout, and the clock tree is built to 65 ps on
placement estimates.

*Upper bound, at SS.* At the outputs, the B4 registers capture the read data.
The SRAM's clock-to-output is 218 ps in its typical view and 196 ps with the
10% early derate, at every corner, since the macro has one view. The hold
check of a B4 register requires

    t(SRAM clock, early) + 196 >= t(B4 clock, late) + t(hold) + 8,

so the skew S = t(B4 clock, late) - t(SRAM clock, early) must be at most
196 - 8 - 8 = 180 ps with the register's hold of about 8 ps at SS, and at most
175 ps for the 5 ps that the routed repair keeps in hand. S is the lead plus D,
the B4 registers' late clock arrival less the earliest launching register's
early arrival. D holds the B4 registers' place in the register tree, the tap of
their clock gate and the 5% derates of both branches. On the routed bank, with
the gate two stages short of the tree's root (section 8.3), D is 76 to 80 ps at
SS for the check-bit macros and the data macros of ways 0 and 3, and 96 to
108 ps for the data macros of ways 1 and 2, whose B4 registers take their
clock 20 to 30 ps later in the crowded middle channels. The window is
therefore

    60 ps <= L at FF,        L at SS <= 175 - D,

about 95 ps at SS for most macros and 67 to 79 ps for the data macros of ways
1 and 2. At FF the read data's bound is the same 180 ps, against a smaller
lead and a smaller D, and the routed bank's hold check at FF finds no
read-data path that needs a buffer.

Three stages short take about 22 ps off D, but put the B4 registers, about
700 of the 2,704, so far ahead of the rest that the mean clock arrival of the
port registers falls between two groups. The register that the port budgets
count from (section 11.2) then depends on small differences of extraction, and
its arrival at SS differed by 36 ps between the flow and sign-off.

*Building to the window.* With the same cells on both sides, the lead grew 1.9
to 2.5 times from FF to SS, to over 200 ps, and every B4 bit missed hold at SS.
With SLVT on the register side and RVT on the SRAM side, and trims chosen to
take each macro's lead at FF to the aim from 40 ps above it, the lead at SS on
placement estimates falls to 47 to 82 ps for a lead of 65 to 77 ps at FF. On
the routed layout the SRAM branch arrives 10 to 20 ps earlier than estimated,
so the leads come out at 62 to 91 ps at FF and 46 to 93 ps at SS (release run
02). The lower bound holds at every macro. The upper bound holds at the
check-bit, tag and way 0 and 3 data macros, and is missed by up to 21 ps at the
data macros of ways 1 and 2, whose read data therefore still take hold buffers
(249 in release run 02, against 840 in release 1.0).

A lead of 100 ps at SS costs cycle 3 that much, which leaves
1066.67 - 32 - 100 - 55 = 880 ps for the fan-out to the 14 macros after the
SRAM's 50 ps setup with its 10% derate. Cycle 4 gains the same amount for the
SRAM read and the tag compare.

11.4 Main paths
---------------

The paths that carry most risk are listed in the following table. Every figure
in it is an estimate until sign-off.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Path
     - Budget
     - Estimate or concern
   * - ``ld`` inputs to I0 (sum of bits 14:0, bank decode)
     - 604.67 ps
     - a 15-bit prefix adder from the west pins
   * - cycle 1, I0 to A1 (tag sum and arbitration)
     - 1034.67 ps
     - about 880 ps in LVT cells, estimated before bits 14:0 of the sum moved
       ahead of I0
   * - scoreboard check, ``sb_`` and ``ld`` inputs to its register
     - 604.67 ps
     - 16 specifiers against 64 bits and the loads of the cycle
   * - cycle 7 from banks 1 and 3
     - 640 ps at the top
     - about 375 um of wire and the crossbar
   * - cycle 4, SRAM read and tag compare
     - 1034.67 ps and the lead
     - 218 ps typical read, typical-only view
   * - hold into the SRAM pins and of the read data
     - fast and slow corner
     - lead of at least 60 ps at FF and at most 175 ps less D at SS

11.5 Threshold voltage
----------------------

SLVT cells make up at most 25% of the cells of each level.

11.6 Design-rule limits
-----------------------

Every constraint file of both levels and both modes sets the limits of the
following table. The repair after placement, the clock tree and the routed
repair of the layout flow build to them.

=========================  ========  ========  ========  ==========================================
Limit                      SS        TT        FF        Constraint
=========================  ========  ========  ========  ==========================================
Data-path transition       160 ps    160 ps    160 ps    ``set_max_transition``, design and
                                                         ``-data_path``
Clock-path transition      88 ps     60 ps     60 ps     ``set_max_transition -clock_path``
Fanout                     49        49        49        ``set_max_fanout``
Capacitance                Liberty   Liberty   Liberty   none beyond the cells' ``max_capacitance``
=========================  ========  ========  ========  ==========================================

The kit's delay and transition tables are indexed at input transitions of 5,
10, 20, 40, 80, 160 and 320 ps, and the timer extrapolates beyond the last.
The error of linear interpolation grows with the step. Estimated at the middle
of each step against the quadratic through its ends and the index before,
over the 432,222 table columns of the SS libraries, it is at most 1.28 ps from
40 to 80 ps, 2.11 ps from 80 to 160 ps and 3.52 ps from 160 to 320 ps (medians
0.13, 0.32 and 0.66 ps). The data limit is the last index before the widest
step. Every transition that a path reads then lies where no arc is off by
more than 2.1 ps, a quarter of the 8 ps hold uncertainty, and a net that the
flow repairs on estimated wires has twice its limit in hand before the
tables end.

Sign-off holds the clock pins of registers to 60 ps at TT, and the
clock-path limit carries that bar to every pin of the clock network, the
tree's buffers and the gates' outputs included, and to SS and FF. A clock
net's transition is its driver's share plus its wire's share. The tree is
built of the SLVT buffers BUFx4 to BUFx16f, whose output transition, at the
loads at which they give 30 to 90 ps at TT, is 1.36 to 1.47 times as long at
SS and 0.75 to 0.83 times at FF. The wire's share is the same at every corner,
since the kit has one set of extraction rules. A net held to 60 ps at TT can
therefore reach 60 x 1.47 = 88 ps at SS and 60 ps at FF, and these are the
limits there; a tighter one would fail nets that meet the bar at TT. At
these limits the largest minimum pulse width of the flip-flops and clock
gates is 107 ps at SS (DFFHQNx3), 72 ps at TT and 63 ps at FF, against a half
period of 533 ps, and the SRAMs ask only a 157 ps period, so pulse width does
not bind the clock limit.

A net drives at most the sinks that the constraints' port driver (BUFx4 RVT)
takes to the data limit at SS from an input at half the limit, which is
42.5 fF. Each sink adds the libraries' median input pin of 0.511 fF and 0.344
fF of wire, the mean per sink of the nets with 16 sinks or more of the top in
release run 03, which gives 49 sinks.

The kit's ``max_capacitance`` of every output is the last load index of its
tables, so no load is timed beyond them. Only 4 of the 594 single-output cells
reach it with a transition under 160 ps at SS, three clock gates and the SLVT
NAND2x1p5; for every other cell the data limit binds first. No capacitance
limit is added.

The sign-off runs one timing session a corner and names it, and the
constraints take that corner's clock-path limit. Its electrical check holds
the data limit, the fanout and the Liberty's capacitance at every corner, but
holds clock pins only to the design-wide 160 ps, so the clock-path limit is
held by the project's clock-slew check (section 14.3). The layout flow loads
SS and FF together and holds the SS values. ``make design-rules`` prints every
figure of this section from the kit's Liberty and a routed SPEF.

=================================
12 Size and MISS_ENTRIES
=================================

The Tilapia-LDU requirements estimate 21,000 cells for a bank and 16,000 for the
top's own logic, 37,000 unique. A count of the registers of this design puts the
top nearer 24,000 (about 5,400 flip-flops) and a bank below 21,000. The first
synthesis counts both levels, and the planned sizes are corrected from that
count, without padding or cutting function.

The miss-status entries set the top's size most. Each entry holds about 100
register bits (estimate), and its line compare is repeated for both misses of a
cycle. The outstanding misses equal the entry count, which may be 8 to 24.

The first synthesis counted the top's own logic (without the banks) at each
entry count, and the bank once. Its counts are given in the next table, from
the run record S01 First synthesis of both levels.

============================  ==========  ==========
Netlist                       Cells       Flip-flops
============================  ==========  ==========
``ldu_bank``                  8,693       2,690
top, ``MISS_ENTRIES`` = 8     35,548      10,021
top, ``MISS_ENTRIES`` = 16    39,836      10,887
top, ``MISS_ENTRIES`` = 24    44,960      11,754
============================  ==========  ==========

``MISS_ENTRIES`` is 8, the value in the accepted range that comes nearest the
cell estimate. Even so the top is more than twice its estimate, because the
miss wait queue (42 operations), the store write buffer (8 slots of 256 data bits
and their byte enables) and the 512-bit staging register hold far more state
than the estimate allowed for. The planned size of the top's own logic is
therefore corrected to 36,000 cells, and that of a bank to 9,000 cells. No
function was added or removed to move these counts. ``MISS_ENTRIES`` is a parameter of ``tilapia_ldu`` and is
read back from the ID register. No parameter of ``ldu_bank`` is overridden, because
the bank is hardened once.

12.1 RTL freeze
---------------

The RTL is frozen at the commit that declares it in the README, after the
first sign-off runs of both levels. Later changes to the RTL need a reason from
a sign-off report, a review finding or a failing test, and are recorded in the
run records. The outlines at the freeze follow from 54% starting utilization of
the bank and are given in the next table.

===============  ======================  ==============  =====================================
Level            Outline                 Die area        Derivation
===============  ======================  ==============  =====================================
``ldu_bank``     205.848 x 135.000 um    27,789 um2      (13,362.6 + 1,637.3) / 0.54 / 205.848,
                                                         rounded up to the 0.27 um row
``tilapia_ldu``  423.684 x 349.920 um    148,256 um2     two banks and an 11.976 um channel
                                                         wide, two banks and a 79.92 um spine
                                                         high
===============  ======================  ==============  =====================================

The bank's cell area of 1,637.3 um2 counts each flip-flop at the area of its
scan twin. At 135 um the band of logic along the spine edge is about 9 um.

=====================
13 Limitations
=====================

The design has the following known limitations.

* Tags carry no check bits. A tag row holds the valid bit and the 15-bit tag of
  each way in 16 bits, so an error in a tag can give a false hit or a false miss
  without any report.
* The kit's SRAM macros have a typical timing view only. Every SRAM timing figure
  (cycle 3 setup, the cycle 4 read, hold into the macros and the lead of section
  11.3) is therefore an estimate, even after sign-off, which applies a 10% derate
  to these macros.
* An uncorrectable error is reported and not recovered, although the L2 holds
  good data because every store is written through. Software can invalidate the
  cache and load again.
* A load that keeps wanting a set that an INSTALL blocks cancels that INSTALL
  each time, so such a line may never be cached. Its loads still complete.
* The victim counter is one per bank, not one per set.
* ``werr`` covers the whole 32-byte word, so a load reports an uncorrectable
  granule that it does not read.
* A load waits for every older store to its bank and set, not only for stores
  to its own word.
* The unit does not check the core's or the L2's side of the protocols. A
  bundle issued against ``sb_stall`` or a beat sent without a credit has no
  specified outcome.

=========================
14 Verification plan
=========================

14.1 Bench
----------

One self-checking top-level bench tests both levels, the bank through its four
copies. A reference model predicts every write on ``rf0``, ``rf1`` and ``rff``
(register, data and error), every flit on the L2 link and every register read,
and the bench fails on any difference. Its L2 model answers reads out of order
and returns credits at random. The runs are given in the following table.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``test=workload``       two loads per cycle to different banks, all hits, for the figures
                        ``loads_per_cycle``, ``hit_latency_cycles`` (worst bank) and
                        ``hit_latency_spread_cycles``, and the activity for power
``test=misses``         misses with merges, a fifth load to a line, out-of-order and
                        interleaved fills, back-to-back beats from a prompt L2, a miss
                        during a drain, every entry busy and no request credits, beats
                        for entries with no read open
``test=independent``    two bundles of two misses to absent lines in consecutive cycles,
                        then misses in one or both slots and in runs of consecutive
                        bundles beside independent bundles, for the figure
                        ``independent_stalls``
``test=conflicts``      bank conflicts, two loads to one word, two loads to one
                        destination, a full conflict queue
``test=stores``         a load and a store to one word in both orders, hit and miss, with
                        the miss file full and the credits exhausted, partial and empty
                        byte enables, stores against outstanding and draining entries,
                        stores to one bank in a row, to one set and to several
``test=ecc``            injected single and double errors in every granule of every bank,
                        correction on and off, partial stores beside an injected error,
                        errors written by an INSTALL, events of two banks in one cycle,
                        error counters, status and the interrupt
``test=scoreboard``     a stalled bundle with loads, ``ld_stall`` high with ``sb_stall``
                        low, fill clears, two loads to one destination, empty issue slots
``test=capacity``       every way of a set and round-robin eviction, a burst of
                        ``MISS_ENTRIES`` - 1 lines in bundles of two misses with no
                        ``ld_stall`` from its first miss, hits while fewer lines than
                        entries are outstanding, the miss file and the wait queue full
                        with ``ld_hold``, request credits used up, a read for
                        every entry and six to eight stores' write flits waiting
                        together in the request queue with no request credit
``test=reset``          reset in mid-traffic at the minimum length with a transfer on
                        every port as ``rst_n`` falls, an access in the first cycle after
                        reset ends, reset alone, reset in each cycle of a register write
                        and of a fill and its drain, reset during initialisation
``test=registers``      register map and reset values, write-1-to-clear, counters,
                        invalidate-all under sustained misses, ``inval_done`` held
                        until its own write-1-to-clear, access against
                        invalidate-all and reset
``test=random``         random mixed traffic against the reference model
======================  ==================================================================

``loads_per_cycle`` counts the loads performed over the cycles of the measured
window, and must be at least 1.98. ``hit_latency_cycles`` is the cycle of the
register-file write less the cycle of taking, less one, over hits without a
conflict, and must be at most 8. ``hit_latency_spread_cycles`` is its range over
the four banks and must be 0. ``independent_stalls`` counts the cycles in which
a bundle that names no register pending on a miss, or an empty issue slot,
waits with ``ld_stall`` or ``sb_stall`` high while fewer than ``MISS_ENTRIES``
lines are outstanding, in a run without stores or bank conflicts, and must be
0. A line counts as outstanding from the cycle in which its miss is taken until
40 cycles after its last fill write, which covers an INSTALL's limits of
section 4.3 (16 cycles for its read half, then 21 for its WRITE).

The top never sends the bank request fields that its own address generation
and arbiter exclude, such as sizes 6 and 7, a WRITE without a read half, or a
WRITE in the cycles just after its read half. A second bench therefore drives
``ldu_bank`` at its ports, against a reference model of its tags, victim
choice, read-modify-write buffer, check-bit code and reset. Its runs are given
in the following table. The sign-off counts it in the bank's coverage and
mutant checks, but neither its gate-level runs nor a release run count it.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``test=sizes``          every ``req_size`` from 0 to 7, signed and unsigned, at every
                        aligned offset of six words, misses, op codes 5 to 7 and a WRITE
                        with no read half
``test=writes``         STOREs with partial, empty and full byte enables, an INSTALL of a
                        present line, six lines into one set, a WRITE one to four cycles
                        after its read half, a replaced read half, a CLEAR between a read
                        half and its WRITE, injected errors in every granule
``test=random``         random mixed bank traffic with resets in mid-traffic
======================  ==================================================================

14.2 Protocol models
--------------------

The ordering and replay rules of the miss path have two Murphi models, which
are run by ``make model`` outside CI. Each configuration runs in under five
minutes, and ``make model-faults`` plants each known fault and requires the
model to report it.

The message model holds the miss entries, the wait queue, the store write
buffer, the credits in both directions, line reads, write-through stores, fill
beats in any order, and installs with their cancellation. A message that a
state does not expect is an error. It is run with three loads and one store,
with two loads and two stores, each with one credit each way, and with two
loads, one store and two credits each way.

The pipeline model steps one clock at a time through the A1 arbiter, the
bank's one read-modify-write buffer, installs with the victim choice, the
install handshake, the miss-file stage and the in-order wait queue, at the
latencies of section 3. It has two banks, one set of two ways and two lines.

Both models check that every load returns the newest store taken before it,
that a present line is never older than the L2, that reads and writes of a
word reach the L2 in order, that one read is outstanding per entry, that no
line is present twice in a bank, that credits are conserved, that the
read-modify-write buffer is never overwritten before its WRITE, that no merged
load is lost, and that the unit can always drain.

Writing the models settled four rules of section 5. Every raised install
request is answered by exactly one ``inst_done`` pulse, whether it was granted,
cancelled or withdrawn. The front end takes no new request for a bank until it
has seen that bank's request low after a pulse. A store mark withdraws an
install request that is already raised. An entry stops taking loads in the
cycle in which its readout starts. Each counterexample found on the way is a
directed case under ``tests/cases``.

The models leave out CLEAR, invalidate-all, check bits, the scoreboard and
the return lanes. The message model moves a request from A1 to the miss-file
stage in one step and carries a line in two beats. The pipeline model reads a
line out in one cycle, checks the 16-cycle rule for safety only, and holds no
run with three loads. Order between different lines is not checked.

14.3 Sign-off and own checks
----------------------------

The installed sign-off runs on each level and judges the bench on the RTL and
the netlists, coverage, mutants, equivalence, timing in both modes at both
corners, the layout, power and IR drop, DRC and LVS. The project's own scripts
cover the rest.

* A scan shift simulation through every chain of both levels.
* A short four-state simulation in which no control output is unknown after
  reset.
* Flat timing of the top with the four banks' netlists and parasitics, which
  shows cycles 2 and 7 and the eight-cycle latency on every bank, and in the
  shift mode times ``scan_en`` to every SE pin and clock gate test enable.
* The floorplan check, which holds the placed design and the flow's settings to
  the starting utilization, keep-outs, pin sides, macro orientation, scan
  chains, routing layers, the channel width, the M6 stripes and the taps of
  every row piece.
* The SLVT share of each level.
* The clock gates, bound into the top-level bench: every gate passes an edge
  only when its group is loaded, and none passes one after 24 idle cycles.
* The transition at every pin of each level's clock network at SS, TT and FF
  against that corner's clock-path limit (section 11.6), which the sign-off's
  electrical check does not hold.
