Release run from a clean clone: input references read after the parasitics
===========================================================================

Run P21 builds ``tag_bank`` and ``slc_tag_engine`` from RTL in a new clone of commit 1f50725 (``/work/rel4``), with
an empty build folder, at 8 threads in every stage (``make final THREADS=8``). It carries the fix for run P20's only
top miss: the ECO and drive stages read the constraints again after every parasitics read (commit 7bd39bd), and the
drive stage repairs setup to 8 ps (commit 8d28235). Both levels pass their whole sign-off runs at the release bars,
and release 1.0 is commit e784ec4.

How the run went
----------------

- The bank's placement stage came out different from runs P19 and P20, from the same global placement database (the
  files ``4_1_global_place.odb`` are identical): ``optimize_mirroring`` reported ``[INFO DPL-0020] Mirrored 11393
  instances`` here and 11392 there, and every later bank figure follows from that one cell. Every build folder on this
  machine reads one of the two counts: 11,392 in runs P19 and P20 and the trial folder of run P20, 11,393 in run P18's
  folder and here. This is the cause of the difference between runs P18 and P19 that the README listed as not known.
  The OpenROAD build here (26Q2) has an ``optimize_mirroring`` whose result is not repeatable; OpenROAD pull request
  10573, "dpl: make optimize_mirroring deterministic" (merged June 2026), addresses it upstream. The flow is not
  changed for it in this run.
- The bank therefore routed as run P18's did: 31,850 cells, setup +15.7 ps and hold -2.0 ps after routing (runs P19 and
  P20: 31,871 cells, +14.5 and +4.1 ps); the threshold stage swapped 25 cells and left hold +5.3 ps at FF with 4
  endpoints under its 6 ps aim.
- Top, flow figures: placement 42,498 cells, -17.1 ps (as run P20); tree +0.5 ps / +8.0 ps (run P20: -1.6 / +8.0, from
  the bank's other tree view); global route +19.2 / -2.6 ps, overflow 0; detailed route 0 markers after 7 iterations
  (15,844, 2,417, 1,595, 71, 1, 1, 0), -7.4 / -8.0 ps, 47,386 cells, 2,741 s; ECO stage +9.8 / +0.3 ps, 5 hold
  buffers, 26 nets rerouted to 0 markers in two sessions (DRT-1231 retry), 2,962 s. With the constraints read again
  after the parasitics, the ECO stage's worst setup path is no longer the +11.5 ps that run P20 read on the wrong
  reference.
- The drive stage's first attempt crashed in round 2, after round 1 had buffered 5 long wires, added 51 input hold
  buffers and rerouted 308 nets to 0 markers::

      [WARNING RSZ-0075] makeBufferedNet failed for driver u_bank1/rsp_valid
      Signal 11 received
       3# rsz::Resizer::stitchTrees(...)
       4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
       6# rsz::UnbufferMove::doMove(sta::Path const*, float)
      eco_attempts: session 1 failed, and not on a pin without an access point

  The crash is in the resizer's unbuffer move of the setup repair, which the 8 ps setup margin of 8d28235 now calls on
  a routed database. Commit c74910d skips buffer removal in the drive stage's setup repair (``-skip_buffer_removal``);
  the clone took that commit and ``make final`` ran again, which redid only the drive stage and what follows it
  (the stage digests of every earlier stage were unchanged).

- The drive stage's second attempt (2,803 s) ran both rounds:

  .. list-table:: Top, drive stage (flow figures: setup at SS, hold at FF, one session with both corners)
     :header-rows: 1

     * - Round
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Note
     * - 1
       - +9.9
       - +5.8
       - 49 endpoints under the 8 ps setup margin, 5 long wires buffered (loads at 292.0 to 299.7 ps), 63 hold
         buffers, 51 input hold buffers, 308 nets rerouted to 0 markers (990, 229, 223, 0); bank ports over
         budget: 4 before, 0 after rerouting
     * - 2
       - +9.9
       - +6.1
       - 13 endpoints under the setup margin, 2 hold buffers, 2 input hold buffers, 31 nets rerouted to 0 markers;
         bank ports over budget: 0 before, 1 after rerouting (``rsp_valid`` at ``u_bank3``, 664.6 ps against 660)

- ``make final`` then wrote both final layouts and ``make handoff`` every view of both levels (``check_handoff: PASS``).
  The bank's views were committed in the clone while the top's drive stage ran (5512ab9, ``make handoff-bank`` and
  ``make handoff-commit HANDOFF_LEVELS=tag_bank``; the LEF came out equal to the committed one, the Liberty and SDC
  views changed with the bank), the top's after ``make handoff`` (81106cf).

Sign-off
--------

Bank, at commit 5512ab9, beside the top's drive stage (``signoff run signoff/tag_bank.toml -j 4 --record``, then the
same with ``--release``)::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults

setup +18.9 ps at SS (``u_dir.h1_ways_match[1]`` to ``u_dir.wq_row[59]``), hold +5.3 ps at FF in both modes (a
scan hop in ``u_plru``), port-register skew 15.7 ps at SS, clock slew 33.1 ps at TT, 0 pins over the slew limit
(worst 267.8 ps at SS), IR drop 0.494% on VDD and 0.487% on VSS at ``u_tdir.g_way[2]``'s SRAM, power 56.8 mW,
cell area 4,522 um2; DRC deck, LVS and routing clean. Run P20's bank read setup +14.5 ps and hold +6.1 ps.

Top, at commit 81106cf (``signoff run signoff/slc_tag_engine.toml -j 8 --record``), beside flat timing::

    SIGNOFF FAIL slc_tag_engine (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record

Every measured item passed; ``slack`` failed only on its pending row (``nothing fails under the pending row
slc_tag_engine:slack:setup/func/SS: remove the row``). Setup +7.7 ps at SS in func, ``axi_rvalid`` into
``u_axi_manager/r_data[109]`` (run P20: -5.8 ps at ``r_data[4]``); hold +6.1 ps at FF in both modes; port-register
skew 24.6 ps at SS; clock slew 46.1 ps at TT, 0 of 6,634 pins over 60 ps; 0 pins over the slew limit (worst 298.9
ps at SS); IR drop 1.75% on VDD and 2.45% on VSS at ``u_bank0``; power 255.0 mW; cell area 6,880.2 um2; routing,
LVS, the DRC deck, macros, levels, rebuilt, bench, coverage and mutants passed. The rows for the top's setup and for
flat timing were removed, a ``budget_table`` row added (below) and the ``vt_share`` row brought to this run (commit
e784ec4, with the record's ``runs/signoff.csv``). The top's release run at that commit
(``signoff run signoff/slc_tag_engine.toml -j 8 --release``)::

    SIGNOFF PASS slc_tag_engine: 31 passed; not applicable: frozen, antenna, faults

with the record's figures. Release 1.0 is this commit, e784ec4.

Flat timing and the budget table
--------------------------------

``scripts/flat_timing.sh`` with ``THREADS=3`` on the final layouts (``runs/flat_timing_p21.txt``), 174,950 cells:
``flat_timing: PASS``, no failing endpoint in either mode at SS or FF; across the bank boundary +43.2 ps of setup at
SS and +29.2 ps of hold at FF. The budget table in func at SS (``runs/budget_table_p21_func.rst``) holds 42 of the 43
timed ports in all four placements; ``rsp_valid`` at ``u_bank3`` takes 667.2 ps of outside time against its budget
of 660 (flat setup slack +97.3 ps), as in run P18 (688.1 ps), which had this run's bank; runs P19 and P20 held it at
651.2 and 658.7 ps. The drive stage read it at 664.6 ps after its last reroute, with no round left to repair it. In
shift the table lists ``scan_in`` and ``scan_out`` (the test ports' 550 and 600 ps, as in run P20) and ``rsp_valid``
at ``u_bank3`` (665.8 ps) as not held. ``doc/budget_table.rst`` is generated from this run.

Own checks on the final layouts
-------------------------------

- Scan shift simulation: ``PASS: 12 chains, 399 scan_out bits checked over 458 shift cycles`` (bank) and ``PASS: 64
  chains, 3266 scan_out bits checked over 473 shift cycles`` (top).
- ``scripts/vt_share.tcl``: bank SLVT 7.7% of 34,685 cells, utilization 56.5% (4,605 um2 of cells) against 56.0%,
  FAIL, as in runs P18 to P20; top SLVT 13.8% of 55,644 cells, PASS.
- ``scripts/check_floorplan.tcl`` on the routed top: ``PASS (39 checks)``.
- ``scripts/clock_report.tcl``: PASS at both levels.

What is open after this run
---------------------------

- ``rsp_valid`` at ``u_bank3``: 7.2 ps over its partition budget in func at SS, with +97.3 ps of flat setup slack
  (pending row ``budget_table``).
- The bank's utilization on its final layout (own bar, pending row ``vt_share``); one attempt below.
- The placement stage's mirroring is not repeatable (above); the flow does not yet guard against it.


Trial: scan chains ordered by clock leaf (bank utilization)
-----------------------------------------------------------

The bank's final utilization has read 56.5% against ``scripts/vt_share.tcl``'s bar of 56.0% since run P18; the bar
allows 4,509 um2 of cells and taps, the layout holds 4,606 um2. A probe on run P20's bank tree before its repair
(a script outside the flow, on a copy of the tree stage) found 1,696 endpoints under the 8 ps hold margin at FF: 1,369
scan inputs, 299 data inputs and 28 scan enables; 1,357 of the 1,369 scan inputs are reached from a flop on another
leaf buffer, and 1,281 of them lie between -10 and +10 ps. The stitcher orders each chain in a serpentine at
placement, before any tree exists. In the final layout 2,150 ``BUFx2`` hold buffers hold 156.8 um2, 0.84 points of
utilization.

``flow/scripts/scan_reorder.tcl`` (committed, sourced by no stage) orders each chain again after the tree: the flops of
one leaf net go together, blocks of 6 groups take the latest clock first, each next flop is the nearest left, and the
chain is stitched again with its ports and members kept. It was run on a copy of run P20's bank build folder, through
the tree stage and the global route with its repair, 4 threads: the bank's ``post_clock_tree`` in
``flow/tag_bank/route_settings.tcl`` given the three lines in the script's header, the script added to the inputs of
the bank's tree stage in the ``Makefile``, then ``make build/tag_bank/5_cts.odb THREADS=4`` and
``LEVEL=tag_bank ROUTE_STOP=5_1_grt THREADS=4 openroad -no_splash -exit -threads 4 flow/scripts/route.tcl``; the
utilization is ``scripts/vt_share.tcl`` on ``5_1_grt.odb``, and the probe figures come from scripts outside the flow:

.. list-table::
   :header-rows: 1

   * - Measure
     - Run P20
     - Chains by clock leaf
   * - hops between leaf nets (of 5,097)
     - 2,337
     - 688
   * - wire from driver to scan input
     - 11,855 um (82 hops over 20 um)
     - 24,071 um (294 over 20 um)
   * - setup before the tree's repair, WNS / TNS at SS
     - -90.8 / -19,979 ps
     - -147.5 / -138,632 ps
   * - hold buffers, tree and global route repairs
     - 1,208 + 195
     - 340 + 47
   * - setup / hold after global route's repair
     - +11.4 / +6.6 ps
     - +3.1 / +6.4 ps
   * - cells and taps at global route
     - 4,606 um2, 56.5%
     - 4,511 um2, 56.0% (over the bar by 2 um2)

The longer scan hops load the flops' ``QN`` nets, which also drive the functional logic: the worst path before the
repair starts at ``u_dir.h1_ways_match[1]`` with 18.4 fF on its ``QN`` (158.3 ps), and the setup repair spends most of
what the hold repair saves. Three other orderings of the same script, not committed, gave 4,509 to 4,520 um2 (groups
by mean place alone, 4,516; blocks of 6 by latest clock with the old order inside, 4,509, with 27,622 um of scan
wire; the nearest group among the next 4, 4,520, with 16,292 um). None clears the bar with room, and none was taken
beyond global route; the bank is unchanged. This is the first attempt at the utilization miss.
