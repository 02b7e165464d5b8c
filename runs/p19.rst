Both levels with slew limits on the bank's pins, and a drive stage in two rounds
===============================================================================

Run P19 builds ``tag_bank`` and ``slc_tag_engine`` from RTL in a new clone of the repository with an empty build
folder, at 8 threads in every stage (``THREADS=8``), and signs both off. It answers run P18's three misses
(``runs/p18.rst``): one slew pin at the top, flat setup behind a bank pin reached at 894 ps of slew, and flat hold at
a request input.

Causes and fixes
----------------

- Slew at the banks' pins. ``write_timing_model`` gives a level's pins no ``max_transition``, so neither the top's
  ``repair_design`` nor sign-off's slew check judged a bank input. A probe on run P18's final top, with views that
  carry the limit, read 253 pins over 320 ps at SS: 252 bank inputs, up to 1,396 ps at ``u_bank1/scan_in[11]``
  (a ``BUFx4`` 424 um away), ``u_bank1/fill_data[42]`` at 909 ps, and the one cell pin that sign-off had found,
  ``eco_split_2316764/A`` at 346.2 ps. Fix (commit ffe5878): every input pin of a written timing view carries
  ``max_transition : 320``, the limit that the cell library puts on each cell input (``limit_view_input_slew`` in
  ``flow/scripts/setup.tcl``, called by ``flow/scripts/abstract.tcl`` and ``flow/scripts/handoff.tcl``; it stops on a
  view that is not in ps, seen once on a copy of the view with ``time_unit`` changed). The top's stages then repair
  the banks' pins from placement on.
- Loads behind a driver under the threshold. The drive stage judged each net at its driver. Fix (ffe5878): a net
  whose loads read over 288 ps while its driver does not gets a ``BUFx12f`` halfway along the wire to them.
- Hold at the inputs in flat timing. The top's constraints time each input from the register nearest the mean clock
  arrival of the top's own registers; flat timing takes the one nearest the mean over all registers, the banks' too,
  which ran 7.6 ps earlier at FF in run P18 (``u_bank2``'s ``u_issue.iq_id[15]`` at 322.3 ps against
  ``u_req_port0.input_entry[54]`` at 329.9 ps). Fix (ffe5878): after the hold repair, an input path under 14 ps of
  hold at FF gets a ``BUFx2`` at its endpoint where the endpoint keeps 60 ps of setup. On run P18's drive database
  (a session without rerouting) this placed 109 buffers, left 31 endpoints of ``axi_rdata`` and ``axi_wdata`` alone
  for want of setup room, and left setup unchanged.
- Timing before rerouting. The drive stage's repairs time the nets they make or change with no wire, and rerouting
  moves them: run P18's drive stage left hold -0.1 ps at ``req1_addr[10]`` that its repair had read as met, and a
  trial of the stage with the long-wire buffers (on run P18's ECO database, 6 threads) read ``fill_data``'s outside
  time at ``u_bank0`` to ``u_bank2`` as held before rerouting and 34 to 66 ps over its budget after. Fix (commit
  340d16f): the drive stage runs twice, the second round on the extracted parasitics of the first round's wiring.
  Tried on a copy of this run's routed bank (4 threads, not a flow stage of the bank): round 1 placed 72 input hold
  buffers, round 2 one more and rerouted 9 nets; the session was stopped in round 2's router.

How the run went
----------------

A clone of 59c7476 in the project's folder, its build folder a link to an empty folder under ``/var/cache``, ran
``make build/tag_bank/views/tag_bank.lef build/slc_tag_engine/5_cts.odb THREADS=8`` from 01:38 UTC. Commit ffe5878 was
made while the bank routed, and the clone took it; since ``flow/scripts/setup.tcl`` is an input of every floorplan
stage, ``make build/slc_tag_engine/6_eco.odb THREADS=8`` then ran both levels again from their floorplans with the
files of ffe5878, and every figure below is from that second pass. The first pass's bank had routed to the same
figures. Commit 340d16f (the drive stage's two rounds) was taken before the drive stage ran; ``make final`` and
``make handoff`` followed. The bank's views were committed (69da100) and its sign-off run while the top routed
(``signoff run signoff/tag_bank.toml -j 6 --record``). The top's views were committed (13d71c7) and its sign-off
started; it was stopped after six minutes, once its electrical check had failed only on run P18's pending row, under
which nothing failed any more. The row was removed with those of flat timing and the budget table (ba804e7), and the
top's whole sign-off run started again (``-j 8 --record``), with a second run of the bank's (``-j 4``, its own
folder) beside it. ``scripts/flat_timing.sh`` ran while the top's views were written.

The bank's routed stage differs from run P18's, made at the same thread count from the same flow files but for the
procedure added to ``flow/scripts/setup.tcl``, which no bank stage before the views calls: +14.5 ps of
setup and +4.1 ps of hold here, +15.7 and -2.0 ps there, 31,871 cells against 31,850. The two passes of this run gave
the same figures.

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
     - mean register arrival 296.0 ps at SS, 175.2 ps at FF; 193 s
   * - detailed route
     - +14.5
     - +4.1
     - 0 markers after 7 iterations (8,980, 1,286, 864, 31, 1, 1, 0); 958 s
   * - threshold stage
     - +14.5
     - +6.1
     - 18 registers to the slower flavour of the same outline, none left under the 6 ps margin; 39 s

The bank's whole sign-off run (``signoff run signoff/tag_bank.toml -j 6 --record``, after its views were committed)
ended::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +14.5 ps at SS, hold +6.1 ps at FF in both modes, 0 pins over the slew limit (worst 263.6 ps at SS),
port-register skew 16.3 ps at SS, clock slew 32.0 ps at TT, IR drop 0.494% on VDD and 0.487% on VSS at the
tag-directory SRAM ``u_tdir.g_way[2]``, power 56.8 mW, cell area 4,523 um2, 31,871 placed cells, and the DRC deck
clean. The lock check passed. Own checks on its final layout: scan shift simulation ``PASS: 12 chains, 399
scan_out bits checked over 458 shift cycles`` (chains of 425 and 426 flops); ``scripts/vt_share.tcl``: SLVT 7.7% of
34,706 cells, utilization 56.5% against the script's bar of 56.0% (FAIL, pending row ``vt_share``).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement
     - -17.1
     - not judged
     - 42,498 cells (run P18: 41,896; the repair now buffers the wires to the banks' pins), 6,233.4 um2, SLVT 17.4%,
       utilization 61.4%, overflow 0.0999; 0 slew violations at the flow's report (run P18: 36); 383 s
   * - tree
     - -1.6
     - +8.0
     - mean register arrival 548.3 ps at SS, 352.4 ps at FF; 456 s (run P18: -10.7 and +8.0)
   * - global route
     - +18.1
     - -3.6
     - overflow 0 after 28 extra iterations (run P18: 4)
   * - detailed route
     - +26.9
     - -9.5 (TNS -56.9)
     - 0 markers after 8 iterations (16,427, 2,176, 1,415, 45, 11, 7, 7, 0); 47,395 cells; one slew pin, an input
       buffer at a port (``input323/A``, 345.8 ps); run P18: -7.4 and -23.0 ps, 5 slew pins
   * - ECO stage
     - +26.7
     - +0.2
     - 3 slew buffers, 35 hold buffers, 75 nets rerouted to 0 markers; the first session stopped on a pin without an
       access point (DRT-1231) and the second rerouted its net too; 3,083 s
   * - drive stage, round 1
     - +26.8
     - +6.1
     - no driver over 288 ps; 4 long wires buffered (loads at 294 to 333 ps); before its repair, three bank ports read
       over their budgets with 8 ps of margin (``rsp_valid`` at ``u_bank0`` 675.7 ps against 660, ``fill_data`` at
       ``u_bank1`` 678.4 and at ``u_bank3`` 670.2 against 630), and none after rerouting; 87 hold buffers at the 6 ps
       margin and 144 input hold buffers, no input endpoint left for want of setup room; 483 nets rerouted to 0
       markers
   * - drive stage, round 2
     - +26.8
     - +6.1
     - no driver or load over 288 ps, no port over its budget, 1 input hold buffer, 2 nets rerouted to 0 markers;
       the stage took 2,504 s. The figures are the flow's, at SS and FF in one session, with the scan inputs free

Flat timing
-----------

``scripts/flat_timing.sh`` with ``THREADS=3`` (``runs/flat_timing_p19.txt``), the bank's final netlist and its
extracted parasitics in all four placements, 175,187 cells: met in both modes at SS and FF, 0 failing endpoints.
Worst setup +14.5 ps at SS (func), worst hold +6.1 ps at FF in func (inside ``u_bank2``, ``u_plru``) and +6.2 ps in
shift; the worst path across a bank boundary reads +50.8 ps of setup at SS and +19.0 ps of hold at FF (run P18:
-8.5 and +26.6). The budget table in func at SS (``runs/budget_table_p19_func.rst``) holds all 43 timed ports in all
four placements (5 untimed); ``fill_data`` takes at most 617.4 ps of its 630, ``rsp_valid`` 651.2 of 660, ``rsp_src``
660.5 of 700. In shift at SS only the scan ports read over a functional budget, at the 10 ns shift period
(``runs/budget_table_p19_shift.rst``), as in run P18. The hand-over table ``doc/budget_table.rst`` is generated from
this flat timing.

Own checks on the final layouts
-------------------------------

- Scan shift simulation: ``PASS: 12 chains`` (bank, above) and ``PASS: 64 chains, 3266 scan_out bits checked over
  473 shift cycles`` (top).
- ``scripts/vt_share.tcl`` on the top: SLVT 13.7% of 55,797 cells, ``PASS``; on the bank: utilization 56.5%, FAIL
  (above).
- ``scripts/check_floorplan.tcl`` on the routed top: ``PASS (39 checks)``.
- ``scripts/clock_report.tcl``: PASS at both levels; the top's ``clk`` registers arrive from 496.8 to 550.4 ps at SS
  (spread 53.6 ps), and each bank's clock pin at 254.6 to 260.3 ps at SS.

Top sign-off
------------

The top's whole sign-off run at ba804e7 ended::

    SIGNOFF FAIL slc_tag_engine (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

- ``clocks``: ``slew/func/TT`` and ``slew/shift/TT`` read 98.0 ps (60 ps allowed) at
  ``u_wb_buffer/beat_tline[14]$_DFF_P_/CLK``, 8 of 6,634 clock pins over, all the sinks of one leaf net,
  ``clknet_4_7__leaf_u_wb_buffer/beat_clk``, in the write-back buffer's gated ``beat_clk`` branch. Its ``BUFx12f``
  stands at (102.6, 86.8) um and its 8 registers at x = 127.8 to 183.3 um, y = 100 to 102 um, 40 to 94 um of
  Manhattan distance away. The tree builder's log gives the branch 159 sinks over 95 x 26 um and an average of 74.3
  um of wire a sink (run P18: 71.8 um, where the worst clock slew was 50.9 ps and passed); the other branches
  average 8 to 12 um. The tree stage has no check of sink slew at TT. Now a pending row.
- Passed: setup +13.8 ps at SS (``axi_rvalid`` into ``u_axi_manager/r_data[3]``), hold +6.1 ps at FF in both modes,
  electrical with 0 pins over the slew limit at every corner, the banks' pins judged (worst 287.1 ps at SS,
  ``u_axi_manager/place12708/A``), port-register skew 24.5 ps at SS (50 ps allowed), IR drop 1.75% on VDD and 2.45%
  on VSS at ``u_bank0`` (2.5%), power 255.0 mW, routing, LVS, the DRC deck, macros, levels (on the bank's run at
  69da100), rebuilt, bench, coverage, mutants, gatesim, rtl, equiv, crossings and the rest. The lock check passed.
  Cell area 6,894 um2, 47,669 placed cells.

The second run of the bank's sign-off, at ba804e7, ended ``SIGNOFF PASS tag_bank: 30 passed`` (its record check
compared the figures that the first had written).

What is open after this run
---------------------------

- The top's clock slew above: the only check that keeps the top from SIGNOFF PASS.
- The bank's utilization on its final layout (own bar).
- Release 1.0: ``make signoff`` once from a clean checkout of the release commit, and ``make signoff RELEASE=1``.
  This run is not that reproduction: its clone took four commits while it ran, as told above.

Trial after the run
-------------------

On a copy of this run's drive database (a script outside the flow, 4 threads, not committed), the leaf net
``clknet_4_7__leaf_u_wb_buffer/beat_clk`` got one ``BUFx12f`` at the centroid of its 8 sinks, (157.4, 101.1) um,
which then drove them, and the two nets were rerouted. Before the edit the session read the worst sink slew at 100.8
ps (the largest of SS, TT and FF) and 42 sinks over 55 ps at some corner. The detailed router left 169 and then 134
markers after its first iterations and was stopped for want of time, so the trial gave no slew or timing
figure.
