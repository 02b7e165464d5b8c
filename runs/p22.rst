Closure run from a clean clone: partition budgets in the drive stage
===================================================================

Run P22 builds ``tag_bank`` and ``slc_tag_engine`` from RTL in a new clone of commit 2af20d4 (``/work/rel5``), with
an empty build folder (the build folders of earlier runs were no longer on the machine), at 8 threads in every stage
(``make final THREADS=8``). Before the top's drive stage began, the clone took commit d2c64bb, which changes only
that stage (``flow/scripts/eco_drive.tcl``), for run P21's one open partition budget: ``rsp_valid`` at ``u_bank3``,
667.2 ps of outside time in flat timing against its budget of 660 ps.

The drive-stage change (commit d2c64bb)
---------------------------------------

Run P21's drive stage held every bank port before round 2's repair and read ``rsp_valid`` at ``u_bank3`` at
664.6 ps after that round's rerouting, with no round left; flat timing then read it 2.6 ps worse again. Three
changes, each from that record:

- The budget annotation's margin is 12 ps (was 8): the 4.6 ps that round 2 lost plus the 2.6 ps that flat timing
  reads worse leave 8 ps no room.
- The hold repair and the input hold buffers of a round see no budget annotation, so they may put delay on a path
  that the setup repair had brought inside its budget. After them the ports are measured again; where an arc still
  needs its annotation, setup is repaired under the annotations once more and a hold repair runs with them in place,
  so that it mends hold only where a path's setup, and so its budget, keeps room.
- A third round runs only where a bank port is still over its budget after round 2's rerouting.

Top
---

Flow figures (setup at SS, hold at FF, one session with both corners), from the stage logs under
``build/slc_tag_engine/logs``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - -17.1
     - 
     - 42,498 cells, 6,233.4 um2, SLVT 17.4%, placement overflow 0.0999, 805 s (as runs P20 and P21)
   * - tree
     - -1.6
     - +8.0
     - 46,741 cells, 953 s (run P20, which had this run's bank type: -1.6 / +8.0)
   * - global route
     - +19.2
     - -3.8
     - overflow 0 after 28 extra iterations, 47,383 cells
   * - detailed route
     - +2.1
     - -9.3
     - 0 markers after 7 iterations (16,032, 2,318, 1,489, 60, 4, 4, 0), 5,888 s
   * - ECO
     - +11.3
     - -2.6
     - 6 hold buffers, 0 nets split, 27 nets to reroute; the first session stopped on a pin without an access point
       (``u_wb_buffer/g_entry[60].stored_tline[16]$_DFF_P_/SE``, net ``net13376``), the second rerouted 28 nets to 0
       markers (518 and 379 in the first session's iterations; 528, 379, 374, 1, 1, 0 in the second's), 5,865 s
   * - drive
     - +11.5
     - +6.1
     - two rounds: 4 long wires buffered, 78 + 1 hold buffers, 75 + 3 input hold buffers, 395 + 12 nets rerouted to 0
       markers; bank ports over budget 3 before round 1's repair, 0 after each round's reroute; 5,501 s

The top's stages ran about twice as long as in run P21 (detailed route 5,888 s against 2,741 s), its first half beside
the bank's release sign-off run (22:00 to 22:33 UTC) and 17 minutes beside a CI dry run.

The drive stage, with commit d2c64bb, began at about 01:20 UTC on the first session and was stopped by that session's
end in round 1's reroute. The next session ran ``make final THREADS=8`` in the same clone (commit 80753b0, whose flow
files equal d2c64bb's) with the same build folder; every stage before the drive stage kept its database (inputs
unchanged), and the drive stage ran again from its start, 5,501 s. Its report (``reports/drive_summary.rpt``)::

    round 1: router DRC count 0
    round 1: nets rerouted 395
    round 1: long wires buffered 4, input hold buffers 75
    round 1: bank ports over budget 3 before, 0 after the hold repair, 0 after rerouting
    round 2: router DRC count 0
    round 2: nets rerouted 12
    round 2: long wires buffered 0, input hold buffers 3
    round 2: bank ports over budget 0 before, 0 after the hold repair, 0 after rerouting
    setup WNS 11.5 ps, TNS 0.0 ps (slow)
    hold WNS 6.1 ps, TNS 0.0 ps (fast)

Round 1 found the same three ports over budget as the first session (``rsp_valid`` at ``u_bank0``, 667.3 ps against
660; ``fill_data`` at ``u_bank1`` and ``u_bank3``, 669.4 and 660.9 ps against 630), and the hold repair added 78
buffers. The router took round 1's 395 nets from 745 markers to 0 in five iterations (745, 244, 240, 1, 0) and round
2's 12 nets from 83 to 0. No third round ran, since no port was over its budget after round 2. The final stage
wrote the top's GDS in 36 s, and ``make handoff`` wrote and read back every view of both levels
(``check_handoff: PASS``); the bank's views came out equal to the committed ones (ad9ee98), and the top's Liberty
and SDC views, which changed, were committed in the clone as 03630f2.

Top sign-off
------------

At commit 03630f2 (``signoff run signoff/slc_tag_engine.toml -j 8 --record``, beside flat timing and the bank
stages of run P23)::

    SIGNOFF PASS slc_tag_engine: 30 passed; not applicable: frozen, antenna, faults, record

Setup +7.0 ps at SS in func (``axi_rvalid`` into ``u_axi_manager/r_data[109]``; run P21: +7.7 ps at the same
endpoint), hold +6.1 ps at FF in both modes (a scan hop in ``u_wb_buffer``); port-register skew 25.2 ps at SS on
``clk`` against 50 ps; clock slew 45.9 ps at TT, 0 of 6,634 pins over 60 ps; 0 pins over the slew limit (worst
298.8 ps at SS, ``input263/A``); IR drop 1.75% on VDD and 2.45% on VSS at ``u_bank0`` against 2.5%; power 255.0 mW
(estimate: typical-only SRAM views); cell area 6,884.1 um2; routing, LVS, the DRC deck (258 rules), macros, levels,
rebuilt, bench, gate-level simulation, coverage and mutants passed (survivor 15, as before). The record went into
``runs/signoff.csv``.

The release runs at commit ecbc4d0, which holds the record, the pending rows and the budget table
(``signoff run signoff/tag_bank.toml -j 3 --release`` and ``signoff run signoff/slc_tag_engine.toml -j 7 --release``,
side by side, beside run P23's top)::

    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slc_tag_engine: 31 passed; not applicable: frozen, antenna, faults

with the record's figures. Release 1.1 is commit ecbc4d0.

Flat timing and the budget table
--------------------------------

``scripts/flat_timing.sh`` with ``THREADS=3`` on the final layouts (``runs/flat_timing_p22.txt``), 175,071 cells:
``flat_timing: PASS``, no failing endpoint in either mode at SS or FF; across the bank boundary +60.2 ps of setup at
SS and +30.6 ps of hold at FF (run P21: +43.2 and +29.2 ps). The budget table in func at SS
(``runs/budget_table_p22_func.rst``) holds all 43 timed ports in all four placements, 5 untimed (``busy`` and the test
ports). ``rsp_valid`` takes at most 644.5 ps of outside time against its 660 ps budget (run P21: 667.2 ps at
``u_bank3``), and ``fill_data``, which the drive stage read over its 630 ps budget before its repair, at most 604.1 ps.
In shift the table lists only ``scan_in`` and ``scan_out`` as not held (the test ports' 550 and 600 ps, as in runs P20
and P21). ``doc/budget_table.rst`` is generated from this run. So attempt 1 at the partition budget (commit d2c64bb)
closes it; the pending row ``budget_table`` is removed.

Own checks on the final layouts
-------------------------------

- Scan shift simulation (``scripts/scan_shift_sim.sh`` on each level's ``6_final.odb``): ``PASS: 12 chains, 399
  scan_out bits checked over 458 shift cycles`` (bank) and ``PASS: 64 chains, 3266 scan_out bits checked over 473
  shift cycles`` (top).
- ``scripts/vt_share.tcl``: bank SLVT 7.7% of 34,706 cells, utilization 56.5% (4,606 um2 of cells) against 56.0%,
  FAIL, as in runs P18 to P21; top SLVT 13.8% of 55,681 cells, PASS.
- ``scripts/check_floorplan.tcl`` on the routed top: ``PASS (39 checks)``.
- ``scripts/clock_report.tcl``: PASS at both levels.

Bank
----

The bank routed as runs P19 and P20 did (31,871 cells after routing; ``optimize_mirroring``, see run P21):
global route +11.4 ps / +6.6 ps, detailed route +14.5 ps / +4.1 ps, 34,706 cells in the final layout with taps.
``make views`` and ``make handoff-bank`` wrote its views (``check_handoff: PASS``), committed in the clone as
ad9ee98. Sign-off at that commit (``signoff run signoff/tag_bank.toml -j 4 --record``, beside the top's tree
stage)::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

setup +14.5 ps at SS, hold +6.1 ps at FF in both modes, port-register skew 16.3 ps at SS, clock slew 32.0 ps at TT,
IR drop 0.494% on VDD, power 56.8 mW, cell area 4,523.4 um2, utilization 56.5% (sign-off's placement figure);
DRC deck, LVS and routing clean. The record went into ``runs/signoff.csv`` in commit a19dbbe.

The release run at commit a19dbbe (``signoff run signoff/tag_bank.toml -j 4 --release``, beside the top's detailed
route)::

    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Bank utilization, attempt 2: delay cells for the hold repair
------------------------------------------------------------

Run P21's trial counted 2,150 ``BUFx2`` hold buffers (156.8 um2, 0.84 points of utilization) in the final bank.
The platform's ``*xp*`` pattern bars the kit's delay cells (``HB1xp67`` to ``HB4xp67``, 0.058 to 0.102 um2), so the
hold repair could take only buffers. The attempt freed the four ``_R`` delay cells around the bank's two hold
repairs (tree stage and global route) and set them ``dont_use`` again after each, for the bank alone: a
``hold_delay_cells`` list in the bank's route settings, read by ``flow/scripts/cts.tcl`` and
``flow/scripts/route.tcl``. It ran in a second clone of d2c64bb (``/work/p22u``, its own build folder under
/var/cache, 6 threads) beside run P22's bank, and was stopped in its detailed route. Utilization is
``scripts/vt_share.tcl`` on each stage's database:

.. list-table::
   :header-rows: 1

   * - Measure
     - Run P22 (buffers)
     - Delay cells freed
   * - tree stage's hold repair
     - 1,208 buffers, area +1.4%, hold +8.0 ps at FF
     - area +1.6%; stopped at -38.1 ps on ``u_plru.g_group[12].group_state[69]$_DFFE_PP_/SE`` (RSZ-0064)
   * - after the tree stage
     - 4,588 um2, 56.4%; setup +4.7 ps, hold +7.9 ps
     - 4,607 um2, 56.5%; setup +1.8 ps, hold -26.4 ps
   * - after global route and its repair
     - 4,606 um2, 56.5%; +11.4 / +6.6 ps
     - 4,615 um2, 56.6%; +0.6 / -34.0 ps

With delay cells the repair spent more area and left hold misses at the scan enables of ``u_plru``; the attempt is
not taken, and its change is not committed. This is the second attempt at the utilization miss; the first (run P21)
reached 56.0% at global route.

Bank utilization, attempt 3: fractional-strength cells
------------------------------------------------------

Run P22's final bank holds 2,496 ``NAND2x1`` (0.0875 um2 each), 2,183 ``AOI21x1`` (0.1166), 1,099 ``XNOR2x2`` (0.1604),
717 ``NOR2x1`` and 466 ``XOR2x2``, each the smallest of its function that the flow allows: the platform's ``*xp*``
pattern bars the kit's fractional-strength cells, which the kit's first port to the flow scripts barred for their pin
access (OpenROAD-flow-scripts pull request 502 gives that history). ``NAND2xp5`` takes 0.0583 um2, ``AOI21xp5``
0.0729, ``XNOR2xp5`` 0.1312. A probe first tried ``repair_timing -recover_power 100`` on run P22's globally routed bank
(a script outside the flow): 2,800 cells resized, area -0.1%, so downsizing alone does not reach the bar.

Both trials ran in a clone of 80753b0 (``/work/p23u``) with an empty build folder of its own, 6 threads, beside run
P22's top; utilization is ``scripts/vt_share.tcl`` on each stage's database.

- **Every fractional-strength cell but the delay cells** (``DONT_USE_CELLS`` without ``*xp*``, with ``HB*``):
  placement 51.9% (3,658 um2 of cells), 53.2% after the tree (setup +18.3 ps, hold +8.0 ps). Global route's repair
  left setup at -12.8 ps (TNS -551 ps; run P22: +11.4 ps): the worst path runs through ``NOR5xp2`` (170 ps of slew),
  ``NOR4xp25`` and ``A2O1A1Ixp33``, functions that the kit makes only in fractional strength, so the repair cannot
  size them up. Its detailed route ended at 0 markers with setup +1.8 ps and hold +3.1 ps (first iteration 10,636;
  run P22's bank: 8,980). Not taken.
- **Only the fractional-strength cells that have a whole-strength twin of the same function** (``INV``, ``NAND2``,
  ``NAND3``, ``NOR2``, ``NOR3``, ``AOI21``, ``AOI211``, ``AOI22``, ``AOI221``, ``OAI21``, ``OAI22``, ``XOR2``,
  ``XNOR2``), so that the repair can size each one up; the other functions and the delay cells stay barred as before.
  Figures against run P22's bank:

  .. list-table::
     :header-rows: 1

     * - Stage
       - Run P22
       - Twins allowed
     * - placement
       - 54.7%, setup -2.9 ps
       - 52.3% (3,743 um2 of cells), setup -2.1 ps; CI's placement 52.6%, ``check_floorplan: PASS (22 checks)``
         (utilization within 2 points of 54%)
     * - tree
       - 56.4%, +4.7 / +7.9 ps
       - 53.2%, +14.1 / +7.7 ps, 30,888 cells
     * - global route
       - 56.5% (4,606 um2), +11.4 / +6.6 ps
       - 54.0% (4,136 um2), +16.1 / +8.0 ps, 30,994 cells
     * - detailed route
       - 31,871 cells, +14.5 / +4.1 ps, 0 markers
       - 30,994 cells, +17.4 / +3.8 ps, 0 markers
     * - threshold stage and final
       - 34,706 cells, 56.5%, hold +6.1 ps, SLVT 7.7%
       - 6 cells swapped; 33,829 cells, **54.0%** (PASS), hold +6.1 ps, SLVT 11.2%

  This trial is taken as run P23 (its own record): its change is one line of ``flow/tag_bank/config.mk`` and its
  comment, and its bank views were written and read back (``make handoff-bank``, ``check_handoff: PASS``). That
  bank's whole sign-off fails on slew at 4 pins, so the change is not committed here; run P22's layouts, the
  signed-off ones, keep the earlier cell set and 56.5%.

Two faults of the session's own handling, each checked for its effect: the second trial first reached its route stage
without synthesizing again, since the flow scripts' make judged its netlist newer than the changed configuration and
the stage stamped it as built from it (fixed in commit 700f321: a synthesis stage that runs again first removes those
results); and two route sessions of the first trial, which the trial's stop had missed (it matched the make commands,
not the router sessions), went on writing into the same build folder, one until about 03:47 UTC and one until it was
stopped at 03:54 UTC. One of them wrote its globally routed database over the second trial's at 03:40 UTC, so that
file now holds the first trial's design; the second trial's detailed route went on from its own global route in its
session, and every database that run P23's later stages read was written by the second trial's sessions after its
synthesis (03:15 UTC), the routed database and parasitics last (04:23 UTC). The second trial's global-route figures
above come from its log and from ``scripts/vt_share.tcl`` read before 03:40 UTC. The route log holds lines of all three router sessions, so the second trial's router iterations are not given
here; ``reports/route_summary.rpt`` holds one entry for each finished session (30,003 cells for the first trial,
30,994 for the second).

CI dry run
----------

``bash .ci/run`` on a temporary commit that held the changes of this record except the README's (a clone of the run's
clone, 8 threads, beside the top's detailed route): ``test: 7 passed, 0 failed`` in 17 minutes.
