#####################
Tilapia-LDU Interface
#####################

Tilapia-LDU has five interfaces: two load slots with the scoreboard and the
stalls from the issue stage, a store port from the store unit, three
register-file write ports, a credit link to the L2, and a register port. This
document gives every port of the top level ``tilapia_ldu`` and of
the bank partition ``ldu_bank``, the registers, the protocols, and the outcome
wherever requests meet on one address or resource, with the testbench run that
shows each rule. It holds every definition needed to verify the ports. The
unit is built with ``MISS_ENTRIES`` = 8 miss entries.

Cycle n is the clock period that ends at rising edge n of ``clk``. A signal
"in cycle n" is its value during that period, and a transfer taken in cycle n
is sampled at edge n. Every signal is active high except ``rst_n``.

Accesses are ordered by the edge at which they are taken. Of the accesses
taken at one edge, the load of slot 0 is the oldest, then the load of slot 1,
then the store. "Older" and "younger" refer to this order throughout.

A bench test is named by its run, as ``test=ecc`` for the run started with
``+test=ecc``, and by the check inside it. The bench is the self-checking
top-level testbench in tb/, and every run named passes on the RTL. The bank's
own rules of section 2 name runs of the bank testbench, which drives
``ldu_bank`` at its ports.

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
     - 430 ps
     - 0 in func, 1 in shift
   * - ``scan_in``
     - 20
     - in
     - south
     - 430 ps
     - chain inputs, bits 4b+3:4b for bank b, bits 19:16 for the top
   * - ``scan_out``
     - 20
     - out
     - south
     - 480 ps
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
     - destination vector register, also named among ``sb_dst_reg``
       (section 4.1)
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
     - with CTRL.check_en at 1, the word holds an uncorrectable granule.
       Its uncorrectable granules are returned as read and the others
       corrected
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
     - miss entry of a read, 0 to ``MISS_ENTRIES`` - 1, and 0 for a write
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
     - write data, byte i of the half in bits 8i+7:8i, undefined where
       ``l2_req_be`` is 0, zero for a read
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
     - miss entry of the beat, the ``l2_req_id`` of its read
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
     - interrupt request (section 3.5)

1.9 Addresses and load results
------------------------------

The effective address A of a load is the low 30 bits of the 32-bit sum
``ldK_base`` + ``ldK_offset``, aligned down to its size of 2^k bytes, where k is
``ldK_size`` and sizes 6 and 7 act as 5. Bits 31:30 of the sum are ignored. A
store names its 32-byte word by ``st_addr`` = A[29:5]. The fields of A are given
in the following table.

======  ==========  =====================================================
Field   Bits        Use
======  ==========  =====================================================
byte    A[4:0]      byte within the 32-byte word
bank    A[6:5]      bank 0 to 3, A[5] is the word within the line
set     A[14:7]     one of 256 sets of a bank
tag     A[29:15]    15-bit tag
line    A[29:6]     64-byte line of the miss file and the L2
======  ==========  =====================================================

A load returns the 2^k bytes of the word A[29:5] from byte A[4:0] upward,
which never cross the word because A is aligned. Loaded byte i is placed in
bits 8i+7:8i of ``rfK_wdata`` or ``rff_wdata``. Every bit above the loaded bytes
is a copy of the top loaded bit when ``ldK_signed`` is 1 and zero otherwise. A
load of 32 bytes returns the word unchanged (``test=misses`` and
``test=random`` compare every result, with base and offset split at random and
bits 31:30 set at random).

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
     - 0 LOAD, 1 STORE (read half), 2 INSTALL (read half), 3 WRITE, 4 CLEAR,
       5 to 7 do nothing and give no response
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
     - result of a LOAD that hit, aligned and extended, undefined for STORE
       and INSTALL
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
     - check and correct LOADs, registered at B2 with the LOAD that it applies
       to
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

2.2 Request fields
------------------

The bank reads only the fields that an operation needs, and ignores every
``req_`` field while ``req_valid`` is low. A LOAD, STORE or INSTALL returns
``rsp_lane``, ``rsp_dest``, ``rsp_set``, ``rsp_tag``, ``rsp_byte``,
``rsp_size``, ``rsp_signed`` and ``rsp_seq`` as sent, whether the
bank uses them or not. The fields that each operation uses are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Fields used
   * - LOAD
     - ``req_set``, ``req_tag``, ``req_byte``, ``req_size``, ``req_signed``,
       and ``cfg_check_en`` of the same cycle
   * - STORE
     - ``req_set``, ``req_tag``, ``req_wdata`` and ``req_be``
   * - INSTALL
     - ``req_set``, ``req_tag`` and ``req_wdata``, which is written whole
       whatever ``req_be`` holds
   * - WRITE
     - none but ``cfg_inject_en``, ``cfg_inject_double``, ``cfg_inject_bit``
       and ``cfg_inject_granule`` of the same cycle, since the set, way, word
       and tag row come from the read half
   * - CLEAR
     - ``req_set[6:0]``
   * - 5 to 7
     - none

2.3 Load result
---------------

A LOAD that hits returns 2\ :sup:`k` bytes of the word, where k is
``req_size`` limited to 5. The bank clears the low k bits of ``req_byte``
itself, so a misaligned byte index loads the aligned block that holds it, and
``rsp_byte`` still returns the index as sent. The bytes are placed and
extended as in section 1.9. The result for each value of ``req_size`` is
given in the following table.

=========  =====  =============  ==========================================
req_size   k      Bytes loaded   ``rsp_data``
=========  =====  =============  ==========================================
0          0      1              byte, extended from bit 7
1          1      2              bytes, extended from bit 15
2          2      4              bytes, extended from bit 31
3          3      8              bytes, extended from bit 63
4          4      16             bytes, extended from bit 127
5          5      32             the word unchanged
6          5      32             the word unchanged, as for 5
7          5      32             the word unchanged, as for 5
=========  =====  =============  ==========================================

Extension copies the top loaded bit when ``req_signed`` is 1 and fills zeros
otherwise. ``rsp_size`` returns 6 and 7 as sent.

2.4 Order, WRITE timing and reset
---------------------------------

The bank performs its operations in the order in which it takes them. A
request sees the result of every WRITE and CLEAR taken at an earlier edge,
and a read half reads the word and tag row as they stand at its own edge. A
LOAD to the set of an open read half therefore returns the word as it was
before the WRITE. The rules that the top keeps (section 4.7) are not needed
for a defined result, and the bank gives the following results where they are
broken.

* A WRITE taken fewer than ``RMW_WRITE_GAP`` = 5 cycles after its read half
  writes nothing and closes the read half, so a later WRITE writes nothing
  either.
* A WRITE with no open read half writes nothing.
* An INSTALL WRITE writes the tag row as its read half read it, with the
  chosen way valid, so a CLEAR of that row in between is undone.

``ecc_uncorr``, ``ecc_set``, ``ecc_way``, ``ecc_granule`` and
``ecc_syndrome`` hold the last event until the next one.

Let edge r be an edge at which ``rst_n`` is sampled low. The request of
cycle r is not taken, and the responses and events due in cycles r+1 to r+4
are lost. An operation taken at edge r-1 still writes its macros. Reset
closes the open read half, sets the victim counter to 0 and zeroes the
``ecc_`` outputs, but leaves every macro as it is. The tags are therefore
valid only after a CLEAR of every row, as the top runs after reset. A request
in the cycle that ends at the first edge with ``rst_n`` high is taken.

2.5 Bank testbench
------------------

The bank testbench ``ldu_bank_tb`` drives ``ldu_bank`` at its ports alone and
compares every response and event with a reference model of this section and
section 4.7. Its runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=sizes``
     - every ``req_size`` signed and unsigned at every aligned byte offset of
       six words, misses, sets r and r+128, operation codes 5 to 7 and a lone
       WRITE, each checked in every response field
   * - ``test=writes``
     - stores with partial, empty and full byte enables, hit and miss, an
       INSTALL of a present line, six lines into one set, a WRITE 1 to 4
       cycles after its read half, a read half that is replaced, a second
       WRITE after a CLEAR, and injected single, double and ignored errors in
       every granule with and without correction
   * - ``test=random``
     - random operations and fields against the model, with early, late and
       missing WRITEs, misaligned bytes and resets in mid-traffic

Every run starts with a reset that sends a request in each of its cycles,
takes a LOAD in the first cycle after it, and clears the 128 tag rows before
its test.

=====================
3 Registers
=====================

3.1 Map
-------

Registers are 32 bits wide at word addresses. Bits not named read zero and
ignore writes. Every address not listed reads zero, ignores writes and is
acknowledged. The access types are RO (read only), RW (reads back what was
written), W1C (a bit is cleared by writing 1 to it) and WC (any write clears
the whole register, whatever its data, and clears no other register). The map
is given in the following table.

=======  ================  ==========  ==================================================
Addr     Name              Access      Content
=======  ================  ==========  ==================================================
0x00     ID                RO          identification and entry count
0x01     CTRL              RW          correction, interrupt enable, invalidate-all
0x02     STATUS            RO, W1C     initialisation, invalidate-all, errors seen
0x03     ERR_CORR          WC          correctable error events
0x04     ERR_UNCORR        WC          uncorrectable error events
0x05     ERR_LAST          RO          the last error event
0x06     ERR_INJECT        RW          error injection
0x10     CNT_LOADS         WC          loads performed
0x11     CNT_HITS          WC          loads that hit
0x12     CNT_MISSES        WC          loads that missed
0x13     CNT_MERGES        WC          misses merged into a busy entry
0x14     CNT_CONFLICTS     WC          loads not granted in their first arbitration
=======  ================  ==========  ==================================================

The reset values, the read-only registers, the unused addresses and the
clearing writes are checked in ``test=registers``.

3.2 Fields
----------

The fields of each register and their reset values are given in the following
table.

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
     - 0x08
     - ``MISS_ENTRIES``, the number of miss entries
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
     - loads not granted in their first arbitration, each counted once,
       wrapping

3.3 Check-bit code
------------------

Each 32-byte word is held as four 64-bit granules, granule g holding bytes 8g
to 8g+7, and each granule has eight check bits of a (72,64) SEC-DED code.
Codeword bit j is data bit j of the granule for j below 64 and check bit j-64
for j from 64 to 71. The check bits are chosen so that the XOR of the columns
of all one bits of a codeword is zero. The column of bit j in the parity-check
matrix is given in the following table.

==========  ===================================================================
Bits j      Column (8 bits)
==========  ===================================================================
0 to 55     the j-th value with exactly three ones, in increasing order (0x07,
            0x0B, 0x0D, 0x0E, 0x13 ...)
56 to 63    the complement of the value with ones at bits j-56, (j-55) mod 8 and
            (j-53) mod 8
64 to 71    a single one at bit j-64
==========  ===================================================================

The syndrome of a granule as read is the XOR of the columns of its one bits,
and so the XOR of the columns of the bits flipped since it was written. A zero
syndrome is no error. A syndrome equal to the column of one bit is a
correctable error of that bit, and every other syndrome is uncorrectable. When
a STORE cannot correct a granule that it keeps in part, it writes the granule
back with fresh check bits XOR 0x03, so that the next read of it finds syndrome
0x03 (poison), which is uncorrectable. Every codeword position, as a single
error and as the first bit of a double one, is injected in every granule of
every bank, and the syndromes in ERR_LAST are compared, in ``test=ecc``.

3.4 Error events
----------------

An error event is one bank access with one or more granules in error. A LOAD
that hits is checked when it meets CTRL.check_en at 1 (section 5.5), and every
STORE read half that hits is checked, including one with ``st_be`` all zero. A
LOAD or STORE that misses and every INSTALL read no data and have no event. An
event is uncorrectable when any of its granules is, and correctable otherwise.
It adds one to ERR_CORR or ERR_UNCORR and sets corr_seen or uncorr_seen. Up to
four events, one from each bank, can occur in one cycle, and all of them count.
ERR_LAST records every event, and of the events of one cycle the one of the
lowest bank. Its way field is the way that hit, which the round-robin
replacement of section 4.7 decides.

The edges at which an event reaches the registers are given in the following
table. A read taken at edge s returns the registers as they stand after edge
s.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Event
     - Edge
     - Test
   * - load taken at edge n, written on ``rf0`` or ``rf1`` in cycle w
     - w-1 (n+8 without a conflict)
     - ``test=ecc``, writes near an event, from 3 cycles before to 12 after
       the load
   * - STORE read half of a store taken at edge t
     - t+9 at the earliest, later while its bank is busy
     - no bench test of the edge, since the bank's cycle is not seen at the
       ports
   * - ``reg_irq``, for a load written in cycle w
     - high from cycle w+1
     - ``test=ecc``, interrupt rise

The order in which a store's event and a load's event close together reach
ERR_LAST is free, since the store's read half is granted in a cycle of its bank
that the ports do not show. The bench compares ERR_LAST only after the unit is
idle and expects way 0 only, so ERR_LAST.way of the other ways has no bench
test.

While injection is enabled, every WRITE that writes in a bank of the bank mask
flips the codeword bit, and with double also bit XOR 1, in every granule of the
granule mask. Bit values 72 to 127 flip nothing. A WRITE writes after a STORE
read half that hit with at least one byte enabled and after an INSTALL read
half that found the line absent. A store with ``st_be`` all zero has no WRITE,
so injection does not apply to it and an error in its word stays
(``test=ecc``, store with no byte enabled). The setting that applies is given
in section 5.5. A later load of such a word sees the error.

3.5 Interrupt and counters
--------------------------

``reg_irq`` is ``irq_en`` AND (``corr_seen`` OR ``uncorr_seen``) from a register
one edge behind those bits. A load with an error written in cycle w raises it
in cycle w+1, and a write to CTRL or STATUS taken at edge s changes it in cycle
s+3.

A slot-0 load that is dropped because slot 1 names the same destination is not
counted. Every load performed is counted once in CNT_LOADS and once in CNT_HITS
or CNT_MISSES, and a miss that joins a busy entry, in the same cycle as the one
that allocated it or later, is also counted in CNT_MERGES. A load is counted in
CNT_CONFLICTS when it is not granted in the first cycle after it is taken,
whatever the reason: another load to its bank that is older, older loads in two
other banks, a STORE, INSTALL or WRITE half that takes its bank, a set held by
an open STORE, or an older store to the same bank and set that has not yet been
granted. Each load is counted at most once. The edges at which each counter
counts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Counter
     - Edge
     - Test
   * - CNT_LOADS
     - n+2, for a load taken at edge n
     - ``test=ecc``, writes near an event, and ``test=random``, reads during
       traffic
   * - CNT_HITS
     - w, for a hit written in cycle w
     - the same
   * - CNT_CONFLICTS
     - n+2, for a load taken at edge n
     - no bench test of the edge
   * - CNT_MISSES, CNT_MERGES
     - when the miss reaches the miss file, which the ports do not show
     - compared only when the unit is idle
   * - ERR_CORR, ERR_UNCORR
     - the edge of the event (section 3.4)
     - ``test=ecc``, writes near an event

Every allocation sends exactly one L2 read, so when the unit is idle CNT_MERGES
equals the misses counted since it was cleared less the reads sent since then.
The bench compares CNT_LOADS, CNT_HITS, CNT_MISSES and CNT_MERGES exactly at the
end of every run. CNT_CONFLICTS is compared exactly in ``test=conflicts`` and
``test=registers``, and at the end of every run it is held between the hits
written later than n+9, which all lost arbitration, and that number plus the
misses, whose arbitration the ports do not show. ERR_CORR and ERR_UNCORR
saturate at 0xFFFF, and the counters wrap at 2^32. Neither saturation nor
wrap has a bench test.

=====================
4 Protocols
=====================

4.1 Issue and scoreboard
------------------------

The core holds the bundle that waits to issue and the bundle behind it. A
bundle issues in cycle n when ``ld_stall`` and ``sb_stall`` are both low in cycle
n. Its load in slot K is taken in that cycle when ``ldK_valid`` is high. Loads
are never taken in a cycle with either stall high.

In every cycle the core presents on ``sb_`` the specifiers of the bundle that
will wait to issue in the next cycle if this one advances, with every valid bit
low when there is none. The unit takes them in every cycle in which both stalls
are low, whether or not a bundle waits, and otherwise checks again the
specifiers that it last took. After reset no specifiers are held. The core must
keep to the following rules, because the unit checks only the specifiers it
has taken.

* Every valid load destination is named among the valid ``sb_dst_reg``
  specifiers of its bundle. ``ldK_dest`` itself is never checked, so a load to a
  pending register that is left out is taken and its write may land in either
  order with the pending one. A bundle therefore has at most four destinations,
  its loads' included, and a core with more must split the bundle. Two loads to
  one destination need one specifier. The bench fails any bundle of its own
  core that breaks this rule (every run), and no bench test drives a core that
  breaks it.
* A bundle enters the waiting slot only at an edge at which the unit took its
  specifiers, which is the end of a cycle with both stalls low in which they
  were on ``sb_``. After a cycle with no bundle to present, the next bundle is
  presented first and waits from the cycle after. The one exception is a bundle
  that enters while no load is outstanding, as after reset, since no register
  is pending then (every run uses both paths).
* The waiting bundle leaves its slot only by issuing, or by being discarded.
  After a discard the unit still checks the discarded bundle's specifiers, so
  ``sb_stall`` stays high until their registers are written, and the next bundle
  enters under the rule above (``test=scoreboard``, discarded bundle).
* The bundle behind the waiting one may be changed in any cycle, since the unit
  takes its specifiers only in a cycle in which the waiting bundle issues
  (``test=scoreboard``, ld_stall high and sb_stall low).

The check in cycle n uses the pending bits as they will stand after edge n, set
for each load taken in cycle n and cleared for every write that appears on
``rf0``, ``rf1`` or ``rff`` in cycle n+1. ``sb_stall`` in cycle n+1 is 1 when any
valid source or destination specifier names a pending register. A pending bit
is set for every load taken and cleared at the edge after which its write
appears on a write port. A load taken at edge n that hits is written in cycle
n+9 at the earliest, so a bundle that reads its destination can issue at edge
n+9 without a stall (``test=scoreboard``, consumers 1 to 11 bundles after a
hit, and every specifier position blocking alone).

When both slots of a bundle hold a valid load and name one destination, slot
1 is performed and slot 0 is dropped. An invalid slot names no destination.
The dropped load makes no access, no write and no count (``test=conflicts``, one
destination).

4.2 Load results
----------------

A load taken in cycle n that hits without a bank conflict is written on
``rf0`` or ``rf1`` in cycle n+9. The unit chooses the port. Two loads taken in
one cycle that both hit without conflict appear in the same cycle on different
ports (``test=workload``, 2.000 loads per cycle and 8 cycles from the issue
register in every bank). A load that loses arbitration is written later on
``rf0`` or ``rf1``, and a load that misses is written on ``rff``, out of order
with every other load. A load that misses and is taken in cycle 0 sends its L2
read in cycle 12 at the earliest.

With CTRL.check_en at 1, a load whose word holds an uncorrectable granule is
written with ``werr`` high, even when the loaded bytes lie in a good granule.
Its uncorrectable granules are returned as read and the others corrected.
With check_en at 0 the data is as read and ``werr`` is low (``test=ecc``,
correction off). ``rff`` writes have no error flag, since fills carry no check
bits.

``ld_stall`` and ``st_stall`` are independent, and each is high while its side
cannot take. ``ld_stall`` rises early enough that no taken load is ever dropped.
It is high in the following cases only.

* During reset and initialisation (section 4.6).
* From the cycle after the ack of an invalidate-all write to the end of its
  CLEARs (section 5.4).
* For the miss path, in the cycle after one in which the loads in the miss
  wait queue exceed the free miss entries by more than 4 (Tilapia-LDU
  Specification, section 5.2), counting every load in the queue, also one that
  will merge into another load's entry. Two misses a cycle that leave the
  queue as they arrive keep at most four loads in it, so without stores among
  the misses it rises only once every entry is busy, and it does not rise for
  the miss path while fewer than ``MISS_ENTRIES`` lines are outstanding
  (``test=capacity``, a burst of ``MISS_ENTRIES`` - 1 lines in bundles of two
  misses, and ``test=independent``, 0 stalls of bundles that need no
  outstanding load). A store leaves the queue by itself, in a cycle in which
  no load leaves, so with stores among the misses it can rise while entries
  are free and fewer than ``MISS_ENTRIES`` lines are outstanding.
* For the conflict queue of four loads, only after a load has lost
  arbitration: it is high in the cycle after one in which the loads waiting
  plus the loads taken, without a dropped slot-0 load, plus 2 exceed 4. Loads
  to different banks never raise it (``test=workload``), except when a store
  to one of their banks is forced (section 5.6).

``st_stall`` is high during reset and initialisation, while the three-entry
store queue ahead of the banks has fewer than two free entries, and while the
eight-slot store write buffer has fewer than two free slots besides the one
offered to the next store (Tilapia-LDU Specification, section 4.4). A slot
holds a store from its taking until its last write flit has left, so with
request credits withheld ``st_stall`` rises once six to eight stores wait for
their flits, and no more than eight ever wait (``test=capacity``, request
credits used up). Invalidate-all does not raise ``st_stall`` itself, but the
store queue fills while stores wait for the CLEARs (section 5.4).

No upper bound is given for the latency of a load that lost arbitration, of a
fill after its last beat, or for the stalls under sustained traffic. The bench
holds every bundle to issue within 3000 cycles and the unit to become idle
within 6000 cycles of its last access.

4.3 Stores
----------

A store is taken in a cycle in which ``st_valid`` is high and ``st_stall`` is
low. It writes the bytes that ``st_be`` enables into the word ``st_addr`` in the
cache if the line is present, and always writes them through to the L2, one
write flit for each 16-byte half that has an enabled byte. A store with
``st_be`` all zero is taken and ordered like any store, sends no flit and has no
WRITE, so it changes nothing in the cache. It still reads its word in the bank
as a STORE read half, so a check-bit error in that word is reported (section
3.4) and stays in the word. Nothing is allocated on a store miss.

4.4 L2 credit link
------------------

The unit sends a flit only while it holds a request credit. Its counter is zero
after reset, gains one for each cycle with ``l2_req_credit`` high and loses one
for each cycle with ``l2_req_valid`` high. A credit pulse in cycle c can be used
by a flit in cycle c+3 at the earliest (``test=capacity``, one request credit,
where the bench measures 3 cycles). The L2 keeps the credits that it has sent
less the flits that it has received at 16 or fewer, and a larger number is
outside the protocol. The flits are given in the following table.

=======  =============  ===========  ===========================  ================  =================
Flit     l2_req_write   l2_req_id    l2_req_addr                  l2_req_data       l2_req_be
=======  =============  ===========  ===========================  ================  =================
read     0              entry        {A[29:6], 2'b00}             zero              zero
write    1              0            {A[29:5], half}              the half's bytes  the half's enables
=======  =============  ===========  ===========================  ================  =================

One read is sent for each miss entry that is allocated, and the L2 answers it
with four beats carrying the same id, one for each value of ``l2_fill_beat``.
The write flits of a store carry enables that are never all zero, and their
bytes whose enable is 0 are undefined. Half 0 is sent before half 1. Reads and
writes leave in the order in which their loads and stores reached the
miss-file stage, which is the order of their A1 grants, and the two halves of
one store are adjacent in that order. The L2 applies requests in the order
received, so a read returns the line with every earlier write and without any
later one.

Requests wait in the unit's request queue while no credit is held. The queue
holds ``MISS_ENTRIES`` + 16 requests, one read for each entry and the two write
flits of each store write buffer slot, so it never refuses one.
``test=capacity`` (request queue with no credit) lets the unit use up its
request credits once at least two queues' worth of requests have been sent,
then has six to eight stores taken and a miss for every entry, and holds the
credits back for 60 cycles more: at 8 entries, after 223 requests, 7 stores
and 8 misses wait, 22 requests at once. Once the credits return it checks
that each read leaves once and each write flit once, in the order of its
store.

Each beat uses one fill credit. The fill credits of section 4.6 are returned
after initialisation, and then one for each beat that the unit takes. It
returns one credit in every cycle in which it owes one, so the credit of a beat
taken at edge t is on ``l2_fill_credit`` in cycle t+3 when no earlier credit is
still owed (``test=misses``, prompt L2). Beats of one entry and of different
entries may arrive in any order and interleaving. The L2 sends each beat of a
read exactly once. The unit drops the following beats and returns their
credits: a beat whose id is ``MISS_ENTRIES`` or more, a beat for an entry with
no read outstanding, and a second copy of a beat that its entry holds while the
entry has not yet been freed. These are checked while idle and while six reads
are open (``test=misses``, beats for idle entries, absent entries and second
copies). A copy that arrives after its entry was freed and allocated again
would be taken as a beat of the new read, so a repeated beat is a protocol
error. The L2 returns its request credits only after it has seen the first
fill credit after reset, and it sends a beat only while it holds a fill credit.

4.5 Register port
-----------------

The requester raises ``reg_req`` and holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while it is high. The unit takes a transfer when it samples
``reg_req`` high after sampling it low, and it uses the ``reg_we``, ``reg_addr``
and ``reg_wdata`` sampled at that edge. If ``reg_req`` is taken at edge s,
``reg_ack`` is high in cycle s+2 only, with ``reg_rdata`` valid in that cycle
and zero in every other cycle. A write takes effect at edge s+1, and a read
returns the register's value as it stands after edge s. The bench fails any
ack not in exactly cycle s+2 (every run). The requester holds ``reg_req`` until
it samples ``reg_ack`` high and then drops it for at least one cycle before the
next transfer. A request dropped after the edge that took it is still
performed and acknowledged in cycle s+2 (``test=registers``, one-cycle
requests). After a request dropped early, the next may rise in any cycle after
its ack, and is answered in its own cycle s+2. No bench test raises it in the
first cycle after the ack.

No transfer is taken during reset and tag initialisation. A request that is
high then waits and is taken at the edge after which ``ld_stall`` is first low,
so its ack is in the cycle after that one (``test=reset``, access in the first
cycle after reset).

4.6 Reset
---------

``rst_n`` is low for at least two consecutive cycles. Let edge r be the first at
which it is sampled low. The outputs of the following table take their reset
values at edge r, so from cycle r+1 no port accepts a transfer, and the rest of
the unit is reset at edge r+1. Every transfer taken at edge r or earlier that is
not complete is discarded with all work in flight. Inputs sampled from edge
r+1 until reset ends are ignored.

The outputs in cycle r are valid. A write on ``rf0``, ``rf1`` or ``rff``, a flit,
a fill credit or an ack in cycle r may be used or dropped by the side that
receives it, because the unit keeps no record of it. Which stores reach the L2
memory is therefore fixed only for flits that left before cycle r, and a write
flit of cycle r is applied or not as the L2 chooses. The bench's L2 applies it,
and no bench test compares the L2 memory across a reset.

The L2 end of the link is reset with ``rst_n`` at edge r as well. It forgets
every open read, every request credit that it has sent and every fill credit
that it holds, including a read flit of cycle r, and it sends no beat and no
request credit until it has seen the first fill credit. A credit pulse that it
sends anyway is counted from edge e+1 (below), even during initialisation, and
a beat is dropped as a stray one but its credit is returned, which leaves the L2
one credit over its eight. The unit cannot be reset without its L2 end. No bench
test covers an L2 that breaks these rules.

The reset values of the outputs are given in the following table.

===================================================  =========
Output                                               Value
===================================================  =========
``ld_stall``, ``st_stall``, ``sb_stall``             1
``reg_ack``, ``reg_irq``                             0
``l2_req_valid``, ``l2_fill_credit``                 0
``rf0_wen``, ``rf1_wen``, ``rff_wen``                0
``reg_rdata``                                        0
===================================================  =========

``rf0_wreg``, ``rf1_wreg``, ``rf0_werr`` and ``rf1_werr`` are also 0 during reset,
although like every data output they carry no meaning while their enable is
low. ``rff_wreg`` and the data buses are not reset. The outputs of the table
sample ``rst_n`` themselves. Every other register is reset from one rank of
reset registers, in ten copies, one edge later.

Let edge e be the first at which ``rst_n`` is sampled high again. The tags are
cleared by CLEAR operations at edges e+1 to e+128, and the outputs keep their
reset values until then. Initialisation then ends as given in the following
table (``test=reset`` checks each cycle after every reset, and every run checks
the 128 CLEAR cycles).

===================================  ================
Event                                Cycle
===================================  ================
``ld_stall``, ``st_stall`` low       e+129
STATUS.init_done reads 1             every read that is taken
``sb_stall`` low                     e+130
ack of a request held high           e+130
``l2_fill_credit`` high              e+131 to e+138, one credit each
===================================  ================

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
that hits, checks and corrects when ``cfg_check_en`` was 1 at its B2 edge, and extracts and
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
counter. The counter is 0 after reset, is not changed by invalidate-all, and
advances only when an INSTALL WRITE that takes the counter's way, because all
four ways were valid, is performed.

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

This section gives the outcome at the ports wherever requests can meet on one
address or resource, or states that it is free and what stays fixed. Every
outcome holds whatever the state of the miss file, the wait queue and the
credits, including a full miss file and no request credits. Whether a load hits
or misses, which of ``rf0`` and ``rf1`` it uses and how late a load that lost
arbitration is written are free unless a row fixes them. The data of every load
is fixed by the order of section 1, and the flits on the link are fixed by
section 4.4.

5.1 Loads against loads
-----------------------

The outcomes of loads that meet on one bank, word, line or destination are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Test
   * - two loads of one cycle to one bank, to any sets or to one word
     - One is written in cycle n+9 and the other later, and which one waits is
       free. Both return their own bytes. The later one counts once in
       CNT_CONFLICTS.
     - ``test=conflicts``, eight conflicting pairs, and sustained conflicts
   * - two loads of one bundle to one destination
     - Slot 1 is performed and slot 0 is dropped (section 4.1).
     - ``test=conflicts``, one destination, and ``test=scoreboard``
   * - loads of different bundles to one destination
     - The younger bundle names the destination among its specifiers and waits
       on ``sb_stall`` until the older load's write appears, so the writes to one
       register occur in issue order. ``rf0``, ``rf1`` and ``rff`` never write one
       register in one cycle, and no pending bit is set and cleared at one edge.
     - ``test=scoreboard``, write after write, and every run's model
   * - two misses to one line, in one cycle or later
     - They share one entry while it takes loads, and one L2 read is sent. A
       fifth load, or a load that finds the entry draining or marked by a
       store, allocates a new entry, whose read follows. Which loads merge is
       free, and every load returns the line's data.
     - ``test=misses``, four and five loads to one line. Loads behind a
       draining entry are compared for data only, with the number of new reads
       not checked.

5.2 Loads against stores to one word
------------------------------------

The outcomes of a load and a store to one word are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 46 24

   * - Order
     - Line
     - Outcome
     - Test
   * - load older, in an earlier cycle or the same one
     - present
     - The load returns the data before the store, and the store updates the
       line.
     - ``test=stores``, hits in both orders and one cycle
   * - load older
     - absent
     - The load returns the data before the store, and its L2 read leaves before
       the store's write. Whether a later load of the word hits or misses is
       free, and it returns the store's data. When the store is taken soon after
       the load, the word is not installed. When it is taken after the word's
       install has been granted, the store finds the line and updates it.
     - ``test=stores``, a store at every distance from its miss: with the L2
       answering after 4 cycles, the later load missed for distances 0 to 30
       and hit for 31 to 40
   * - store older
     - present
     - The load returns the data with the store's bytes. It is granted only
       after the store's WRITE, so it can be written later than cycle n+9.
     - ``test=stores``, hits in both orders
   * - store older, to another line of the load's bank and set
     - either
     - The load waits until the store's WRITE is granted, or for a store with
       no enabled byte until its read half is granted. It returns its own data,
       is written later than cycle n+9 if it hits, and counts once in
       CNT_CONFLICTS.
     - ``test=conflicts``, a load one cycle after a store to its set, with and
       without enabled bytes
   * - store older
     - absent
     - The load returns the data with the store's bytes. Its L2 read leaves after
       the store's write.
     - ``test=stores``, and the miss file full with no request credit
   * - two stores
     - either
     - They are performed in the order taken, in the cache and on the link.
     - ``test=stores``, and every run's L2 checks the flit order
   * - store with ``st_be`` all zero
     - either
     - It is ordered like any store and changes nothing, in the cache or on
       the link. A younger load of its word or set waits until its read half is
       granted.
     - ``test=stores``, partial and empty byte enables

5.3 Stores against miss entries
-------------------------------

The outcomes of a store to a line that has a busy miss entry are given in the
following table. Each load returns the data that the order of taking gives it,
and only whether a later load hits is free.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Case
     - Outcome
     - Test
   * - entry outstanding or filling
     - The entry's loads are older than the store and return the data before
       it. The store's word is not installed, so a later load of it misses and
       its read follows the store's write. The line's other word is installed.
     - ``test=stores``, a store to the line of an outstanding entry, and
       ``test=capacity``, every entry busy
   * - entry draining
     - The store's word is installed or not, which is free, and a later load
       of it hits or misses accordingly. In both cases it returns the store's
       data (row 2 of section 5.2).
     - ``test=stores``, a store to the line of a draining entry
   * - any of these, with the line present
     - The store writes the cache, and every store is written through.
     - ``test=stores``

No word is ever installed without the bytes of every store that was taken
after the load that allocated its entry, so the cache never holds stale data.
The bench checks this only through later loads, since it does not look inside
the unit.

5.4 Invalidate-all
------------------

Let the write of 1 to CTRL.invalidate be taken at edge s, with its ack in cycle
s+2. ``ld_stall`` is high from cycle s+3, and STATUS.inval_busy reads 1 in every
read taken at edge s+2 or later until the end. The unit then waits until no
load is left in the issue register or the conflict queue, no STORE or INSTALL
is open, the wait queue is empty and every miss entry is free, which needs
every open read answered, and no bank operation has been granted for 10
cycles. It then runs 128 CLEAR cycles. At the edge of the last one inval_busy
falls and ``ld_stall`` is low from the next cycle, and inval_done sets one edge
later, so one read can find both bits at 0. inval_done stays set until it is
cleared by W1C, also through a later invalidate-all. The round-robin victim
counters of the banks are not changed.

Stores are taken as usual. They are performed while loads remain to be
drained and otherwise wait in the store queue until the CLEARs end, so a steady
stream of stores delays neither the drain nor the CLEARs, and ``st_stall``
rises once the queue is full. Invalidate-all ends at most
146 + 16 x ``MISS_ENTRIES`` = 274 cycles after the later of its ack and the last
fill beat of the open reads, as long as the L2 answers every read. With request
credits withheld it does not end. Each entry left to drain after the last beat
takes up to 16 cycles. ``test=registers`` holds the run of invalidate-all under a
miss to a new line every four cycles and a store in every cycle to this bound,
with 225 cycles measured, checks that inval_busy is seen, that inval_done still
reads 1 40 cycles after the end and after a write of 1 to every other bit of
STATUS, and is cleared by its own W1C, and that a second write while a fill
is still held starts nothing more (section 5.5).

5.5 Register writes during traffic
----------------------------------

The outcomes of register transfers that meet accesses, events or reset are
given in the following table, for a write taken at edge s.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Case
     - Outcome
     - Test
   * - any access during invalidate-all
     - It is answered as usual.
     - ``test=registers``
   * - write of 1 to CTRL.invalidate during an invalidate-all whose last
       CLEAR is at edge L
     - A write taken at edge L-2 or earlier starts nothing more, and one
       ``inval_done`` follows. A write taken later starts a new
       invalidate-all (section 5.4), even at edge L-1, where a read still
       finds ``inval_busy`` at 1. ``ld_stall`` is then low in cycle L+1 only,
       a second ``inval_done`` follows, and no data is lost.
     - ``test=registers``, a second write while a fill is held. No bench
       test of a write at edge L-1.
   * - write to CTRL.check_en during loads
     - Loads taken at edge s or later use the new value. Loads taken earlier
       use the old value if they are granted without a conflict, and a load
       that waited in the conflict queue may use either. STORE read halves
       always check.
     - ``test=ecc``, check_en switched during hits, with no conflict
   * - write to ERR_INJECT during stores
     - Stores taken at edge s or later use the new setting, and so does the
       install of a line whose read leaves after cycle s+2. A store or install
       whose WRITE is still to come at edge s may use the old or the new
       setting, and a WRITE granted at edge s+1 combines the old enable with the
       new bit and masks. Clear the enable first to avoid the mix.
     - ``test=ecc`` writes ERR_INJECT only while no store is in flight. No
       bench test of the window.
   * - write that clears ERR_CORR, ERR_UNCORR or a counter
     - The register is cleared at edge s+1. An event or count at edge s+1 is
       lost, and one at edge s+2 or later counts (section 3.5 gives the edges).
     - ``test=ecc``, writes near an event, for ERR_CORR, CNT_LOADS and
       CNT_HITS
   * - write of 1 to a W1C bit
     - The bit is cleared at edge s+1, and an event that sets it at that edge
       leaves it set.
     - ``test=ecc``, writes near an event, for corr_seen
   * - transfer not yet acknowledged when reset starts
     - It is discarded, and no ack is given.
     - ``test=reset``, reset in each cycle of a register write
   * - request during reset or initialisation
     - It is not taken, and a request held high through both is taken as in
       section 4.5.
     - ``test=reset``
   * - reset during invalidate-all
     - Invalidate-all is abandoned. Initialisation clears the tags anyway, and
       ``inval_busy`` and ``inval_done`` read 0 afterwards.
     - ``test=registers``

The bench's model applies a CTRL or ERR_INJECT write from edge s, and clears
its counters at the ack.

5.6 One set of a bank
---------------------

The outcomes of fills, installs, stores, loads and clears that meet on one set
of a bank are given in the following table. They are fixed at the ports only
through the hit or miss and the latency of later loads, which are free except
where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Case
     - Outcome
     - Test
   * - fill beats and bank operations
     - Beats are written only into the fill macros and never meet a bank
       operation.
     - every run with misses
   * - two installs to one set
     - Both lines are installed in different ways, or once if the line is the
       same, so a line is never present twice in one bank.
     - ``test=capacity``, replacement
   * - install and a store to one set
     - The store updates the line only if it is present when its read half is
       granted. An install may evict a line that a store has just written,
       whose data the L2 holds.
     - ``test=conflicts``, two stores to two lines of one set
   * - install and loads to its set in every cycle
     - An install that finds no free cycle of its bank for 16 cycles is
       cancelled, and its word stays uncached.
     - ``test=conflicts``, cancelled installs
   * - store and loads to its bank in every cycle
     - The store takes its bank after waiting 16 cycles at the head of the store
       queue, and the load taken 17 cycles after the store is the first one
       written late.
     - ``test=conflicts``, forced store
   * - CLEAR and any operation
     - CLEAR runs only during initialisation and after the drain of
       invalidate-all, and meets no other operation.
     - ``test=registers``, lines missing after invalidate-all

5.7 Reset
---------

The outcomes of reset are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Case
     - Outcome
     - Test
   * - reset alone, with no traffic
     - The unit clears its tags in 128 cycles and ends initialisation as in
       section 4.6.
     - ``test=reset``, reset alone
   * - reset in mid-traffic
     - Every transfer taken at the edge at which ``rst_n`` is first sampled low
       is discarded, with every load, store, fill, register transfer and flit in
       flight. Outstanding misses are forgotten on both sides of the link, and no
       write for them appears on ``rff``.
     - ``test=reset``, three resets with every port active
   * - access in the first cycle after reset ends
     - The stalls are high and ``reg_ack`` low, so it is not taken and waits
       until initialisation ends. No beat or credit pulse comes from the L2 in
       that cycle, since the L2 holds no credit yet.
     - ``test=reset``
   * - access in the first cycle after initialisation ends
     - It is taken and performed as usual.
     - ``test=reset``
   * - reset during initialisation
     - Initialisation starts again once the new reset ends.
     - ``test=reset``
