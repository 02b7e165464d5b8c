Bank utilization, attempt 3: fractional-strength cells with whole-strength twins (not finished)
===============================================================================================

Run P23 takes utilization attempt 3 into a full run: the bank allows the kit's fractional-strength cells where a
whole-strength twin of the same function exists (``flow/tag_bank/config.mk``; the trials that chose this set are in
"Closure run from a clean clone: partition budgets in the drive stage", section "Bank utilization, attempt 3"). It is
built in its own clone (``/work/p23u``) of commit 80753b0 with the change committed there as 8aba496, and the
synthesis fix of commit 700f321, with a build folder of its own under /var/cache (the folder of the trials, in which
every stage from synthesis on ran again with the change). The bank ran at 6 threads, the top at 6 (placement, tree)
and 8 (routing), beside run P22's sign-off runs. The change is not committed here yet, since the bank's sign-off
fails (below); its whole text, the line that replaces the bank's ``DONT_USE_CELLS`` in ``flow/tag_bank/config.mk``::

    override export DONT_USE_CELLS = *x1p*_ASAP7* HB*_ASAP7* A2O1A1*_ASAP7* AOI222*_ASAP7* AOI3*_ASAP7* HAxp*_ASAP7* MAJIxp*_ASAP7* NAND4*_ASAP7* NAND5*_ASAP7* NOR4*_ASAP7* NOR5*_ASAP7* O2A1O1I*_ASAP7* OAI211*_ASAP7* OAI221*_ASAP7* OAI222*_ASAP7* OAI3*_ASAP7* SDF* ICG* DFFHQx4*

Every barred family but the delay cells (``HB*``) is one that the kit makes only in fractional strength, so the
line frees exactly the fractional-strength members of the thirteen functions named in the run of record.

Bank
----

Flow figures (setup at SS, hold at FF), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P22
     - Run P23
   * - placement
     - 28,813 cells, 54.7%, setup -2.9 ps
     - 28,345 cells, 3,743 um2, 52.3%, setup -2.1 ps, SLVT 12.4%
   * - tree
     - 56.4%, +4.7 / +7.9 ps
     - 30,888 cells, 53.2%, +14.1 / +7.7 ps
   * - global route
     - 31,871 cells, 56.5%, +11.4 / +6.6 ps
     - 30,994 cells, 54.0% (4,136 um2), +16.1 / +8.0 ps, overflow 0
   * - detailed route
     - +14.5 / +4.1 ps, 0 markers
     - +17.4 / +3.8 ps, 0 markers
   * - threshold stage
     - 
     - 6 cells swapped, hold +6.1 ps
   * - final layout
     - 34,706 cells, 56.5%, SLVT 7.7%
     - 33,829 cells, **54.0%** (``vt_share: PASS``), SLVT 11.2%

``make views`` and ``make handoff-bank`` wrote the bank's views (``check_handoff: PASS``); they are committed in the
run's clone (868625b), not here, where the committed views stay run P22's until run P23 is signed off. CI's
placement of the bank with the change reads 52.6%, and ``scripts/check_floorplan.tcl`` passes on it (22 checks).

The bank's whole sign-off at 868625b (``signoff run signoff/tag_bank.toml -j 3 --record``, beside the top's routing
stage) fails one check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_store.data_word[21]$_DFF_P_/D 0.326 ns (at most 0.32), _31817_/Y 0.3257 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst u_store.data_word[21]$_DFF_P_/D 0.326 ns (at most 0.32), _31817_/Y 0.3257 ns (at most 0.32)

The four pins are two ``OAI21xp5`` outputs (``_31817_``, ``_31824_``, RVT) and the ``D`` pins of
``u_store.data_word[21]`` and ``[20]`` that they drive, 30 um away (driver at (172, 14) um, flop at (142, 14) um),
with 9.5 fF of extracted wire on the net: a fractional-strength driver on a 30 um wire. The run's globally routed
database on disk is not its own: a route session of the first trial, started before the trial was stopped, wrote its
globally routed database over this run's at 03:40 UTC (30,015 cells, 53.3%; this run's held 30,994 cells and read
54.0% just before), so a first slew read on that file (57.8 ps) was of another design and is withdrawn. The routed and
final databases are this run's (30,994 cells, 15,873 fractional-strength cells, as after its tree). The route stage
was then run again on this run's tree database in a scratch folder, to global route only
(``ROUTE_STOP=5_1_grt``, 6 threads): the same figures to the digit (+16.1 / +8.0 ps, 30,994 cells), and on that
database the global route's estimate gives ``_31817_/Y`` 282.5 ps of slew at SS on 8.29 fF of wire, and ``_31824_/Y``
263.0 ps on 7.55 fF. The route stage's repair aims 10% under the limit (288 ps); detailed routing then added 15% of
wire capacitance to the first net (9.53 fF), and a fractional-strength driver turns that into 15% more slew. So the
10% margin, set in run P9 for three scan enables 0.5 ps over, is too small for these drivers. The run ends::

    SIGNOFF FAIL tag_bank (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Setup +17.4 ps at SS and hold +6.2 ps at FF pass (run P22: +14.5 and +6.1 ps), and so do routing, LVS, the DRC deck,
IR, bench, coverage, equivalence, gate-level simulation and mutants (survivor 24, as before); cell area 4,053.3 um2
(run P22: 4,523.4), power 56.4 mW (56.8). The record run wrote its figures into the clone's ``runs/signoff.csv``
only; the committed one stays run P22's.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P22
     - Run P23
   * - placement
     - 42,498 cells, setup -17.1 ps
     - setup +0.2 ps, utilization 61.5%, 821 s
   * - tree
     - 46,741 cells, -1.6 / +8.0 ps
     - 46,093 cells, +19.3 / +8.0 ps, 807 s

Global route: overflow 0, setup +17.8 ps and hold +8.0 ps after its repair (run P22: +19.2 / -3.8 ps), 46,411 cells.
The top's detailed route began at about 05:35 UTC. Since the bank must change for its slew misses, and the top's
stages from the tree on read the bank's routed views, the top stages of this run are a preview: they show how the top
places, routes and times with the smaller bank, and will run again on the mended bank.

Next
----

A trial of a 20% margin (``design_slew_margin 20`` in the bank's route settings, in a scratch clone, from this run's
tree database, 8 threads, to the end of the route stage): global route +16.1 / +8.0 ps with 31,003 cells, detailed
route to 0 markers in 8 iterations (10,130, 1,486, 1,138, 36, 9, 6, 6, 0), +14.7 / +5.1 ps; but the route stage's own
slew report (``reports/route_electrical.rpt``, the flow's extraction, which read the same 4 pins as sign-off in this
run) lists 53 pins over, up to 362.1 ps, all ``A2`` and ``B`` inputs of pairs of gates in the same ``_317xx_`` to
``_319xx_`` group, which suggests one net that fans out to them; their driver was not read. A wider margin changed
the repair and left more misses, so it is not taken. The next step is to read that net and the repair's buffering of
it (``_31817_``'s ``A1`` is ``net5659``, a net that the repair made) before another run.

Then run the bank, its sign-off, the top, flat timing and the budget table again. The top's detailed route of this run was stopped by hand at about 06:05 UTC, still
in its pin-access step, to free the machine for the bank's diagnosis, since the top must run again on a mended bank.
