# Tajumulco-SLC

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of a 4 MB system cache: the slice's data-line directory,
a tag cache in front of the tag-storage region in DRAM, a range walker that cleans and invalidates address ranges, and the
buffers between them. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels: four instances of one
hardened `tag_bank` partition (one GDS, one constraint set) inside the top, `slc_tag_engine`. The specification is in
`doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Placed top level: banks green, write-back SRAMs orange, keep-out red, cell density blue](doc/layout_top.png)

The picture is the placed top of run P4 (`scripts/layout_dump.tcl`, `scripts/layout_picture.py`).

**The design is not signed off.** It is placed at both levels; clock trees, routing, GDS and the full sign-off run are
the next work. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists the runs and their records. P4 is the placement of both levels
from commit 3d6f255. Bench figures come from `signoff run --only lock,design,bench,mutants` at commit 08b3033 (the
workload run); the bench's twelve runs pass at both levels and take about 11 s together.

| target | specification | measured | run |
|---|---|---|---|
| lookup latency, request accept to response valid | at most 8 cycles | 8 | bench, `+test=workload` |
| lookup interval, one port to one bank | at most 1.0 cycle | 1.000 | bench, `+test=workload` |
| partial tag-write interval per bank | at most 2.0 cycles | 2.000 | bench, `+test=workload` |
| clean of 1 MB of the slice's lines, all clean | at most 4,400 cycles | 4,268 | bench, `+test=workload` |
| setup and hold in every mode at SS and FF, flat, extracted | met | not run; placed setup at SS only: bank +43.4 ps, top +2.6 ps, estimates | P4 |
| SLVT share of cells | at most 25% | bank 10.0%, top 19.3% (placed) | P4 |
| static IR drop per rail | 3% (bank 0.5%, top 2.5%) | not run | |
| top aspect ratio | 2:1 | 524.88 x 262.44 um | P4 |
| bank utilization | 54% | 54.4% (cells, taps, macros over the core) | P4 |
| keep-out 24 x 24 um at 60% of width, 45% of height | no cells, macros or routing below M8 | empty; 14.3 um above the south row | P4, `scripts/check_floorplan.tcl` |
| channels between banks | at most 12 um | 12.00 um | P4 |
| scan chains | at most 500 flops, inside one level | bank 12 of at most 426; top 14 `clk` of at most 440 and 2 `hclk` of 235 | P4 |
| cells (estimate) | bank 24,000, top 16,000 | bank 28,561, top 39,646 synthesized | P4 |
| one partition constraint set and one bank GDS | | `constraints/tag_bank_budget.sdc`; no GDS yet | |

## Status

Done and landed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`: the plan's findings R1 to R14, the second set of cases C1 to C5, the protocol-model findings
  M1 to M4 and the floorplan finding F1).
- Two Murphi models (`make model`) that check ownership, data, order and deadlock at the smallest colliding sizes, each
  with planted faults that it catches.
- The full RTL at the planned size (34 SRAMs), the reference model and the self-checking bench with twelve runs.
- Constraints by mode at both levels and the partition constraint set; synthesis, floorplan, power grid and placement at
  both levels with scan flops and stitched chains. Placed setup slack at SS is positive at both levels (P4).
- Own checks: the floorplan and scan-target check, the scan shift simulation through every chain and the four-state reset
  check, each seen to fail on a bad input.

Open:

- Clock trees, routing, GDS and the whole `signoff run` at both levels; every check that needs them stands in
  `signoff/pending`. Flat timing across the levels, the partition budget table and the IR analysis with the bumps need
  routed databases and have not run.
- RTL freeze is not declared, so coverage is not yet held in CI.
- Both levels are larger than estimated: the bank has 28,561 cells against 24,000 (5,107 flops, of which 1,792 are the
  data-line PLRU), the top 39,646 against 16,000 (the 64-entry write-back address table, response FIFOs and crossing
  registers). `MERGE_ENTRIES` stays at 8, since 4 would save about 240 flops, under 1% of the top. The top's outline
  follows the bank's width (finding F1): 524.88 x 262.44 um in place of the plan's 486 x 243 um.
- The lookup takes 8 cycles, exactly its bound, since the bank's timing restructure took the plan's spare cycle.
- Mutants: at both levels the bench catches 25 of 30 drawn over all modules, against a bar of 26, and meets the bar of
  control logic (17 of 20 at the top). The survivors are listed in `signoff/pending`; most sit in the PLRU, whose exact
  victim the reference model does not yet predict.
- The bank's clock tree and global route close at both corners (run P5), but its first detailed route left 10,647 markers,
  mostly on M2 and M3, and `scan_en` still drives 5,126 pins without a buffer tree.
- The bench injects no parity errors, its case for a tag line replaced during its clean read-out (M1) did not catch a
  planted fault, and the bank-pipeline model still describes the pipeline before the timing restructure (a directory
  write at b+3 and one bypass).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run --only lock,design,bench,mutants` at both levels, places the bank through global and detailed
placement (`flow/ci_place.sh`), writes the bank's views, synthesizes the top against them, runs `signoff run --early` on
the placed bank and the synthesized top, and holds the placed bank and the floorplanned top to the floorplan and scan
targets (`scripts/check_floorplan.tcl`). A run from a clean checkout took 26 minutes on 8 threads, about 16 of them
in the mutants.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, power grid and placement with chain stitching, at both levels; bank views in between |
| `make views` | the bank's LEF and one Liberty view a corner, each corner in a session of its own |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models and (`make -C formal faults`) their planted faults; outside CI |

A stage is redone when the content of its inputs changes (`scripts/stage.sh` keeps a digest of them in
`build/LEVEL/stamps/`). `build/` is never committed.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff` (version 1.6d), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform, Yosys with `read_slang`, and OpenSTA.
- Verilator 5 (bench), Icarus Verilog (four-state reset check), KLayout's Python module (`$PYTHON_EXE`, layout picture).
- rumur, Debian's package, for `make model`.

Nothing from the ASAP7 kit is copied into the repository. The three SRAM macros are used through their platform views;
`tb/macros/` holds our own behavioural models of them, since the 64x256 ships none and the others OR their writes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `slc_pkg.sv` holds widths and codes |
| `tb/`, `model/` | the self-checking bench and the transaction-level reference model it uses as scoreboard |
| `formal/` | the Murphi models of the messages and of one bank's pipeline |
| `constraints/` | SDC by level and mode; `tag_bank_budget.sdc` is the partition constraint set |
| `flow/` | ORFS synthesis settings and our own floorplan, power-grid, placement and view stages |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, four-state reset check |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/`, `runs/` | specification, interface, review table; the table of runs and their records |
