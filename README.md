# Tilapia-LDU

Tilapia-LDU is the nonblocking load unit and 128 KB four-bank L1 data cache of
one core of a media VLIW DSP, built in ASAP7 for a 937.5 MHz clock. It takes
two loads per cycle from the issue stage and one store from the store unit,
returns hits in a fixed eight cycles, keeps up to eight line misses
outstanding, and writes fills into the register file out of order through a
dedicated fill port. A scoreboard stalls a bundle that uses a pending register.
The cache bank `ldu_bank` is hardened once and placed four times around the
spine of the top level `tilapia_ldu`, with 58 SRAM macros in all.

![Routed top level](doc/images/tilapia_ldu_routed.png)

The top level after routing (release run 05): the four banks 2 x 2 around the west-to-east
spine, the issue, scoreboard and arbiter at the west end, the fill macros at
the east end.

## Status

### Release 1.2: signed off

Release 1.2 is signed off (git tag `v1.2`, commit 1cbb127). It closes two gaps of
release 1.1's constraints. Every constraint file of both levels and both modes
sets the design-rule limits derived in section 11.6 of the Tilapia-LDU
Specification: 160 ps of transition on data, 88, 60 and 60 ps on clock paths
at SS, TT and FF, and a fanout of 49. The shift mode of both levels times
`scan_en` as an input 0 to 3 ns after the mean clock arrival, instead of
holding it at 1 (section 8.1), and flat timing counts its endpoints. The
sign-off's electrical check holds the data limit and the fanout but not the
clock-path limit (tried again with sign-off 1.6d: a 10 ps clock-path limit
still passes), so the project's clock-slew check measures every pin of both
levels' clock networks at each corner against it (a `tool:` row in
`signoff/pending`).

Its clean run, release run 05 (`runs/release_05_clean.rst`), rebuilt both
levels from an empty build folder at commit `a1e7d7d` with `make signoff
PNR_SO_JOBS="8 --record"` (76 min 41 s, status 0) and gave **SIGNOFF PASS** at
`ldu_bank` (28 checks) and at `tilapia_ldu` (29 checks). On its layouts flat
timing passed in both modes at SS and FF, with the eight register stages on
every bank's path and `scan_en` timed to all 20,825 scan flip-flops and clock
gates in shift; the scan flush passed on the bank's 4 and the top's 20 chains;
the outline, channel, drop-sum, SLVT, clock-slew and crossing-count checks
passed, and each of those checks failed its bad input. `make handoff` on the
same build failed its views check at the top on the `scan_en` setup arcs, one
period apart, since the check's own timing of the routed top kept the layout
flow's multicycle path on `scan_en`, which the views leave out; with that
path left out of the check's timing too (commit `b7d5d50`, which changes no
layout and no sign-off input), `make handoff` at `b7d5d50` on the same build
passed its views check at both levels. Two clean runs before it
failed at the top (commits `7fa0989` and `2ad98f7`: a DRC spacing at the way 2
check-bit macro's pins and at the bank's pin edge, then the routing check's
end-of-line keep-out at the bank's pins); both are recorded with their fixes.
Commits after `a1e7d7d` change only documents, records and that views check.

The bank's floorplan is fitted to the nets that cross it:

- The check-bit macros of ways 1 and 2 stand in their own channels, about
  4.8 um clear of the low data macro, with their pins west
  (`runs/bank_17_check_macros_in_channels.rst`, Specification section 9.2).
  Under the middle walls they closed every north-south cut below the data
  row; now the tightest full cut of `make crossing-count` takes 0.61 of its
  free tracks (1.00 on bank run 16 at the same outline), and no data net is
  led round a macro.
- The band below the check-bit macros of ways 0 and 3 holds no cells; pins
  stand two M5 tracks apart and 0.4 um clear of the M5 straps; the bank's
  clock tree has wires of at most 50 um and no non-default rule
  (`runs/bank_15_crossing_lanes.rst`).
- The bank's height is held within the 27,790 um2 that the RTL freeze locked
  (205.848 x 135.0 um).
- The routed repair of both levels runs in rounds, each a session of its own
  that is kept only when the router leaves no violation and fewer nets are
  over their transition limits, with none newly over; the bank's clock rounds
  read TT as well as SS and FF (`runs/bank_16_repair_rounds.rst`,
  Specification section 8.3).
- The bank's abstract keeps the wires of other nets closed inside its pin
  corridors, except on the pins' own tracks.
- The top's layout flow gives `scan_en`'s setup into the banks two core
  clocks by a multicycle path, a layout target only, and repairs setup with
  15 ps in hand; sign-off times `scan_en` in the shift mode.

The figures below come from release run 05 at commit a1e7d7d (estimates where
the SRAM macros' typical-only timing view is involved).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1066.67 ps at SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | bank +29.6 ps, top +24.7 ps, flat across both levels +5.4 ps (estimates) | release_05 |
| Hold | 8 ps uncertainty, also at FF | bank +3.9 ps, top +12.2 ps, flat +4.1 ps at FF (estimates) | release_05 |
| Scan shift | 100 MHz, `shift` mode | timed in both sign-off runs (passes), `scan_en` to all 20,825 endpoints in flat timing; every chain flushed in simulation, 4 in the bank and 20 at the top | release_05 |
| Load throughput | two loads per cycle to different banks | 2.000 loads per cycle (goal at least 1.98) | bench `test=workload` |
| Load-hit latency | at most 8 cycles, same for every bank | 8 cycles, spread 0; eight register stages found on every bank's path in flat timing, least setup slack among them 5.4 ps at SS (B5 to B6, estimate) | bench `test=workload`, release_05 |
| Independent bundles | never stalled by a miss | 0 stalls | bench `test=independent` |
| Partition utilization | 54% starting | 54% at the floorplan (outline 205.848 x 135.0 um, 27,789 um2) | release_05 |
| Partition layers | M1 to M6, one third of M6 for the top | M1 to M6, 15 open M6 stripes kept for the top | release_05 |
| Top layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 mesh | release_05 |
| Channels between banks | at most 12 um | 11.976 um | release_05 |
| SLVT share | at most 25% of cells | bank 9.8%, top 12.4% | release_05 |
| Static IR drop | at most 3% per rail, shared 1% bank and 2% top | bank 0.64% VDD, 0.64% VSS; top 1.14% VDD, 1.36% VSS; sum 1.78% and 2.00% | release_05 |
| DRC and LVS | clean | both levels: deck of 258 rules passes on its windows, LVS items pass (0 shorts, 0 opens) | release_05 |
| Transition and fanout | 160 ps data, 88/60/60 ps clock at SS/TT/FF, fanout 49 | data: worst 154.5 ps (bank, SS) and 138.6 ps (top, SS), 0 pins over; clock: worst 81.6/52.7/48.2 ps (bank) and 73.6/55.9/52.2 ps (top), 0 pins over | release_05 |
| Cells | about 100,000 placed (21,000 a bank, 16,000 top) | 135,593 placed and 148,885 routed over four banks and the top, taps included (table below) | release_05 |
| SRAM macros | 58 | 58 (14 a bank, 2 fill macros at the top) | s01 |

The targets of release 1.1 and 1.2 against release runs 03 and 05:

| Target | Release 1.1 (run 03) | Release 1.2 (run 05) | Met |
|---|---|---|---|
| Bank crossing count, tightest full cut | 0.93 | 0.61 (x = 86.2 um) | yes |
| Bank global route, tightest area, at most 100% | 136% | 139% | no |
| Bank global route, share of the die over 100%, at most 2% | 6.3% | 1.4% | yes |
| Bank detailed routing closes at the first try, four threads | yes | yes | yes |
| Bank hold buffers, at most 10% of its standard cells | 1,016 of 13,213 (7.7%) | 779 of 16,387 (4.8%) | yes |
| SRAM read-data hold buffers | 249 | 0 | yes |
| Design-rule limits in every constraint file | none set | set; electrical and clock-slew checks pass | yes |
| `scan_en` timed in shift | held at 1 | timed to 20,825 endpoints | yes |

The cells of each level and of the whole design are given in the next table,
written by `scripts/cell_counts.py` from the placed and routed DEFs of release
run 05 (`doc/cell_counts.rst`). Taps include the row-end cells; fillers and
decaps are left out.

| Level | Stage | Logic | Clock tree | Hold buffers | Taps | Standard cells | Macros |
|---|---|---|---|---|---|---|---|
| ldu_bank | placed | 14,837 | 0 | 0 | 4,973 | 19,810 | 14 |
| ldu_bank | routed | 15,418 | 194 | 779 | 4,973 | 21,364 | 14 |
| tilapia_ldu | placed | 51,069 | 0 | 22 | 5,262 | 56,353 | 2 |
| tilapia_ldu | routed | 53,839 | 635 | 3,693 | 5,262 | 63,429 | 2 |
| whole design | placed | 110,417 | 0 | 22 | 25,154 | 135,593 | 58 |
| whole design | routed | 115,511 | 1,411 | 6,809 | 25,154 | 148,885 | 58 |

The clock of each level, from the project's clock report
(`make LEVEL-clock-report`, `flow/scripts/clock_report.tcl`) on the routed
layouts of release run 05, is given in the next table. Insertion delays are the
registers' late arrivals; hold buffers are counted against the standard cells
without taps, fillers and decaps.

| Figure | ldu_bank | tilapia_ldu |
|---|---|---|
| Insertion delay at SS, mean and max | 551 and 579 ps | 719 and 733 ps |
| Insertion delay at FF, mean and max | 342 and 360 ps | 462 and 476 ps |
| Port registers from the mean arrival at SS | -20 to +26 ps (limit 53) | -20 to +12 ps |
| Hold buffers | 779 of 16,387 (4.8%) | 3,693 of 58,025 (6.4%) |
| by class: SRAM read data, macro outputs, port inputs, scan shift, register to register, others | 0, 0, 761, 14, 0, 4 | 0, 13, 2,980, 319, 378, 3 |

The bank's congestion at its global route, release 1.1 (left, the hot spot at
way 2 enlarged) and release 1.2 (right, the hot spot at the way 1 check-bit
macro enlarged), crowded gcell edges over 100% (yellow), 115% (orange) and
130% (red) (`make congestion-map`, `scripts/congestion_map.py`; the right map
from release run 05 with `CONGESTION_WINDOW=50,0,115,135`):

![Bank congestion, release 1.1](doc/images/ldu_bank_congestion_1_1.png)
![Bank congestion, release 1.2](doc/images/ldu_bank_congestion_1_2.png)

Open items of release 1.2, each with its figure in the release notes:

- The bank's routing margin: its global route reads 139% at the tightest
  area, (73.0, 47.9) to (75.2, 50.2) um beside the way 1 check-bit macro,
  against 100%; the share of the die over 100% (1.4%) meets its 2%. Nets from
  the west half cross that macro on M6 between the top's stripes; a lane
  below it and a narrower gap moved the hot spot without lowering it (bank
  run 17). The item stands in `signoff/pending`. Detailed routing closes at
  the first try.
- The clock-path limit is held by the project's clock-slew check only, since
  the sign-off's electrical check does not hold it (`tool:` row).
- The sign-off's DRC runs its deck on a sample of windows (59 of the bank's
  294, 301 of the top's 1,505); the two markers that failed the first clean
  run lay outside the bank's own sample.
- Flat timing passes with 5.4 ps of setup at SS (B5 to B6 in every bank) and
  4.1 ps of hold at FF.
- At the top, control mutant 98 survives, argued equivalent and not proven,
  and mutant 20 changes no port, as release 1.1 lists them below.
- The interface names the collisions that no bench test shows (Tilapia-LDU
  Interface).

### Release 1.1: signed off

Release 1.1 is signed off (git tag `v1.1`, commit cee9e94). Its clean run, release run 03
(`runs/release_03_clean.rst`), rebuilt both levels from an empty build folder
at commit `d0afae1` and gave **SIGNOFF PASS** at `ldu_bank` and at
`tilapia_ldu`. On its layouts flat timing passed in both modes at SS and FF,
the scan flush passed on the bank's 4 and the top's 20 chains, and the
outline, channel, drop-sum and SLVT checks passed; the clock-slew check skips,
since no SDC sets a clock slew limit. `make handoff` from a clean clone of
`d0afae1` on the same build passed its views check at both levels. A clean
run before it, at commit `fc1dc37`, signed both levels off but failed flat
timing on the top's inputs at FF (-7.7 ps); `d0afae1` closes the inputs' hold
with 25 ps more in hand and is the release's build commit. Commits after it
change only documents and records. The tag `v1.0` stays on release 1.0.

In release 1.1 the bank's SRAM clock lead is built to a window that holds at
both corners (Tilapia-LDU Specification, section 11.3), which takes the bank's
hold buffers from 1,421 to 1,016; its routing margin stays open after three
floorplan attempts (`signoff/pending` holds that item). The figures below come
from release run 03 at commit d0afae1. Its sign-off reports read setup slack
at SS of +29.5 ps at the bank and +20.5 ps at the top, hold slack at FF of
+9.1 ps and +8.0 ps, static IR drop of 0.65% and 0.79% (VDD, VSS) at the bank
and 1.14% and 1.36% at the top, clock slew at TT of 48.0 and 45.0 ps, and
mutants caught 30 of 30 and 20 of 20 at the bank, 29 of 30 and 19 of 20 at
the top (estimates where the SRAM macros' typical-only view is involved).

The next table sets the targets of the Tilapia-LDU requirements against
release run 03.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1066.67 ps at SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | bank +29.5 ps, top +20.5 ps, flat across both levels +19.1 ps (estimates) | release_03 |
| Hold | 8 ps uncertainty, also at FF | bank +9.1 ps, top +8.0 ps, flat +10.2 ps at FF (estimates) | release_03 |
| Scan shift | 100 MHz, `shift` mode | timed in both sign-off runs (passes); every chain flushed in simulation, 4 in the bank and 20 at the top | release_03 |
| Load throughput | two loads per cycle to different banks | 2.000 loads per cycle (goal at least 1.98) | bench `test=workload` |
| Load-hit latency | at most 8 cycles, same for every bank | 8 cycles, spread 0; eight register stages found on every bank's path in flat timing, least setup slack among them 35.8 ps at SS (B6 to R7 from bank 3, estimate) | bench `test=workload`, release_03 |
| Independent bundles | never stalled by a miss | 0 stalls | bench `test=independent` |
| Partition utilization | 54% starting | 54% at the floorplan (outline 205.848 x 135.0 um, 27,789 um2) | release_01 |
| Partition layers | M1 to M6, one third of M6 for the top | M1 to M6, 15 open M6 stripes kept for the top | release_01 |
| Top layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 mesh | release_03 |
| Channels between banks | at most 12 um | 11.976 um | release_03 |
| SLVT share | at most 25% of cells | bank 16.2%, top 12.4% | release_03 |
| Static IR drop | at most 3% per rail, shared 1% bank and 2% top | bank 0.65% VDD, 0.79% VSS; top 1.14% VDD, 1.36% VSS; sum 1.79% and 2.15% | release_03 |
| DRC and LVS | clean | both levels: deck of 258 rules passes, LVS items pass (0 shorts, 0 opens) | release_03 |
| Cells | about 100,000 placed (21,000 a bank, 16,000 top) | 114,133 placed and 133,517 routed over four banks and the top, taps included (table below) | release_03 |
| SRAM macros | 58 | 58 (14 a bank, 2 fill macros at the top) | s01 |

The targets of release 1.1 against release run 03:

| Target | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|
| Bank global route, tightest area, at most 100% | 137% (release 1.0 flow rebuilt) | 136% | no |
| Bank global route, share of the die over 100%, at most 2% | 6.1% | 6.3% | no |
| Bank detailed routing closes at the first try, four threads | yes | yes (eight threads too, release run 02) | yes |
| Bank hold buffers, at most 10% of its standard cells | 1,421 of 13,685 (10.4%) | 1,016 of 13,213 (7.7%) | yes |
| SRAM read-data hold buffers | 840 | 249 (ways 1 and 2) | in part |

The cells of each level and of the whole design are given in the next table,
written by `scripts/cell_counts.py` from the placed and routed DEFs of release
run 03 (`doc/cell_counts.rst`). Taps include the row-end cells; fillers and
decaps are left out.

| Level | Stage | Logic | Clock tree | Hold buffers | Taps | Standard cells | Macros |
|---|---|---|---|---|---|---|---|
| ldu_bank | placed | 11,199 | 0 | 0 | 4,834 | 16,033 | 14 |
| ldu_bank | routed | 11,950 | 251 | 1,016 | 4,834 | 18,051 | 14 |
| tilapia_ldu | placed | 44,694 | 0 | 45 | 5,262 | 50,001 | 2 |
| tilapia_ldu | routed | 51,450 | 575 | 4,026 | 5,262 | 61,313 | 2 |
| whole design | placed | 89,490 | 0 | 45 | 24,598 | 114,133 | 58 |
| whole design | routed | 99,250 | 1,579 | 8,090 | 24,598 | 133,517 | 58 |

The clock of each level, from the project's clock report
(`make LEVEL-clock-report`, `flow/scripts/clock_report.tcl`) on the routed
layouts of release run 03, is given in the next table. Insertion delays are the
registers' late arrivals; hold buffers are counted against the standard cells
without taps, fillers and decaps.

| Figure | ldu_bank | tilapia_ldu |
|---|---|---|
| Insertion delay at SS, mean and max | 503 and 555 ps | 680 and 750 ps |
| Insertion delay at FF, mean and max | 315 and 354 ps | 457 and 532 ps |
| Port registers from the mean arrival at SS | -37 to +34 ps (limit 53) | -27 to +36 ps |
| SRAM clock lead, least at FF and SS (estimate) | 61.8 and 46.1 ps, release run 02's layout, equal byte for byte (at least 60 at FF; at most 175 ps less the B4 offset at SS) | n/r |
| Hold buffers | 1,016 of 13,213 (7.7%) | 4,026 of 55,909 (7.2%) |
| by class: SRAM read data, bank outputs, port inputs, scan shift, register to register, others | 249, 0, 580, 32, 151, 4 | 0, 835, 2,903, 80, 206, 2 |

The bank's congestion at its global route, release 1.0 flow (left) and release
1.1 (right), crowded gcell edges over 100% (yellow), 115% (orange) and 130%
(red), with the hot spot at way 2 enlarged
(`make congestion-map`, `scripts/congestion_map.py`; the bank of release run 03
equals that of release run 02, from which the right map is drawn):

![Bank congestion, release 1.0](doc/images/ldu_bank_congestion_1_0.png)
![Bank congestion, release 1.1](doc/images/ldu_bank_congestion_1_1.png)

Open items of release 1.1, each with its figure in the release notes:

- The bank's routing margin: its global route reads 136% at the tightest
  area and 6.3% of the die over 100%, against 100% and 2%. Three floorplan
  attempts missed (best 121% and 4.1%, bank run 12) and the item stands in
  `signoff/pending`. Detailed routing closed at the first try.
- The SRAM read data of ways 1 and 2 keep 249 hold buffers (840 in release
  1.0): routing raises the leads 10 to 20 ps over their estimates, past the
  narrower window of the two middle ways; the bank also has 151
  register-to-register hold buffers at FF.
- The top's hold buffers rose to 4,026 (3,159 in release 1.0): its inputs are
  closed with 25 ps more in hand, since flat timing counts the port budgets
  from a mean clock arrival 27 ps earlier at FF than the top's own sign-off
  does (design review R30).
- At the top, control mutant 98 (the flit count written when a store slot is
  taken, `rtl/top/ldu_store_buffer.sv:76`, inverted) survives. Reading shows
  that the value is written again at the slot's release and read only when a
  write of the slot is sent, and that a slot's writes are queued only at its
  release; the mutant is then equivalent. The proof of that property
  (`make proof-store-flits`, `formal/store_flits/`) holds in its base case
  but its induction was not decided in 30 minutes at depths 1 to 3, nor in
  75 minutes at depths 1 and 2 (`make proof-store-flits` with a longer time,
  stopped), so the mutant is listed
  open, argued equivalent and not proven (design review R29). A store buffer
  that frees a slot one write early fails the proof from reset
  (`make proof-store-flits-cases`).
- At the top, mutant 20 (the inverted test pin of one B5 clock gate) changes
  no port and is caught by the project's clock gate check
  (`make check-clock-gates-cases`); the bank testbench counts in the bank's
  coverage and mutants but not at a sign-off release run.
- The mutant flow misreads one part-select of the bank's read-modify-write
  buffer (`make check-part-select` shows it); sign-off 1.6d keeps mutants out
  of that module by itself.
- The project's clock-slew check skips, since no SDC sets a clock slew limit;
  sign-off's clocks check holds the 60 ps limit at TT.
- The interface names the collisions that no bench test shows (Tilapia-LDU
  Interface), among them ERR_INJECT written while stores are in flight,
  counter saturation and the L2 memory across a reset.

### Release 1.0

Release 1.0 (git tag `v1.0`, commit ee92eb6) is signed off; its release notes are
[doc/release_notes.rst](doc/release_notes.rst). The figures below come from
release run 01 (`runs/release_01_clean.rst`): `make signoff` from a clean
checkout of commit b208776 into an empty build folder gave **SIGNOFF PASS** at
`ldu_bank` and at `tilapia_ldu`, and flat timing, the scan flush, the outline,
SLVT and drop-sum checks passed on its layouts (the clock-slew check skips).
The bank's whole sign-off was run again at commit 9c856aa, with the bank
testbench, on the same layouts (SIGNOFF PASS), and `make handoff` at commit
fdc0718 built the views of both levels and passed its views check. The RTL is frozen at commit
`3b4a510` (section 12.1 of the Tilapia-LDU Specification). Figures marked as
estimates rest on the SRAM macros' typical-only timing view. What stays open
is listed below; `signoff/pending` holds one `tool:` row.

The next table sets the targets of the Tilapia-LDU requirements against what
has been measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1066.67 ps at SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | bank +31.1 ps, top +10.2 ps, flat across both levels +6.5 ps (estimates) | release_01 |
| Hold | 8 ps uncertainty, also at FF | bank +2.3 ps, top +11.8 ps, flat +2.6 ps at FF (estimates) | release_01 |
| Scan shift | 100 MHz, `shift` mode | timed in both sign-off runs (passes); every chain flushed in simulation, 4 in the bank and 20 at the top | release_01 |
| Load throughput | two loads per cycle to different banks | 2.000 loads per cycle (goal at least 1.98) | bench `test=workload` |
| Load-hit latency | at most 8 cycles, same for every bank | 8 cycles, spread 0; eight register stages found on every bank's path in flat timing, cycle 7 slack 24.8 to 121.8 ps at SS (estimate) | bench `test=workload`, release_01 |
| Independent bundles | never stalled by a miss | 0 stalls | bench `test=independent` |
| Partition utilization | 54% starting | 54% at the floorplan (outline 205.848 x 135.0 um, 27,789 um2) | release_01 |
| Partition layers | M1 to M6, one third of M6 for the top | M1 to M6, 15 open M6 stripes kept for the top | release_01 |
| Top layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 mesh | release_01 |
| Channels between banks | at most 12 um | 11.976 um | release_01 |
| SLVT share | at most 25% of cells | bank 11.9%, top 13.5% | release_01 |
| Static IR drop | at most 3% per rail, shared 1% bank and 2% top | bank 0.64% VDD, 0.62% VSS; top 1.14% VDD, 1.36% VSS; sum 1.78% and 1.98% | release_01 |
| DRC and LVS | clean | bank clean; top clean (no marker beyond the stock classes), LVS clean | release_01 |
| Cells | about 100,000 placed (21,000 a bank, 16,000 top) | 114,158 placed and 136,947 routed over four banks and the top, taps included (table below) | release_01 |
| SRAM macros | 58 | 58 (14 a bank, 2 fill macros at the top) | s01 |

The cells of each level and of the whole design are given in the next table,
written by `scripts/cell_counts.py` from the placed and routed DEFs. Taps
include the row-end cells; fillers and decaps are left out.

| Level | Stage | Logic | Clock tree | Hold buffers | Taps | Standard cells | Macros |
|---|---|---|---|---|---|---|---|
| ldu_bank | placed | 11,199 | 0 | 0 | 4,834 | 16,033 | 14 |
| ldu_bank | routed | 12,052 | 216 | 1,421 | 4,834 | 18,523 | 14 |
| tilapia_ldu | placed | 44,721 | 0 | 43 | 5,262 | 50,026 | 2 |
| tilapia_ldu | routed | 53,999 | 435 | 3,159 | 5,262 | 62,855 | 2 |
| whole design | placed | 89,517 | 0 | 43 | 24,598 | 114,158 | 58 |
| whole design | routed | 102,207 | 1,299 | 8,843 | 24,598 | 136,947 | 58 |

The clock of each level, from the project's clock report
(`make LEVEL-clock-report`, `flow/scripts/clock_report.tcl`) on the routed
layouts, is given in the next table. Insertion delays are the registers' late
arrivals; hold buffers are counted against the standard cells without taps,
fillers and decaps.

| Figure | ldu_bank | tilapia_ldu |
|---|---|---|
| Insertion delay at SS, mean and max | 461 and 508 ps | 623 and 652 ps |
| Insertion delay at FF, mean and max | 288 and 325 ps | 421 and 449 ps |
| Port registers from the mean arrival at SS | -35 to +41 ps (limit 53) | -19 to +19 ps |
| SRAM clock lead, least at FF and SS (estimate) | 79.4 and 88.9 ps (60 to 150 ps at FF) | n/r |
| Hold buffers | 1,421 of 13,685 (10.4%) | 3,159 of 57,451 (5.5%) |
| by class: SRAM read data, bank outputs, port inputs, scan shift, others | 840, 0, 547, 25, 9 | 3, 1,015, 1,790, 149, 202 |

Before the clock was rebuilt, the bank carried 7,505 hold buffers (38.8%) and
the top 9,457 (15.6%). `runs/clock_01_hold_classes.rst` gives the classes,
their causes and the trials.

Open items, each with its figure in the release notes:

- The bank carries 1,421 hold buffers, 10.4% of its standard cells, 54 over
  the goal of 10%; most stand on the SRAM read data at SS, where the skew is
  130 to 194 ps against the SRAM's 196 ps clock-to-output.
- The bank's detailed routing closes only narrowly at the way 2 check-bit
  macro (7 of 12 trials from one placement closed, `runs/bank_09_clock_rebuild.rst`;
  both clean runs of release run 01 closed at the first try).
- Flat timing passes with 6.5 ps of setup slack at SS and 2.6 ps of hold at
  FF; cycle 7 from bank 3 keeps 24.8 ps.
- The mutant flow misreads one part-select of the bank's read-modify-write
  buffer, which is therefore simulated as written in the mutant runs (a
  `tool:` row in `signoff/pending`, shown by `make check-part-select`).
- The bank's mutant check catches 30 of 30 with the bank testbench
  (`runs/mut_02_bank_bench.rst`), which a sign-off release run does not
  count; there the size clamp of sizes 6 and 7 survives. At the top, 29 of 30
  are caught: the inverted test pin of one B5 clock gate changes no port and
  is caught by the project's clock gate check (`make check-clock-gates-cases`).
- The project's clock-slew check skips, since no SDC sets a clock slew limit;
  sign-off's clocks check holds the 60 ps limit at TT.
- The interface names the collisions that no bench test shows (Tilapia-LDU
  Interface), among them ERR_INJECT written while stores are in flight,
  counter saturation and the L2 memory across a reset.

## Use

The landing checks, which CI runs through `.ci/run`, are

    make check

They run the testbench on the RTL of both levels with coverage and mutants,
synthesize and place the bank, prove its placed netlist equal to the RTL, run
the early sign-off on both levels, hold the placed bank to its floorplan and
scan targets, and run the four-state reset check, the bench's reset run from
random start states, the SLVT count, the part-select check behind the
`tool:` row, and the clock gate check with its three changed gates. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's runs on the RTL |
| `make synth-all` | synthesis of both levels into `build/` |
| `make place` | both levels through placement, with pictures and the bank's views |
| `make signoff` | every level rebuilt to GDS and signed off, with the own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, checked to agree |
| `make LEVEL-clock-report` | clock insertion, skew and hold buffers by class of a routed level |
| `make clock-slew`, `make clock-slew-cases` | the transition at every pin of both levels' clock networks at SS, TT and FF against the constraints' clock-path limit, and its two cases |
| `make crossing-count`, `make crossing-count-cases` | the nets that cross each north-south cut of the placed bank against the free M2, M4 and M6 tracks there, and pins per window of the spine edge; and its eight bad layouts |
| `make design-rules` | the figures from which the Tilapia-LDU Specification, section 11.6, derives the constraints' design-rule limits |
| `make proof-store-flits`, `make proof-store-flits-cases` | the store-slot proof behind mutant 98 (undecided: prints STORE FLITS NOT PROVED) and its bad case |
| `make congestion-map` | the bank's global-route congestion map with its hot spot (`CONGESTION_PNG`, `CONGESTION_RUN`) |
| `make pins`, `make floorplan-note`, `make integration-figures` | the generated tables of the pin assignment, the floorplan note and the integration notes |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. The layout runs use four threads, at which they repeat
exactly.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/`; its
  electrical check does not hold the constraints' clock-path transition
  limit (a `tool:` row in `signoff/pending`), so `make clock-slew` measures
  it in its place;
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which holds their versions and the step each one runs;
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, Yosys and KLayout;
- SymbiYosys with Yices, for the store-slot proof (`make proof-store-flits`,
  outside CI).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the four SRAM macros |
| `tb/` | the top-level testbench, its reference model, L2 and core models, and the bank testbench |
| `protocol/` | Murphi models of the miss protocol and the pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout configuration and scripts of both levels |
| `tools/` | make includes and scripts of the tools, with their log excerpts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | the specification, the interface, the integration notes, the floorplan note, the pin tables, the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and taken from elsewhere (`fixtures/`) |
| `formal/` | the store-slot proof harness |
