Bank: pass at RTL freeze
========================

Run P9 took ``tag_bank`` from the frozen RTL to GDS with the flow of commit 731c2cb (``make bank-final THREADS=4``
in a second checkout, alongside the top's run P8), then wrote its views one corner a session (``make views``) and ran
the whole ``signoff run``. It carries the changes that run P6 called for:

- The clean queue's command register has a reset. Only the codes 01 and 11 are queued, so synthesis tied its bit 0 to
  1 while the RTL's first value was unknown, and the RTL comparison failed on ``cln_op[0]``.
- Synthesis runs without Yosys's state-machine re-encoding (``SYNTH_ARGS = -noabc -nofsm``), which had given
  ``u_fill.state`` and ``u_evict.slot_done_index`` new codes.
- Each tag-directory SRAM (``fakeram_32x46``, 6.08 um wide) has a macro grid of its own with M5 pairs every 0.768 um,
  joined to the M4 supply bars below and the M6 straps above. The core's straps at 5.4 um had met each such SRAM with
  one pair, and its few V4 cuts read 1.8% of drop. The grid now has 66 to 72 V4 cuts a rail over each of these SRAMs,
  against 14 to 15.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Note
   * - synthesis
     - 28,718
     -
     -
     - 4,130.2 um2 with scan flops, 5,106 flops; 54% gives 203.34 um, so the outline stays 203.472 x 91.8 um
   * - placement
     - 28,775
     - -9.0 / -821.2
     - not judged
     - SLVT 8.1%, utilization 54.7%, overflow 0
   * - clock tree, before repair
     -
     - -57.5 / -30,233.7
     - -55.1 / -1,744.5
     - mean register arrival 245.3 ps (SS), 142.0 ps (FF)
   * - clock tree, after repair
     - 30,285
     - -2.4 / -8.2
     - +8.0 / 0
     - mean register arrival 240.2 ps (SS), 139.2 ps (FF)
   * - global route, after repair
     - 30,498
     - -11.2 / -932.9
     - +8.0 / 0
     - overflow 0; M2 37%, M3 36% of capacity
   * - detailed route
     - 30,498
     - +2.0 / 0
     - +3.1 / 0
     - 0 markers after 7 iterations (8,506 at the first), 110 minutes at 4 threads

Synthesis without re-encoding gave 100 cells more than run P6 and a slightly slower netlist (placement -9.0 ps
against +5.9 ps), which the tree's repair and routing took back.

The ECO stage started on the routed bank to buffer ``scan_en``'s slowest net and ``scan_in[7]`` and to mend the
last setup paths. It rerouted 18 nets, but its detailed route is again a full pass over the bank: the first iteration
ended with 206 markers after about 20 minutes at 4 threads, and the second had run 30 minutes when the stage was
stopped, to leave time for the sign-off runs. The final stage then took the routed database (``FINAL_SOURCE=6_route``),
and the views read its parasitics. Their mean register arrival is 192.5 ps at SS, 145.5 ps at TT and 119.3 ps at FF.
The LEF's pins moved against run P6's, so the top's next layout needs these views.

Own checks on the final database: ``scripts/vt_share.tcl`` reads 33,333 cells, 9.3% SLVT and 55.7% utilization;
``scripts/clock_report.tcl`` reads register arrivals of 180.6 to 255.0 ps at SS (mean 214.7 ps, spread 74.3 ps) and
105.1 to 152.4 ps at FF; the scan shift simulation passes through all 12 chains (402 ``scan_out`` bits over 458 shift
cycles).

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 6 --record`` (the whole run, 36 minutes; figures in ``runs/signoff.csv``)
passed 22 checks, among them gatesim on the final netlist, routing, DRC (42 of 210 windows), the LVS pin trace, equiv,
crossings, clocks, bench, coverage and mutants (28 of 30). Power on the workload is 54.5 mW. The IR drop is now
0.494% on VDD and 0.487% on VSS against 0.5%, still worst at a tag-directory SRAM::

    pass drop/VDD: 0.49371 % (at most 0.5), 3.46 mV at u_tdir.g_way[2].u_sram.u_macro (106.504, 85.68)
    fail setup/func/SS: -0.006441 ns (at least 0), req_line[13] to u_issue.rd_tset[3]$_DFFE_PP_/D; 6 of 10946 endpoints miss
    fail slew/func/FF: 26 pins over; worst u_plru.g_group[1].group_state[38]$_DFFE_PP_/SE 0.3438 ns (at most 0.32)
    fail registers: 1 of 5181 registers' next states differ from the RTL: u_clean.cln_op[0]

The run read the configuration and pending list of run P6, so two checks failed on stale entries alone: ``ir`` on
its pending row (nothing fails under it) and ``structure`` on the ``[[allow]]`` for a constant ``cln_op[0]``, which is
no longer constant. Both entries are gone. What stays open:

- RTL comparison: the state machines now match, but the clean queue's entries have no reset and take only the codes 01
  and 11, so synthesis keeps no register for their bit 0, and ``cln_op[0]``'s next state differs from the RTL's. A
  reset on the entries is the first RTL change after the freeze, with this report as its reason.
- Setup misses by 6.4 ps at 6 endpoints (19.4 ps in all), on paths from ``req_line`` inside the 550 ps input budget.
- ``scan_en``'s tree leaves 3 PLRU scan enables over the 320 ps slew limit at SS (320.5 ps) and 26 at FF (343.8 ps).
  These and the setup paths are what the ECO stage repairs, once its router pass fits the run.

Second sign-off run
-------------------

The whole run was made again on the same layout with the configuration and pending list of commit 5b38b48
(``signoff run signoff/tag_bank.toml -j 3 --record``, 51 minutes at low priority beside the top's run P10). It ends
in ``SIGNOFF OPEN``: 24 checks pass, structure and ir among them, and the three open checks (rtl, slack, electrical)
fail only on their listed rows, with the figures above. The top's ``levels`` check reads this run.
