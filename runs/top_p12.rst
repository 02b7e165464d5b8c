Top: routed pass on the frozen RTL
==================================

Run P12 took ``slc_tag_engine`` from the frozen RTL with the bank of run P11 to GDS. It is the flow of commit a397419:
synthesis, floorplan, power grid and placement read the bank's views after its tree (``make
build/slc_tag_engine/4_place.odb THREADS=6``, beside the bank's detailed route), and the tree and later stages read
the routed bank's views (``make build/slc_tag_engine/6_route.odb THREADS=12``). The make run was stopped once global
route and its repair had written their database, and the route stage was started again from it with a bound on the
detailed router (``make build/slc_tag_engine/6_route.odb THREADS=13 ROUTE_FROM=5_1_grt ROUTE_END_ITER=19``), so that a
router that did not converge could not run past the time left for sign-off. That bound (19) was then cut to the
router's first iteration (``ROUTE_END_ITER=0``, 14 threads), since the second iteration ran at about an hour's pace.
The final stage ran as ``make -o build/tag_bank/6_final.odb -o build/tag_bank/views/tag_bank.lef -o
build/slc_tag_engine/6_route.odb build/slc_tag_engine/6_final.odb THREADS=14`` after its fix (below), so that the
bank's final database and GDS, which the bank's sign-off run had read, were not written again.

Changes from run P10
--------------------

- The bank of run P11 (the clean queue's entries reset), 203.904 um wide, so the top is 524.88 x 262.44 um.
- The top starts from the bank's views after its tree, with the tree's latency and placement parasitics, so that its
  placement runs while the bank routes. The tree stage checks that the routed bank's LEF has the same outline and
  pins, and blocks the bank's whole outline on each layer that its views block: the views after the tree end their
  obstructions at 91.553 um, the routed bank's at 91.667 um.
- The repair after global route works to a 10% margin on slew and capacitance (run P8 left 269 pins over the slew
  limit after routing).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Note
   * - floorplan
     - 40,075
     -
     -
     - 524.88 x 262.44 um; west column 105.07 um, channels 12.00 um, spine 78.84 um; keep-out 14.30 um above the
       south row; utilization 61.1%
   * - placement
     - 42,134
     - -31.8 / -2,293.0
     - not judged
     - SLVT 18.2%, overflow 0.098, 33 minutes at 6 threads; on the bank's views after its tree (run P10: -69.9 ps on
       the routed bank's)
   * - clock tree, before repair
     -
     - -139.8 / -65,351.6
     - -59.9 / -13,014.0
     - mean register arrival 518.7 ps (SS), 335.3 ps (FF); bank clock pins 297.2 to 301.4 ps against a target of
       299.1 ps
   * - clock tree, after repair
     - 46,326
     - -88.8 / -36,835.4
     - +7.9 / 0
     - 3,282 hold buffers; 20 minutes at 12 threads
   * - global route, before repair
     -
     - -117.9 / -48,714.8
     - -38.3 / -996.3
     - overflow 0 after 28 extra iterations
   * - global route, after repair
     - 47,077
     - -128.9 / -26,129.4
     - +8.0 / 0
     - 545 hold buffers; the setup repair alone ended at -85.1 ps (977 endpoints), and the hold repair on the input paths from ``cln_cmd_ready`` took setup there to -128.9 ps
   * - detailed route
     - 47,077
     - -50.5 / -7,497.3
     - -14.9 / -82.9
     - one iteration, 16,931 markers, 31 minutes at 14 threads; the stage's own extraction

Global route and detailed route
-------------------------------

Global route again needed 28 extra iterations to reach overflow 0. Its setup repair reached -85.1 ps at 977
endpoints; the hold repair then buffered the input paths from ``cln_cmd_ready``, so the worst setup after it,
-128.9 ps, runs from that input through the clean queue's ready logic to its command registers. The bank paths
that led run P10 (a bank's ``req_ready`` through the router to the merge buffer) follow at about -70 ps.

The detailed router's first iteration took 31 minutes and left 16,931 markers, the same count in both attempts (the
router is deterministic at a fixed input). The second iteration had done 20% of the die in 12 minutes, at 12,905
markers, when the first attempt was stopped to bound the run. After the one iteration, the route stage's own
extraction reads setup -50.5 ps (the same ``cln_cmd_ready`` paths), hold -14.9 ps from ``scan_in[57]`` into the
write-back buffer's chain, and 70 pins over the slew limit at the loads of response FIFO 1 in ``u_rsp_xbar`` (up to
544 ps). These figures come from a layout with markers, so opens and shorts stand in them.

Final stage
-----------

The final stage's check on supply pins stopped the first attempt: ``final: 1456 supply pins are unconnected``. They
belong to the tree stage's 728 trunk buffers, which the stage marks do-not-touch so that repair keeps them, and
``global_connect`` skips such cells (ODB-0383). The final stage now lifts the mark while it connects the supplies
and sets it again (``final: 728 do-not-touch cells connected to the supplies``). The bank's routed database has no
do-not-touch cell (counted in ``6_route.odb``), so the fix leaves its final stage as it ran. The GDS is 140.8 MB with the bank's GDS merged four times and no
stream errors.

Own checks
----------

On the final databases of runs P12 and P11:

- Flat timing in sta with both netlists and each bank's SPEF by ``-path`` (``runs/flat_timing_p12.txt``): setup
  -33.4 ps at SS in func, 332 endpoints, none inside the banks and 253 on paths that cross a bank's boundary; hold
  -17.7 ps at FF in func (41 endpoints); in shift, hold -21.9 ps at SS and -32.4 ps at FF (99). The script fails on
  these endpoints, as it should.
- Partition budget table (``runs/budget_table_p12_func.rst``, ``runs/budget_table_p12_shift.rst``): in func at SS,
  35 of the 48 bank ports are held in all four placements, 5 are untimed (scan and test ports, ``busy``) and 8 are not
  held: ``req_ready`` (worst -33.4 ps at ``u_bank1``), ``rsp_valid``, ``rsp_src``, ``fillreq_valid``, ``fill_ready``,
  ``cln_valid``, ``fill_data`` and ``rst_n``. Run P8 had 9 not held.
- Clock report (``scripts/clock_report.tcl``): the top's ``clk`` registers arrive at 401.6 to 563.1 ps at SS (mean
  489.7 ps, spread 161.5 ps) and 264.4 to 372.3 ps at FF; ``hclk`` registers spread 18.9 ps. The bank clock pins arrive
  at 238.5 to 262.2 ps at SS in the routed layout, against the tree stage's 297.2 to 301.4 ps on placement parasitics,
  and the banks' registers at 413.8 to 546.5 ps (means 462.7 to 485.8 ps), 4 to 27 ps ahead of the top's mean.
- SLVT share (``scripts/vt_share.tcl``): 8,712 of 55,209 cells, 15.8%; utilization 61.8% (cells, taps and fill with
  the macros over the core).
- Floorplan and scan targets (``scripts/check_floorplan.tcl`` on ``6_final.odb``): 38 of 39 items pass (banks,
  channels of 12.00 um, pins, keep-out empty of cells, macros and supply wiring, routing blockages on M1 to M7, 16
  chains of at most 440 flops); it fails on 24 signal wire shapes below M8 inside the keep-out, all within 0.5 um of its edges: 19 M2 to M4 stubs of
  ``net17679`` along the south edge, 2 of ``evict_east_data[131]`` at the east edge and 3 of a clean-queue net at the
  west edge. Its wire test first
  stopped on ``dbWire getGeometry``, which this OpenROAD lacks, since it had only run on placed databases; it now reads
  each wire along its paths.
- Four-state reset check (``make reset-check``) on the RTL with the entries' reset: no X or Z on 13 control outputs in
  724 samples, PASS.
- Scan shift simulation through every chain of the routed layout with the bank of run P11 (``make scan-sim``'s
  script on ``6_final.odb``): 64 chains, 3,209 ``scan_out`` bits over 472 shift cycles, PASS (6 minutes).

Sign-off
--------

The whole run (``signoff run signoff/slc_tag_engine.toml -j 13 --record``, 63 minutes, most of it the DRC deck's 287
windows) was made from the checkout of commit 82221d7, whose RTL, configuration and pending list match this layout.
It ends::

    SIGNOFF FAIL slc_tag_engine (not signed off): 20 passed; failed: macros, ir; open: routing, drc, lvs, slack,
    clocks, electrical, levels

- Pass: lock, size, design, structure (with the ``[[allow]]`` entries), placement, grid, equiv, parasitics, corners,
  crossings (the static entry for the banks' ``cln_op`` was taken out before the run, since the entries' reset gives
  its bit 0 a timing arc), bench (16 of 16), coverage (98.6% of lines, 97.9% of branches), gatesim on the final
  netlist, power (243.8 mW on the workload, each bank at its own run's 54.5 mW), mutants (28 of 30), constrained,
  exceptions, sdc, rtl and goals (aspect ratio 2.000 and the bench's four goals).
- IR drop with the bump pattern passes at 1.70% on VDD (11.9 mV at ``u_bank0``) and 2.34% on VSS (16.4 mV at
  ``u_bank1``) against 2.5%, down from run P8's 3.52% with the M7 to M9 straps at half the pitch. The check fails only
  on its pending row, written from run P8 before the run; the row is gone.
- Macros fails: ``lef/tag_bank: 12 differences from the LEF that the layout was made with``. The top's database holds
  the LEF of the bank's views after its tree, with the tree stage's outline blocks added, and the configuration names
  the routed bank's LEF. The views now block the whole outline on each occupied layer, so both LEFs are the same; the
  next top layout takes that change.
- Timing: setup -45.5 ps at SS in func (431 of 14,702 endpoints, -7.08 ns in all), from ``cln_cmd_ready`` to the
  clean queue's command registers; hold -11.3 ps at FF in func (27 endpoints, ``axi_rdata`` inputs into the AXI
  manager's read data), -2.4 ps at TT, and in shift -18.4 ps at FF (30 endpoints), -9.6 ps at TT and -4.0 ps at SS,
  from ``scan_in[57]`` into the write-back buffer's chain. Run P8 read -156.5 ps of setup at 1,126 endpoints.
- Electrical: 65 pins over the 320 ps slew limit at SS, 56 at TT and 58 at FF, worst at the loads of response FIFO 1
  in ``u_rsp_xbar`` (501.6 ps at SS, 544.4 ps at FF). Run P8 had 269, with ``scan_in[41]`` at 943.6 ps.
- Clocks: port-register skew 88.1 ps at SS against 50 ps (363 of 963 port registers), 68.5 ps at TT and 57.7 ps at
  FF; clock slew 96.2 ps at TT at ``u_wb_buffer/beat_number[0]`` against 60 ps (9 pins).
- Routing: 11,631 rule violations in sign-off's count (6,183 M2 end-of-line keep-outs, 1,013 M2 end-of-line spacings,
  935 M2 shorts), and no open net (0 of 49,133).
- DRC deck on 287 of the die's 1,431 windows: 991 markers in 19 rules, the most ``M4 may not bend`` (250), M4
  spacing (230 and 140) and V4 spacing (170).
- LVS pin trace: 731 shorts, some of them between VDD and VSS.
- Levels: the bank's report says OPEN (its IR drop), so the top stays open.

Every miss stands in ``signoff/pending`` with its figure. The router's later iterations are the first step of the
next run: most markers, the shorts and part of the slew and timing figures come from one iteration of detailed
routing.
