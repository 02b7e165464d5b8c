Layout of the mended RTL, built again from an empty folder
==========================================================

Run P24's build folder, which held its routed bank and top, was lost before the top's ECO stage had finished (the
machine's cache folder, where the build link pointed, came back empty). Run P25 lays out the same RTL again in a clean
clone of main (``/work/p25``) with an empty build folder under /var/cache. It starts from commit 7322ee5, the last of
run P24's record, and takes two changes of the flow before the top's stages run:

- commit 6648692: every stage of the top reads the bank's committed hand-off views (``handoff/tag_bank``), so the top
  no longer waits for the bank's route, ECO and views stages, and the top's final stage compares the routed bank's
  views of the same build with them byte for byte;
- commit 1758087: the bank's mean clock arrival at its registers, a corner each, is part of those views, since the
  top's tree and port budgets read it. The first start of the top's tree stopped on its absence (``no bank clock
  latency in .../views_committed/tag_bank_slow.latency``).

The bank ran at 7 threads, the top at 8, side by side, on an otherwise idle machine.

Bank
----

Every figure of the bank came out as run P24's, stage by stage, and its LEF and three Liberty views are byte for byte
the committed ones of run P24 (commit cd91e1c). Stage times are about 2.5 times shorter than run P24's, which shared
the machine with other runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P25 (setup at SS / hold at FF)
     - Time
   * - placement
     - 28,705 cells, 4,178.7 um2, 54.7%, SLVT 6.7%, setup +6.0 ps
     - 116 s
   * - tree
     - +13.5 / +8.0 ps
     - 147 s
   * - route
     - +0.2 / -3.4 ps, 0 markers, 30,847 cells
     - 1,704 s
   * - ECO stage
     - ``net4290`` split (41 of 82 loads to a BUFx24), 28 nets rerouted to 0 markers; -3.3 / +5.1 ps in the stage's
       own reading
     - 892 s
   * - final, views
     -
     - 8 s, 56 s

``make handoff-bank`` passed (``check_handoff: PASS``); its clock arrival files read 234.8 ps at SS, 176.4 ps at TT and
143.7 ps at FF, and were committed (f7c1a26). ``make handoff-faults`` caught all seven damaged views, the new clock
arrival case among them.

Bank sign-off
~~~~~~~~~~~~~

``signoff run signoff/tag_bank.toml --record -j 6`` (sign-off 1.6d) on run P25's bank at commit 1dfe463, beside the
top's synthesis, placement and tree, took about 21 minutes:

.. code-block:: text

   PASS  coverage     466 s
   PASS  drc          554 s
   PASS  gatesim      557 s
   PASS  ir           583 s
   PASS  mutants      650 s
   SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its record left ``runs/signoff.csv`` unchanged: every figure equals run P24's record (setup +19.0 ps at SS, hold
+5.0 ps at FF, cell area 4,423.6 um2, power 55.8 mW, 22,478 timed endpoints).

Top
---

The top ran at 8 threads to its detailed route, then at 14 from its ECO stage on, alone on the machine (the make was
restarted with ``THREADS=14`` one minute into the ECO stage, which began again). Its first start of the tree stopped on
the missing clock arrival files (above); synthesis to placement ran again once they were committed, since the views
are inputs of every top stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P24
     - Run P25
     - Time
   * - placement
     - -0.7 ps, 42,730 cells, 6,272.1 um2, SLVT 20.8%, overflow 0.0990
     - -0.3 ps, 42,751 cells, 6,274.5 um2, SLVT 20.8%, overflow 0.0994, utilization 61.5%
     - 313 s
   * - tree
     - +19.2 / +7.9 ps
     - +17.9 / +8.0 ps; mean register clock arrival 528.9 ps at SS
     - 431 s
   * - route
     - +4.8 / -18.9 ps (TNS -73.0 ps), 0 markers
     - +12.8 / -7.0 ps (TNS -54.3 ps), 0 markers after five iterations (17,050, 2,426, 1,728, 99, 0), 47,781 cells
     - 3,879 s
   * - ECO stage
     - not finished
     - +12.5 / +0.2 ps, 0 markers
     - 3,917 s

The ECO stage read the routed top on its own parasitics (setup +12.8 ps at SS, hold -0.9 ps at FF), split two nets over
the slew limit (``net10199`` at 331.8 ps, 25 of 49 loads to a BUFx10; ``net18003`` at 334.2 ps, 41 of 82 loads to a
BUFx16f), inserted 6 buffers for slew, 4 hold buffers and a port buffer on ``scan_en``, and sent 25 nets to the router.
Its first session stopped in the router's pin access on ``u_rsp_xbar.g_port[1].u_fifo/out_data[27]`` (SE pin, net
``net13562``), its second in the third iteration (713, 359 markers) on ``u_wb_buffer/g_entry[52].stored_tline[26]``
(SI pin, net ``u_wb_buffer/_00882_``); the third, with both nets rerouted too, reached 0 markers in five iterations
(713, 359, 358, 1, 0).

Drive stage, first run
~~~~~~~~~~~~~~~~~~~~~~

The drive stage's first run, at commit e3244bb's flow, stopped after 1,872 s in its second round. Its first round found
six bank ports over their budgets on the ECO stage's database (outside time at SS, budgets annotated with 12 ps of
margin)::

    rsp_valid      u_bank1  outside  696.6 ps against 660
    rsp_valid      u_bank2  outside  691.3 ps against 660
    rsp_valid      u_bank3  outside  670.8 ps against 660
    fill_data      u_bank1  outside  699.5 ps against 630
    fill_data      u_bank3  outside  691.5 ps against 630
    rsp_src        u_bank1  outside  708.5 ps against 700

It repaired setup against them, buffered no long wire, added 62 input hold buffers (15 input endpoints had no setup room
for one) and rerouted 441 nets to 0 markers (1,437, 262, 252, 1, 0). After that reroute the top read setup -26.6 ps at
SS and the ports were further over (``rsp_valid`` at ``u_bank1`` 731.9 ps, ``rsp_src`` at ``u_bank1`` 747.5 ps). In the
second round the setup repair stopped the session::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_rsp_xbar.g_port\[1\].u_fifo/rebuffer14574/Y' ... found route to 1 pins, expected 5

The paths, read in a session of their own on the two databases with each one's parasitics: from ``u_bank1/rsp_valid``
and ``rsp_src[1]`` through an AND3, a BUFx6f and two BUFx12f (48 and 31 ps of wire between them) into the request
compare of response FIFO 1 in ``u_rsp_xbar`` and on to its clock-gate enables. The ECO stage's database met the worst of
them by 12.5 ps (29.5 ps through ``rsp_valid``). Round 1's repair had cloned the second BUFx12f as an RVT BUFx4
(``clone18026``, 70.6 ps, 31 ps of wire from its driver) and the following XNOR2 as an RVT XNOR2x1, and after rerouting
the path through ``rsp_valid`` read -13.0 ps into ``g_entry[1]``'s enable. So commit 20a4fc6 makes the stage's setup
repairs skip gate cloning and rebuffering, both of which place new cells on global-route estimates; the stage ran again
from the ECO stage's database.

The response FIFO of port 1 sits far from ``u_bank1``: the 79 ps of wire on this path is a placement matter that an ECO
can only partly mend, and the budget of ``rsp_valid`` (660 ps) had been the tightest port in run P22 too (667.3 ps at
``u_bank0`` before its repair).

Drive stage, second run
~~~~~~~~~~~~~~~~~~~~~~~

The second run (commit 20a4fc6, 14 threads) started from the ECO stage's database at 11:23 UTC. Its first round found
the same six ports over their budgets, buffered 5 long wires (slew 289.8 to 300.7 ps at one load each), repaired setup
by sizing and swaps alone, which brought every port inside its budget on the global-route estimate, added 62 input hold
buffers and rerouted 440 nets to 0 markers (1,422, 271, 244, 1, 0). After that reroute::

    drive_round1: setup WNS 19.9 ps, TNS 0.0 ps (slow)
    drive_round1: hold WNS 6.0 ps, TNS 0.0 ps (fast)
    rsp_valid      u_bank1  outside  668.2 ps against 660
    rsp_valid      u_bank3  outside  686.2 ps against 660

The second round's repair left ``rsp_valid`` at ``u_bank3`` over (707.3 ps with the annotations' 12 ps of margin), added
4 input hold buffers and rerouted 122 nets to 0 markers (695, 36, 10, 0). After that reroute setup read +19.9 ps and hold
+6.0 ps, with one port over its budget::

    rsp_valid      u_bank3  outside  667.1 ps against 660

The third and last round's repair left it at 682.6 ps with the 12 ps of margin and rerouted 18 nets to 0 markers; the
stage ended in 4,919 s with setup +19.9 ps at SS, hold +6.0 ps at FF, 0 markers, and ``rsp_valid`` at ``u_bank3`` at
667.3 ps against its 660 ps budget, the one port over. The top's final stage followed (the routed bank's views equal the
committed ones, so its check passed); ``make handoff`` then wrote and read back every view of both levels
(``check_handoff: PASS, every view of tag_bank slc_tag_engine ... read back``). The databases stayed in the build folder
under /var/cache, and the next session went on from them in a clone of main at commit c4e881a.

Top sign-off and flat timing of the drive stage's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's views from that layout were committed (e26967f), and ``signoff run signoff/slc_tag_engine.toml --record -j
10`` ran beside flat timing (``THREADS=3``). Sign-off failed on one check::

    FAIL  crossings    5 of 6 items passed, 53 s
            fail synchroniser/banks_ready: u_config_cdc.request to u_config_cdc.u_request_sync.stage1: logic between
            stage 1 (u_config_cdc.u_request_sync.stage1) and u_config_cdc.u_request_sync.q takes fabric_down_seen,
            u_fabric_up_sync.q (a clear or an enable goes under gated_by), u_status_cdc.acknowledge to ...
    SIGNOFF FAIL slc_tag_engine (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, faults, record

The mend of the short ``rst_n`` case holds the ``clk`` ends of both handshake crossings in reset until the ``hclk`` ends
have been seen in reset and out of it again, so ``fabric_down_seen`` and the synchronized ``fabric_link`` enter those
synchronizers' reset. The configuration's crossing entry did not name them. Commit 1ec307a gives the two toggles an
entry of their own with ``gated_by = ["fabric_down_seen", "u_fabric_up_sync.q"]``, and ``signoff run --only crossings``
then passed, 7 of 7 items. The record that the failed run wrote into ``runs/signoff.csv`` was not kept. The other 29
checks passed, the DRC deck among them (1,817 s).

Flat timing of the same layout was met in both modes at SS and FF, with no failing endpoint. Across the bank boundary
it read +40.3 ps of setup at SS and +57.2 ps of hold at SS (+9.0 ps at FF). But the budget table in func at SS held 42
of the 43 timed ports::

    rsp_valid      output     1     600     660     86.8     75.7     96.4     69.3     671.4          no (u_bank3)

The other own checks passed on that layout:

- the four-state reset check (13 control outputs, 710 samples);
- the top's scan shift simulation (64 chains, 3,257 bits over 473 shift cycles);
- the floorplan check of both routed levels (top 39 checks);
- ``vt_share.tcl`` at the top: 56,071 cells, SLVT 16.5%, utilization 62.0%.

Budget stage
~~~~~~~~~~~~

``rsp_valid``'s worst path at ``u_bank3``, read in flat timing (``report_checks -through u_bank3/rsp_valid``), ran
from the bank's output through a BUFx6f and a BUFx12f of the repeater chain (31.0 and 40.3 ps of wire) to the spine's
AND3. A BUFx10 beside the AND3 drove 16 loads of response FIFO 1's write logic, all about 90 um away at (190, 157) um,
with 58.3 ps of wire and 177 ps of slew at the far end. An OA211x2 there took 84.4 ps on that slew, and the path went
on into ``g_entry[2]``'s clock-gate enable with 69.3 ps of slack. A split wire gains back about half its delay and most
of the far end's slew, for one buffer's delay. That pays on the 58.3 ps wire and not on the repeater chain's 31 and
40 ps ones.

Commit 84cac32 adds the budget stage (``flow/scripts/eco_budget.tcl``) after the drive stage. On the drive stage's
database (8 threads, 2,153 s, most of it the router's pin access), it found two ports within 10 ps of their budgets:

- ``rsp_valid`` at ``u_bank1``, 652.2 ps;
- ``rsp_valid`` at ``u_bank3``, 667.3 ps.

It split one wire::

    budget: u_rsp_xbar.g_port\[1\].u_fifo/net10161, 59.8 ps of wire from u_rsp_xbar.g_port[1].u_fifo/place10162/Y
      to u_rsp_xbar.g_port[1].u_fifo/place10161/A; budget_buffer_0 at (212.2, 132.1) before 16 of 16 loads

It then rerouted 2 nets to 0 markers (124, 117, 0) and read setup +19.5 ps at SS, hold +6.0 ps at FF, and no port
over its budget. The final stage took its database (27 s). ``make handoff`` passed; the top's Liberty and SDC views
changed and its LEF did not, and they were committed (9535a67).

Flat timing of the new layout (``THREADS=3``, 171,422 cells) was met in both modes at SS and FF, with no failing
endpoint. Across the bank boundary it read +44.7 ps of setup at SS, and +57.1 ps of hold at SS, +9.0 ps at FF. The
budget table in func at SS holds all 43 timed ports (5 untimed). ``rsp_valid`` reads 657.7 ps at worst against 660,
and its slack at ``u_bank3`` went from 69.3 ps to 87.0 ps. In shift, only ``scan_in`` and ``scan_out`` are not held,
the test ports, as in runs P20 to P22.

``make signoff``
~~~~~~~~~~~~~~~~

``make signoff RECORD=1 THREADS=14`` at commit 9535a67 took 53 minutes, in the clone whose build folder run P25 had
filled from empty. ``scripts/stage.sh`` kept every stage, since no stage input had changed, and the target ran
``make handoff``, each level's whole sign-off and ``make own-checks``. The sign-off runs ended::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slc_tag_engine: 30 passed; not applicable: frozen, antenna, faults, record

The bank's record is unchanged. The top's record (committed as 9393174) reads:

- setup +17.1 ps at SS in func (``axi_rdata[78]`` into ``u_axi_manager/r_data[78]``), hold +6.0 ps at FF in both modes;
- 0 pins over the slew limit (worst 301.8 ps at SS, ``input210/A``);
- port-register skew 23.8 ps at SS on ``clk`` (28.1 ps on ``hclk``), clock slew 49.7 ps at TT, 0 of 6,643 clock pins
  over 60 ps;
- IR drop 1.72% on VDD and 2.41% on VSS at ``u_bank0``, against 2.5%;
- power 251.0 mW (estimate: typical-only SRAM views);
- cell area 6,943.2 um2, 47,944 cells after routing, 30,254 timed endpoints;
- the DRC deck clean on 287 windows, and routing, LVS, macros, levels and rebuilt passed;
- bench, gate-level simulation, coverage (lines 98.6%, branches 98.1%) and mutants (29 of 30, survivor 15) passed.

Release 1.1's top read +7.0 ps of setup and 255.0 mW.

The own checks all passed but one:

- the four-state reset check: no X or Z on 13 control outputs in 710 samples;
- the scan shift simulation: 12 chains of the bank, 64 of the top;
- the floorplan check of the routed top: 39 checks;
- flat timing: met;
- the budget table: 48 ports, 0 not held;
- the clock reports;
- the SLVT share and utilization of both levels: bank 6.3% and 56.0%, top 16.5% and 62.0%.

The floorplan check of the final bank failed::

    check_floorplan: FAIL  utilization 92.4% within 2.0 of 54%

It counted the final layout's fill cells, which the specification's utilization leaves out. That part of the check had
only run on placed databases before ``make signoff`` took it in. Commit 1f96d16 leaves fill and decap cells out, as
``vt_share.tcl`` does. The same database then reads 56.0%, and the check passes 22 of 22. ``make signoff`` was
therefore not yet a pass at 9535a67. The runs after that commit follow below.

``make own-checks THREADS=14`` at commit 9393174, which holds commit 1f96d16, took 13 minutes and passed every check:
``own checks: PASS``. The final bank's floorplan check passed 22 of 22 (utilization 56.0%). Its flat timing
(``runs/flat_timing_p25.txt``; budget tables ``runs/budget_table_p25_func.rst`` and ``runs/budget_table_p25_shift.rst``)
equals the run above. ``doc/budget_table.rst`` is generated from it (``make budget-table``). The pending row
``vt_share`` is removed: the bank reads 56.0% against the bar of 56.0%, and run P25's top is signed off.

The layout pictures (``doc/layout_top.png``, ``doc/layout_bank.png``) are drawn from run P25's final databases.

Release 1.2
~~~~~~~~~~~

``make signoff RELEASE=1 THREADS=8`` at commit fcc1aa8, which holds the record, the removal of the pending row and the
budget table, took 72 minutes. A CI run (``bash .ci/run`` in a fresh clone of fcc1aa8 with an empty HOME) ran beside
it and passed in 840 s (``test: 7 passed, 0 failed``). Every stage was kept, and each step passed::

    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slc_tag_engine: 31 passed; not applicable: frozen, antenna, faults
    own checks: PASS
    make signoff: PASS

Both records compared equal (tag_bank 19 of 19 figures, slc_tag_engine 21 of 21), and the rebuilt check held both
levels' committed views equal to those built. The flat budget table held 48 ports, 0 not held. Release 1.2 is commit
fcc1aa8.
