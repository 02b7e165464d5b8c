Closure run from a clean clone: partition budgets in the drive stage (not finished)
===================================================================================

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

Top, as far as it ran
---------------------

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

The top's stages ran about twice as long as in run P21 (detailed route 5,888 s against 2,741 s), its first half beside
the bank's release sign-off run (22:00 to 22:33 UTC) and 17 minutes beside a CI dry run.

The drive stage, with commit d2c64bb, began at about 01:20 UTC. By 01:45 its round 1 had written these lines to
``reports/drive_budgets.rpt``::

    Round 1: bank ports over their budget before the repair (outside time in ps, func at SS, arcs annotated with 12 ps of margin)
      rsp_valid      u_bank0  outside  667.3 ps against 660
      fill_data      u_bank1  outside  669.4 ps against 630
      fill_data      u_bank3  outside  660.9 ps against 630
      3 port and bank pairs over budget, 172 with annotated arcs
    Round 1: bank ports over their budget after the hold repair (outside time in ps, func at SS, arcs annotated with 12 ps of margin)
      0 port and bank pairs over budget, 172 with annotated arcs

It had also buffered 4 long wires, added 75 input hold buffers, and listed 395 nets to reroute. These are the
session's own figures before rerouting. Neither flat timing nor the budget table has measured them. The run was
still in round 1 when this record was committed; the session's end stops it. What is left of run P22: the drive stage, the final stage,
``make handoff``, the top's whole sign-off, flat timing and the budget table.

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

CI dry run
----------

``bash .ci/run`` on a temporary commit that held the changes of this record except the README's (a clone of the run's
clone, 8 threads, beside the top's detailed route): ``test: 7 passed, 0 failed`` in 17 minutes.
