Release run from a clean clone: far clock sinks split; the top misses setup by 5.8 ps
===================================================================================

Run P20 builds ``tag_bank`` and ``slc_tag_engine`` from RTL in a new clone of commit 7b2975d, with an empty build
folder, at 8 threads in every stage (``make final THREADS=8``, then ``make handoff THREADS=8``), and signs both off
with ``make signoff THREADS=8 RECORD=1``. The clone took no commit while the flow ran; after ``make handoff`` the
top's views were committed in the clone (``make handoff-commit``, commit 8680cb4), and sign-off and flat timing ran on
that commit. It was meant as the release reproduction; the top's sign-off failed, so release 1.0 is not declared.

Cause and fix before the run
----------------------------

Run P19's only top miss was clock slew at TT: 98.0 ps (60 allowed) at 8 registers on
``clknet_4_7__leaf_u_wb_buffer/beat_clk``. Read from run P19's tree database: the builder's H-tree for the gated
``beat_clk`` branch put 15 of its 16 leaf buffers beside one clock gate each, and the 16th,
``clkbuf_4_7__f_u_wb_buffer/beat_clk`` at (101.8, 86.7) um, drove the branch's 8 plain registers at x = 127.7 to
183.2 um, y = 99.6 to 102.1 um. A survey of the same database over all 634 tree nets that drive clock pins found 4
nets with a clock pin more than 50 um from its driver (the largest 95.1 um, that leaf; the next 88.3 um, one register
under a balancing buffer); 599 of them stay within 20 um.

Fix (commit 7b2975d, ``split_far_sinks`` in ``flow/slc_tag_engine/clock_tree.tcl``, run at the end of the tree's
balancing): a register more than 50 um from the buffer that drives its clock goes to a new buffer of the same cell at
the middle of its group, fed from that buffer's own input net; groups are at most 30 um wide and tall together. On
this run's placement (the same as run P19's)::

    clock tree: 3 registers of clkbuf_4_7__f_u_wb_buffer\/beat_clk, up to 73.0 um from it, now on clkbuf_far_0 at (151.7, 101.7) um
    clock tree: 4 registers of clkbuf_4_7__f_u_wb_buffer\/beat_clk, up to 91.5 um from it, now on clkbuf_far_1 at (169.9, 100.6) um
    clock tree: 1 registers of clkbuf_balance_71914363, up to 88.3 um from it, now on clkbuf_far_2 at (175.6, 104.9) um
    clock tree: far registers: 3 buffers added, 0 moved

The tree stage's figures were unchanged by it (setup -1.6 ps, hold +8.0 ps, mean register arrival 548.3 ps at SS),
first on a copy of run P19's build folder (the tree stage alone), then in this run.

How the run went
----------------

Every stage of the bank and every top stage up to placement gave run P19's figures to the digit (bank: 28,813 placed
cells, setup -2.9 ps at placement, +14.5 ps and hold +4.1 ps after routing, 31,871 cells, +6.1 ps of hold after the
threshold stage; top: 42,498 placed cells, -17.1 ps). The bank's hand-off views came out equal to the committed ones.

.. list-table:: Top, flow figures (setup at SS, hold at FF, one session with both corners and the scan inputs free)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - -1.6
     - +8.0
     - 3 far-register buffers; 430 s
   * - global route
     - +19.2
     - -3.8
     - overflow 0 after 28 extra iterations (run P19: +18.1, -3.6)
   * - detailed route
     - +2.1
     - -9.3 (TNS -70.5)
     - 0 markers after 7 iterations (16,032, 2,318, 1,489, 60, 4, 4, 0); 47,383 cells; 2,486 s (run P19: +26.9,
       -9.5)
   * - ECO stage
     - +11.5
     - -9.3
     - 2 slew buffers, 57 hold buffers; first session stopped on a pin without an access point (DRT-1231 at
       ``u_wb_buffer/g_entry[60].stored_tline[16]/SE``), the second rerouted that net with 118 others to 0 markers;
       2,691 s. The hold miss left is ``req0_tags[15]`` into ``u_req_port0.input_entry[27]``
   * - drive stage, round 1
     - +10.9
     - +2.8
     - 4 long wires buffered (loads at 293 to 304 ps), 110 hold buffers, 113 input hold buffers, 499 nets rerouted to
       0 markers; bank ports over budget: 3 before (``rsp_valid`` at ``u_bank0``, ``fill_data`` at ``u_bank1`` and
       ``u_bank3``), 1 after rerouting (``rsp_valid`` at ``u_bank1``, 667.4 ps against 660)
   * - drive stage, round 2
     - +10.9
     - +6.0
     - 1 hold buffer, 2 input hold buffers, 18 nets rerouted to 0 markers, no bank port over budget; 3,650 s for both
       rounds

Through the ECO and drive stages the flow's worst setup path was ``axi_rvalid`` into
``u_axi_manager/r_data[4]`` (+11.5 ps, then +10.9 ps); the ECO stage's repair, aiming 20 ps beyond, did not move it.

Sign-off
--------

Bank (``make signoff``, its record written)::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

setup +14.5 ps at SS, hold +6.1 ps at FF, both modes; cell area 4,523.4 um2, power 56.8 mW; the figures equal run
P19's. An earlier bank run while the top was placed (``-j 4``, its own folder, before ``make handoff``) passed every
check but ``rebuilt``, whose views were not built yet.

Top::

    SIGNOFF FAIL slc_tag_engine (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

- ``slack``: ``setup/func/SS: -0.005809 ns (at least 0), axi_rvalid to u_axi_manager/r_data[4]$_DFFE_PP_/D; 4 of
  14716 endpoints miss, by 0.01372 ns in all``. The data path is the flow's to the picosecond (the 67-load net of
  ``u_axi_manager/place10033``, a ``BUFx10``, then 139.8 ps to ``_3338_``); the input's reference differs. Sign-off
  times the input from ``u_rsp_xbar.g_port[1].u_fifo/g_entry[2].stored[25]``'s clock pin at 559.3 ps, the register
  nearest the mean arrival on its parasitics; the drive stage timed it from 542.6 ps. A probe on this run's drive
  database and parasitics (a script outside the flow) read the path at +10.9 ps with the constraints read before
  the parasitics, as the ECO and drive stages did, and at -1.1 ps with the same constraints read again after them.
  Run P19's sign-off had read the same path family 13 ps under its flow figure (+13.8 against +26.8 ps), with room
  to spare. Fix (commits 7bd39bd and 8d28235, not yet run as stages): the ECO and drive stages read the constraints again
  after every parasitics read, and the drive stage repairs setup to 8 ps instead of 0, for the 4.7 ps by which
  sign-off's extraction reads this path worse than the flow's with the same reference.
- ``clocks``: every measured item passes. Clock slew 46.0 ps at TT (60 allowed) at
  ``u_axi_manager/fill_data[79]``, 0 of 6,634 pins over (run P19: 98.0 ps, 8 over); port-register skew 25.1 ps at
  SS. It fails only because nothing fails under the pending row ``slc_tag_engine:clocks:slew/*`` any more; the row
  is removed.
- Passed: hold +6.0 ps at FF in both modes, electrical (0 pins over the slew limit, banks' pins judged), IR drop
  1.75% on VDD and 2.45% on VSS at ``u_bank0`` (2.5% allowed), power 255.0 mW, routing, LVS, the DRC deck (287 of
  1,431 windows), macros, levels, rebuilt, bench, coverage, mutants, gatesim, equiv, crossings and the rest; the lock
  check passed. Cell area 6,892.8 um2.

Flat timing
-----------

``scripts/flat_timing.sh`` with ``THREADS=3`` (``runs/flat_timing_p20.txt``), 175,192 cells: setup -1.2 ps at SS in
func at the same endpoint, ``axi_rvalid`` into ``u_axi_manager/r_data[4]``, 1 failing endpoint, in the top; every
other mode and corner met. Worst hold +6.0 ps at FF; across the bank boundary +43.5 ps of setup at SS. The budget
table in func at SS (``runs/budget_table_p20_func.rst``) holds all 43 timed ports in all four placements; the
closest is ``rsp_valid`` at 658.7 ps against 660, ``fill_data`` 618.2 against 630. ``doc/budget_table.rst`` stays on
run P19's layouts.

Own checks on the final layouts
-------------------------------

- Scan shift simulation: ``PASS: 12 chains, 399 scan_out bits checked over 458 shift cycles`` (bank) and ``PASS: 64
  chains, 3266 scan_out bits checked over 473 shift cycles`` (top).
- ``scripts/vt_share.tcl``: bank utilization 56.5% against 56.0%, FAIL (as in runs P18 and P19); top PASS.
- ``scripts/check_floorplan.tcl`` on the routed top: ``PASS (39 checks)``.
- ``scripts/clock_report.tcl``: PASS at both levels.

What is open after this run
---------------------------

- The top's setup miss above, and the flat one behind it. The fix is committed and needs a run from the ECO stage
  on (ECO about 45 minutes, drive about 60, final and views 12, top sign-off about 30 at 8 threads).
- The bank's utilization on its final layout (own bar).
- Release 1.0: this run is not a release, since the top failed; the next clean-clone run must be of a commit that
  holds the fix.

Trial after the run
-------------------

The drive stage of commit 8d28235 (constraints read again after each parasitics read, setup repaired to 8 ps) was
run by hand on a copy of this run's ECO database (``flow/scripts/eco_drive.tcl`` through
``flow/scripts/eco_attempts.sh``, ``THREADS=8``, outside ``make``, so the ECO stage kept this run's older reading).
Before its repair it read setup -0.7 ps at SS and hold -2.4 ps at FF (this run's drive stage: +11.5 and -9.3 ps on
the same database). Round 1's setup repair found 49 endpoints under 8 ps and ended at +8.2 ps; round 1 read +11.6 /
+6.0 ps after rerouting, round 2 ended at setup +8.6 ps (``axi_rvalid`` into ``u_axi_manager/r_data[109]``), hold
+6.1 ps, 0 router markers, no bank port over its budget; about 45 minutes. These are the flow's figures; neither
sign-off nor flat timing was run on it for want of time, so it does not show that sign-off passes.
