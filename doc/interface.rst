#####################
Tilapia-LDU Interface
#####################

Tilapia-LDU has five interfaces: two load slots with the scoreboard and the
stalls from the issue stage, a store port from the store unit, three
register-file write ports, a credit link to the L2, and a register port. This
document gives every port of the top level ``tilapia_ldu`` and of
the bank partition ``ldu_bank``, the registers, the protocols, and the outcome
wherever requests meet on one address or resource. The design itself is given
in the Tilapia-LDU Specification.

Cycle n is the clock period that ends at rising edge n of ``clk``. A signal
"in cycle n" is its value during that period, and a transfer taken in cycle n
is sampled at edge n. Every signal is active high except ``rst_n``.

=====================
1 Top-level ports
=====================

1.1 Conventions
---------------

Every output is driven from a register, except ``scan_out``, which comes from
the ends of the scan chains. Input delays and output delays count from the mean
clock arrival at the registers, with a BUFx4 driver on every input and 3 fF on
every output. The timing column gives the budget in mode ``func``. In mode
``shift`` every port has 3.0 ns each way. Data outputs are undefined while
their valid or enable is low, except ``reg_rdata``, which is then zero.

1.2 Clock, reset and scan
-------------------------

These ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``clk``
     - 1
     - in
     - west
     - clock
     - ``core_clk`` (1066.67 ps) in func, ``scan_clk`` (10 ns) in shift
   * - ``rst_n``
     - 1
     - in
     - west
     - 430 ps
     - synchronous reset, active low, at least 2 cycles (section 4.6)
   * - ``scan_en``
     - 1
     - in
     - south
     - 530 ps
     - 0 in func, 1 in shift
   * - ``scan_in``
     - 20
     - in
     - south
     - 530 ps
     - chain inputs, bits 4b+3:4b for bank b, bits 19:16 for the top
   * - ``scan_out``
     - 20
     - out
     - south
     - 530 ps
     - chain outputs in the same order, tied low in the RTL

1.3 Load slots and stalls
-------------------------

The two load slots are identical. Their ports are listed in the following
table, where K is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``ldK_valid``
     - 1
     - in
     - west
     - 430 ps
     - slot K of the waiting bundle holds a load
   * - ``ldK_base``
     - 32
     - in
     - west
     - 430 ps
     - base value
   * - ``ldK_offset``
     - 32
     - in
     - west
     - 430 ps
     - offset value
   * - ``ldK_size``
     - 3
     - in
     - west
     - 430 ps
     - log2 of the bytes, 0 (1 byte) to 5 (32 bytes), 6 and 7 act as 5
   * - ``ldK_signed``
     - 1
     - in
     - west
     - 430 ps
     - 1 extends the sign, 0 extends with zeros
   * - ``ldK_dest``
     - 6
     - in
     - west
     - 430 ps
     - destination vector register
   * - ``ld_stall``
     - 1
     - out
     - west
     - 480 ps
     - no load can be taken in this cycle

1.4 Store
---------

The store port is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``st_valid``
     - 1
     - in
     - west
     - 430 ps
     - a store is offered
   * - ``st_addr``
     - 25
     - in
     - west
     - 430 ps
     - A[29:5], the 32-byte word
   * - ``st_data``
     - 256
     - in
     - west
     - 430 ps
     - byte i of the word in bits 8i+7:8i
   * - ``st_be``
     - 32
     - in
     - west
     - 430 ps
     - bit i enables byte i
   * - ``st_stall``
     - 1
     - out
     - west
     - 480 ps
     - no store can be taken in this cycle

1.5 Scoreboard
--------------

The scoreboard ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``sb_src_valid``
     - 12
     - in
     - west
     - 430 ps
     - bit i marks source specifier i as used
   * - ``sb_src_reg``
     - 72
     - in
     - west
     - 430 ps
     - source specifier i in bits 6i+5:6i
   * - ``sb_dst_valid``
     - 4
     - in
     - west
     - 430 ps
     - bit i marks destination specifier i as used
   * - ``sb_dst_reg``
     - 24
     - in
     - west
     - 430 ps
     - destination specifier i in bits 6i+5:6i
   * - ``sb_stall``
     - 1
     - out
     - west
     - 480 ps
     - the waiting bundle names a pending register

1.6 Register-file write ports
-----------------------------

The three write ports are listed in the following table, where K is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``rfK_wen``
     - 1
     - out
     - west
     - 480 ps
     - a load that hit is written in this cycle
   * - ``rfK_wreg``
     - 6
     - out
     - west
     - 480 ps
     - its destination register
   * - ``rfK_wdata``
     - 256
     - out
     - west
     - 480 ps
     - its result, aligned and extended
   * - ``rfK_werr``
     - 1
     - out
     - west
     - 480 ps
     - the data has an uncorrectable check-bit error and is as read
   * - ``rff_wen``
     - 1
     - out
     - west
     - 480 ps
     - a load that missed is written in this cycle
   * - ``rff_wreg``
     - 6
     - out
     - west
     - 480 ps
     - its destination register
   * - ``rff_wdata``
     - 256
     - out
     - west
     - 480 ps
     - its result, aligned and extended

1.7 L2 link
-----------

The L2 link ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``l2_req_valid``
     - 1
     - out
     - east
     - 580 ps
     - a request flit is sent in this cycle
   * - ``l2_req_write``
     - 1
     - out
     - east
     - 580 ps
     - 1 for a write flit, 0 for a line read
   * - ``l2_req_id``
     - 5
     - out
     - east
     - 580 ps
     - miss entry of a read, 0 for a write
   * - ``l2_req_addr``
     - 26
     - out
     - east
     - 580 ps
     - A[29:4] of the 16 bytes addressed
   * - ``l2_req_data``
     - 128
     - out
     - east
     - 580 ps
     - write data, byte i of the half in bits 8i+7:8i, zero for a read
   * - ``l2_req_be``
     - 16
     - out
     - east
     - 580 ps
     - write byte enables, zero for a read
   * - ``l2_req_credit``
     - 1
     - in
     - east
     - 580 ps
     - one pulse returns one request credit
   * - ``l2_fill_valid``
     - 1
     - in
     - east
     - 580 ps
     - a fill beat arrives in this cycle
   * - ``l2_fill_id``
     - 5
     - in
     - east
     - 580 ps
     - miss entry of the beat
   * - ``l2_fill_beat``
     - 2
     - in
     - east
     - 580 ps
     - A[5:4] of the 16 bytes carried
   * - ``l2_fill_data``
     - 128
     - in
     - east
     - 580 ps
     - byte i of the beat in bits 8i+7:8i
   * - ``l2_fill_credit``
     - 1
     - out
     - east
     - 580 ps
     - one pulse returns one fill credit

1.8 Register port
-----------------

The register port is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Timing
     - Description
   * - ``reg_req``
     - 1
     - in
     - south
     - 530 ps
     - a transfer is requested
   * - ``reg_we``
     - 1
     - in
     - south
     - 530 ps
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - south
     - 530 ps
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - south
     - 530 ps
     - write data
   * - ``reg_ack``
     - 1
     - out
     - south
     - 530 ps
     - the transfer is answered, high for one cycle
   * - ``reg_rdata``
     - 32
     - out
     - south
     - 530 ps
     - read data in the cycle of ``reg_ack``, zero otherwise
   * - ``reg_irq``
     - 1
     - out
     - south
     - 530 ps
     - interrupt request (section 3.3)

==============================
2 Bank partition ports
==============================

2.1 Ports
---------

Every port of ``ldu_bank`` lies on its south edge in its own frame, which faces
the spine in both orientations. The ``req_`` and ``rsp_`` ports take the west
half of that edge, ``clk`` its middle, and the other ports its east half. The
supply pins are the bank's M6 straps. Every ``req_`` and ``cfg_`` input is
registered at the bank edge (B2) before any logic, and every ``rsp_`` and
``ecc_`` output comes from a register (B6). Inputs have an input delay and
outputs an output delay of 640 ps in func, and 3.0 ns in shift. ``rst_n`` is the
output of the top's reset rank and is used directly. The ports are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 12 53

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - middle
     - clock
   * - ``rst_n``
     - 1
     - in
     - east half
     - reset from the top's rank, active low
   * - ``scan_en``
     - 1
     - in
     - east half
     - scan enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - east half
     - the bank's four chains, ``scan_out`` tied low in the RTL
   * - ``req_valid``
     - 1
     - in
     - west half
     - a request in this cycle
   * - ``req_op``
     - 3
     - in
     - west half
     - 0 LOAD, 1 STORE (read half), 2 INSTALL (read half), 3 WRITE, 4 CLEAR
   * - ``req_set``
     - 8
     - in
     - west half
     - A[14:7], CLEAR uses bits 6:0
   * - ``req_tag``
     - 15
     - in
     - west half
     - A[29:15]
   * - ``req_byte``
     - 5
     - in
     - west half
     - A[4:0], aligned
   * - ``req_size``
     - 3
     - in
     - west half
     - size code of a LOAD, 5 for STORE and INSTALL
   * - ``req_signed``
     - 1
     - in
     - west half
     - sign extension of a LOAD
   * - ``req_dest``
     - 6
     - in
     - west half
     - destination register of a LOAD
   * - ``req_lane``
     - 1
     - in
     - west half
     - return lane of a LOAD
   * - ``req_seq``
     - 6
     - in
     - west half
     - opaque, returned on ``rsp_seq``
   * - ``req_wdata``
     - 256
     - in
     - west half
     - new data of a STORE or INSTALL read half
   * - ``req_be``
     - 32
     - in
     - west half
     - byte enables of a STORE, all ones for an INSTALL
   * - ``rsp_valid``
     - 1
     - out
     - west half
     - response to a LOAD, STORE or INSTALL
   * - ``rsp_op``
     - 3
     - out
     - west half
     - operation of the response
   * - ``rsp_hit``
     - 1
     - out
     - west half
     - LOAD and STORE: the line is present. INSTALL: the line was already
       present, and its WRITE writes nothing
   * - ``rsp_lane``, ``rsp_dest``, ``rsp_set``, ``rsp_tag``, ``rsp_byte``,
       ``rsp_size``, ``rsp_signed``, ``rsp_seq``
     - 1, 6, 8, 15, 5, 3, 1, 6
     - out
     - west half
     - the request's fields, returned
   * - ``rsp_data``
     - 256
     - out
     - west half
     - result of a LOAD that hit, aligned and extended
   * - ``rsp_err``
     - 1
     - out
     - west half
     - a LOAD or STORE that hit found an uncorrectable granule anywhere in
       the 32-byte word
   * - ``ecc_valid``
     - 1
     - out
     - east half
     - an error event, in the cycle of its response
   * - ``ecc_uncorr``
     - 1
     - out
     - east half
     - a granule of the event is uncorrectable
   * - ``ecc_set``, ``ecc_way``
     - 8, 2
     - out
     - east half
     - set and way of the event
   * - ``ecc_granule``, ``ecc_syndrome``
     - 2, 8
     - out
     - east half
     - lowest granule in error and its syndrome
   * - ``cfg_check_en``
     - 1
     - in
     - east half
     - check and correct LOADs
   * - ``cfg_inject_en``, ``cfg_inject_double``
     - 1, 1
     - in
     - east half
     - error injection on, and its second bit
   * - ``cfg_inject_bit``, ``cfg_inject_granule``
     - 7, 4
     - in
     - east half
     - codeword bit to flip, and the granules to flip it in

=====================
3 Registers
=====================

3.1 Map
-------

Registers are 32 bits wide at word addresses. Bits not named read zero and
ignore writes. Every address not listed reads zero, ignores writes and is
acknowledged. The map is given in the following table.

=======  ================  ==========  ==================================================
Addr     Name              Access      Content
=======  ================  ==========  ==================================================
0x00     ID                RO          identification and entry count
0x01     CTRL              RW          correction, interrupt enable, invalidate-all
0x02     STATUS            RO, W1C     initialisation, invalidate-all, errors seen
0x03     ERR_CORR          RW          correctable error events
0x04     ERR_UNCORR        RW          uncorrectable error events
0x05     ERR_LAST          RO          the last error event
0x06     ERR_INJECT        RW          error injection
0x10     CNT_LOADS         RW          loads performed
0x11     CNT_HITS          RW          loads that hit
0x12     CNT_MISSES        RW          loads that missed
0x13     CNT_MERGES        RW          misses merged into a busy entry
0x14     CNT_CONFLICTS     RW          loads that lost arbitration
=======  ================  ==========  ==================================================

3.2 Fields
----------

The fields of each register and their reset values are given in the following
table. A write to a counter or to ERR_CORR or ERR_UNCORR clears it, whatever
the data written.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 14 40

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ID
     - 31:16
     - identifier
     - 0x4C44
     - constant
   * - ID
     - 15:8
     - version
     - 0x01
     - constant
   * - ID
     - 7:0
     - entries
     - ``MISS_ENTRIES``
     - number of miss entries
   * - CTRL
     - 0
     - check_en
     - 1
     - check and correct loads
   * - CTRL
     - 1
     - irq_en
     - 0
     - enable ``reg_irq``
   * - CTRL
     - 2
     - invalidate
     - 0
     - a write of 1 starts invalidate-all, reads 0
   * - STATUS
     - 0
     - init_done
     - 0
     - RO, tag initialisation has ended
   * - STATUS
     - 1
     - inval_busy
     - 0
     - RO, invalidate-all is running
   * - STATUS
     - 2
     - inval_done
     - 0
     - W1C, set when an invalidate-all ends
   * - STATUS
     - 8
     - corr_seen
     - 0
     - W1C, set by every correctable event
   * - STATUS
     - 9
     - uncorr_seen
     - 0
     - W1C, set by every uncorrectable event
   * - ERR_CORR
     - 15:0
     - count
     - 0
     - correctable events, saturating at 0xFFFF
   * - ERR_UNCORR
     - 15:0
     - count
     - 0
     - uncorrectable events, saturating at 0xFFFF
   * - ERR_LAST
     - 31
     - valid
     - 0
     - an event has been recorded
   * - ERR_LAST
     - 30
     - uncorrectable
     - 0
     - the event was uncorrectable
   * - ERR_LAST
     - 29:28
     - bank
     - 0
     - bank of the event
   * - ERR_LAST
     - 27:20
     - set
     - 0
     - set of the event
   * - ERR_LAST
     - 19:18
     - way
     - 0
     - way of the event
   * - ERR_LAST
     - 17:16
     - granule
     - 0
     - lowest granule in error
   * - ERR_LAST
     - 7:0
     - syndrome
     - 0
     - syndrome of that granule
   * - ERR_INJECT
     - 6:0
     - bit
     - 0
     - codeword bit, 0 to 63 data, 64 to 71 check bits, higher values flip
       nothing
   * - ERR_INJECT
     - 7
     - double
     - 0
     - also flip bit XOR 1
   * - ERR_INJECT
     - 11:8
     - granule mask
     - 0
     - granules in which the bit is flipped
   * - ERR_INJECT
     - 15:12
     - bank mask
     - 0
     - banks in which the bit is flipped
   * - ERR_INJECT
     - 16
     - enable
     - 0
     - injection on
   * - CNT_LOADS
     - 31:0
     - count
     - 0
     - loads taken and performed, wrapping
   * - CNT_HITS
     - 31:0
     - count
     - 0
     - loads that hit, wrapping
   * - CNT_MISSES
     - 31:0
     - count
     - 0
     - loads that missed, wrapping
   * - CNT_MERGES
     - 31:0
     - count
     - 0
     - misses merged into a busy entry, wrapping
   * - CNT_CONFLICTS
     - 31:0
     - count
     - 0
     - loads that lost arbitration at least once, each counted once, wrapping

3.3 Events
----------

An error event is one bank access with one or more granules in error. A LOAD
that hits is checked when ``check_en`` is 1, and every STORE read half that hits
is checked. A LOAD or STORE that misses and every INSTALL read no data and have
no event. An event is uncorrectable when any of its granules is, and correctable
otherwise. It adds one to ERR_CORR or ERR_UNCORR and sets corr_seen or
uncorr_seen. Up to four events, one from each bank, can occur in one cycle, and
all of them count. ERR_LAST records every event, and of the events of one cycle
the one of the lowest bank.

While injection is enabled, every WRITE that writes in a bank of the bank mask
flips the codeword bit, and with double also bit XOR 1, in every granule of the
granule mask. A WRITE writes after a STORE read half that hit and after an
INSTALL read half that found the line absent. The setting that applies is the
one in force when the WRITE reaches the bank. A later load of such a word then
sees the error.

``reg_irq`` is ``irq_en`` AND (``corr_seen`` OR ``uncorr_seen``), registered, so
it follows those bits one cycle later.

A slot-0 load that is dropped because slot 1 names the same destination is not
counted. Every load performed is counted once in CNT_LOADS and once in CNT_HITS
or CNT_MISSES, and a miss that joins a busy entry, in the same cycle as the one
that allocated it or later, is also counted in CNT_MERGES.

=====================
4 Protocols
=====================

4.1 Issue and scoreboard
------------------------

The core holds the bundle that waits to issue and the bundle behind it, and
advances both together. A bundle issues in cycle n when ``ld_stall`` and
``sb_stall`` are both low in cycle n. Its load in slot K is taken in that cycle
when ``ldK_valid`` is high. Loads are never taken in a cycle with either stall
high.

In every cycle the core presents on ``sb_`` the specifiers of the bundle that
will wait to issue in the next cycle if this one advances, with every valid bit
low when there is none. The unit takes them in every cycle in which both stalls
are low, whether or not a bundle waits, and otherwise checks again the
specifiers that it last took. After reset no specifiers are held.

The check in cycle n uses the pending bits as they will stand after edge n, set
for each load taken in cycle n and cleared for every write that appears on
``rf0``, ``rf1`` or ``rff`` in cycle n+1. ``sb_stall`` in cycle n+1 is 1 when any
valid source or destination specifier names a pending register. A pending bit
is set for every load taken and cleared at the edge after which its write
appears on a write port. A load taken at edge n that hits is written in cycle
n+9 at the earliest, so a bundle that reads its destination can issue at edge
n+9 without a stall.

When both slots of a bundle name one destination, slot 1 is performed and slot
0 is dropped. The dropped load makes no access, no write and no count.

4.2 Load results
----------------

A load taken in cycle n that hits without a bank conflict is written on
``rf0`` or ``rf1`` in cycle n+9. The unit chooses the port. Two loads taken in
one cycle that both hit without conflict appear in the same cycle on different
ports. A load that loses arbitration is written later on ``rf0`` or ``rf1``, and
a load that misses is written on ``rff``, out of order with every other load. A
load that misses in cycle 0 sends its L2 read in cycle 12 at the earliest. A
load whose word holds an uncorrectable granule is written with its data as read
and ``werr`` high, even when the loaded bytes lie in a good granule. ``rff``
writes have no error flag, since fills carry no check bits.

``ld_stall`` and ``st_stall`` are independent, and each is high while its side
cannot take. ``ld_stall`` rises early enough that no taken load is ever dropped.
For the miss path it rises only when more than 2 loads wait in the wait queue.
Otherwise it rises only while the conflict queue is nearly full, while
invalidate-all runs, and during reset and initialisation. The exact conditions
of both stalls are given in the Tilapia-LDU Specification, section 3.

4.3 Stores
----------

A store is taken in a cycle in which ``st_valid`` is high and ``st_stall`` is
low. It writes the bytes that ``st_be`` enables into the word ``st_addr`` in the
cache if the line is present, and always writes them through to the L2, one
write flit for each 16-byte half that has an enabled byte. A store with
``st_be`` all zero is taken and changes nothing, and it sends no flit. It still
reads its word in the bank as a STORE read half, so a check-bit error in that
word is reported (section 3.3). Nothing is allocated on a store miss. In one
cycle the loads taken are older than the store taken.

4.4 L2 credit link
------------------

The unit sends a flit only while it holds a request credit. Its counter is zero
after reset, gains one for each cycle with ``l2_req_credit`` high and loses one
for each cycle with ``l2_req_valid`` high. The L2 decides how many credits it
gives, up to 16 outstanding. The flits are given in the following table.

=======  =============  ===========  ===========================  ================  =================
Flit     l2_req_write   l2_req_id    l2_req_addr                  l2_req_data       l2_req_be
=======  =============  ===========  ===========================  ================  =================
read     0              entry        {A[29:6], 2'b00}             zero              zero
write    1              0            {A[29:5], half}              the half's bytes  the half's enables
=======  =============  ===========  ===========================  ================  =================

One read is sent for each miss entry that is allocated, and the L2 answers it
with four beats carrying the same id, one for each value of ``l2_fill_beat``.
The write flits of a store carry enables that are never all zero, and half 0 is
sent before half 1. Reads and writes leave in the order in which their loads and
stores reached the miss-file stage, which is the order of their A1 grants, and
the two halves of one store are adjacent in that order. The L2 applies requests
in the order received, so a read returns the line with every earlier write and
without any later one.

Each beat uses one fill credit. After tag initialisation ends, the unit returns
``FILL_CREDITS`` = 8 credits, one in each cycle, and then one for each beat that
it takes. It returns one credit in every cycle in which it owes one, so the
credit of a beat taken at edge t is on ``l2_fill_credit`` in cycle t+3 when no
earlier credit is still owed. Beats of one entry and of different entries may
arrive in any order and interleaving. A beat for an entry with no read
outstanding, or a second copy of a beat that the entry already holds, is
ignored, and its credit is returned.
The L2 returns its request credits only after it has seen the first fill credit
after reset, and it sends a beat only while it holds a fill credit.

4.5 Register port
-----------------

The requester raises ``reg_req`` and holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while it is high. The unit takes a transfer when it samples
``reg_req`` high after sampling it low. If ``reg_req`` is taken at edge s,
``reg_ack`` is high in cycle s+2 only, with ``reg_rdata`` valid in that cycle
and zero in every other cycle. A write takes effect at edge s+1, and a read
returns the register's value as it stands after edge s. The requester holds
``reg_req`` until it samples ``reg_ack`` high and then drops it for at least one cycle
before the next transfer. No transfer is taken during reset and tag
initialisation, and a request that is high then waits and is taken once
initialisation has ended.

4.6 Reset
---------

``rst_n`` is low for at least two consecutive cycles. Let edge r be the first at
which it is sampled low. The outputs of the following table take their reset
values at edge r, so from cycle r+1 no port accepts a transfer, and the rest of the unit is reset at edge
r+1. A transfer taken in cycle r is discarded with all work in flight, on every
port, and the L2 end of the link drops all of its state too. Inputs sampled from
edge r+1 until reset ends are ignored.

These outputs and their values during reset are given in the following table.
They keep these
values after reset until tag initialisation ends, which takes 128 cycles of
CLEAR. Then ``init_done`` sets, the fill credits are returned and the stalls
fall.

===================================================  =========
Output                                               Value
===================================================  =========
``ld_stall``, ``st_stall``, ``sb_stall``             1
``reg_ack``, ``reg_irq``                             0
``l2_req_valid``, ``l2_fill_credit``                 0
``rf0_wen``, ``rf1_wen``, ``rff_wen``                0
``rf0_wreg``, ``rf1_wreg``                           0
``rf0_werr``, ``rf1_werr``                           0
``reg_rdata``                                        0
===================================================  =========

These registers sample ``rst_n`` themselves. Every other register is reset from
one rank of reset registers, in ten copies, one edge later.

There is one clock domain and one reset. Every register of the unit, the pending
bits and the registers of section 3 among them, takes its reset value, and every
line of the cache is invalid once initialisation has ended.

4.7 Bank partition
------------------

A request on ``req_`` in cycle m gives its response on ``rsp_`` in cycle m+5
(``BANK_LATENCY``) for LOAD, STORE and INSTALL. WRITE and CLEAR give no
response. The bank takes one request per cycle, and the top guarantees the
following rules.

* A WRITE follows its STORE or INSTALL read half by at least
  ``RMW_WRITE_GAP`` = 5 cycles.
* Between a read half and its WRITE, no LOAD, STORE or INSTALL to that set and no
  other STORE or INSTALL to the bank is sent.
* A read half whose WRITE never comes is simply replaced by the next read half.

A LOAD reads the tags and the four ways of data and check bits, selects the way
that hits, checks and corrects when ``cfg_check_en`` is 1, and extracts and
extends the result. On a miss it returns ``rsp_hit`` = 0 with its fields.
``rsp_err`` is set for a hit when any of the four granules of the word is
uncorrectable, whichever bytes are loaded.

A STORE read half reads as a LOAD, always checks and corrects, merges
``req_wdata`` by ``req_be`` into the corrected word and encodes it again. An
uncorrectable granule is written back with a code that reads as uncorrectable
again, unless ``req_be`` enables all eight bytes of that granule, which is then
written with fresh check bits. Every error is reported on ``ecc_``. Its WRITE
writes the data and check bits of the way that hit, and nothing if the read
missed.

An INSTALL read half reads the tags only. If the line is present it returns
``rsp_hit`` = 1 and its WRITE writes nothing. Otherwise its WRITE writes the
word, its check bits and the tag row with the chosen way valid. The way is the
lowest invalid one, or else the way of the bank's 2-bit round-robin victim
counter. The counter is 0 after reset and advances only when an INSTALL WRITE
that takes the counter's way is performed.

A WRITE always closes the open read half, so a second WRITE writes nothing.
CLEAR writes zeros into row ``req_set[6:0]`` of both tag macros. Injection
applies to the codeword of every WRITE that writes, with the ``cfg_inject_``
values that the WRITE meets at B2, and codeword bits 72 and above flip
nothing.

The bank has no register rank of its own between B2 and the macros. The macros'
input registers capture their pins at the end of cycle 3, from the B2 registers
and the registers of the read-modify-write buffer.

=====================
5 Collisions
=====================

This section gives the outcome wherever requests can meet on one address or
resource, or states that their order is free. "Older" and "younger" refer to the
order of taking (section 4.1 of the Tilapia-LDU Specification). Every outcome
holds whatever the state of the miss file, the wait queue and the credits,
including a full miss file and no request credits.

5.1 Loads against loads
-----------------------

The outcomes of loads that meet on one bank, word, line or destination are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two loads of one cycle to one bank, to any sets or to one word
     - One is granted and the other waits in the conflict queue, and which one
       waits is free. Both are performed and return their own bytes. The waiting
       one is written after cycle n+9 and counts once in CNT_CONFLICTS.
   * - two loads of one bundle to one destination
     - Slot 1 is performed and slot 0 is dropped (section 4.1).
   * - loads of different bundles to one destination
     - The younger bundle waits on ``sb_stall`` until the older load's write
       appears, so the writes to one register occur in issue order. ``rf0``,
       ``rf1`` and ``rff`` never write one register in one cycle, and no pending
       bit is set and cleared at one edge.
   * - two misses to one line, in one cycle or later
     - They share one entry while it takes loads (section 5.1 of the Tilapia-LDU
       Specification). A fifth load, or a load that finds the entry draining or
       marked, allocates a new entry, and the line is read from the L2 again.

5.2 Loads against stores to one word
------------------------------------

The outcomes of a load and a store to one word are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Order
     - Line
     - Outcome
   * - load older (earlier cycle or same cycle)
     - present
     - The load returns the data before the store. The store is granted after
       the load and updates the line.
   * - load older
     - absent
     - The load returns the data before the store. Its L2 read leaves before the
       store's write. Its entry does not install the word in the store's bank,
       so a later load of the word misses and sees the store.
   * - store older
     - present
     - The load returns the data with the store's bytes. It is granted only after
       the store's WRITE.
   * - store older, to another line of the load's bank and set
     - either
     - The load waits until the store's WRITE is granted (for a store with no
       enabled byte, until its read half is granted). It returns its own data,
       is written later than cycle n+9 if it hits, and counts in
       CNT_CONFLICTS.
   * - store older
     - absent
     - The load returns the data with the store's bytes. Its miss reaches the
       miss file after the store, joins no entry older than the store, and its
       L2 read leaves after the store's write.
   * - two stores
     - either
     - They are performed in the order taken, in the cache and on the link.
   * - store with ``st_be`` all zero
     - either
     - It is ordered like any store and changes nothing, in the cache or on the
       link.

5.3 Stores against miss entries
-------------------------------

The outcomes of a store to a line that has a busy miss entry are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - entry outstanding or filling
     - The store marks its word in the entry when it leaves the wait queue. The
       entry keeps its loads, which are older than the store and complete with
       the fill data. It takes no more loads and installs nothing in the store's
       bank, but still installs the line's other word.
   * - entry draining, INSTALL of the store's word granted its read half before
       the store's A1 grant
     - The store waits for that INSTALL's WRITE or its cancellation. For a store
       taken at edge s, the back end withdraws the install request at edge s+2,
       so the WRITE is performed only if it was granted by then. The store then
       finds the line and updates it. Otherwise the word is not installed.
   * - entry draining, INSTALL not yet granted
     - The INSTALL of the store's word is cancelled, and the word is not
       installed.
   * - any of these, with the line present
     - The store writes the cache, and every store is written through.

In every case no INSTALL WRITE writes a word absent from its bank when a STORE
to that word was granted at A1 after the A1 grant of the load that allocated the
entry.

5.4 One set of a bank
---------------------

The outcomes of fills, installs, stores, loads and clears that meet on one set
of a bank are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - fill beats and bank operations
     - Beats are written only into the fill macros and never meet a bank
       operation. A beat and the line read of another entry use the macros' two
       ports and do not conflict.
   * - two INSTALLs
     - The second is granted only after the first's WRITE and sees its tag write.
       It takes another way, or writes nothing if the line is the same.
   * - INSTALL and STORE
     - Whichever is granted first completes first. The STORE updates the line
       only if it is present at its read half. An INSTALL may evict a line that
       a store has just written, whose data the L2 holds.
   * - INSTALL and a load that wants its blocked set
     - The INSTALL is cancelled and the load proceeds.
   * - STORE and a load to its blocked set
     - The load waits for the STORE's WRITE, which is granted ahead of other
       loads.
   * - CLEAR and any operation
     - CLEAR runs only during tag initialisation and during invalidate-all after
       the drain, and meets no other operation. Stores taken during
       invalidate-all are performed before the drain ends or after the CLEARs
       end.

5.5 Register port against invalidate-all and reset
--------------------------------------------------

The outcomes of register transfers that meet invalidate-all, events or reset are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - access during invalidate-all
     - It is answered as usual.
   * - write of 1 to CTRL.invalidate while ``inval_busy`` is 1
     - It starts nothing more, and one ``inval_done`` follows.
   * - write to CTRL.check_en or ERR_INJECT during traffic
     - The new value applies to every access granted after the ack. For accesses
       in flight at the ack, the old or the new value may apply.
   * - write that clears a counter in a cycle in which it counts
     - That cycle's events may be lost. The bench compares the counters when no
       access is in flight.
   * - write of 1 to a W1C bit in a cycle in which an event sets it
     - The bit stays set.
   * - transfer not yet acknowledged when reset starts
     - It is discarded, and no ack is given.
   * - request during reset or initialisation
     - It is not taken. A request held high through both is taken once
       initialisation has ended.
   * - reset during invalidate-all
     - Invalidate-all is abandoned. Initialisation clears the tags anyway, and
       ``inval_busy`` and ``inval_done`` read 0 afterwards.

5.6 Reset
---------

The outcomes of reset are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - reset alone, with no traffic
     - The unit clears its tags in 128 cycles, sets ``init_done``, returns 8 fill
       credits and lowers the stalls.
   * - reset in mid-traffic
     - Every transfer taken in the cycle in which ``rst_n`` first falls is
       discarded, with every load, store, fill, register transfer and flit in
       flight. Outstanding misses are forgotten on both sides of the link, and no
       write for them appears on ``rff``.
   * - access in the first cycle after reset ends
     - The stalls are high and ``reg_ack`` low, so it is not taken and waits
       until initialisation ends. No beat or credit pulse comes from the L2 in
       that cycle, since the L2 holds no credit yet.
   * - access in the first cycle after initialisation ends
     - It is taken and performed as usual.
   * - reset during initialisation
     - Initialisation starts again once the new reset ends.
