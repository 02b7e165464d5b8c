Both levels from a clean checkout, with the bank's straps clear of the SRAM pin edges
=====================================================================================

Run P18 builds ``tag_bank`` and ``slc_tag_engine`` from RTL in a new clone of the repository with an empty build
folder, at 8 threads in every stage (``THREADS=8``), and signs both off. It is the run behind release 1.0's figures
where it reached them (see the end of this record).

How the run went
----------------

The clone began at commit a373a66 (the bank's M5 straps at offset 1.000 um, bank final from its routed stage, the
drive stage's budget repair). Three commits were made while it ran, each for a cause that the run itself showed, and
the clone took each of them between two ``make`` invocations; ``scripts/stage.sh`` redoes a stage exactly when the
content of one of its inputs has changed, so each stage below was built from the files of the commit that its inputs
have at the end of the run:

1. ``make final THREADS=8`` at a373a66 (20:30 UTC): the bank from synthesis to its routed stage; the routed bank read
   hold -2.0 ps at FF (below). The run was stopped in the top's route stage.
2. Commit 99dc198 adds the bank's threshold stage (``flow/scripts/eco_vt.tcl``) and takes the bank's final from it.
   ``make build/slc_tag_engine/6_route.odb THREADS=8`` in the same clone at 99dc198: the bank's stages to its route
   kept, its threshold, final and views stages run, the top's synthesis to placement kept (they read the bank's views
   after its tree, which did not change), its tree and route stages run again on the new views.
3. Commit 9033c7f changes the ECO and drive stages' router retry (``runs/bank_p17_trial.rst``). A new clone of
   93f8ae1 in the project's own folder (where sign-off's lock check finds the specification's lock), its build folder
   the same: ``make final THREADS=8`` kept every stage to the top's route and ran the ECO, drive and final stages;
   then ``make handoff THREADS=8`` (``check_handoff: PASS`` for both levels).
4. Commit b990efd commits the LEF, Liberty and SDC views just built (``make handoff-commit``); the clone took it and
   2597df1 (``RECORD`` and ``RELEASE`` for ``make signoff``), and ran ``make signoff THREADS=8 RECORD=1``, which wrote
   ``runs/signoff.csv``, and ``scripts/flat_timing.sh`` with ``THREADS=3``.

Bank
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement
     - -2.9
     - not judged
     - 28,813 cells, 4,190.8 um2, SLVT 8.3%, utilization 54.7% with taps and SRAMs, overflow 0.0993; 94 s
   * - tree
     - +4.7
     - +7.9
     - mean register arrival 296.0 ps at SS, 175.2 ps at FF; 236 s
   * - detailed route
     - +15.7
     - -2.0 (TNS -2.7)
     - 0 markers after 8 iterations (9,129, 1,283, 775, 34, 13, 6, 6, 0); 1,198 s. The two misses are scan-shift
       paths, a register's QN straight into the next register's SI (``u_replay.older[36]`` into
       ``u_plru.g_group[0].group_state[99]``, and ``u_dir.row_q[26]``); run P17, the same inputs routed at 6 threads,
       read +4.1 ps
   * - threshold stage
     - +15.7
     - +5.3
     - 25 registers from ``SDFHx1_ASAP7_75t_L`` to ``_R`` (``reports/vt_swaps.rpt``), 4 endpoints left under the 6 ps
       margin; 39 s. A first version that guarded only the cell's outputs took setup to +1.7 ps, since a register's
       setup time grows with its flavour; the guard now covers its inputs too

The bank's whole sign-off run (``make signoff RECORD=1``, 8 minutes at ``-j 8``) ended::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +18.9 ps at SS (``u_dir.h1_ways_match[1]`` to ``u_dir.wq_row[59]``), hold +5.3 ps at FF in both modes, 0
pins over the slew limit (worst 285.6 ps at FF), port-register skew 15.7 ps at SS, clock slew 33.1 ps at TT, IR drop
0.494% on VDD and 0.487% on VSS at the tag-directory SRAM ``u_tdir.g_way[2]``, power 56.8 mW, cell area 4,522 um2,
and the DRC deck clean on its 42 sampled windows. The lock check passed. ``scripts/vt_share.tcl`` on its final
layout: SLVT 7.7% of 34,685 cells, utilization 56.5% against the script's 56.0% (pending, as in run P16). The bank's
timing views give a mean register arrival of 250.5, 190.7 and 157.1 ps at SS, TT and FF.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement
     - -16.2
     - not judged
     - 41,896 cells, SLVT 17.6%, utilization 61.4%, overflow 0.0994; the two misses are ``scan_in[49]`` into the
       flop that heads its chain, under the flow's stand-in budget for scan inputs (as in run P16)
   * - tree
     - -10.7
     - +8.0
     - mean register arrival 551.9 ps at SS, 353.0 ps at FF; 339 s
   * - global route
     - -70.8
     - -4.5
     - ``scan_in[49]`` again, 340 um of wire from its port; the worst functional path +8.2 ps
   * - detailed route
     - -7.4
     - -23.0 (TNS -173.3)
     - 0 markers after 6 iterations (16,032, 2,437, 1,535, 63, 2, 0); 46,716 cells; 2,445 s with global route
   * - ECO
     - -6.4
     - -2.9
     - 32 nets split, 64 hold buffers, 199 nets rerouted; the first session stopped on ``[ERROR DRT-1231] Pin
       u_config_cdc.dst_data\[44\]$_DFF_P_/D does not have access point`` in the router's third iteration, and the
       second, with ``config_hclk[44]`` rerouted too, routed to 0 markers (4,038, 531, 504, 8, 4, 4, 0); 3,300 s for
       both. The setup miss is ``scan_in[49]``; the worst functional path reads +12.4 ps
   * - drive
     - -6.4
     - -0.1
     - 30 drivers resized; the budget repair found ``rsp_valid`` at ``u_bank3`` (665.5 ps outside against 660) and
       ``fill_data`` at ``u_bank1`` (660.7 against 630) and ``u_bank3`` (635.9 against 630) over budget, and its
       setup repair on the annotated arcs stopped at -7.8 ps (RSZ-0062); after rerouting only ``rsp_valid`` at
       ``u_bank3`` read over (684.5 ps). 37 hold buffers to +6.0 ps, which read -0.1 ps after rerouting (``req1_addr[10]``
       into ``u_req_port1.input_entry[35]``); 363 nets rerouted to 0 markers (1,510, 264, 253, 1, 0); 1,580 s

The top's whole sign-off run (``make signoff RECORD=1``, 26 minutes at ``-j 8``) ended::

    SIGNOFF FAIL slc_tag_engine (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, antenna, faults, record

- ``drc``: the deck, on 287 of the 1,431 windows, found no marker of a judged rule; the item that failed is the
  pending row ``slc_tag_engine:drc`` of run P16, under which nothing failed any more, and which is removed. The M5
  straps clear of the SRAM pin edges closed run P16's 16 markers of M4.S.2.
- ``electrical``: one pin over the slew limit, ``eco_split_2316764/A`` at 346.2 ps at SS and 326.5 ps at TT (320 ps
  allowed), the input of a buffer that the ECO stage's load split placed. Its driver reads under the drive stage's
  threshold of 288 ps at its own pin, and the wire to the buffer degrades the slew; the drive stage judges drivers
  only. Now a pending row.
- Passed: setup +12.6 ps at SS (``axi_wready`` into ``u_wb_buffer/skid_data[107]``), hold +4.4 ps at FF in both
  modes (``req1_addr[10]`` into ``u_req_port1.input_entry[35]``), port-register skew 31.2 ps at SS (50 ps allowed),
  clock slew 50.9 ps at TT (60 ps), IR drop 1.75% on VDD and 2.45% on VSS at ``u_bank0`` (2.5%), power 254.8 mW,
  routing, LVS pin trace, macros, levels (on the bank's run above), rebuilt, bench, coverage, mutants, gatesim, rtl,
  equiv, crossings and the rest. The lock check passed.

Own checks on the final layouts (in the clone): scan shift simulation ``PASS: 12 chains`` (bank) and ``PASS: 64
chains, 3266 scan_out bits checked`` (top); ``scripts/vt_share.tcl`` on the top: SLVT 14.0% of 55,074 cells, PASS;
``scripts/check_floorplan.tcl`` on the routed top: ``PASS (39 checks)``; ``scripts/clock_report.tcl``: PASS at both
levels.

Flat timing
-----------

``scripts/flat_timing.sh`` (``runs/flat_timing_p18.txt``) with the bank's final netlist in all four placements:

- setup -8.5 ps at SS in ``func``, one endpoint: ``u_axi_manager/fill_data[42]`` into ``u_bank1/u_fill.write_data[42]``.
  The top's wire from ``place11043`` (``BUFx6f``, 56.6 fF) reaches the bank pin at 894 ps of slew after 296 ps, and
  the bank's input buffer ``hold7456`` then takes 449 ps. The top's own timing, with the bank's Liberty view, reads
  this path at +152.2 ps: the view's setup arc does not grow with the input slew as the bank's first buffer does, and
  no check of either level holds the slew at a bank pin. The budget table reads ``fill_data`` as held (621.3 ps
  outside against 630), since the outside time ends at the bank's first load.
- hold -0.9 ps at FF in ``func`` and -3.2 ps in ``shift``, one endpoint: ``req1_addr[10]`` into
  ``u_req_port1.input_entry[35]``, which the top's sign-off reads at +4.4 ps and the drive stage at -0.1 ps.
- Budget table (``runs/budget_table_p18_func.rst``, ``doc/budget_table.rst``): 41 of the 43 timed ports held in every
  placement; ``rsp_src`` at ``u_bank3`` (701.3 ps against 700) and ``rsp_valid`` at ``u_bank3`` (688.1 against 660)
  are not. Run P16: 3 not held, among them ``fill_data`` at ``u_bank1``, which the drive stage's budget repair found at
  660.7 ps in this run and flat timing now reads at 621.3 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run P16
     - Run P18
   * - bank sign-off
     - PASS (setup +1.3 ps, hold +5.0 ps)
     - PASS (setup +18.9 ps, hold +5.3 ps)
   * - top DRC (judged markers on the sampled windows)
     - 16 (M4.S.2 inside the banks)
     - 0
   * - top setup / hold at sign-off
     - +11.7 / +5.8 ps
     - +12.6 / +4.4 ps
   * - top pins over the slew limit
     - 0
     - 1 (346.2 ps)
   * - top port-register skew, clock slew
     - 31.6 ps, 50.5 ps
     - 31.2 ps, 50.9 ps
   * - top IR (VDD / VSS)
     - 1.75% / 2.45%
     - 1.75% / 2.45%
   * - flat setup / hold
     - met (50.1 / 27.4 ps at the boundary)
     - -8.5 ps (SS, func) / -3.2 ps (FF, shift)
   * - budget ports not held (func, SS)
     - 3
     - 2

Next
----

Run P18's misses have one cause in common: the drive stage judges slew at drivers alone, while a long wire degrades it
at the load, where sign-off judges a cell input and where a bank's first buffer pays for it. A trial of the drive
stage that also buffers halfway along each wire whose load reads over the threshold, with a hold margin of 12 ps,
was started after this run on a copy of its build folder; it is not committed, and its outcome is not part of this
record. Its first step, on this run's ECO database, counted 244 nets whose loads read over 288 ps while their drivers
did not (24 of them the router's ``bank_req_*`` nets into the banks), up to 1,396 ps: the bank's Liberty views carry
no ``max_transition``, so no check of either level holds the slew at a bank pin. Release 1.0 waits for both levels to pass and flat timing to be met.
