=============================================
Release run 02: clean rebuild and sign-off
=============================================

Release 1.1 takes its figures from one rebuild of both levels from an empty
build folder. ``make signoff`` was run from a fresh clone with build/ linked
to an empty cache folder, at the pinned four layout threads, with
``PNR_SO_JOBS="8 --record"`` so that each sign-off run wrote its figures to
runs/signoff.csv.

Runs that did not pass
======================

Three clean runs before the release commit missed sign-off. Each was stopped
once the miss was read, and its cause was mended in the flow.

* Commit ``ca68d0c`` (B4 tap three stages short). The bank missed hold at FF
  by 0.96 ps at its inputs (``hold/func/FF: -0.00096 ns, req_seq[5] to
  u_input.meta[5]``) and the clock slew at TT at 26 B4 registers (69.19 ps
  against 60). The routed repair had read the port budgets again on no wire
  at all: the extraction reaches the timer only through SPEF, so the mean
  clock arrival that the budgets count from came out 27 ps late, and the
  repair saw +10 ps where the layout had -1.4 ps. One clock leaf of 26 B4
  registers, 24 um from its buffer, crossed the way 2 check-bit macro and was
  not split, since only leaves over 30 um were. Commits ``182e4de`` (SPEF to
  the timer before the budgets are read) and ``0574ca4`` (leaves over 20 um
  split) mend both.
* Commit ``0574ca4``. The bank missed setup at SS by 29.1 ps at 11 registers
  behind ``rst_n``. With the B4 registers tapped three stages short, 700 of
  the 2,704 registers lie about 45 ps ahead of the rest, the port registers'
  mean falls between the two groups, and the register that the port budgets
  count from lay among the B4 registers in the flow and among the others in
  sign-off, 36 ps later at SS. Commit ``a947f96`` taps the B4 gate two stages
  short again (bank run 11).
* Commit ``a947f96``. The bank gave SIGNOFF PASS. The top failed the
  equivalence check, its check against the RTL and its gate-level benches:
  ``l2_req_data[22]`` and 718 registers of the miss unit differ from the
  synthesized netlist. Sign-off's equivalence check, run on the DEF of each
  stage of the top, passed the floorplan and the placed top and failed from
  the clock-tree stage on. A first guess, timing repair with no rebuilt logic
  (``SKIP_PIN_SWAP``, tried in a scratch commit that was not kept), failed the
  same way. The inputs of every cell, traced back through repeaters, then
  differed between the placed and the clock-tree stage at four functional
  pins, among them the inverter ahead of ``l2_req_data[22]``, which took
  ``u_issue.i0_st_data[145]`` instead of ``u_miss.u_link.l2_req_data[22]``.
  The scan reorder after the clock tree (``flow/scripts/scan_order.tcl``)
  moves each chain's end to the chain's new last flop at the first repeater
  on the way to its scan-out port; the timing repair had made that repeater
  drive ``l2_req_data[22]``'s logic as well. Commit ``eab2240`` takes the
  end at the first repeater that serves the port alone.

The bank's layout of the run at ``a947f96`` is the release's: no file that the
bank's layout reads changed after it.

Run at eab2240
==============

The clean run at commit ``eab2240`` (``make signoff``, 85 min 33 s, ended with
status 2) gave:

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tilapia_ldu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 422 s
            fail slew/func/SS: 15 pins over; worst output1912/A 0.3871 ns (at most 0.32), _44488_/C2 0.3829 ns (at most 0.32)
            fail slew/shift/SS: 15 pins over; worst output1912/A 0.3871 ns (at most 0.32), _44488_/C2 0.3829 ns (at most 0.32)

with these slack, IR and DRC items in the two reports:

    ldu_bank    slack setup/func/SS  0.029519 ns, rst_n to u_input.inject_enable$_SDFF_PP0_/D
    ldu_bank    slack hold/func/FF   0.009058 ns, u_control.b5_meta[44]$_SDFF_PP0_/QN to u_syndrome.data[129]$_DFF_P_/SI
    ldu_bank    ir drop/VDD          0.65186 % (at most 1), 4.56 mV at clkbuf_leaf_21__03972__split (57.402, 47.79)
    ldu_bank    ir drop/VSS          0.785 % (at most 1), 5.5 mV at clkbuf_leaf_21__03972__split (57.402, 47.52)
    ldu_bank    drc deck             ran 258 rules, no marker beyond the 15 rules that stock blocks break
    ldu_bank    clocks port_skew     37.6 ps (at most 53.3); slew at TT 48.0 ps (at most 60)
    tilapia_ldu slack setup/func/SS  0.023011 ns, sb_src_reg[58] to u_scoreboard.sb_stall$_SDFF_PP1_/D
    tilapia_ldu slack hold/func/FF   0.005988 ns, st_data[114] to u_issue.i0_st_data[114]$_DFF_P_/D
    tilapia_ldu ir drop/VDD          1.1423 % (at most 2), 8 mV at u_bank1 (320.748, 244.07)
    tilapia_ldu ir drop/VSS          1.3611 % (at most 2), 9.53 mV at u_bank3 (320.748, 106.131)
    tilapia_ldu clocks port_skew     35.2 ps (at most 53.3); slew at TT 45.0 ps (at most 60)
    tilapia_ldu mutants              29 of 30 and 19 of 20 (survivors 20 and 98)

The top's drc check passed (3 of 3 items). The bank's layout equals that of
the run at ``a947f96`` byte for byte (DEF and netlist).

The 15 pins over the slew limit lie on the nets where the scan chains now
end. ``output1912``, the buffer of a scan-out port, takes its input from
``u_miss.u_queue.slots[9][22]``, whose output also feeds functional gates
(``_44488_/C2`` and two more) across a long wire. The routed repair left 57
pins at or over their limits in its last round (``pins at or over limits 57``
in its log) and did not mend them. Not mended in this release run: a fix
needs the chain end to take its own repeater by the flop, and a new clean run
of the top (about 90 minutes with its sign-off). Top run 08 tries such a
repeater on this top's routed database.

Since ``make signoff`` stopped at the top's failure, the project's own checks
(flat timing, scan flush, outline, drop sum, channels, SLVT, clock slew) did
not run on these layouts.

``make handoff`` at commit ``eab2240``, with ``HANDOFF_SOURCE`` on this build,
wrote twelve views a level and passed its views check after its bad case
failed on every planted fault:

    ldu_bank: 12 files in .../ldu_bank, commit eab22406939a
    tilapia_ldu: 12 files in .../tilapia_ldu, commit eab22406939a
    PASS   arcs slow              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.96 ps at output_late rsp_data[233] rise
    ldu_bank: views agree
    PASS   arcs slow              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 2.00 ps at setup ld0_base[0] fall
    PASS   arcs fast              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.08 ps at output_late l2_req_data[123] rise
    PASS   arcs typical           7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.41 ps at output_late l2_req_data[84] rise
    tilapia_ldu: views agree

The views of the top are those of a layout that failed sign-off.

Bank figures
============

On the bank of this run (the project's clock report, the SRAM clock lead
report and ``scripts/cell_counts.py``):

    clock_report: 1016 hold buffers in 718 chains
    sram_read_data 249, port_inputs 580, scan_shift 32, register_to_register 151, others 4
    standard cells without taps 13,217; hold buffers 7.7%
    worst lead at fast: 61.8 ps; worst lead at slow: 46.1 ps
    [INFO GRT-9011] Tightest area (111.7, 46.7) (114.0, 49.0) um: 136% of what detailed routing can fill; 6.3% of the die is above 100%.

Detailed routing closed in one call at four threads (20 rounds, 0 markers),
and again at eight threads from the same global route (0 markers, 5 min 21 s).
The top's clock report reads 3,420 hold buffers among 55,404 standard cells
without taps (6.2%).

The sign-off's mutant check noted at both levels that nothing fails under
the pending row ``*:mutants:keep/ldu_rmw_buffer`` and that it keeps mutants
out of that module by itself; the row is removed from ``signoff/pending``.
``make check-part-select`` still shows Verilator 5.046 misreading the
part-select (3 of 4 rows wrong).
