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

The top level after routing (release run 06): the four banks 2 x 2 around the west-to-east
spine, the issue, scoreboard and arbiter at the west end, the fill macros at
the east end.

## Status

### Release 1.3: signed off

Release 1.3 is signed off (git tag `v1.3`, commit cedc195). Its miss wait
queue raises `ld_hold`, which the front end ORs into `ld_stall`, only when the
loads in it exceed the free miss entries by more than 4, and holds
`MISS_ENTRIES` + 34 operations, 42 at the built 8 entries (Tilapia-LDU
Specification, section 5.2). What changed from release 1.2 is given in the
Tilapia-LDU Release Notes, section 2.1.

Since the release the bench holds two more checks (commit dc5c8a1), with
the RTL, constraints and layout unchanged: `test=capacity` fills the L2
request queue with the reads of every miss entry and the write flits of a
full store write buffer while no request credit is held, after the queue has
gone round more than twice, and `test=registers` reads `inval_done` still set
40 cycles after an invalidate-all and after writes of 1 to the other STATUS
bits (Tilapia-LDU Interface, sections 4.4 and 5.4).

`test=capacity` counts `ld_stall` from the first miss of its burst of
`MISS_ENTRIES` - 1 lines in bundles of two misses, and `test=independent`
sends two bundles of two misses in consecutive cycles, then misses in one or
both slots and in runs of consecutive bundles, counting every stall of a
bundle that needs no outstanding load (specification, section 14.1). Both
read 0 stall cycles.

Its clean run, release run 06 (`runs/release_06_clean.rst`), rebuilt both
levels from an empty build folder at commit `e7c4794` with `make signoff
PNR_SO_JOBS="8 --record"` (96 min 3 s, status 0) and gave **SIGNOFF PASS** at
`ldu_bank` (28 checks) and at `tilapia_ldu` (29 checks). On its layouts flat
timing passed in both modes at SS and FF, with the eight register stages on
every bank's path and `scan_en` timed to all 21,242 scan flip-flops and clock
gates in shift; the scan flush passed on the bank's 4 and the top's 20 chains;
the outline, channel, drop-sum, SLVT, clock-slew and crossing-count checks
passed, and each of those checks failed its bad input. `make handoff` on
the same build passed its views check at both levels. The bank's RTL, constraints and flow are those of release 1.2, and its figures equal
release run 05's but for the bench's cycle count and the power from its
activity. Commits after `e7c4794` change only documents and records.
No ECO or metal-change script of an earlier layout is left unused: the
routed repair (`flow/scripts/eco_*.tcl`) is part of the flow.

The figures below come from release run 06 at commit e7c4794 (estimates where
the SRAM macros' typical-only timing view is involved).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1066.67 ps at SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | bank +29.6 ps, top +25.3 ps, flat across both levels +5.4 ps (estimates) | release_06 |
| Hold | 8 ps uncertainty, also at FF | bank +3.9 ps, top +12.1 ps, flat +4.1 ps at FF (estimates) | release_06 |
| Scan shift | 100 MHz, `shift` mode | timed in both sign-off runs (passes), `scan_en` to all 21,242 endpoints in flat timing; every chain flushed in simulation, 4 in the bank and 20 at the top | release_06 |
| Load throughput | two loads per cycle to different banks | 2.000 loads per cycle (goal at least 1.98) | bench `test=workload` |
| Load-hit latency | at most 8 cycles, same for every bank | 8 cycles, spread 0; eight register stages found on every bank's path in flat timing, least setup slack among them 5.4 ps at SS (B5 to B6, estimate) | bench `test=workload`, release_06 |
| Independent bundles | never stalled by a miss | 0 stall cycles in runs without stores, with two misses a bundle and in consecutive bundles; 0 `ld_stall` cycles over a burst of 7 lines in bundles of two misses | bench `test=independent`, `test=capacity` |
| Partition utilization | 54% starting | 54% at the floorplan (outline 205.848 x 135.0 um, 27,789 um2) | release_06 |
| Partition layers | M1 to M6, one third of M6 for the top | M1 to M6, 15 open M6 stripes kept for the top | release_06 |
| Top layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 mesh | release_06 |
| Channels between banks | at most 12 um | 11.976 um | release_06 |
| SLVT share | at most 25% of cells | bank 9.8%, top 10.3% | release_06 |
| Static IR drop | at most 3% per rail, shared 1% bank and 2% top | bank 0.64% VDD, 0.64% VSS; top 1.14% VDD, 1.36% VSS; sum 1.78% and 2.00% | release_06 |
| DRC and LVS | clean | both levels: deck of 258 rules passes on its windows, LVS items pass (0 shorts, 0 opens) | release_06 |
| Transition and fanout | 160 ps data, 88/60/60 ps clock at SS/TT/FF, fanout 49 | data: worst 154.5 ps (bank, SS) and 133.0 ps (top, SS), 0 pins over; clock: worst 81.6/52.7/48.2 ps (bank) and 71.0/45.3/43.5 ps (top), 0 pins over | release_06 |
| Cells | about 100,000 placed (21,000 a bank, 16,000 top) | 137,946 placed and 150,168 routed over four banks and the top, taps included (table below) | release_06 |
| SRAM macros | 58 | 58 (14 a bank, 2 fill macros at the top) | s01 |

The layout targets of the project against release runs 05 and 06:

| Target | Release 1.2 (run 05) | Release 1.3 (run 06) | Met |
|---|---|---|---|
| Bank crossing count, tightest full cut | 0.61 (x = 86.2 um) | 0.61 (x = 86.2 um) | yes |
| Bank global route, tightest area, at most 100% | 139% | 139% | no |
| Bank global route, share of the die over 100%, at most 2% | 1.4% | 1.4% | yes |
| Bank detailed routing closes at the first try, four threads | yes | yes | yes |
| Bank hold buffers, at most 10% of its standard cells | 779 of 16,391 (4.8%) | 779 of 16,391 (4.8%) | yes |
| SRAM read-data hold buffers | 0 | 0 | yes |
| Top hold buffers | 3,693 (6.4%) | 3,080 of 59,450 (5.2%) | n/a |

The cells of each level and of the whole design are given in the next table,
written by `scripts/cell_counts.py` from the placed and routed DEFs of release
run 06 (`doc/cell_counts.rst`). Taps include the row-end cells; fillers and
decaps are left out.

| Level | Stage | Logic | Clock tree | Hold buffers | Taps | Standard cells | Macros |
|---|---|---|---|---|---|---|---|
| ldu_bank | placed | 14,837 | 0 | 0 | 4,973 | 19,810 | 14 |
| ldu_bank | routed | 15,418 | 194 | 779 | 4,973 | 21,364 | 14 |
| tilapia_ldu | placed | 53,415 | 0 | 29 | 5,262 | 58,706 | 2 |
| tilapia_ldu | routed | 55,879 | 491 | 3,080 | 5,262 | 64,712 | 2 |
| whole design | placed | 112,763 | 0 | 29 | 25,154 | 137,946 | 58 |
| whole design | routed | 117,551 | 1,267 | 6,196 | 25,154 | 150,168 | 58 |

The clock of each level, from the project's clock report
(`make LEVEL-clock-report`, `flow/scripts/clock_report.tcl`) on the routed
layouts of release run 06, is given in the next table. Insertion delays are the
registers' late arrivals; hold buffers are counted against the standard cells
without taps, fillers and decaps.

| Figure | ldu_bank | tilapia_ldu |
|---|---|---|
| Insertion delay at SS, mean and max | 551 and 579 ps | 737 and 744 ps |
| Insertion delay at FF, mean and max | 342 and 360 ps | 473 and 482 ps |
| Port registers from the mean arrival at SS | -20 to +26 ps (limit 53) | -23 to +6 ps |
| Hold buffers | 779 of 16,391 (4.8%) | 3,080 of 59,450 (5.2%) |
| by class: SRAM read data, macro outputs, port inputs, scan shift, register to register, others | 0, 0, 761, 14, 0, 4 | 0, 19, 2,950, 76, 35, 0 |

The bank's congestion at its global route, release 1.1 (left, the hot spot at
way 2 enlarged) and release 1.2 (right, the hot spot at the way 1 check-bit
macro enlarged; the bank of release 1.3 has the same figures), crowded gcell
edges over 100% (yellow), 115% (orange) and 130% (red) (`make
congestion-map`, `scripts/congestion_map.py`; the right map from release run
05 with `CONGESTION_WINDOW=50,0,115,135`):

![Bank congestion, release 1.1](doc/images/ldu_bank_congestion_1_1.png)
![Bank congestion, release 1.2](doc/images/ldu_bank_congestion_1_2.png)

Open items of release 1.3, each with its figure in the release notes:

- The bank's routing margin: its global route reads 139% at the tightest
  area, (73.0, 47.9) to (75.2, 50.2) um beside the way 1 check-bit macro,
  against 100%; the share of the die over 100% (1.4%) meets its 2%. Nets from
  the west half cross that macro on M6 between the top's stripes; a lane
  below it and a narrower gap moved the hot spot without lowering it (bank
  run 17). The item stands in `signoff/pending`. Detailed routing closes at
  the first try.
- The clock-path limit is held by the project's clock-slew check only, since
  the sign-off's electrical check does not hold it (`tool:` row, tried again
  with sign-off 1.6d on a scratch bank built from release 1.3's sources).
- The sign-off's DRC runs its deck on a sample of windows (59 of the bank's
  294, 301 of the top's 1,505).
- Flat timing passes with 5.4 ps of setup at SS (B5 to B6 in every bank) and
  4.1 ps of hold at FF.
- At the top, mutant 20, the inverted test pin of one B5 clock gate, changes
  no port and is caught by the project's clock gate check (`make
  check-clock-gates-cases`). Control mutant 98 survived release 1.3's bench,
  argued equivalent and not proven (`make proof-store-flits` is undecided).
  Since commit dc5c8a1 the sign-off's mutant check finds it caught by
  `test=capacity`, on a write flit with no byte enabled in cycle 8354, which
  lies in the run's section with one request credit through a reset; that
  section's random traffic changed when the request-queue section was added
  ahead of it. The same change written into the RTL, a count of 1, 2 or 3
  written at the slot's take, passes `test=capacity` at seeds 1 to 3 in the
  simulator (3 also at seeds 4 to 12), so what that run sees of the mutant as
  drawn is not known here.
- `test=capacity` fails at `MISS_ENTRIES` = 24, on the testbench's own choice
  of destination: its capacity check loads into `r20`, which a miss still
  held in the queue names, so the scoreboard holds the bundle. The release
  builds 8 entries, at which it passes. The other 13 runs pass at 24
  entries, `test=independent` with 0 stalls (`runs/release_06_clean.rst`).
  Listed as a miss.
- `independent_stalls` counts a line as outstanding until 40 cycles after its
  last fill write, and is counted in `test=independent` only.
- The pipeline protocol model (`protocol/ldu_pipeline.m`) still holds
  release 1.2's hold rule and was not run on this release.
- The interface names the collisions that no bench test shows (Tilapia-LDU
  Interface).

### Earlier releases

Each release's notes, figures and open items stand in the release notes
(`doc/release_notes.rst`).

| Release | Tag and commit | Build commit | Clean run | Sign-off |
|---|---|---|---|---|
| 1.2 | `v1.2`, 1cbb127 | a1e7d7d | release run 05 (`runs/release_05_clean.rst`) | SIGNOFF PASS at both levels |
| 1.1 | `v1.1`, cee9e94 | d0afae1 | release run 03 (`runs/release_03_clean.rst`) | SIGNOFF PASS at both levels |
| 1.0 | `v1.0`, ee92eb6 | b208776 | release run 01 (`runs/release_01_clean.rst`) | SIGNOFF PASS at both levels |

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
