# Tajumulco-SLC

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of a 4 MB system cache: the slice's data-line directory,
a tag cache in front of the tag-storage region in DRAM, a range walker that cleans and invalidates address ranges, and the
buffers between them. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels: four instances of one
hardened `tag_bank` partition (one GDS, one constraint set) inside the top, `slc_tag_engine`. The specification is in
`doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Routed bank from its GDS: M2 to M6 wiring; the SRAMs are abstracts, drawn empty](doc/layout_bank.png)

The picture is the bank of run P6, drawn from its GDS by `scripts/gds_picture.py`.

**The design is not signed off.** The bank went through its first full pass to GDS and its whole `signoff run`. That
run failed gatesim on a fault of the reference model, since mended, and leaves four checks open. The top reached
detailed routing. What is open is listed here and in `signoff/pending`.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists the runs and their records. Bench figures come from the bank's
whole sign-off run of run P6 (the bench of commit 55838a3, the workload run); the bench's twelve runs pass at both levels and
take about 15 s together.

| target | specification | measured | run |
|---|---|---|---|
| lookup latency, request accept to response valid | at most 8 cycles | 8 | bench, `+test=workload` |
| lookup interval, one port to one bank | at most 1.0 cycle | 1.000 | bench, `+test=workload` |
| partial tag-write interval per bank | at most 2.0 cycles | 2.000 | bench, `+test=workload` |
| clean of 1 MB of the slice's lines, all clean | at most 4,400 cycles | 4,268 | bench, `+test=workload` |
| setup and hold in every mode at SS and FF, flat, extracted | met | flat timing not run (no routed top yet); bank alone: setup -2.1 ps at SS at 4 endpoints, hold +1.6 ps | P6 sign-off |
| top setup at SS | met | -204.6 ps after global route, 1,446 endpoints (bank outputs to the merge buffer) | P7, global route |
| SLVT share of cells | at most 25% | bank 7.1% (routed), top 19.8% (placed) | P6, P7 |
| static IR drop per rail | 3% (bank 0.5%, top 2.5%) | bank 1.81% at the tag-directory SRAMs, cells within 0.43%; top not run | P6 sign-off |
| power on the workload | | bank 54.5 mW | P6 sign-off |
| top aspect ratio | 2:1 | 524.34 x 262.17 um | P7 |
| bank utilization | 54% at the floorplan | 54.4% at the floorplan, 55.6% routed (cells, taps, macros over the core) | P6 |
| bank outline at 54% of the measured cell area | | 203.472 x 91.8 um (4,128.8 um2 of cells with scan flops) | P6 |
| keep-out 24 x 24 um at 60% of width, 45% of height | no cells, macros or routing below M8 | empty; 14.18 um above the south row | P7 placement, `scripts/check_floorplan.tcl` |
| channels between banks | at most 12 um | 12.00 um | P7 placement |
| scan chains | at most 500 flops, inside one level | bank 12 of at most 426; top 14 `clk` of at most 440 and 2 `hclk`; shift simulation passes on the routed bank | P6, P7 |
| cells | bank 24,000, top 16,000 (estimates) | bank 28,618 synthesized, 33,095 routed; top 39,646 synthesized, 46,567 after global route | P6, P7 |
| mutants, coverage | 26 of 30; 90% of lines and branches | 28 of 30 at both levels; bank 97.9% and 97.4%, top 98.6% and 97.9% | P6 sign-off; `build/cov` runs of commit 55838a3 |
| one partition constraint set and one bank GDS | | `constraints/tag_bank_budget.sdc`; bank GDS of run P6 | P6 |

## Status

Done and landed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`: the plan's findings R1 to R14, the second set of cases C1 to C5, the protocol-model findings
  M1 to M4 and the floorplan finding F1).
- Two Murphi models (`make model`) that check ownership, data, order and deadlock at the smallest colliding sizes, each
  with planted faults that it catches.
- The full RTL at the planned size (34 SRAMs), the reference model and the self-checking bench with twelve runs.
  Mutants: 28 of 30 at both levels (bar 26), with the control-logic bar met. Coverage: bank 97.9% of lines and 97.4% of
  branches, top 98.6% and 97.9%. Both are in CI.
- Constraints by mode at both levels and the partition constraint set; the flow to GDS at both levels: synthesis,
  floorplan with scan swap, power grid, placement with chain stitching, clock tree, global and detailed route, an ECO
  stage, fill and GDS, and the bank's views one corner a session.
- The bank's first full pass (run P6) and its whole sign-off run. Its gatesim failure on the final netlist (`stress`
  seed 2) came from the reference model, which checked a victim against a directory that missed an earlier
  allocation whose response still waited in a response FIFO. With the model mended, gatesim passes on both netlists
  from every start (`signoff run --only lock,design,bench,gatesim` with the model of commit 05ecf81).
- Own checks: the floorplan and scan-target check, the scan shift simulation through every chain, the four-state reset
  check, flat timing across the levels with the partition budget table, the clock report, and the SLVT and utilization
  check, each seen to fail on a bad input. Flat timing and the budget table have run only on trial inputs (placed
  databases with estimated parasitics), since the top is not routed yet.

Open:

- The top's first full pass (run P7) reached detailed routing: placement, clock tree and global route are done, with no
  overflow, but detailed routing started from 17,728 markers and was stopped in its second iteration (13,261 markers
  at 30%). So the top has no GDS and no whole sign-off run,
  and flat timing, the partition budget table, the top's clock report and its IR analysis with the bumps have not run.
  Their rows stand in `signoff/pending`.
- Top setup misses by 204.6 ps after global route (run P7), on paths from a bank's `req_ready` through the router to the
  merge buffer's clock gates and registers. The banks' clock pins come 6 to 100 ps later than the lead their views ask
  for (`u_bank1` at 348 ps against 246 ps), and the path has about 615 ps of top logic ending at clock gates that are
  clocked about 110 ps ahead of the registers. It needs a registered copy of the banks' ready signals at the top and a
  clock trunk of its own for the bank pins.
- Bank (run P6): the whole sign-off run leaves open the IR drop at the tag-directory SRAMs (1.81% against 0.5%), the
  RTL comparison (Yosys re-encodes two state machines, and `cln_op[0]` comes from a clean-queue entry
  without reset), setup by 2.1 ps at 4 endpoints, one net of `scan_en`'s tree over the slew limit and `scan_in[7]`
  without a port buffer. The ECO stage (`flow/scripts/eco.tcl`) repairs the last three but was not applied to this
  layout.
- RTL freeze is not declared. The first full pass calls for RTL changes (the clean queue's reset, the top's ready path)
  and for synthesis without state-machine re-encoding, which lay both levels out again. The bank's outline at 54% of
  its measured cell area is 203.472 x 91.8 um (run P6), and the top follows it at 524.34 x 262.17 um.
- Both levels are larger than estimated: the bank has 28,618 cells against 24,000 (5,107 flops, of which 1,792 are the
  data-line PLRU), the top 39,646 against 16,000 (the 64-entry write-back address table, response FIFOs and crossing
  registers). `MERGE_ENTRIES` stays at 8, since 4 would save about 240 flops, under 1% of the top.
- The lookup takes 8 cycles, exactly its bound, since the bank's timing restructure took the plan's spare cycle.
- Mutant survivors at seed 0, with the bar met: bank 4 (replay age bit of entry 7, not reached by the bench) and 24
  (install ID, which reaches no output); top 16 and 28, which change only timing.
- The bench's case for a tag line replaced during its clean read-out (M1) did not catch a planted fault, and the
  bank-pipeline model still describes the pipeline before the timing restructure (a directory write at b+3 and one
  bypass).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, places the bank through global and
detailed placement (`flow/ci_place.sh`), writes the bank's views, synthesizes the top against them, runs
`signoff run --early` on the placed bank and the synthesized top, and holds the placed bank and the floorplanned top to
the floorplan and scan targets (`scripts/check_floorplan.tcl`). A run from a clean checkout of commit 359589c took
27 minutes on 8 threads.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, power grid and placement with chain stitching, at both levels; bank views in between |
| `make bank-final` | the bank from synthesis to GDS: clock tree, route, ECO and final stages after placement |
| `make views` | the routed bank's LEF and one Liberty view a corner, each corner in a session of its own |
| `make final` | both levels to GDS, the top on the bank's views and with the bank's GDS |
| `make signoff` | the whole `signoff run` of the bank, then of the top |
| `make flat-timing` | flat timing in sta across the levels, both modes at SS and FF, and the partition budget table |
| `make clock-report`, `make vt-share` | clock arrival and skew of each level and bank placement; SLVT share and utilization |
| `make bumps` | writes the top's bump pattern for the IR analysis (`signoff/slc_tag_engine.bumps.toml`, generated) |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models and (`make -C formal faults`) their planted faults; outside CI |

A stage is redone when the content of its inputs changes (`scripts/stage.sh` keeps a digest of them in
`build/LEVEL/stamps/`). `build/` is never committed.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff` (version 1.6d), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform, Yosys with `read_slang`, and OpenSTA.
- Verilator 5 (bench), Icarus Verilog (four-state reset check), KLayout's Python module (`$PYTHON_EXE`, layout pictures).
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
| `flow/` | ORFS synthesis settings and our own stages from floorplan to GDS, and the bank's views |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, four-state reset check, flat timing and budget table, clock report, SLVT share; layout pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/`, `runs/` | specification, interface, review table; the table of runs and their records |
