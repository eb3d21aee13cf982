=============================================
Release run 03: clean rebuild and sign-off
=============================================

Release 1.1 takes its figures from one rebuild of both levels from an empty
build folder. ``make signoff`` was run from a fresh clone of commit
``d0afae1`` with build/ linked to an empty cache folder, at the pinned four
layout threads, with ``PNR_SO_JOBS="8 --record"`` so that each sign-off run
wrote its figures to runs/signoff.csv. No other run shared its cores.

Run that did not pass
=====================

The clean run before it, at commit ``fc1dc37`` (the far scan-end buffers,
``make signoff`` without ``--record``, 84 min 13 s, ended with status 2),
signed both levels off:

    SIGNOFF PASS ldu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tilapia_ldu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the top's slew was mended (worst pin at SS 0.27 ns against 0.32; 15 pins
were over in release run 02). Both scan flushes passed. Flat timing failed:

    Mode   Corner Parasitics  Clocks       Setup WNS        TNS   Ends   Hold WNS        TNS   Ends
    func   slow  extracted   propagated        35.3        0.0      0       11.5        0.0      0
    func   fast  extracted   propagated       200.1        0.0      0       -7.7     -464.4    161
    shift  slow  extracted   propagated      6394.9        0.0      0       20.3        0.0      0
    shift  fast  extracted   propagated      6637.0        0.0      0       -3.6      -24.6     18
    FAIL   func fast: hold slack -7.7 ps on 161 endpoints
    FAIL   shift fast: hold slack -3.6 ps on 18 endpoints
    FLAT TIMING FAIL: 2 items

so ``make signoff`` stopped before the outline, drop-sum, clock-slew and SLVT
checks. Every failing endpoint is a top register fed from an input port
(``u_issue.i0_st_be[8]``, ``i0_st_data[109]``, ``i0_ld_dest[9]``,
``u_regs.wdata_q[8]`` and the like). The top's sign-off read the same paths
at +8.6, +10.1 and +12.9 ps: it reads the banks as views, so the input budgets
count from the mean clock arrival of the top's own registers, 409.6 ps at FF.
Flat, the mean counts the banks' registers too and lies at 382.9 ps, 27 ps
earlier. Release 1.0's flat hold at FF was +2.6 ps on the same kind of path.
Commit ``d0afae1`` has the top's routed repair close the inputs' hold with
25 ps more in hand (``ECO_INPUT_HOLD_EXTRA``, Tilapia-LDU Specification,
section 11.1); rerun on this build's top, it added 831 hold buffers, flat
hold at FF read +10.2 ps in both modes, and sign-off's slack, electrical and
equivalence checks passed (setup +20.5 ps, hold +8.0 ps). The bank's layout
is not touched by the change.

Run at d0afae1
==============

The clean run at commit ``d0afae1`` (``make signoff``, 90 min 35 s, ended with status 0) gave:

    SIGNOFF PASS ldu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tilapia_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with these slack, IR, DRC, LVS and clock items in the two reports:

    ldu_bank    slack setup/func/SS  0.029519 ns, rst_n to u_input.inject_enable$_SDFF_PP0_/D
    ldu_bank    slack hold/func/FF   0.009058 ns, u_control.b5_meta[44]$_SDFF_PP0_/QN to u_syndrome.data[129]$_DFF_P_/SI
    ldu_bank    ir drop/VDD          0.65186 % (at most 1), 4.56 mV at clkbuf_leaf_21__03972__split (57.402, 47.79)
    ldu_bank    ir drop/VSS          0.785 % (at most 1), 5.5 mV at clkbuf_leaf_21__03972__split (57.402, 47.52)
    ldu_bank    drc deck             ran 258 rules (pass)
    ldu_bank    lvs shorts, opens    0 shorts; 0 of 15284 nets open
    ldu_bank    clocks port_skew     37.6 ps (at most 53.3); slew at TT 48.0 ps (at most 60)
    ldu_bank    mutants              30 of 30 and 20 of 20
    tilapia_ldu slack setup/func/SS  0.020484 ns, sb_src_reg[37] to u_scoreboard.sb_stall$_SDFF_PP1_/D
    tilapia_ldu slack hold/func/FF   0.00802 ns, u_issue.i0_st_addr[3]$_DFF_P_/QN to u_miss.u_store.g_slot[5].addr_q[3]$_DFF_P_/D
    tilapia_ldu ir drop/VDD          1.1423 % (at most 2), 8 mV at u_bank1 (320.748, 244.07)
    tilapia_ldu ir drop/VSS          1.3611 % (at most 2), 9.53 mV at u_bank3 (320.748, 106.131)
    tilapia_ldu drc deck             ran 258 rules (pass)
    tilapia_ldu lvs shorts, opens    0 shorts; 0 of 58378 nets open
    tilapia_ldu clocks port_skew     35.4 ps (at most 53.3); slew at TT 45.0 ps (at most 60)
    tilapia_ldu electrical slew/SS   0 pins over; worst clkbuf_leaf_0__11481_/A 0.2682 ns (at most 0.32)
    tilapia_ldu mutants              29 of 30 and 19 of 20 (survivors 20 and 98)
    power at TT                      71.26 mW a bank, 311.4 mW the top with its banks

The bank's layout equals, byte for byte (DEF), that of release run 02 and of
the run at ``fc1dc37``; the top's equals that of the run at ``fc1dc37`` after
its routed repair was redone at ``d0afae1``.

Own checks
==========

The project's own checks then read, on these layouts:

    SCAN FLUSH PASS: 4 chains
    SCAN FLUSH PASS: 20 chains
    Mode   Corner Parasitics  Clocks       Setup WNS        TNS   Ends   Hold WNS        TNS   Ends
    func   slow  extracted   propagated        19.1        0.0      0       11.5        0.0      0
    func   fast  extracted   propagated       192.0        0.0      0       10.2        0.0      0
    shift  slow  extracted   propagated      6390.1        0.0      0       22.8        0.0      0
    shift  fast  extracted   propagated      6630.3        0.0      0       10.2        0.0      0
    FLAT TIMING PASS
    PASS   outline            2 corners, 205.848 x 135.000 um                       (ldu_bank)
    PASS   outline            2 corners, 423.684 x 349.920 um                       (tilapia_ldu)
    PASS   north channel      11.976 um between u_bank0 and u_bank1, at most 12, facing over 135.000 um
    PASS   south channel      11.976 um between u_bank2 and u_bank3, at most 12, facing over 135.000 um
    PASS   VDD  0.652 % in the bank and 1.142 % at the top, 1.794 % together, at most 3 %
    PASS   VSS  0.785 % in the bank and 1.361 % at the top, 2.146 % together, at most 3 %
    SKIP   clock slew at the clock tree's pins: no constraint sets set_max_transition -clock_path (4 files read)
    slvt_share: PASS 16.2% SLVT (limit 25.0%)                                    (ldu_bank)
    slvt_share: PASS 12.4% SLVT (limit 25.0%)                                    (tilapia_ldu)

Both outline checks also found the layout's outline equal to the
floorplan's. Flat timing found eight register stages on every bank's
load-hit path; the least setup slack among them at SS is 35.8 ps, at B6 to R7
from bank 3. The port registers on both sides of each bank lie within 30.7 ps
of their mean at SS and 33.8 ps at FF (limit 53.3). Each check then failed its
bad input as it must:

    scan flush passed the stitched chains and failed the rewired one
    flat timing passed the good case and failed each fault
    the outline check failed the notched bank and the wide south channel
    the drop sum passed the pair within 3% and failed the one over it and the missing report
    the clock-slew check failed the constraints with a clock-path limit

The clock-slew check skips since no SDC sets a clock slew limit; sign-off's
clocks check holds the 60 ps limit at TT at both levels (48.0 and 45.0 ps).

Views
=====

``make handoff`` was run from a clean clone of commit ``d0afae1`` with build/
linked to this run's build folder. Since the clone's path differs, the flow
redid the layout stages; their DEFs came out byte for byte the same (same
checksums). It wrote twelve views a level and passed its views check after
its bad case failed on every planted fault (17 min 15 s):

    ldu_bank: 12 files in .../ldu_bank, commit d0afae1aad4e
    tilapia_ldu: 12 files in .../tilapia_ldu, commit d0afae1aad4e
    check_views.py failed the bad views on every planted fault
    PASS   arcs slow              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.96 ps at output_late rsp_data[233] rise
    PASS   arcs fast              2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 0.64 ps at output_late rsp_hit fall
    PASS   arcs typical           2760 arcs (714 hold, 666 output_early, 666 output_late, 714 setup), largest gap 1.04 ps at output_late rsp_hit rise
    ldu_bank: views agree
    PASS   arcs slow              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.88 ps at setup ld0_base[0] fall
    PASS   arcs fast              7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.09 ps at output_late l2_req_data[123] rise
    PASS   arcs typical           7116 arcs (1506 hold, 2052 output_early, 2052 output_late, 1506 setup), largest gap 1.41 ps at output_late rf1_wdata[105] fall
    tilapia_ldu: views agree

Figures of the layouts
======================

From the project's clock report (``make LEVEL-clock-report``) on the routed
layouts of this run:

    ldu_bank:    hold buffers 1016 (7.7% of 13213 standard cells) in 718 chains
                 sram_read_data 249, port_inputs 580, scan_shift 32, scan_enable_untimed 3,
                 register_to_register 151, untimed_in_func 1
                 insertion at SS mean 502.9, max 554.6 ps; at FF mean 314.7, max 354.2 ps
                 port registers from their mean: -37.0 to +34.4 ps at SS
    tilapia_ldu: hold buffers 4026 (7.2% of 55909 standard cells) in 1505 chains
                 macro_outputs (bank outputs) 835, port_inputs 2903, scan_shift 80,
                 output_ports 2, register_to_register 206
                 insertion at SS mean 679.8, max 750.2 ps; at FF mean 456.5, max 532.0 ps
                 port registers from their mean: -26.6 to +35.5 ps at SS

The top's input hold buffers rose from 2,306 (release run 02) to 2,903 with
the 25 ps kept in hand on its inputs; the routed repair's log reads 831
inserted in the round that it kept. The cell counts (``scripts/cell_counts.py``,
``doc/cell_counts.rst``) read 18,051 routed cells a bank and 61,313 at the
top, 133,517 over the whole design with taps. The global route of the bank
reads:

    [INFO GRT-9011] Tightest area (111.7, 46.7) (114.0, 49.0) um: 136% of what detailed routing can fill; 6.3% of the die is above 100%.

and that of the top 112% and 1.3%. Detailed routing closed with 0 markers at
both levels at the first call. The layout pictures of both levels
(``doc/images/ldu_bank_routed.png``, ``tilapia_ldu_routed.png``) are drawn
from this run's final DEFs. The sign-off runs wrote their figures to
runs/signoff.csv (``--record``).

Mutant 98 (control, ``rtl/top/ldu_store_buffer.sv:76``) survives again. The
proof harness of ``make proof-store-flits`` was run on the RTL of this commit
outside the release run: its base case held to 3 cycles and its induction,
at depths 1 to 3 with Yices, was not decided in 30 minutes, nor at depth 1
with Z3 in 20 minutes, nor by a PDR run of the same harness in 30 minutes; ``make
proof-store-flits`` at depths 1 and 2 with a time limit of 90 minutes was
stopped undecided after 75 minutes; the store buffer that frees a
slot one write early fails it from reset in 6 s
(``make proof-store-flits-cases``). The mutant is listed open, argued
equivalent and not proven.
