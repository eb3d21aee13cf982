=======================================================
Mutant run 02: the bank testbench and the clock gates
=======================================================

Mutant run 01 left one survivor at each level and argued, without proof,
that neither changes an output. This run answered both with tests. The RTL is
that of the freeze at commit ``3b4a510``.

Bank: the size clamp
====================

The bank's survivor was number 22, bit 2 of the constant in ``(size > 3'd5) ?
3'd5 : size`` of ``ldu_subword_extract``, which clamps sizes 6 and 7 to 1
instead of 5. The top never sends those sizes, and the bank was tested only
through the top. The Tilapia-LDU Interface (section 2) now gives the bank's
result for every ``req_size``, its request fields by operation, early WRITEs
and reset at its ports, and a bank testbench (``tb/ldu_bank_tb.sv``) drives
``ldu_bank`` at its ports against a reference model. It runs as an
``[[extra_bench]]`` of the bank's sign-off configuration, with the runs
``test=sizes``, ``test=writes`` and ``test=random``. A copy of the RTL with
the clamp changed to 1 fails all three runs, for example:

    BENCH FAIL: 87 errors ... size 6 ... expected ac89...8d18 got 0000...8d18

The mutant check of the bank's whole sign-off at commit ``9c856aa`` (release
run 01) then read:

    PASS  mutants      3 of 3 items passed, 1362 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with no survivor named, ``mutants_percent`` 100.0 and
``control_mutants_percent`` 100.0 in its report, and line and branch coverage
of 100%.

The next table compares the bank's figures before and after.

==============================  ==================  ==================
Figure                          Run 01              This run
==============================  ==================  ==================
Full draw caught                29 of 30            30 of 30
Control draw caught             18 of 20            20 of 20
Branch coverage                 98.5%               100%
Line coverage                   100%                100%
==============================  ==================  ==================

The control survivors of run 01 were caught too: ``b2_write`` stuck at 0 by
``test=writes`` and the lane bit of ``b5_meta`` by ``test=sizes``.

Top: the B5 clock gate's test pin
=================================

The top's survivor is number 20, ``scan_en`` inverted at the test pin of the
B5 data clock gate of bank 3, so that B5 loads every cycle. It changes only
the write-data pins of bank 3's macros in cycles that do not write them. No
port shows this, and the sign-off benches may drive and observe only the
ports, so no sign-off bench at either level can catch it. The sign-off sets
such a mutant aside when its analysis of the mutant finishes, which it does
not on the top.

The project's clock gate check (``tests/clock_gate_check.sv``, ``make
check-clock-gates``) binds a monitor into every one of the 44 clock gates
during the bench's eleven runs. A gate may pass an edge only when the
specification loads its group (the B5 data only after a LOAD or STORE hit at
B4), and no gate may pass one after 24 idle cycles. On the RTL it counted
99,455 gated edges and refused none. ``make check-clock-gates-cases`` runs it
on three changed copies of the RTL, the first of which is mutant 20 applied to
every bank:

    syndrome_test_pin: CLOCK GATE REFUSED 2914 x u_bank3 B5 data: edge without a LOAD or STORE hit at B4
    syndrome_test_pin: CLOCK GATE REFUSED 111 x tilapia_ldu_tb.dut.u_bank3.u_syndrome.u_gate: edge in the idle window
    rmw_tag_enable: CLOCK GATE REFUSED 2018 x u_bank0 RMW tag: edge without an INSTALL tag read or way choice
    r8_enable: CLOCK GATE REFUSED 2122 x R8 lane 0: edge without a write on the port in the next cycle
    the clock gate check failed each changed gate

On the mutant and on the changed R8 gate the bench itself still prints BENCH
PASS. The check and its cases take about 11 s and run in ``make check``.

Open items
==========

* At a sign-off release run only the design's own bench counts, so the
  bank's mutant check there catches 29 of 30 and the clamp survives.
* The sign-off's gate-level runs do not run the bank testbench. Its three
  runs passed in the simulator on the bank's synthesized and routed netlists
  from unknown, random and all-ones starts, by hand; no target repeats this.
* The clock gate check refuses extra edges only; a gate that misses an edge is
  left to the bench. Its rules are read from the pipeline, operation and fill
  rules of the specification, which names no gate. Some rules are looser than
  the design (the order of store queue entries, which store buffer slot is
  written, which entry a staging beat reads), and scan mode is not checked.
* The mutant check of the top was not run again; its figures are those of
  release run 01 (29 of 30 and 19 of 20).
