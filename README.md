# Tilapia-LDU

Tilapia-LDU is the nonblocking load unit and 128 KB four-bank L1 data cache of
one core of a media VLIW DSP, built in ASAP7 for a 937.5 MHz clock. It takes
two loads per cycle from the issue stage and one store from the store unit,
returns hits in a fixed eight cycles, keeps up to eight line misses
outstanding, and writes fills into the register file out of order through a
dedicated fill port. A scoreboard stalls a bundle that uses a pending register.
The cache bank `ldu_bank` is hardened once and placed four times around the
spine of the top level `tilapia_ldu`, with 58 SRAM macros in all.

![Placed top level](doc/images/tilapia_ldu_placed.png)

The top level after placement: the four banks 2 x 2 around the west-to-east
spine, the issue, scoreboard and arbiter at the west end, the miss unit and its
two fill macros at the east end.

## Status

The design is **not signed off**. Both levels are placed at full size on the
designed floorplan and meet setup at the slow corner after placement; the
clock tree, routing, GDS and the full sign-off run are the open work. Every
known miss stands in `signoff/pending`.

The next table sets the targets of the Tilapia-LDU requirements against what
has been measured. Figures come from commit `f94c866` and the runs named,
whose records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz, 1066.67 ps, SS 0.63 V 100 C | bank +86.2 ps, top +25.9 ps worst setup after placement (ideal clock, 5% OCV, 32 ps uncertainty) | bank_04, top_02 |
| Hold | 8 ps uncertainty, FF | +19.2 ps bank, +32.4 ps top after placement (ideal clock); no fast-corner run yet | bank_04, top_02 |
| Scan shift | 100 MHz, `shift` mode | constrained (`constraints/*.shift.sdc`); not yet timed on a layout | |
| Load throughput | two loads per cycle to different banks | 2.000 loads per cycle (goal at least 1.98) | bench `test=workload` |
| Load-hit latency | at most 8 cycles, same for every bank | 8 cycles, spread 0 | bench `test=workload` |
| Independent bundles | never stalled by a miss | 0 stalls | bench `test=independent` |
| Partition utilization | 54% starting | 54.0% at the floorplan, 55.2% placed | bank_04 |
| Partition layers | M1 to M6, one third of M6 for the top | M1 to M6, 33.6% of M6 left open | bank_04 |
| Top layers | M1 to M7, M8 and M9 power | as set in `flow/tilapia_ldu/config.mk` | top_02 |
| Channels between banks | at most 12 um | 11.976 um | top_02 |
| SLVT share | at most 25% of cells | bank 4.9%, top 7.7% placed | bank_04, top_02 |
| Static IR drop | at most 3% per rail (1% bank, 2% top) | not run | |
| Cells | about 21,000 a bank, 16,000 top | 8,693 a bank, 35,548 top at synthesis | s01 |
| SRAM macros | 58 | 58 (14 a bank, 2 fill macros at the top) | s01 |
| Flat timing | met across both levels | not run | |

Open items, besides the layout stages not yet run:

- The bench catches 23 of 30 drawn mutants at the top and 22 of 30 in the bank
  (at least 26 needed); the survivors sit in ECC correction, injection,
  eviction and check-bit write logic, which the bench drives too little.
- The top's own logic is more than twice its cell estimate even at the
  smallest accepted `MISS_ENTRIES` (8); the specification corrects the planned
  sizes (section 12 of the Tilapia-LDU Specification).
- Coverage has not been measured; it joins the checks at RTL freeze.

## Use

The landing checks, which CI runs through `.ci/run`, are

    make check

They run the testbench on the RTL of both levels with the mutants, synthesize
and place the bank, prove its placed netlist equal to the RTL, run the early
sign-off on both levels, hold the placed bank to its floorplan and scan
targets, and run the four-state reset check and the SLVT count. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench's eleven runs on the RTL |
| `make synth-all` | synthesis of both levels into `build/` |
| `make place` | both levels through placement, with pictures and the bank's views |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | every level rebuilt to GDS and signed off, with the own checks |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which holds their versions and the step each one runs;
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, Yosys and KLayout.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the four SRAM macros |
| `tb/` | the top-level testbench, its reference model, L2 and core models |
| `protocol/` | Murphi models of the miss protocol and the pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout configuration and scripts of both levels |
| `tools/` | make includes and scripts of the tools, with their log excerpts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | the specification, the interface, the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and taken from elsewhere (`fixtures/`) |
