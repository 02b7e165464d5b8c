Bank: load split in the ECO stage
=================================

Run P15 takes run P14's routed bank (``build/tag_bank/6_route.odb``; the stages up to the detailed route are
unchanged and were kept) through the ECO stage again, with a load split for nets whose slew reads near the limit on the
routed parasitics (commit fc78445), then the final stage, the views and the hand-off views
(``make build/tag_bank/6_eco.odb THREADS=8``, ``make views THREADS=12``, ``make handoff-bank THREADS=4``,
``make handoff-commit HANDOFF_LEVELS=tag_bank``).

Cause and fix
-------------

Run P14's whole sign-off failed ``electrical`` on 12 scan-enable pins of the PLRU groups 11 and 12, up to 326.0 ps at FF
against 320 ps. Their driver, ``place4575``, was a ``BUFx24_ASAP7_75t_SL`` already. The ECO stage's ``repair_design``
judges slew on its own wire estimates, which read the net under the limit, so it never saw it. The ECO stage now reads
every net's load slews on the routed parasitics after ``repair_design``; a net with four loads or more whose worst load
lies within 5% of the limit gets a second buffer of its driver's size at the middle of the farther half of its loads,
which then drives that half. The tool's own lines::

    eco: net4574 at 326.0 ps of slew, 38 of its 75 loads moved to eco_split_0 (BUFx24_ASAP7_75t_SL)
    eco: net7555 at 326.7 ps of slew, 22 of its 44 loads moved to eco_split_1 (BUFx16f_ASAP7_75t_R)
    eco: 2 nets split
    eco: 53 nets to reroute
    eco: router DRC count 0
    eco: setup WNS 4.8 ps, TNS 0.0 ps (slow)
    eco: hold WNS 4.1 ps, TNS 0.0 ps (fast)

The router cleared the rerouted nets in 6 iterations (140, 88, 75, 1, 1, 0 markers), 27 minutes at 8 threads.

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 6 --record`` (23 minutes) ended::

    SIGNOFF FAIL tag_bank (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

and its only failing item was the pending row: ``nothing fails under the pending row tag_bank:electrical: remove the
row``. Slew is 276.8 ps at worst at SS and 231.5 ps at FF now. The row was removed (commit 57a54c1), and the
whole run again without ``--record``, ``signoff run signoff/tag_bank.toml -j 6 --out build/signoff/tag_bank_pass``
(27 minutes), ended::

    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check held the run's figures to those recorded in ``runs/signoff.csv`` by the first run.

.. list-table:: Before and after, by violation class
   :header-rows: 1

   * - Class
     - Run P14
     - Run P15
   * - router markers (last iteration)
     - 0
     - 0 (route and ECO)
   * - setup at SS / hold at FF (sign-off, both modes)
     - +4.8 / +4.1 ps
     - +4.8 / +4.1 ps
   * - slew over 320 ps
     - 12 pins at FF, up to 326.0 ps
     - 0 pins (worst 276.8 ps at SS, 231.5 ps at FF)
   * - port-register skew at SS / clock slew at TT
     - 16.7 ps / 31.9 ps
     - 16.7 ps / 32.4 ps
   * - IR drop VDD / VSS
     - 0.494% / 0.487%
     - 0.494% / 0.487%

Other figures of the run: power 56.8 mW on the workload at TT, cell area 4,527 um2 (sign-off), 219,250 um of wire,
mutants 29 of 30 (control 20 of 20), coverage 97.9% of lines and 97.5% of branches, bench 15 of 15, the DRC deck clean
on 42 of 210 windows.

Own checks on the final layout
------------------------------

- Scan shift simulation (``scripts/scan_shift_sim.sh tag_bank``): PASS, 12 chains (9 of 426 flops, 3 of 425), 399
  scan_out bits over 458 shift cycles.
- Clock report (``scripts/clock_report.tcl`` on ``6_final.odb`` with ``6_eco.spef``): PASS; registers 257.3 to
  292.3 ps at SS (mean 274.3, skew 35.0 ps), 148.8 to 186.6 ps at FF; SRAM clock pins 180.8 to 187.7 ps at SS.
- SLVT share and utilization (``scripts/vt_share.tcl``): SLVT 7.6% of 34,741 cells (at most 25%): pass. Utilization
  56.5% (4,610 um2 of cells and 5,890 um2 of SRAMs on 18,569 um2 of core) against the script's bar of 56.0% (the
  specification's 54%, which set the outline at RTL freeze, plus the 2 points that the floorplan check allows a placed
  bank): FAIL. The bank was at 54.5% at its floorplan; the tree, its balancing buffers and the hold repair add the rest.
  This is a listed miss (row ``vt_share`` in ``signoff/pending``), not yet worked on.
- Views (``make views``): mean register arrival 251.9 ps at SS, 191.9 at TT, 158.3 at FF, as in run P14.
