# Tajumulco-SLC

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of a 4 MB system cache: the slice's data-line directory,
a tag cache in front of the tag-storage region in DRAM, a range walker that cleans and invalidates address ranges, and the
buffers between them. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels: four instances of one
hardened `tag_bank` partition (one GDS, one constraint set) inside the top, `slc_tag_engine`. The specification is in
`doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Routed top of run P12 from its GDS, with the bank of run P11 merged four times; the SRAMs are abstracts, drawn empty](doc/layout_top.png)

![Routed bank of run P11 from its GDS: M2 to M6 wiring; the SRAMs are abstracts, drawn empty](doc/layout_bank.png)

The pictures are the top of run P12 and the bank of run P11, drawn from their GDS by `scripts/gds_picture.py`.

**The design is not signed off.** Both levels have been to GDS from one commit's flow, and each has had a whole
`signoff run`. The bank (run P11, the frozen RTL with the clean queue's entries reset) ends OPEN: 26 checks pass,
setup (+28.4 ps), hold, electrical and the RTL comparison among them, and its IR drop of 0.504% on VDD against 0.5%
is the one miss. The top (run P12) was routed with one iteration of the detailed router, so that its sign-off run fit
the session, and keeps 16,931 router markers; its whole run ends FAIL with 20 checks passing (power, gatesim, equiv,
rtl, crossings, structure, bench, coverage and mutants among them). It fails on macros (the LEF that its layout holds
is not the routed bank's) and on ir, whose one failing item is a pending row written before the run: the drop itself
passes, 1.70% on VDD and 2.34% on VSS against 2.5%. It stays open on routing, DRC, LVS, slack, clocks, electrical and
levels. What is open is listed here and in `signoff/pending`.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists the runs and their records. Bench figures come from the
whole sign-off runs of runs P11 and P12 (the workload run); the bench's twelve runs pass at both levels.

| target | specification | measured | run |
|---|---|---|---|
| lookup latency, request accept to response valid | at most 8 cycles | 8 | bench, `+test=workload` (P11 and P12 sign-off) |
| lookup interval, one port to one bank | at most 1.0 cycle | 1.000 | bench, `+test=workload` |
| partial tag-write interval per bank | at most 2.0 cycles | 2.000 | bench, `+test=workload` |
| clean of 1 MB of the slice's lines, all clean | at most 4,400 cycles | 4,268 | bench, `+test=workload` |
| setup and hold in every mode at SS and FF, flat, extracted | met | flat: setup -33.4 ps at SS in func (332 endpoints, none inside the banks, 253 crossing a bank's boundary), hold -17.7 ps at FF in func (41), -21.9 ps at SS and -32.4 ps at FF in shift (99); bank alone: setup +28.4 ps, hold +2.4 ps | P12 flat timing (`runs/flat_timing_p12.txt`); P11 sign-off |
| top setup and hold at SS and FF | met | setup -45.5 ps at SS in func, 431 of 14,702 endpoints (from the input `cln_cmd_ready` to the clean queue's command registers); hold -11.3 ps at FF in func (27 endpoints, AXI read data inputs), -18.4 ps at FF in shift (30, `scan_in[57]`) | P12 sign-off |
| SLVT share of cells | at most 25% | bank 7.6% (33,603 cells), top 15.8% (55,209 cells, taps and fill included) | P11, P12 (`scripts/vt_share.tcl`) |
| static IR drop per rail | 3% (bank 0.5%, top 2.5%) | bank 0.504% on VDD (at a clock tree buffer) and 0.487% on VSS; top 1.70% on VDD and 2.34% on VSS, worst at the banks' supply pins (run P8: 3.52% and 3.47%) | P11 sign-off; P12 sign-off |
| power on the workload | | bank 54.5 mW; top 243.8 mW, each bank counted at its own run's 54.5 mW | P11 sign-off; P12 sign-off |
| top aspect ratio | 2:1 | 524.88 x 262.44 um | P12 |
| bank utilization | 54% at the floorplan | 54.3% at the floorplan, 55.7% routed (cells, taps, macros over the core) | P11 |
| bank outline at 54% of the measured cell area | | reported at the freeze: 203.472 x 91.8 um (P9); run P11 after the entries' reset: 203.904 x 91.8 um (4,138.6 um2 of cells with scan flops) | P9, P11 |
| keep-out 24 x 24 um at 60% of width, 45% of height | no cells, macros or routing below M8 | placed at (302.928, 106.098), 14.30 um above the south row; empty of cells, macros and supply wiring, with routing blockages on M1 to M7, but the routed top has 24 signal wire shapes below M8 in it | P12 (`scripts/check_floorplan.tcl` on the final database); the placed bank and floorplanned top in CI |
| channels between banks | at most 12 um | 12.00 um | P12 floorplan |
| scan chains | at most 500 flops, inside one level | bank 12 of at most 425; top 14 `clk` of at most 440 and 2 `hclk` of 235; the shift simulation passes through all 12 bank chains (P11) and all 64 top chains (P12), routed | P11, P12 |
| cells | bank 24,000, top 16,000 (estimates) | bank 28,726 synthesized, 30,768 routed; top 40,075 at the floorplan, 47,077 routed | P11, P12 |
| mutants, coverage | 26 of 30; 90% of lines and branches | 28 of 30 at both levels; bank 97.9% and 97.5%, top 98.6% and 97.9% | P11 and P12 sign-off |
| one partition constraint set and one bank GDS | | `constraints/tag_bank_budget.sdc`; the top of P12 merges run P11's bank GDS four times | P12 |
| partition budgets held in all four placements | every port | 35 of 48 ports in func at SS; 8 not held and 5 untimed | P12 flat timing (`runs/budget_table_p12_func.rst`) |

## Status

Done and landed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`: the plan's findings R1 to R14, the second set of cases C1 to C5, the protocol-model findings
  M1 to M4 and the floorplan finding F1).
- Two Murphi models (`make model`) that check ownership, data, order and deadlock at the smallest colliding sizes, each
  with planted faults that it catches.
- The full RTL at the planned size (34 SRAMs), frozen at commit 8d3da7c with one change since (the clean queue's
  entries' reset, commit ba11768), the reference model and the self-checking
  bench with twelve runs. Mutants: 28 of 30 at both levels (bar 26), with the control-logic bar met. Coverage: bank
  97.9% of lines and 97.5% of branches, top 98.6% and 97.9%. Both are in CI.
- Constraints by mode at both levels and the partition constraint set; the flow to GDS at both levels: synthesis,
  floorplan with scan swap, power grid, placement with chain stitching, clock tree (at the top with a repeater trunk for
  each bank's clock pin), global and detailed route, an ECO stage, fill and GDS, and the bank's views one corner a
  session.
- The bank (run P11): GDS, views one corner a session, and a whole sign-off run that ends OPEN with 26 checks passing
  (setup +28.4 ps, hold +2.4 ps, electrical, the RTL comparison, gatesim, DRC and the LVS pin trace among them) and
  its IR drop the one miss.
- The top (run P12): GDS with the bank of run P11 merged, its whole sign-off run, flat timing in both modes at SS and
  FF, the partition budget table, the clock report, the SLVT share and the scan shift simulation on the routed layout.
- Own checks: the floorplan and scan-target check, the scan shift simulation through every chain, the four-state reset
  check, flat timing across the levels with the partition budget table, the clock report, and the SLVT and utilization
  check, each seen to fail on a bad input. The reset check could not elaborate the RTL from commit 55838a3 (the SRAM
  models' fault package) until commit 8d3da7c; it passes on the frozen RTL and on the RTL with the entries' reset.

Open:

- The top (run P12) keeps 16,931 router markers: its detailed route ran one iteration (31 minutes) and was bounded
  there so that the whole sign-off run fit the session, since the second iteration ran at about an hour's pace. The
  markers fail routing, DRC and the LVS pin trace (731 shorts), and stand behind some of its timing and slew figures.
  The next step is the router's later iterations on the same global route (`ROUTE_FROM=5_1_grt`).
- Top timing (run P12 sign-off): setup -45.5 ps at SS in func (431 endpoints), nearly all from the input
  `cln_cmd_ready` to the clean queue's command registers, where the hold repair at global route buffered the input
  and cost 44 ps; hold -11.3 ps at FF in func (AXI read data inputs) and -18.4 ps in shift (`scan_in[57]`). Flat:
  setup -33.4 ps, hold -17.7 ps at FF in func and -32.4 ps in shift, none inside the banks.
- Top electrical and clocks (run P12): 65 pins over the slew limit at SS (the loads of response FIFO 1, up to
  502 ps); port-register skew 88.1 ps at SS against 50 ps (363 of 963 port registers); clock slew 96.2 ps at TT at a
  write-back buffer register against 60 ps. The top's registers spread 161.5 ps at SS (401.6 to 563.1 ps).
- The top's layout holds the LEF of the bank's views after its tree, whose obstructions end 0.114 um lower than the
  routed bank's; sign-off's macros check fails on these 12 differences (the tree stage had blocked the bank's whole
  outline, so the router kept clear). The views now block the whole outline on every occupied layer, so both LEFs are
  the same for the next top layout; the top of run P12 was not made with that change.
- The keep-out of the routed top (run P12) holds 24 signal wire shapes below M8, despite its routing blockages on M1
  to M7, all within 0.5 um of its edges (19 of one net along the south edge); the floorplan check fails on them. The check's
  wire test had never run on a routed database and stopped on a method that this OpenROAD lacks; it now reads wires
  shape by shape.
- Bank (run P11): IR drop 0.504% on VDD against 0.5%, at a clock tree buffer of the register tree.
- The bank's outline is derived from the cell area at each run rather than fixed: run P11's is one 0.432 um step wider
  than the outline reported at the freeze.
- Both levels are larger than estimated: the bank has 28,726 cells against 24,000 (5,109 flops, of which 1,792 are
  the data-line PLRU), the top 40,075 at its floorplan against 16,000 (the 64-entry write-back address table, response
  FIFOs and crossing registers). `MERGE_ENTRIES` stays at 8, since 4 would save about 240 flops, under 1% of the top.
- The lookup takes 8 cycles, exactly its bound, since the bank's timing restructure took the plan's spare cycle.
- Mutant survivors at seed 0, with the bar met: bank 4 and 24 (replay age order, install ID), with every control
  mutant caught (run P11); top 16 and 28, which change only timing, and control 94 and 105 (run P12).
- The bench's case for a tag line replaced during its clean read-out (M1) did not catch a planted fault, and the
  bank-pipeline model still describes the pipeline before the timing restructure (a directory write at b+3 and one
  bypass).

## RTL freeze

The RTL is frozen at commit 8d3da7c. The first full passes (runs P6 and P7) called for two RTL changes, both made
before it, and for one synthesis setting:

- The clean queue's command register has a reset, so synthesis no longer ties `cln_op[0]` against an unknown first
  value in the RTL (run P6, RTL comparison).
- Each merge-buffer entry's clock gate opens on any accepted write that hits the entry or may allocate it, and the
  drain grant, which comes late from the banks' ready signals, only selects between load and hold (run P7, the worst
  setup endpoints). The behaviour is unchanged, and the bench, coverage and mutants pass at both levels.
- Synthesis runs without Yosys's state-machine re-encoding (`-nofsm`), which had changed two state registers' codes
  (run P6, RTL comparison).

Later RTL changes need a reason from a report, a review or a failing test, written in the commit. One has been made:

- Commit ba11768 gives the clean queue's entries a reset, since run P9's RTL comparison failed on `cln_op[0]`: with
  no reset, synthesis tied the entries' bit 0 to the 1 that every queued code carries. The bench, coverage and mutants
  pass on it, and the RTL comparison of run P11 passes.

The bank's outline at 54% of its measured cell area is **203.472 x 91.8 um** (18,678.7 um2). The frozen RTL
synthesizes to 28,718 cells, 4,130.2 um2 with scan flops; with the SRAMs' 5,890.3 um2 that fills 54% of a core
203.34 um wide at the fixed core height of 91.26 um, rounded up to the 0.432 um outline grid (run P9). The top
follows at 524.34 x 262.17 um. The flow still derives the width from the cell area rather than fixing it: after the
entries' reset (8.4 um2 more) the width for 54% is 203.51 um, so run P11's bank is **203.904 x 91.8 um**
(18,718.4 um2, 54.3% at the floorplan), one grid step wider, and run P12's top is 524.88 x 262.44 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, places the bank through global and
detailed placement (`flow/ci_place.sh`), writes the bank's views, synthesizes the top against them, runs
`signoff run --early` on the placed bank and the synthesized top, and holds the placed bank and the floorplanned top to
the floorplan and scan targets (`scripts/check_floorplan.tcl`). A run from a clean checkout of commit 8d3da7c took 44 minutes on 4 threads (`make test THREADS=4`, an empty HOME); one of commit 359589c took
27 minutes on 8 threads, and one of commit 4bdfc9c 31 minutes on 8 threads (`bash .ci/run` on a clean clone, an empty
HOME).

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, power grid and placement with chain stitching, at both levels; bank views in between |
| `make bank-final` | the bank from synthesis to GDS: clock tree, route and final stages after placement; the final stage (and the views) take the routed database, or with `FINAL_SOURCE=6_eco` the ECO stage's, whose router pass takes as long as the bank's whole detailed route |
| `make views` | the routed bank's LEF and one Liberty view a corner, each corner in a session of its own |
| `make final` | both levels to GDS, the top with the bank's GDS: the top's synthesis, floorplan and placement read the bank's views after its tree (`views_cts`), so that they can run while the bank routes, and its tree and later stages the routed bank's views |
| `make signoff` | the whole `signoff run` of the bank, then of the top |
| `make flat-timing` | flat timing in sta across the levels, both modes at SS and FF, and the partition budget table |
| `make clock-report`, `make vt-share` | clock arrival and skew of each level and bank placement; SLVT share and utilization |
| `make bumps` | writes the top's bump pattern for the IR analysis (`signoff/slc_tag_engine.bumps.toml`, generated) |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models and (`make -C formal faults`) their planted faults; outside CI |

A stage is redone when the content of its inputs changes (`scripts/stage.sh` keeps a digest of them in
`build/LEVEL/stamps/`). `build/` is never committed. The route stage takes `ROUTE_FROM=5_1_grt` to start again from
its saved global route, and `ROUTE_END_ITER=N` to stop the detailed router after iteration N.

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
