Top: shared tree nets split, on the bank of run P15
===================================================

Run P15 builds ``slc_tag_engine`` again from RTL (RTL of commit 28cde18), for the bank's views after its tree of run
P14 (synthesis, floorplan and placement) and the routed bank's views of run P15 (tree and later stages):
``make build/slc_tag_engine/4_place.odb THREADS=6`` on commit 44d6cb9, then ``make build/slc_tag_engine/5_cts.odb
THREADS=8`` and ``make build/slc_tag_engine/6_route.odb THREADS=12`` on commit d943e15.

Changes from run P13, each from one of run P13's causes
--------------------------------------------------------

- Clock tree (commit d943e15): a tree net that more than 8 of the moved clock gates and SRAM buffers share keeps its
  other loads, and the moved ones go to copies of its driver on the driver's own input net, one copy for each group of
  up to 8, at the group's middle. Run P13's global route had read hold -134.1 ps at FF, because 44 of the write-back
  buffer's clock gates hung on one net of the tree's fourth level (163 fF, 189 ps of slew at SS).
- The bank is run P15's (mean register arrival 251.9 ps at SS in its views, against 206.0 ps for run P13's bank), so
  the top's register tree is delayed by 5 buffers at its root (run P13: 2) to clock the banks' pins ahead of it by
  that much.

The placement and route settings are those of run P13 (padding of one site, routability mode, keep-out margins,
30 ps of setup room for hold buffers).

Trial on run P13's placement
-----------------------------

Before the run, the tree stage up to its timing repair was run on run P13's placement with run P13's bank views, in a
scratch copy of the flow, with and without the split:

.. list-table::
   :header-rows: 1

   * - Before repair, placement parasitics
     - Without the split (run P13)
     - With the split
   * - registers at SS, 5th to 95th percentile
     - 523.1 to 565.8 ps
     - 490.3 to 511.5 ps
   * - balancing buffers
     - 1,062
     - 660
   * - setup / hold WNS
     - -164.3 / -50.9 ps
     - -140.2 / -27.7 ps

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
     - 42,033
     - -3.1 / -3.1
     - not judged
     - SLVT 18.0%, utilization 61.4%, overflow 0.0997, global route overflow 0; 26 minutes at 6 threads with
       synthesis (run P13: +0.5 ps)
   * - clock tree, before repair
     -
     - -108.1 / -29,818.8
     - -42.2 / -4,748.2
     - 14 driver copies on 4 shared nets (34, 26, 11 and 11 gates); 554 balancing buffers, registers 544.8 to
       587.2 ps at SS after balancing; bank pins 280.7 to 292.5 ps against a target of 287.8 ps (run P13: -164.5 /
       -50.9 ps, 1,062 balancing buffers)
   * - clock tree, after repair
     - 45,868
     - -37.8 / -11,267.8
     - +7.9 / 0
     - 2,322 hold buffers (run P13: 3,091), nearly all on scan inputs; 38 minutes at 8 threads (run P13: -5.8 ps,
       61 minutes at 6 threads)
   * - global route, before repair
     -
     - -85.5 / -18,204.0
     - -20.6 / -159.2
     - overflow 0 after 28 extra iterations (run P13: 5); M2 at 25.4% of its derated resources (run P13: hold
       -134.1 / -34,707.7 ps)
   * - global route, after repair
     - 46,260
     - -13.1 / -595.0
     - -5.0 / -6.0
     - 293 hold buffers; the setup misses are ``req_ready`` of ``u_bank1`` through the router into the merge buffer's
       entries, the hold misses ``axi_rdata[1]`` and ``axi_rdata[56]`` into the AXI manager, whose hold buffers the
       30 ps setup-room rule held off
   * - detailed route
     - 46,260
     - -28.0 / -4,551.2
     - -6.5 / -17.2
     - **0 markers after 5 iterations** (16,117, 2,456, 1,670, 45, 0), 98 minutes at 12 threads; the route stage in
       all 149 minutes; setup misses on the same ``req_ready`` paths of ``u_bank1``, hold misses on ``scan_in[57]``
       and ``req1_addr[13]`` (route stage's report, extracted parasitics)

Detailed route
--------------

The router's first iteration left 16,117 markers, about as many as run P12's 16,931, and twice the bank's 8,291:

.. list-table:: Router markers after iteration 0, by layer (tool's own table)
   :header-rows: 1

   * - Class
     - M2
     - M3
     - M4
     - M5
     - cuts (V3 to V6)
   * - end-of-line keep-out
     - 6,255
     - 259
     - 376
     - 31
     -
   * - recheck
     - 2,360
     - 1,585
     - 621
     - 85
     -
   * - end-of-line spacing
     - 999
     - 69
     - 69
     - 10
     -
   * - short
     - 893
     - 179
     - 270
     - 100
     - 49
   * - metal spacing
     - 329
     - 612
     - 294
     - 98
     -
   * - cut spacing table
     -
     -
     -
     -
     - 391

The padding and the routability mode did not lower the first iteration's count, but the router converged: run P12's
route was bounded at one iteration for want of time, and this one ran on, to 0 markers in the fifth iteration. The
first-iteration count is therefore not the measure of convergence on this top that it was taken to be; the M2
end-of-line keep-outs (6,255 after iteration 0, 1,107 after iteration 1) are cleared by the router's later passes.
No marker map was drawn: the router writes its marker report only at the end, when it was empty.

Sign-off of the routed top
--------------------------

The final stage took the routed database (``TOP_FINAL_SOURCE=6_route``) and merged the bank's GDS of run P15. Sign-off
ran without the DRC deck (hours on the top) and without the function checks (bench, coverage, mutants, gatesim, which
CI runs at both levels on the same RTL): ``signoff run signoff/slc_tag_engine.toml -j 8 --only
lock,rebuilt,placement,grid,size,structure,design,lvs,equiv,crossings,parasitics,electrical,slack,corners,exceptions,constrained,clocks,sdc,macros,power,routing,ir,rtl,levels,goals
--out build/signoff/slc_tag_engine_p15`` (35 minutes). It ended::

    SIGNOFF FAIL slc_tag_engine (not signed off): 16 passed; failed: macros, routing, lvs, levels, goals; open: slack, clocks, electrical; not applicable: rebuilt; not run: bench, coverage, mutants, gatesim, frozen, antenna, drc, faults, record

- routing, lvs, macros and levels failed only on their pending rows, from run P12, under which nothing fails now: 0
  router violations, 0 shorts and 0 opens in 48,316 signal nets; the pin trace of the GDS is clean; the layout holds the
  routed bank's LEF; ``levels`` reads the bank's passing run. Those four rows were removed.
- goals failed on the four bench figures, which this run did not measure because the bench was left out; the aspect
  ratio goal passes (2.0).
- slack: setup -28.0 ps at SS in func (399 of 14,716 endpoints, -4.55 ns), from ``u_bank1/req_ready`` through the
  router into the merge buffer's entries; hold -6.8 ps at FF in func (11 endpoints, from ``req1_addr[13]``) and -20.2
  ps at SS in shift (3 endpoints, ``scan_in[57]`` into the write-back buffer's chain).
- electrical: 130 pins over the 320 ps slew limit at SS, up to 388.9 ps at ``place10621/Y`` (103 at FF).
- clocks: port-register skew 24.8 ps at SS (run P12: 88.1 ps) passes; clock slew 75.5 ps at TT against 60 ps on 4
  pins, worst ``u_wb_buffer/beat_tline[14]``.
- Passing: IR drop 1.75% on VDD and 2.45% on VSS at ``u_bank0`` (limit 2.5%), power 254.5 mW on the workload at TT,
  equiv, rtl, crossings, sdc, constrained, exceptions, parasitics, corners, grid, placement, size, structure, design.
  Cell area 6,716.8 um2, 46,260 cells, 702,816 um of wire, utilization 61.8%.

.. list-table:: Before and after, by violation class
   :header-rows: 1

   * - Class
     - Run P12
     - Run P15
   * - router markers (last iteration)
     - 16,931 (bounded at one iteration)
     - 0 after 5 iterations
   * - sign-off routing violations / LVS shorts
     - 11,631 / 731
     - 0 / 0
   * - setup at SS, func
     - -45.5 ps, 431 endpoints
     - -28.0 ps, 399 endpoints
   * - hold at FF, func / shift (worst corner)
     - -11.3 / -18.4 ps
     - -6.8 / -20.2 ps
   * - slew over 320 ps at SS
     - 65 pins, up to 501.6 ps
     - 130 pins, up to 388.9 ps
   * - port-register skew at SS / clock slew at TT
     - 88.1 ps / 96.2 ps
     - 24.8 ps / 75.5 ps
   * - IR drop VDD / VSS
     - 1.70% / 2.34%
     - 1.75% / 2.45%
   * - macros (LEF)
     - 12 differences
     - pass

Own checks on the routed top
----------------------------

- Floorplan check (``scripts/check_floorplan.tcl`` on ``6_final.odb``): PASS, 39 checks; no signal wire and no supply
  wire or via below M8 in the keep-out (run P12: 24 signal wire shapes). The keep-out margins of run P13's flow hold.
- Scan shift simulation (``scripts/scan_shift_sim.sh slc_tag_engine``): PASS, 64 chains, 3,266 scan_out bits over 473
  shift cycles.
- SLVT share (``scripts/vt_share.tcl``): 16.2% of 54,388 cells (at most 25%), utilization 61.8% (not judged at the
  top): PASS.

ECO stage
---------

``make build/slc_tag_engine/6_eco.odb THREADS=6`` split 31 nets whose loads read near the slew limit, inserted setup
and hold repairs and port buffers, and then stopped in its legalization::

    [WARNING DPL-0005] Overlap check failed (1).
     u_merge_buffer/place8145 (BUFx12f_ASAP7_75t_SL) overlaps u_merge_buffer/_11713_ (AO21x1_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The stage holds every cell that existed before it in place while it legalizes, so that only new cells move; a cell
that the repair had resized is an old cell, so it was held too, and its larger master overlapped its neighbour. The
fix holds only cells whose master is unchanged. On a copy of the flow from run P15's routed database it passed the
legalization (31 nets split, 15 hold buffers, setup repair unable to clear the ``req_ready`` paths, 225 nets to
reroute); its router pass runs over the whole top and had reached 30% of its first iteration after 40 minutes at 6
threads when it was stopped, so that the session could land. It is not committed yet, because the ECO stage serves the
bank too and the change would redo the signed-off bank's ECO stage: the next bank and top runs take it together.

Scan chains by clock gate (trial)
---------------------------------

The hold repair after the tree inserted 2,322 buffers, nearly all at scan inputs. On the tree stage's database, 2,383
scan inputs have buffers in front of them; 1,539 of those are reached from a flop under another clock gate, 595 from
a flop under the same gate but another leaf buffer, and 249 from the same leaf. The stitcher orders each clock's flops
in a serpentine over the die, so a chain steps from one gated branch to another at 2,385 of its 6,618 hops.

A stitcher option that takes the flops of each clock gate together (``scan_order_by_gate``, set for the top only) was
tried on a copy of the flow, from run P15's power grid through placement and the tree stage:

.. list-table::
   :header-rows: 1

   * - Measure
     - Run P15
     - Flops of a gate together
   * - chain hops across clock gates
     - 2,385 of 6,618
     - 100 of 6,618
   * - wire between chained flops
     - 30,010 um
     - 31,639 um
   * - hold before the tree's repair, WNS / TNS at FF
     - -42.2 / -4,748.2 ps
     - -37.2 / -1,818.0 ps
   * - hold buffers of the tree's repair
     - 2,322
     - 806
   * - setup after the tree's repair
     - -37.8 ps
     - -52.4 ps (placement -9.2 ps against -3.1)
   * - cells after the tree
     - 45,868
     - 44,602

It is not committed yet: the stitcher serves the bank too, and a change of it redoes the signed-off bank from its
placement (with the same chains, since the option is off there). The next top run takes it.

Open after this run
-------------------

- Setup -28.0 ps at SS from ``u_bank1/req_ready`` into the merge buffer: about 730 ps of top logic after the bank's
  clock-to-output of 437 ps (view of run P15), and the 5% derate on the clock paths, which share only the root between
  the bank's trunk and the merge buffer's registers (CRPR 4.4 ps at the tree stage).
- Hold -6.8 ps at FF (``req1_addr[13]``, with no setup room for a buffer under the 30 ps rule) and -20.2 ps in shift at
  ``scan_in[57]``; slew on 130 pins; clock slew 75.5 ps at 4 write-back buffer pins: for the ECO stage.
- The DRC deck on this GDS; the function checks of the top's sign-off run (run by CI at both levels on the same RTL).

The top's picture in the README (``doc/layout_top.png``) is drawn from this run's final database by
``scripts/floorplan_picture.tcl`` and ``scripts/floorplan_picture.py`` (800 pixels wide).

Flat timing and the budget table
--------------------------------

``scripts/flat_timing.sh`` (``THREADS=4``, both modes at SS and FF, 23 minutes) on the final netlists, with the top's
routed parasitics and the bank's ECO-stage parasitics in each of the four placements (``runs/flat_timing_p15.txt``,
``runs/budget_table_p15_func.rst``, ``runs/budget_table_p15_shift.rst``) ended ``flat_timing: FAIL  235 failing
endpoints``:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Run P12
     - Run P15
   * - func SS setup
     - -33.4 ps, 332 endpoints
     - -18.1 ps, 217 endpoints, all crossing a bank's boundary, none inside a bank
   * - func FF hold
     - -17.7 ps, 41 endpoints
     - -3.8 ps, 6 endpoints
   * - shift hold, SS / FF
     - -21.9 / -32.4 ps
     - -5.5 / -5.9 ps (1 and 11 endpoints)
   * - bank ports not held in every placement (func, SS)
     - 8 of 48
     - 5 of 48, all at ``u_bank1``: ``req_ready``, ``rsp_valid``, ``rsp_src``, ``fillreq_valid``, ``fill_ready``

The sessions read full parasitics for every loaded driver; 165 drivers without a load have none.

Clock report
------------

``scripts/clock_report.tcl`` on the final top with its routed parasitics (mode func) ends ``clock_report: PASS``:

- ``clk`` registers 495.5 to 553.7 ps at SS (mean 516.1, spread 58.2 ps; run P12: 401.6 to 563.1 ps, spread 161.5 ps),
  324.7 to 366.9 ps at FF; ``hclk`` registers 192.9 to 210.3 ps at SS.
- Bank clock pins 238.1 (``u_bank0``) to 280.1 ps (``u_bank1``) at SS; the banks' registers arrive, flat, at a mean of
  494.0 (``u_bank0``), 536.5 (``u_bank1``), 515.4 (``u_bank2``) and 527.1 ps (``u_bank3``) against the top's 516.1
  ps. ``u_bank1``, 20.4 ps late, is the bank whose ports miss in the flat budget table; ``u_bank0`` is 22.1 ps early.
  The tree stage had placed the pins within 8 ps of their target of 287.8 ps, before its repair and on placement
  parasitics.
- The write-back buffer's SRAM clock pins at 474.1 and 474.8 ps at SS, 42 ps ahead of the register mean.
