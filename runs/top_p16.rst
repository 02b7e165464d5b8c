Top: the merge buffer's restructure, on the bank of run P16
===========================================================

Run P16 builds ``slc_tag_engine`` from RTL (the merge buffer of commit db75708) on the bank of run P16, on a new
machine whose build folder started empty: ``make build/slc_tag_engine/4_place.odb THREADS=6`` on the bank's views
after its tree, then ``make build/slc_tag_engine/5_cts.odb THREADS=8`` and ``make build/slc_tag_engine/6_route.odb
THREADS=12`` on the routed bank's views (commit 9bd8edc), then ``make build/slc_tag_engine/6_eco.odb THREADS=12``.

Changes from run P15, each from one of run P15's causes
--------------------------------------------------------

- RTL (commit db75708): an accepted write goes into the merge-buffer entry holding its line and into its reserved
  entry, and the drain grant, which comes late from the banks' ``req_ready``, decides only which of them is valid after
  the edge. Run P15 missed setup by 28.0 ps at SS on 399 entry bits from ``u_bank1/req_ready``, with 478 ps of
  merge-buffer logic after the router.
- Route settings (commit 9bd8edc): the repairs after the tree and after global route aim 20 ps beyond the setup limit
  (run P15: 10 ps, and 14.9 ps lost from the global route's estimate to the routed parasitics), and repair_design after
  global route has a slew margin of 25% (run P15: 10%, and 130 pins over the limit after routing, up to 35% above the
  global route's target).
- The ECO stage's legalization holds only cells of unchanged master (commit fa21727), which stopped run P15's ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Note
   * - placement
     - 41,896
     - -16.2 / -18.1
     - not judged
     - SLVT 17.6%, utilization 61.4%, overflow 0.0994, global route overflow 0; synthesis to placement 7 minutes at
       6 threads. The two misses are ``scan_in[49]`` into the flop that heads its chain, 340 ps of wire away, under
       the flow's stand-in budget for scan inputs in the functional mode (sign-off holds them at 0 there and gives
       shift a 10 ns period); run P15's -3.1 ps was on the same kind of path
   * - clock tree, before repair
     -
     - -108.9 / -5,919.5
     - -25.5 / -4,212.6
     - 15 driver copies on 4 shared nets; 763 balancing buffers, registers 580.9 to 634.8 ps at SS after balancing;
       bank target 309.7 ps (the banks' mean register arrival 251.4 ps at SS in their views) (run P15: -108.1 /
       -29,818.8 and -42.2 / -4,748.2)
   * - clock tree, after repair
     - 46,064
     - -10.7 / -15.0
     - +8.0 / 0
     - 2,470 hold buffers (run P15: 2,322); the setup misses are ``scan_in[49]`` (above) and ``axi_wready`` into
       the write-back buffer's skid register (-2.8 ps); no ``req_ready`` path among them; 6 minutes at 8 threads
   * - global route, before repair
     -
     - -64.8 / -1,592.5
     - -24.8 / -1,610.4
     - overflow 0 after extra iterations (run P15: -85.5 / -18,204.0)
   * - global route, after repair
     - 46,909
     - -36.7 / -36.7
     - -7.1 / -7.1
     - 129 buffers for slew, 695 hold buffers; the one setup miss is ``scan_in[49]``, the one hold miss
       ``axi_rdata[47]``, whose buffer the 30 ps setup-room rule held off
   * - detailed route
     - 46,909
     - -4.0 / -4.0
     - -14.3 / -147.4
     - **0 markers after 7 iterations** (16,214, 2,357, 1,589, 62, 3, 3, 0), 29 minutes at 12 threads; the route
       stage in all 38 minutes. Setup: ``scan_in[49]`` only. Hold: scan inputs (``scan_in[61]`` -14.3 ps),
       ``axi_rdata`` into the AXI manager (-11.2 ps) and ``req1_addr`` into request port 1 (-10.4 ps). 12 pins
       over the slew limit, up to 387.5 ps at ``u_router/_1975_/Y`` (run P15: 130, up to 388.9 ps)

ECO stage
---------

``make build/slc_tag_engine/6_eco.odb THREADS=12`` (24 minutes) on the routed database, with its routed parasitics.
The tool's own lines::

    eco_before: setup WNS -4.0 ps, TNS -4.0 ps (slow)
    eco_before: hold WNS -14.3 ps, TNS -147.4 ps (fast)
    eco: 32 nets split
    eco: port buffer on test_mode
    eco: 190 nets to reroute
    eco: router DRC count 0
    eco: setup WNS -0.2 ps, TNS -0.2 ps (slow)
    eco: hold WNS -3.4 ps, TNS -8.0 ps (fast)

The repair inserted 59 hold buffers on 34 endpoints; the router cleared the rerouted nets in 7 iterations (4,479, 535,
488, 8, 4, 4, 0). The setup miss is ``scan_in[49]`` again (above); the hold misses are request-port inputs into the
port registers (``req1_tags[12]`` -3.4 ps, ``req0_id[3]``, ``req0_tags[13]``, ``req1_addr[10]``).

A weakness found here: the load split judges a net by the worst slew among its pins, and a load pin's slew includes the
wire's degradation, which neither the flow's limit report nor sign-off judges. It read loads up to 991 ps on nets whose
drivers were under the limit, and split 32 nets of four loads, none of them among the 9 drivers that sign-off then
found over the limit (below). It is not changed in this run, because the stage serves the signed-off bank too.

The whole sign-off run on a final database made from this stage (``TOP_FINAL_SOURCE=6_eco``, commit f6e0f7e;
``signoff run signoff/slc_tag_engine.toml -j 8 --record``, 26 minutes) ended::

    SIGNOFF FAIL slc_tag_engine (not signed off): 25 passed; failed: slack, clocks; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

slack and clocks failed only on their pending rows from run P15, under which nothing failed: setup +5.8 ps and hold +1.1
ps over both modes and corners, and the clock checks (port-register skew, clock slew) passed. electrical: 9 driver pins
over the slew limit at SS, up to 339.1 ps at ``u_router/_1980_/Y``, each the only load of an INVx3, BUFx3 or BUFx2
with 49 to 59 fF of wire to a bank pin 110 to 200 um away. drc: see below.

Flat timing of that database (``TOP_FINAL_SOURCE=6_eco FLAT_TIMING_DIR=... scripts/flat_timing.sh``): setup met in both
modes at SS and FF; hold -0.9 ps at FF in func (1 endpoint) and -3.4 ps at FF in shift (4), all top endpoints at the
request-port inputs, none inside a bank or across a bank's boundary.

Drive stage
-----------

The drive stage (``flow/scripts/eco_drive.tcl``, commit 4ed42f3; ``make build/slc_tag_engine/6_drive.odb THREADS=8``,
26 minutes) takes the ECO stage's database and parasitics. It judges each net's slew at its driver, where the limit
applies, and gives every driver within 10% of the limit a master of the same function with twice its drive; then it
repairs hold to 6 ps. A first version judged the worst pin of each net, as the load split does, chose 284 nets, and was
stopped before routing. The tool's own lines::

    drive: 31 nets over 288 ps, 31 drivers resized, 0 buffers
    drive: 344 nets to reroute
    drive: router DRC count 0
    drive: setup WNS -0.6 ps, TNS -0.6 ps (slow)
    drive: hold WNS 3.6 ps, TNS 0.0 ps (fast)

The hold repair inserted 71 buffers on 165 endpoints under the 6 ps margin; the router cleared the rerouted nets in 4
iterations (1,109, 247, 236, 0); no pin is over the slew limit in the stage's own report. The final stage takes this
database (``TOP_FINAL_SOURCE=6_drive``, the default since commit 4ed42f3).

Sign-off
--------

SIGNOFF_SECTION
