Top: first full pass
====================

Run P7 took ``slc_tag_engine`` from synthesis against the routed bank's views (run P6) through placement, clock tree and
global route, with the flow of commit 75afa6d and the filter in ``cts.tcl`` that keeps the ``hclk`` gates on their own
tree (``make -o build/slc_tag_engine/1_synth.v build/slc_tag_engine/6_route.odb THREADS=8``). The ``-o`` kept the top's
synthesis when a later change to the flow's stage list touched the bank's stamps; the netlist is the one synthesized
against the views of run P6.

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
     - 39,646
     -
     -
     - 5,802.3 um2 with scan flops; outline 524.34 x 262.17 um from the bank's width
   * - placement
     - 41,056
     - -18.3 / -623.6
     - not judged
     - ideal clocks; SLVT 19.8%, utilization 61.3%, overflow 0
   * - clock tree, before repair
     -
     - -261.6 / -86,742.9
     - -72.2 / -11,047.0
     - mean register arrival 473.4 ps (SS), 315.9 ps (FF)
   * - clock tree, after repair
     - 44,974
     - -183.8 / -69,221.4
     - +7.6 / 0
     - mean register arrival 450.9 ps (SS), 307.0 ps (FF)
   * - global route, before repair
     -
     - -209.5 / -111,862.5
     - -55.6 / -6,583.3
     - overflow 0; 14% of capacity in use
   * - global route, after repair
     - 46,567
     - -204.6 / -95,809.4
     - +4.7 / 0
     - 1,446 endpoints miss setup

Three faults of the flow showed first at the top and were fixed on the way:

- Timing-driven placement stopped in the resizer (``[CRITICAL RSZ-2008] buffering pin input329/Y: wire step options
  empty``) on ``scan_en``'s input buffer, which drives 6,732 pins. The top now holds the test controls by case analysis
  until global placement ends; repair then buffers ``scan_en`` for slew and load, and the later stages leave its paths
  untimed, since sign-off holds it constant in both modes.
- With ``scan_en`` timed, its 1.1 ns shift budget left -2.2 ns at 1 GHz. The functional mode now gives the scan ports
  550 ps; shift keeps the specification's 1.1 ns.
- The tree stage moved every clock gate onto the nearest leaf of ``clk``'s tree, ``hclk`` gates too. It now rebuilds
  only the tree of ``clk``.

Detailed routing started from the globally routed database (``5_1_grt.odb``). Its first iteration took 43 minutes
at 8 threads and ended with 17,728 markers; the second stood at 13,261 markers at 30% when the run was stopped, so
the top has no routed database, no GDS and no sign-off run yet. The router's start is far worse than the bank's (8,291
markers on 30,260 cells) although only 14% of the routing capacity is in use. The markers were not read before the
stop, so the cause is not known.

The hold repair after global route took about an hour: 1,258 endpoints, most of them scan inputs, missed by up to
55.6 ps once global-route parasitics replaced the tree stage's estimates.

Setup
-----

Every one of the worst paths starts at a bank and ends in the merge buffer::

    Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge_buffer/g_entry[6].u_gate.u_icg
                          348.2  348.2   clock network delay (propagated)
         15.7  101.2  472.1  820.3 ^ u_bank1/req_ready (tag_bank)
                                1435.1   data arrival time
                          340.4 1340.4   clock network delay (propagated)
                                -183.8   slack (VIOLATED)

The bank's view carries its own clock latency (205.3 ps at SS), so its clock pin must lead the top's registers (mean
450.9 ps) by that much, at about 246 ps. The tree stage hung the four bank pins on the first net of the register tree,
which the clock reaches at about 200 ps; with the wire to each bank they arrive at 252 to 348 ps. Behind the pin, the
path runs through about 615 ps of router and merge-buffer logic to the merge buffer's clock gates, which are clocked
110 ps ahead of the registers and need 82 ps of setup. The partition budget gives the top 600 ps outside the bank and
does not allow for either.

The fix needs RTL: the top should register the banks' ready signals before the merge buffer's gate enables use them.
The bank pins also need a clock trunk of their own from the root, so that they meet their lead. A trial that added
``repair_clock_nets`` after the bank pins were hung stopped with ``EST-0104`` and was dropped.
