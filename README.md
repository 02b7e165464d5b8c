# Tajumulco-SLC

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of a 4 MB system cache: the slice's data-line directory,
a tag cache in front of the tag-storage region in DRAM, a range walker that cleans and invalidates address ranges, and the
buffers between them. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels: four instances of one
hardened `tag_bank` partition (one GDS, one constraint set) inside the top, `slc_tag_engine`. The specification is in
`doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for chip integration in `doc/integration.rst`.

![The routed top of run P18 (its final database): the four banks and the write-back buffer's two SRAMs as outlines, the keep-out in red, and the top's cells coloured by unit](doc/layout_top.png)

The picture is drawn from the database by `scripts/floorplan_picture.tcl` and `scripts/floorplan_picture.py`; the
bank's is in `doc/layout_bank.png`.

**The design is not signed off at the top.** Run P18 rebuilt both levels from a clean clone with an empty build folder
(`runs/p18.rst`). The bank is signed off: its whole sign-off run ends `SIGNOFF PASS tag_bank: 29 passed` (setup +18.9
ps, hold +5.3 ps). The top's ends `SIGNOFF FAIL slc_tag_engine: 28 passed; failed: drc, electrical`: the DRC deck now
finds no marker (run P16's 16 inside the banks are gone with the bank's M5 straps moved clear of the SRAM pin edges;
the item that failed is the old pending row, now removed), and one pin reads 346.2 ps of slew against 320 ps. Flat
timing across both levels misses setup by 8.5 ps and hold by 3.2 ps, at one endpoint each. Release 1.0 is not
declared. What is open is listed here and in `signoff/pending`.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists the runs and their records.

| target | specification | measured | run |
|---|---|---|---|
| lookup latency, request accept to response valid | at most 8 cycles | 8 | bench, `+test=workload` (P18 sign-off at both levels) |
| lookup interval, one port to one bank | at most 1.0 cycle | 1.000 | bench, `+test=workload` |
| partial tag-write interval per bank | at most 2.0 cycles | 2.000 | bench, `+test=workload` |
| clean of 1 MB of the slice's lines, all clean | at most 4,400 cycles | 4,268 | bench, `+test=workload` |
| bank setup and hold, SS and FF, both modes | met | setup +18.9 ps at SS, hold +5.3 ps at FF, both modes; slew 285.6 ps at worst (FF) | P18 bank sign-off (SIGNOFF PASS) |
| top setup and hold at SS and FF | met | setup +12.6 ps at SS, hold +4.4 ps at FF, both modes; **1 pin over the slew limit** (346.2 ps at SS, `eco_split_2316764/A`) | P18 top sign-off |
| setup and hold, flat, extracted | met | **missed**: setup -8.5 ps at SS in func (`fill_data[42]` into `u_bank1`, reached at 894 ps of slew), hold -0.9 ps (func) and -3.2 ps (shift) at FF (`req1_addr[10]`); run P16: met | P18 flat timing (`runs/flat_timing_p18.txt`) |
| SLVT share of cells | at most 25% | bank 7.7% of 34,685 cells, top 14.0% of 55,074 cells (P18 final layouts) | `scripts/vt_share.tcl` |
| static IR drop per rail | 3% (bank 0.5%, top 2.5%) | bank 0.494% on VDD and 0.487% on VSS (at a tag-directory SRAM); top 1.75% on VDD and 2.45% on VSS at `u_bank0` | P18 sign-off at both levels |
| power on the workload | | bank 56.8 mW; top 254.8 mW with the four banks (estimates: typical-only SRAM views) | P18 sign-off at both levels |
| top aspect ratio | 2:1 | 524.34 x 262.17 um | P13 floorplan |
| bank outline at 54% of the frozen cells and SRAMs | 203.472 x 91.8 um | 203.472 x 91.8 um, fixed in the settings; 54.7% at placement (P18) | P13, P14, P18 |
| keep-out 24 x 24 um at 60% of width, 45% of height | no cells, macros or routing below M8 | (302.604, 105.977) to (326.604, 129.977), 14.18 um above the south row; no cell, macro, signal or supply wire below M8 in it on the routed top | P18 floorplan check on the routed top (PASS, 39 checks) |
| channels between banks | at most 12 um | 12.00 um | P13 floorplan |
| scan chains | at most 500 flops, inside one level | bank 12 of at most 425; top 14 `clk` of at most 441 and 2 `hclk`; shift simulation through every chain passes on the final layouts of P18 (bank, 12 chains; top, 64 chains) | P18 |
| cells | bank 24,000, top 16,000 (estimates) | bank 28,726 synthesized, 34,685 in the final layout with taps, without fill; top 40,320 synthesized, 55,074 in the final layout with taps | P18 |
| mutants, coverage | 26 of 30; 90% of lines and branches | both levels pass sign-off's mutants and coverage checks (survivors: bank 24, shown equivalent; top 15) | P18 sign-off at both levels |
| one partition constraint set and one bank GDS | | `constraints/tag_bank_budget.sdc` (unchanged since the rebudget, commit bfff58c) | |
| partition budgets held in all four placements | every port | **2 not held**, run P18 in func at SS: 41 of the 43 timed ports held, 5 untimed in func (`busy` and the test ports); `rsp_src` at `u_bank3` (701.3 ps against 700) and `rsp_valid` at `u_bank3` (688.1 against 660) | `doc/budget_table.rst`, `runs/budget_table_p18_func.rst` |

## Status

Closed:

- The bank's outline is fixed at the freeze figure, 203.472 x 91.8 um (commit 0b93df6), and the top follows at
  524.34 x 262.17 um.
- The rebudget, once, in commit **bfff58c**: each bank port's budget comes from run P12's flat extracted timing, split
  into the top's part, the bank's part and the clock arrival difference (`scripts/budget_components.tcl`,
  `scripts/rebudget.py`, `doc/budget_derivation.rst`, reasoning by port group in `doc/budgets.rst`).
  `constraints/tag_bank_budget.sdc` and the bank's port budgets in `signoff/tag_bank.toml` have not changed since.
- The bank is signed off: run P18 built it from a clean clone with an empty build folder, and its whole sign-off run
  ends `SIGNOFF PASS tag_bank: 29 passed` with the lock check passed (`runs/p18.rst`; runs P15 and P16 had passed too).
  Its final takes a threshold stage (`flow/scripts/eco_vt.tcl`, commit 99dc198): the routed bank's last hold misses
  (-2.0 ps at FF on two scan-shift paths) mended by 25 register swaps to a slower flavour of the same outline and pins,
  with no new wiring and setup unchanged.
- Top DRC: the bank's core M5 straps stand clear of every SRAM pin edge (offset 1.000 um, commit aec349f), and the
  deck finds no marker on the top of run P18 (run P16: 16 of M4.S.2 inside the banks, `runs/bank_p17_trial.rst`).
- Top timing at sign-off: setup +12.6 ps, hold +4.4 ps, both modes (run P18; the merge buffer's restructure of commit
  db75708 removed run P15's setup miss from `u_bank1/req_ready`).
- The ECO and drive stages survive a router stop on a pin without an access point (DRT-1231): the session lists the
  net and stops, and the next reroutes it with the others (`flow/scripts/eco_attempts.sh`, commit 9033c7f); run P18's
  top ECO stage took two sessions and routed to 0 markers. A second run of the router in the stopped session had
  stalled at 79 and 491 markers (run P17).
- The top routes to 0 router markers, and its sign-off passes routing (0 violations, 0 shorts, 0 opens) and the LVS pin
  trace (run P12: 11,631 violations, 731 shorts).
- The top's clock tree: port-register skew 31.2 ps at SS against 50 ps, clock slew 50.9 ps at TT against 60 ps (run
  P18; run P12: 88.1 and 96.2 ps).
- The keep-out of the routed top holds no signal or supply wire below M8, and the top's layout holds the routed bank's
  LEF (sign-off's macros check).
- Bank IR drop: the M5 straps at 2.7 um took the worst VDD drop from 0.504% (run P11, at a clock buffer) to 0.494%
  (runs P13 to P18, at a tag-directory SRAM).
- Bank port-register skew: leaf balancing (`flow/scripts/balance_leaves.tcl`) took run P13's 55.4 ps at SS to a pass
  in run P14 (15.7 ps in run P18).
- `cln_cmd_ready`: the clean queue was restructured (commit 28cde18) so that the input only selects between prepared
  next states of seven flops; a proof against the previous queue (equal outputs, but for a completion in its
  command's own transfer cycle, which the interface document calls stray) and the bench, coverage and mutants pass.
- Verification items: the M1 bench case catches its planted fault; named reset cases for each reset alone in
  mid-traffic, during a walk and in the first cycle after it; mutant survivors bank 4, top 28, 94 and 105 caught by new
  cases, bank 24 shown equivalent; the bank-pipeline model follows the frozen pipeline with 20 planted faults caught
  (`make model`, under five minutes each); every row of `doc/design_review.rst` names its test and status.
- Hand-off views: `make handoff` builds and reads back every view of both levels from run P18's final layouts; the
  LEF, Liberty and SDC of both levels are committed under `handoff/` (commit b990efd) and held equal to the built ones
  by sign-off's `rebuilt` check, which passed at both levels in run P18.
- The hand-over budget table (`doc/budget_table.rst`) is generated by `scripts/handover_budget_table.py` (`make
  budget-table RUNS=...`) from flat timing: each port's budget before and after the rebudget, its worst outside time,
  and its worst flat setup and hold slack in each placement in both modes at SS and FF. It holds run P18's layouts,
  whose top is not signed off.
- Integration notes (`doc/integration.rst`) and the interface document checked against the frozen RTL.

Open:

- Top slew (run P18, pending row `slc_tag_engine:electrical`): one pin over the limit, `eco_split_2316764/A` at 346.2
  ps at SS and 326.5 ps at TT against 320 ps, the input of a buffer that the ECO stage's load split placed. Its driver
  reads under the drive stage's threshold at its own pin; the wire to the buffer degrades the slew, and the drive
  stage judges drivers only. This is the only check that keeps the top from SIGNOFF PASS.
- Flat timing (run P18, `runs/flat_timing_p18.txt`, pending row `flat_timing`): setup -8.5 ps at SS in func at one
  endpoint, `u_axi_manager/fill_data[42]` into `u_bank1/u_fill.write_data[42]`: the top's wire reaches the bank pin at
  894 ps of slew, and the bank's first buffer then takes 449 ps. The top's own timing reads the path at +152.2 ps,
  since the bank's Liberty view does not charge the input slew as its first buffer does, and no check of either level
  holds the slew at a bank pin. Hold -0.9 ps (func) and -3.2 ps (shift) at FF at one endpoint, `req1_addr[10]` into
  `u_req_port1.input_entry[35]`, which the top's sign-off reads at +4.4 ps. Run P16's flat timing was met.
- Slew at the banks' pins is held by no check (found by a probe): the bank's Liberty views carry no `max_transition`,
  so neither the top's repair nor sign-off's slew check judges a bank pin. A trial drive stage on run P18's ECO
  database (not committed) counted 244 nets whose loads read over 288 ps while their drivers did not, up to 1,396 ps;
  on the final layout, sign-off's slew check passed `u_bank1/fill_data[42]`, which the top's timing reaches at 894 ps,
  and found only the one cell pin above. Flat timing then pays at the bank's first buffer, as at `fill_data[42]`.
- Budget table (run P18, func at SS, pending row `budget_table`): 2 of the 43 timed bank ports not held in every
  placement: `rsp_src` at `u_bank3` (701.3 ps outside against 700) and `rsp_valid` at `u_bank3` (688.1 against 660).
  The drive stage now repairs setup against each port's budget (commit a373a66, `flow/scripts/budget_ports.tcl`),
  which took `fill_data` to 621.3 ps against 630 (run P16: 644.1); its repair on `rsp_valid` at `u_bank3` stopped at
  -7.8 ps (RSZ-0062), and rerouting lost more.
- Bank utilization on the final layout (run P18): 56.5% against `scripts/vt_share.tcl`'s bar of 56.0% (the
  specification's 54%, which set the outline at RTL freeze, plus 2 points); 54.7% at placement, and the tree and hold
  repair add the rest. Not worked on.
- The ECO stage's load split chooses nets by the worst slew among all their pins, which for a load includes the wire's
  degradation that neither the flow's limit report nor sign-off judges; in run P16's top it split 32 nets that were
  not over the limit at their drivers. The drive stage judges at the driver. Not changed, since the stage serves the
  signed-off bank too.
- The write-back buffer's scan chains cross gated branches (run P15: 1,539 of the 2,383 scan inputs that the hold
  repair buffered after the tree were reached from a flop under another clock gate); chains that take each gate's
  flops together were tried on a copy of run P15's top (hold buffers after the tree 2,322 to 806) and are not
  committed.
- Mutant survivors: top 15 (`write_soon` in `bank_tagstore.sv`, a one-cycle delay of an internal read-out that no
  check at the ports can see) and bank 24 (equivalent).
- RTL weaknesses found while checking the interface, kept as software rules since the RTL is frozen: ERR_STATUS
  clears bit by bit, and a clear written after `hresetn` alone sends the reset configuration to the `clk` side.
- Release 1.0 has not been declared: it waits for the top's sign-off and flat timing. `make signoff RELEASE=1` runs
  the release bars at both levels; it has not been run.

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

Later RTL changes need a reason from a report, a review or a failing test, written in the commit. Three have been made:

- Commit ba11768 gives the clean queue's entries a reset, since run P9's RTL comparison failed on `cln_op[0]`: with
  no reset, synthesis tied the entries' bit 0 to the 1 that every queued code carries. The bench, coverage and mutants
  pass on it, and the RTL comparison of run P11 passes.
- Commit 28cde18 restructures the top's clean queue into two send entries taking turns on the pins, since run P12's
  sign-off missed setup by 45.5 ps from `cln_cmd_ready` into its command registers. The input now reaches 7 flops
  through at most 2 cells (258 cells and 107 registers before). A completion taken in its command's own transfer cycle
  is now stray, as the interface document already said. An unbounded proof (`sby`, pdr) holds it equal to the previous
  queue otherwise; the bench (16 of 16), coverage and mutants pass on it.
- Commit db75708 makes the merge buffer write an accepted tag write both into the entry that holds its line and into
  its reserved free entry; the banks' late drain grant then decides only which of the two is valid after the edge,
  since run P15's sign-off missed setup by 28.0 ps on 399 entry bits from `u_bank1/req_ready`, through 478 ps of
  merge-or-allocate logic. The bench, coverage and mutants pass on it, and run P16's top meets setup (+11.7 ps).

The bank's outline at 54% of its measured cell area is **203.472 x 91.8 um** (18,678.7 um2), reported at the freeze
(run P9) and fixed in `flow/tag_bank/settings.tcl` since commit 0b93df6; the top follows at 524.34 x 262.17 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, places the bank through global and
detailed placement (`flow/ci_place.sh`), writes the bank's views, synthesizes the top against them, runs
`signoff run --early` on the placed bank and the synthesized top, and holds the placed bank and the floorplanned top to
the floorplan and scan targets (`scripts/check_floorplan.tcl`). A run from a clean checkout of commit 8d3da7c took 44 minutes on 4 threads (`make test THREADS=4`, an empty HOME); one of commit 359589c took
27 minutes on 8 threads, one of commit 4bdfc9c 31 minutes, one of commit 2b32c29 26 minutes, one of commit 2d6c0ae 36 minutes (beside
other runs) one of commit 2eef6c7 10 minutes, one of commit ed3b327 12 minutes and one of commit 3fb17e3 15 minutes (all three beside other runs, on a faster machine) on 8 threads (`bash .ci/run`
on a clean clone, an empty HOME; "test: 7 passed, 0 failed").

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, power grid and placement with chain stitching, at both levels; bank views in between |
| `make bank-final` | the bank from synthesis to GDS: clock tree, route, threshold and final stages after placement; each level names the stage its final takes (`BANK_FINAL_SOURCE`, default `6_vt`, the threshold stage; `6_eco` the ECO stage; `TOP_FINAL_SOURCE`, default `6_drive`, the top's drive stage after its ECO stage, which gives stronger drivers to nets whose slew reads near the limit on the routed parasitics and repairs hold to 6 ps); each ECO router pass runs over the whole level |
| `make views` | the routed bank's LEF and one Liberty view a corner, each corner in a session of its own |
| `make final` | both levels to GDS, the top with the bank's GDS: the top's synthesis, floorplan and placement read the bank's views after its tree (`views_cts`), so that they can run while the bank routes, and its tree and later stages the routed bank's views |
| `make signoff` | the whole `signoff run` of the bank, then of the top; `RECORD=1` writes the main figures into `runs/signoff.csv`, `RELEASE=1` runs the release bars |
| `make flat-timing` | flat timing in sta across the levels, both modes at SS and FF, and the partition budget table; `make budget-table RUNS=...` then writes the hand-over table `doc/budget_table.rst` |
| `make clock-report`, `make vt-share` | clock arrival and skew of each level and bank placement; SLVT share and utilization |
| `make bumps` | writes the top's bump pattern for the IR analysis (`signoff/slc_tag_engine.bumps.toml`, generated) |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models and all their planted faults (`make -C formal`), each model and fault under 300 s; outside CI |
| `make handoff` | every hand-off view of both levels from their final layouts into `build/handoff/`, read back by `scripts/check_handoff.sh`; `make handoff-bank` the bank alone, `make handoff-faults` the check on damaged views, `make handoff-commit` the LEF, Liberty and SDC into `handoff/` |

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
| `handoff/` | the committed hand-off views (LEF, Liberty by corner, SDC by mode) of each level, generated by `make handoff-commit` |
| `doc/`, `runs/` | specification, interface, review table; the table of runs and their records |
