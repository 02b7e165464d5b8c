# Tajumulco-SLC

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of a 4 MB system cache: the slice's data-line directory,
a tag cache in front of the tag-storage region in DRAM, a range walker that cleans and invalidates address ranges, and the
buffers between them. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels: four instances of one
hardened `tag_bank` partition (one GDS, one constraint set) inside the top, `slc_tag_engine`. The specification is in
`doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for chip integration in `doc/integration.rst`.

![The routed top of run P25 (its final database, after the budget stage): the four banks and the write-back buffer's two SRAMs as outlines, the keep-out in red, and the top's cells coloured by unit](doc/layout_top.png)

The picture is drawn from the database by `scripts/floorplan_picture.tcl` and `scripts/floorplan_picture.py`; the
bank's is in `doc/layout_bank.png`.

**Release 1.2, commit fcc1aa8: the RTL mended at five defects found at the ports, laid out once more (run P25),
signed off at both levels at the release bars, with flat timing met and every partition budget held.** At fcc1aa8
`make signoff RELEASE=1 THREADS=8` passed in 72 minutes (`SIGNOFF PASS tag_bank: 30 passed`, `SIGNOFF PASS
slc_tag_engine: 31 passed`, `own checks: PASS`, `make signoff: PASS`), and `bash .ci/run` in a clean clone with an
empty HOME passed in 840 s (`test: 7 passed, 0 failed`). Commits 1d8f5b6, 29341ab and d362296 mend the five defects,
each with a bench case that fails on the RTL before the mend and passes after it (commits f2e3e4d to 4c84ed5):

- a failed fill no longer gives its error to requests on the tag line whose way it took (`fill_error_victim`);
- the write-back buffer requests no address while all 64 entries wait for their write response, where it had sent the
  oldest entry again and then hung (`wb_backpressure`);
- after `rst_n` alone the `clk` ends of the crossings wait until the `hclk` ends have been reset and released, where a
  two-edge `rst_n` had replayed the last walk command (`core_reset_short`);
- the configuration registers keep their values through `hresetn` alone, so no restore sequence makes the `clk` side
  use half a TAG_BASE (`fabric_reset_restore`);
- STATUS never shows busy fallen before done, nor done during a WALK_CMD write's data phase (`status_walk_end`).

The bench's three changes of commits 829cefe, 60b0c33 and 584b84b run the register accesses, the walks, the waits for
quiescence and the final check each as one process that the cases call through a request flag, and each case as a
process of its own. Verilator had inlined every call, so its largest generated file was 22.1 MB and a bench build took
about 50 minutes; it is now 0.92 MB and about one minute, with the same accepts, responses and AHB polls cycle for
cycle in all 12 runs. The CI run of the commit before them did not finish in its three hours; `bash .ci/run` of commit cd91e1c in a clean
clone with an empty HOME passed in 1,836 s beside two layout and sign-off runs (`test: 7 passed, 0 failed`), and
at commit 07a2457 in 1,415 s beside the top's ECO stage; at commit 1758087's content (the flow's use of the bank's committed views) in 707 s, and at commit d8eba48 in 874 s beside the top's drive stage.

`make signoff` runs the hand-off views, the sign-off command at both levels and every own check, and fails if any of
them fails. The bank's final takes its ECO stage (commit 0ea9f17); the threshold stage (`flow/scripts/eco_vt.tcl`) that
release 1.1 took (runs P18 to P23, commit ecbc4d0) stays in the tree and runs with `BANK_FINAL_SOURCE=6_vt`. The top's
final takes the budget stage (commit 84cac32), after its drive stage.

Run P25 (`runs/p25.rst`) laid out the mended RTL from an empty build folder, after run P24's folder was lost
(`runs/p24.rst`). Every stage of the top reads the bank's committed hand-off views (commits 6648692 and 1758087), so the
top ran beside the bank from the start. The bank came out equal to run P24's at every stage and in every view. The top
went through its route, ECO and drive stages (commit 20a4fc6 for the drive stage's repairs), and then the new budget
stage: the drive stage had left `rsp_valid` at `u_bank3` 7.3 ps over its budget (flat timing: 671.4 ps against 660),
and the budget stage split the path's 58.3 ps wire to response FIFO 1 (flat timing: 657.7 ps at worst, all 43 timed
ports held). The first sign-off of the top failed on its crossings check, since the configuration did not name the
two signals that the short-`rst_n` mend puts into the `clk` ends' synchronizer reset (commit 1ec307a names them).

`make signoff RECORD=1 THREADS=14` at commit 9535a67, in the clone whose build folder run P25 had filled from empty,
took 53 minutes:

- `SIGNOFF PASS tag_bank: 29 passed` (record unchanged: setup +19.0 ps at SS, hold +5.0 ps at FF);
- `SIGNOFF PASS slc_tag_engine: 30 passed` (setup +17.1 ps at SS, hold +6.0 ps at FF, committed as 9393174);
- own checks: the four-state reset check, scan shift of both levels (12 and 64 chains), flat timing (met in both
  modes at SS and FF), the budget table (48 ports, 0 not held), the clock reports and the SLVT share and utilization
  (bank 56.0%, at its bar) all passed, and the floorplan check of the final bank failed, since it counted the fill
  cells (92.4%). Commit 1f96d16 leaves fill and decap out, as the specification does: 56.0%, 22 of 22 checks.

The stages were not run again from a clean checkout in one go: the build folder holds run P25's databases, made from
empty by the committed flow over two sessions (the drive stage's second run after commit 20a4fc6, the budget stage
after commit 84cac32), and `scripts/stage.sh` kept every stage whose inputs' content was unchanged. `make own-checks` at commit 9393174 then passed every check, and the release run at fcc1aa8 above
passed every step (`runs/p25.rst`).

**Release 1.1, the RTL before the mends: both levels signed off, flat timing met, every partition budget held.**
Release 1.1 is commit
ecbc4d0, with the layouts of run P22 (`runs/p22.rst`). Run P22 built both levels from RTL in a clean clone of commit
2af20d4 with an empty build folder, at 8 threads, and took commit d2c64bb (the drive stage's partition-budget repair)
before the top's drive stage, which ran in a second session from the saved ECO database. The views were committed in
the clone (ad9ee98 for the bank, 03630f2 for the top), and each level's whole sign-off ran with `--record` and then
with `--release`: `SIGNOFF PASS tag_bank: 29 passed` (record, a19dbbe), `SIGNOFF PASS slc_tag_engine: 30 passed`
(record, 03630f2), and at ecbc4d0 `SIGNOFF PASS tag_bank: 30 passed` and `SIGNOFF PASS slc_tag_engine: 31 passed`. Flat timing of these layouts is met in both modes at SS
and FF, and all 43 timed bank ports hold their budgets in all four placements (`doc/budget_table.rst`). One of the
project's own items stays open: the bank's final utilization reads 56.5% against the project's bar of 56.0%.
Release 1.0 (commit e784ec4, run P21) was signed off the same way, with one partition budget, `rsp_valid` at
`u_bank3`, 7.2 ps over.

**Run P23, not finished** (`runs/p23.rst`, on the RTL of release 1.1): the bank allows the kit's fractional-strength cells that
have a whole-strength twin of the same function (utilization, attempt 3), built in a clone of its own with that one
line of `flow/tag_bank/config.mk` changed. Its bank reads 54.0% on the final layout (run P22: 56.5%), setup +17.4 ps
and hold +6.1 ps in the flow, 0 router markers; its whole sign-off fails only on slew, 4 pins up to 326.0 ps against
320 ps at SS at two `OAI21xp5` drivers in `u_store` with 30 um of wire each, which the global route's estimate put at
282.5 ps, inside the route stage's 10% slew margin, before detailed routing added 15% of wire. The change is not
committed here until the bank passes; the release, the table below and the committed views stay run P22's.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists the runs and their records.

| target | specification | measured | run |
|---|---|---|---|
| lookup latency, request accept to response valid | at most 8 cycles | 8 | bench, `+test=workload` (P25 sign-off at both levels) |
| lookup interval, one port to one bank | at most 1.0 cycle | 1.000 | bench, `+test=workload` |
| partial tag-write interval per bank | at most 2.0 cycles | 2.000 | bench, `+test=workload` |
| clean of 1 MB of the slice's lines, all clean | at most 4,400 cycles | 4,271 (release 1.1: 4,268) | bench, `+test=workload` |
| bank setup and hold, SS and FF, both modes | met | setup +19.0 ps at SS, hold +5.0 ps at FF, both modes; 0 pins over the slew limit (worst 295.1 ps at SS) (release 1.1: +14.5 and +6.1 ps) | P24 and P25 bank sign-off, the same figures (`make signoff RECORD=1`, commit 9535a67) |
| top setup and hold at SS and FF | met | setup +17.1 ps at SS in func (`axi_rdata[78]` into `u_axi_manager/r_data[78]`), hold +6.0 ps at FF, both modes; 0 pins over the slew limit (worst 301.8 ps at SS, `input210/A`), the banks' pins judged (release 1.1: +7.0 and +6.1 ps) | P25 top sign-off (`make signoff RECORD=1`, commit 9535a67) |
| setup and hold, flat, extracted | met | met in both modes at SS and FF, no failing endpoint; across the bank boundary +44.7 ps of setup at SS and +9.0 ps of hold at FF (release 1.1: +60.2 and +30.6 ps) | P25 flat timing (`runs/flat_timing_p25.txt`) |
| clock tree | port-register skew 50 ps, clock slew 60 ps at TT | top: skew 23.8 ps at SS on `clk` (28.1 ps on `hclk`), clock slew 49.7 ps at TT; bank: 13.6 ps and 34.5 ps | P25 sign-off at both levels |
| SLVT share of cells | at most 25% | bank 6.3% of 33,696 cells, top 16.5% of 56,071 cells (final layouts, without fill) | P25, `scripts/vt_share.tcl` |
| static IR drop per rail | 3% (bank 0.5%, top 2.5%) | bank 0.494% on VDD and 0.487% on VSS at a tag-directory SRAM; top 1.72% on VDD and 2.41% on VSS at `u_bank0` | P25 sign-off at both levels |
| power on the workload | | bank 55.8 mW; top 251.0 mW with the four banks (estimates: typical-only SRAM views) | P25 sign-off at both levels |
| top aspect ratio | 2:1 | 524.34 x 262.17 um | P13 floorplan |
| bank outline at 54% of the frozen cells and SRAMs | 203.472 x 91.8 um | 203.472 x 91.8 um, fixed in the settings; 54.7% at placement, 56.0% on the final layout of runs P24 and P25, at the project's own bar of 56.0% (run P22, release 1.1: **56.5%**, over it) (run P23's bank, not signed off: 52.3% and 54.0%) | P13, P14, P22, P24 |
| keep-out 24 x 24 um at 60% of width, 45% of height | no cells, macros or routing below M8 | (302.604, 105.977) to (326.604, 129.977), 14.18 um above the south row; no cell, macro, signal or supply wire below M8 in it on the routed top | P25 floorplan check on the routed top (PASS, 39 checks) |
| channels between banks | at most 12 um | 12.00 um | P13 floorplan |
| scan chains | at most 500 flops, inside one level | bank 12 of at most 426 flops; top 16 of at most 441 (`clk` and `hclk`); shift simulation through every chain passes on the final layouts (bank, 12 chains; top, 64 chains with the banks') | P25 |
| cells | bank 24,000, top 16,000 (estimates) | bank 28,846 synthesized, 30,861 after routing and 33,696 in the final layout with taps, without fill; top 40,651 synthesized, 47,944 after routing and 56,071 in the final layout with taps, without fill | P25 sign-off and `vt_share.tcl` |
| mutants, coverage | 26 of 30; 90% of lines and branches | top 29 of 30 (survivor 15), lines 98.6%, branches 98.1%; bank 29 of 30 (survivor 23, equivalent: an install step's ID reaches no output), lines 97.9%, branches 97.5% | P25 sign-off at both levels |
| one partition constraint set and one bank GDS | | `constraints/tag_bank_budget.sdc` (unchanged since the rebudget, commit bfff58c) | |
| partition budgets held in all four placements | every port | all 43 timed ports held in func at SS (5 untimed: `busy` and the test ports); `rsp_valid` at most 657.7 ps against 660 (before the budget stage 671.4 ps at `u_bank3`, not held; release 1.1: 644.5 ps) | `doc/budget_table.rst` (P25), `runs/budget_table_p25_func.rst` |

## Status

Closed:

- Release 1.2, commit fcc1aa8: `make signoff RELEASE=1` passes there at both levels (`SIGNOFF PASS tag_bank: 30
  passed`, `SIGNOFF PASS slc_tag_engine: 31 passed`) with every own check, on run P25's layouts.
- The mended RTL (the five port defects and `make signoff`): run P25's layouts pass `make signoff RECORD=1`
  at commit 9535a67 at both levels (`SIGNOFF PASS tag_bank: 29 passed`, `SIGNOFF PASS slc_tag_engine: 30 passed`),
  with flat timing met and all 43 timed bank ports held; its one failed own check, the final bank's floorplan
  utilization with fill counted, is mended in commit 1f96d16 (`runs/p25.rst`).
- Bank utilization on the final layout (pending row `vt_share` of runs P18 to P22, release 1.1's 56.5%): the bank of
  runs P24 and P25 reads 56.0% against `scripts/vt_share.tcl`'s bar of 56.0% (the specification's 54%, which set the
  outline at RTL freeze, plus 2 points), and the row is removed now that run P25's top is signed off. It sits at the
  bar with nothing to spare; the attempts that would have lowered it are listed in `runs/p21.rst` to `runs/p23.rst`.
- Release 1.1, commit ecbc4d0: run P22 built both levels from a clean clone with an empty build folder and signed
  both off, `SIGNOFF PASS tag_bank: 29 passed` (record, a19dbbe) and `SIGNOFF PASS slc_tag_engine: 30 passed`
  (record, 03630f2), and at the release bars at ecbc4d0, `SIGNOFF PASS tag_bank: 30 passed` and `SIGNOFF PASS
  slc_tag_engine: 31 passed` (`signoff run --release`; `make signoff RELEASE=1` runs the same). Its flat timing is met in both modes at SS and FF and every timed bank port holds its
  budget in every placement. Its bank read 56.5% utilization, over the project's own bar of 56.0%.
- Release 1.0, commit e784ec4 (run P21, from a clean clone with an empty build folder): `SIGNOFF PASS tag_bank: 30
  passed` and `SIGNOFF PASS slc_tag_engine: 31 passed` at the release bars, flat timing met, one partition budget
  (`rsp_valid` at `u_bank3`) 7.2 ps over.
- Partition budgets: all 43 timed bank ports hold in all four placements in run P22 (`rsp_valid` at most 644.5 ps
  against 660). Run P21 had `rsp_valid` at `u_bank3` at 667.2 ps. The drive stage (commit d2c64bb) annotates the
  budgets with 12 ps of margin, measures the ports again after each round's hold repair and repairs setup and hold
  with the annotations in place; in run P22 it brought three ports that were over before its repair (`rsp_valid` at
  `u_bank0`, `fill_data` at `u_bank1` and `u_bank3`) within their budgets after both rounds' rerouting.
- The bank's outline is fixed at the freeze figure, 203.472 x 91.8 um (commit 0b93df6), and the top follows at
  524.34 x 262.17 um.
- The rebudget, once, in commit **bfff58c**: each bank port's budget comes from run P12's flat extracted timing, split
  into the top's part, the bank's part and the clock arrival difference (`scripts/budget_components.tcl`,
  `scripts/rebudget.py`, `doc/budget_derivation.rst`, reasoning by port group in `doc/budgets.rst`).
  `constraints/tag_bank_budget.sdc` and the bank's port budgets in `signoff/tag_bank.toml` have not changed since.
- Top clock slew: the tree stage moves every register more than 50 um from the buffer that drives its clock to a
  new buffer at the middle of its group (commit 7b2975d); run P19's `beat_clk` leaf drove 8 registers 40 to 95 um
  away at 98.0 ps at TT. Runs P20, P21 and P22 read 46.0, 46.1 and 45.9 ps, 0 of 6,634 clock pins over 60 ps.
- Runs P21 and P22 rebuilt both levels from clean clones with empty build folders (in each, the top's drive stage
  and what follows it ran again from the saved ECO database, with commit c74910d after a resizer crash in run P21 and
  in a second session in run P22); runs P19 and P20, from clean clones too, agreed to the digit up to the top's
  placement, and run P22's bank routed as run P20's.
- The bank is signed off: run P22's whole sign-off run ends `SIGNOFF PASS tag_bank: 29 passed` with its record and
  `30 passed` with `--release` (setup +14.5 ps, hold +6.1 ps). Runs P15, P16 and P18 to P21 had passed too. Its
  final takes a threshold stage (`flow/scripts/eco_vt.tcl`, commit 99dc198), which in run P21 moved 25 registers to a
  slower flavour of the same outline and pins, with no new wiring, to hold 5.3 ps at FF.
- Flat timing across both levels is met in both modes at SS and FF (run P22, `runs/flat_timing_p22.txt`; runs P19
  and P21 were met, run P20 missed setup by 1.2 ps). The hand-over table `doc/budget_table.rst` holds run P22's layouts.
- Top setup (run P20's miss, -5.8 ps from `axi_rvalid` into `u_axi_manager/r_data[4]`): the ECO and drive stages read
  the constraints again after every parasitics read (commit 7bd39bd), so that each input budget counts from the
  register that sign-off picks, and the drive stage repairs setup to 8 ps (commit 8d28235) without buffer removal
  (commit c74910d); runs P21 and P22 read +7.7 and +7.0 ps at the top's sign-off.
- Slew at the banks' pins (found by a probe on run P18): `write_timing_model` gives a view's pins no
  `max_transition`, so nothing judged a bank input, and run P18's top reached 252 of them over 320 ps at SS, up to
  1,396 ps. Every input pin of both levels' Liberty views now carries `max_transition : 320` (commit ffe5878), the
  limit of the library's cell inputs; the top's stages repair the banks' pins from placement on, and sign-off's slew
  check judges them: 0 pins over at the top in run P19 (run P18: 1 cell pin at 346.2 ps and 252 bank pins unjudged).
- The drive stage (`flow/scripts/eco_drive.tcl`) now also buffers a wire halfway where a load reads over 288 ps behind
  a driver under it, holds input paths to 14 ps of hold at FF where their setup keeps 60 ps (flat timing's input
  reference runs up to 7.6 ps earlier than the top's), and runs twice, the second round on the first round's
  extracted wiring (commits ffe5878, 340d16f).
- A synthesis stage that runs again first removes the flow scripts' own results for its level (commit 700f321): their
  make decides by file dates, and a changed bank configuration had kept the earlier netlist under a new stamp (found
  in the trial of utilization attempt 3, `runs/p22.rst`). Runs P21 and P22 began with empty build folders, so
  neither was touched by it.
- Top DRC: the DRC deck finds no marker on the top (runs P18 to P22); the bank's core M5 straps stand clear of every
  SRAM pin edge (commit aec349f).
- Top hold at sign-off: +6.1 ps at FF in both modes, no pin over the slew limit (runs P21 and P22).
- The ECO and drive stages survive a router stop on a pin without an access point (DRT-1231): the session lists the
  net and stops, and the next reroutes it with the others (`flow/scripts/eco_attempts.sh`, commit 9033c7f); run P19's
  top ECO stage took two sessions and routed to 0 markers.
- The top routes to 0 router markers, and its sign-off passes routing, LVS and the macros check.
- Port-register skew: top 25.2 ps at SS against 50 ps, bank 16.3 ps (run P22).
- The keep-out of the routed top holds no signal or supply wire below M8, and the top's layout holds the routed bank's
  LEF (sign-off's macros check).
- Bank IR drop: 0.494% on VDD and 0.487% on VSS against 0.5% (runs P13 to P22, at a tag-directory SRAM); top 1.75% and
  2.45% against 2.5%.
- `cln_cmd_ready`: the clean queue was restructured (commit 28cde18) so that the input only selects between prepared
  next states of seven flops; a proof against the previous queue and the bench, coverage and mutants pass.
- Verification items: the M1 bench case catches its planted fault; named reset cases for each reset alone in
  mid-traffic, during a walk and in the first cycle after it; mutant survivors bank 4, top 28, 94 and 105 caught by new
  cases, bank 24 shown equivalent; the bank-pipeline model follows the frozen pipeline with 20 planted faults caught
  (`make model`, under five minutes each); every row of `doc/design_review.rst` names its test and status.
- Hand-off views: `make handoff` builds and reads back every view of both levels from the final layouts; the LEF,
  Liberty and SDC of both levels are committed under `handoff/` and held equal to the built ones by sign-off's
  `rebuilt` check, which passed at both levels in runs P21 (commits 5512ab9, 81106cf) and P22 (commits ad9ee98,
  03630f2); the committed views are run P22's. Each corner's timing view is written in a session of its own (`flow/scripts/abstract.tcl`,
  `flow/scripts/handoff.tcl`).
- Integration notes (`doc/integration.rst`) and the interface document checked against the frozen RTL.

Open:

- Runs are not always repeatable: the bank's placement stage mirrored 11,393 cells in runs P18 and P21 and 11,392 in
  runs P19 and P20, from identical global placement databases (`optimize_mirroring` of the installed OpenROAD, 26Q2;
  OpenROAD pull request 10573 makes it deterministic upstream). Every later bank figure follows from that one cell:
  runs P18 and P21 route to 31,850 cells, +15.7 ps and -2.0 ps, runs P19 and P20 to 31,871 cells, +14.5 and +4.1 ps
  (`runs/p21.rst`). The flow is not changed for it.
- The ECO stage's load split chooses nets by the worst slew among all their pins; in run P16's top it split 32 nets
  that were not over the limit at their drivers. Not changed, since the stage serves the signed-off bank too.
- The write-back buffer's scan chains cross gated branches (run P15: 1,539 of the 2,383 scan inputs that the hold
  repair buffered after the tree were reached from a flop under another clock gate); chains that take each gate's
  flops together were tried on a copy of run P15's top (hold buffers after the tree 2,322 to 806) and are not
  committed.
- Mutant survivors at commit d98cca9 (both levels 29 of 30 and 20 of 20): top 15 (`write_soon` in
  `bank_tagstore.sv`, a one-cycle delay of an internal read-out that no rule at the ports tells from a legal
  arbitration) and bank 23 (the older draw's bank 24, equivalent: an install step's ID reaches no output). Top 22
  (the status crossing sending without its acknowledge) survived until the case `fabric_quarter_rate`, which runs
  `hclk` at exactly 4 ns, slower than the interface's 400 MHz, on the reading that the two clocks have no relation; at
  2.5 ns that mutant only makes STATUS fresher.
- The bench checks the ERR_STATUS delays of 12 and 24 `hclk` cycles only in `fabric_quarter_rate`, at 4 ns; the runs at
  2.5 ns wait 60 cycles before reading the counts.
- An RTL weakness found while checking the interface, kept as a software rule: ERR_STATUS clears bit by bit.
- A failed fill's window has no fixed bound in a busy bank: 4 cycles after the last beat's R transfer in an idle bank,
  measured, and longer behind other work.
- A miss that waits for any fill slot can be overtaken by newer misses of the same set, which the interface allows.
- The ECO stage's own reading of the bank's port budgets (-3.3 ps in run P24) differs from sign-off's (+19.0 ps on the
  same layout), so the stage repairs against a pessimistic figure there.
- The mended top's `rsp_valid` and `rsp_src` paths from `u_bank1` cross 79 ps of wire to response FIFO 1 in
  `u_rsp_xbar`: run P25's drive stage read `rsp_valid` at `u_bank1` 696.6 ps of outside time against its 660 ps budget
  before its repair (run P22: 667.3 ps at `u_bank0`). The drive stage now mends such ports by sizing, threshold and
  pin swaps alone (commit 20a4fc6), and its own reading at the end left `rsp_valid` at `u_bank3` 7.3 ps over
  (667.3 ps against 660; flat timing 671.4 ps). The budget stage (commit 84cac32) split the worst path's longest wire,
  and flat timing then read `rsp_valid` at 657.7 ps at worst over the four placements, held with 2.3 ps to spare: the tightest port of the
  table, and a placement of response FIFO 1 nearer the spine's middle would give it more.
- The build folder lives under /var/cache and was lost once (run P24's); a build from an empty folder takes about
  3.5 hours to the end of the top's ECO stage on an idle machine (run P25: bank and top side by side), and about 2.2
  hours more through the drive and budget stages at 14 and 8 threads.
- `make signoff` has not run from a clean checkout and an empty build folder in one go. Run P25's databases were made
  from an empty folder over two sessions, with two flow commits between its stages (20a4fc6 before the drive stage's
  second run, 84cac32 before the budget stage), and `scripts/stage.sh` redid each stage whose inputs' content had
  changed; the passing `make signoff` runs kept every stage. Runs are not always repeatable (above), so a rebuild may
  differ in detail.
- The budget stage places its buffer at the midpoint of the driver and the far loads without a timing-driven search,
  and `rsp_valid` keeps 2.3 ps of its budget in run P25, the least of any port.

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

Later RTL changes need a reason from a report, a review or a failing test, written in the commit. Six have been made:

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

- Commits 1d8f5b6, 29341ab and d362296 mend five defects that driving the top's ports as the interface allows found
  (listed at the top of this file), each with a bench case that fails before it. The four-state reset check passes on
  them (no X or Z on 13 control outputs in 710 samples; the request ports ready 284 `clk` cycles after `rst_n` rose).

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
other runs) one of commit 2eef6c7 10 minutes, one of commit ed3b327 12 minutes and one of commit 3fb17e3 15 minutes (all three beside other runs, on a faster machine) on 8 threads, one of commit ffe5878 about 16 minutes on 4 threads beside run P19, one of commit ce28227 9 minutes on 8 threads beside a sign-off run, one of commit 7b2975d under 25 minutes on 4 threads beside run P20, and one of commit e784ec4 11 minutes on 8 threads beside the top's release run of run P21 (`bash .ci/run`
on a clean clone, an empty HOME; "test: 7 passed, 0 failed").

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, power grid and placement with chain stitching, at both levels; bank views in between |
| `make bank-final` | the bank from synthesis to GDS: clock tree, route, ECO and final stages after placement; each level names the stage its final takes (`BANK_FINAL_SOURCE`, default `6_eco`, the ECO stage since run P24; `6_vt` the threshold stage of runs P18 to P23; `TOP_FINAL_SOURCE`, default `6_budget`, the top's budget stage after its drive stage: the drive stage, after the ECO stage, in up to three rounds gives stronger drivers to nets whose slew reads near the limit on the routed parasitics, buffers long wires, repairs setup against the bank ports' budgets by sizing and swaps, repairs hold to 6 ps and input hold to 14 ps where setup allows; the budget stage (`flow/scripts/eco_budget.tcl`) then puts a buffer halfway along each wire of more than 45 ps on the paths through bank ports within 10 ps of their budget, and reroutes only the nets it changed); each ECO router pass runs over the whole level |
| `make views` | the routed bank's LEF and one Liberty view a corner, each corner in a session of its own |
| `make final` | both levels to GDS, the top with the bank's GDS: every stage of the top reads the bank's committed hand-off views (`handoff/tag_bank`, copied to `build/tag_bank/views_committed`), so that the top runs beside the bank from the start; the top's final stage stops unless the routed bank's views of the same build equal them byte for byte (after a change of the bank, `make handoff-bank handoff-commit HANDOFF_LEVELS=tag_bank` first) |
| `make signoff` | from the final layouts: `make handoff`, the whole `signoff run` of the bank, then of the top, then `make own-checks` (four-state reset, scan shift of both final layouts, floorplan check of both routed levels, flat timing, the partition budget table with every timed port held, clock report, SLVT share and utilization); every step runs and the target fails, naming the failed steps, if any fails; `RECORD=1` writes the main figures into `runs/signoff.csv`, `RELEASE=1` runs the release bars |
| `make flat-timing` | flat timing in sta across the levels, both modes at SS and FF, and the partition budget table; `make budget-table RUNS=...` then writes the hand-over table `doc/budget_table.rst` |
| `make clock-report`, `make vt-share` | clock arrival and skew of each level and bank placement; SLVT share and utilization |
| `make bumps` | writes the top's bump pattern for the IR analysis (`signoff/slc_tag_engine.bumps.toml`, generated) |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make reset-check` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models and all their planted faults (`make -C formal`), each model and fault under 300 s; outside CI |
| `make handoff` | every hand-off view of both levels from their final layouts into `build/handoff/`, read back by `scripts/check_handoff.sh`; `make handoff-bank` the bank alone, `make handoff-faults` the check on damaged views, `make handoff-commit` the LEF, Liberty and SDC into `handoff/`, with the bank's mean clock arrival at its registers a corner (`tag_bank_SS.latency` and the others), which the top's tree and port budgets read |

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
