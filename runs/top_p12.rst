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
