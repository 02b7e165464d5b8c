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

The final stage took the drive stage's database and merged the bank's GDS of run P16. The hand-off views were built and
read back (``make handoff THREADS=3``: ``check_handoff: PASS``), and the top's LEF, Liberty and SDC committed under
``handoff/slc_tag_engine/`` and listed under ``[[rebuilt]]`` (commit 0850f60). The whole sign-off run,
``signoff run signoff/slc_tag_engine.toml -j 8 --record --out build/signoff/slc_tag_engine`` (26 minutes), ended::

    SIGNOFF OPEN slc_tag_engine (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

- slack: setup +11.7 ps at SS in func (``axi_wready`` into the write-back buffer's skid register), hold +5.8 ps at FF
  in func (into the write-back SRAM's write data), +8.6 ps at SS in both modes; every corner and mode passes.
- electrical: 0 pins over the slew or capacitance limits.
- clocks: port-register skew 31.6 ps at SS (limit 50), clock slew 50.5 ps at TT at ``u_wb_buffer/beat_tline[14]``
  (limit 60; run P15: 75.5 ps).
- ir: 1.75% on VDD and 2.45% on VSS at ``u_bank0`` (limit 2.5%); power 254.9 mW on the workload at TT, with each bank's
  56.8 mW from its own run (estimates: typical-only SRAM views).
- bench 16 of 16, coverage, mutants (survivor 15, ``write_soon`` in ``bank_tagstore.sv``, as before), gatesim, equiv,
  rtl, lvs (pin trace), routing (0 violations), macros, levels (the bank's passing run on the same GDS and RTL),
  rebuilt, goals (aspect ratio 2.0 and the bench figures) pass.
- drc (open): the deck ran on 287 of the die's 1,431 windows and found 16 markers of M4.S.2 (M4 horizontal spacing,
  40 nm), in two columns at (291.84, 11.7 to 18.6) and (507.31, 20.9 to 27.8) um. Both lie inside the south banks
  (``u_bank2`` and ``u_bank3``, mirrored) at the same place in the bank: x 186.764 um, y 64 to 80 um. There the bank's
  core M5 strap pair (VSS 186.54 to 186.66 um, VDD 186.732 to 186.852 um) crosses the west edge of the store SRAM
  ``u_store.g_half[1]`` (186.752 um), where its signal pins are; pdngen drops a V4 cut from the VDD strap onto each of
  the SRAM's M4 supply bars there (109 cuts at that edge), and each cut's M4 stands 39 nm from the M4 of the signal pin
  beside it. The bank's own deck run covers 42 of its 210 windows and did not sample that place, so the bank passes.
  ``u_dir.g_half[0]``'s pin edge at 16.72 um has a strap pair over it too (16.44 to 16.752 um).

Own checks on the final top
---------------------------

- Flat timing (``THREADS=3 scripts/flat_timing.sh``, 6 minutes, ``runs/flat_timing_p16.txt``): **PASS**, 0 failing
  endpoints in both modes at SS and FF (run P15: setup -18.1 ps, hold -3.8 ps in func, -5.9 ps in shift). Worst slack
  at a bank's boundary: setup 50.1 ps at SS, hold 27.4 ps at FF.
- Budget table (``runs/budget_table_p16_func.rst``, ``runs/budget_table_p16_shift.rst``): in func at SS, 40 of 48 ports
  held in all four placements, 5 untimed (``busy`` and the test ports), 3 not held although every flat path meets
  timing: ``fill_data`` at ``u_bank1`` (644.1 ps outside against a budget of 630), ``rsp_src`` at ``u_bank3`` (705.2
  against 700) and ``rsp_valid`` at ``u_bank1`` and ``u_bank3`` (692.3 against 660). In shift the scan ports read as not
  held against their functional budgets, as in run P15.
- Clock report (``scripts/clock_report.tcl`` with ``6_drive.spef``): PASS; ``clk`` registers 504.2 to 567.9 ps at SS
  (mean 537.4, spread 63.7 ps), bank clock pins 255.3 (``u_bank0``) to 278.9 ps (``u_bank2``) at SS (run P15: 238.1 to
  280.1 ps), the write-back SRAMs at 489.1 and 489.4 ps.
- Scan shift simulation (``scripts/scan_shift_sim.sh slc_tag_engine build/slc_tag_engine/6_final.odb``): PASS, 64
  chains, 3,266 scan_out bits over 473 shift cycles.
- SLVT share (``scripts/vt_share.tcl``): 13.9% of cells (at most 25%), utilization 61.9%: PASS.
- Floorplan check (``scripts/check_floorplan.tcl`` on ``6_final.odb``): PASS, 39 checks.

.. list-table:: Before and after, by violation class
   :header-rows: 1

   * - Class
     - Run P15
     - Run P16
   * - router markers (last iteration)
     - 0 after 5 iterations
     - 0 after 7 iterations (route), 0 (ECO, drive)
   * - setup at SS / hold at FF, sign-off (worst mode)
     - -28.0 / -6.8 ps (shift: -20.2 ps at SS)
     - +11.7 / +5.8 ps
   * - slew over 320 ps at SS
     - 130 pins, up to 388.9 ps
     - 0 (route stage: 12; ECO stage: 9, up to 339.1 ps)
   * - port-register skew at SS / clock slew at TT
     - 24.8 / 75.5 ps
     - 31.6 / 50.5 ps
   * - IR drop VDD / VSS
     - 1.75% / 2.45%
     - 1.75% / 2.45%
   * - flat setup / hold (worst)
     - -18.1 / -5.9 ps
     - met / met
   * - bank ports not held (func, SS)
     - 5 of 48
     - 3 of 48
   * - DRC deck (sampled windows)
     - not run
     - 16 markers of M4.S.2, inside the banks

Open after this run
-------------------

- The bank's M5 straps over the SRAM pin edges (DRC above): a new bank layout with the core straps moved clear of
  every SRAM pin edge, then the top again from its tree stage.
- The budget table's 3 ports.
- The ECO stage's load split chooses nets by their loads' slew (above).
