Bank: rebuilt from RTL on a new machine
=======================================

Run P16 builds ``tag_bank`` from its RTL (unchanged since commit ba11768) through every stage, because the build folder
of runs P11 to P15 was lost between sessions: ``make build/tag_bank/views_cts/tag_bank.lef THREADS=8`` and ``make
build/tag_bank/views/tag_bank.lef THREADS=8`` on commit 02af00f, then ``make handoff-bank THREADS=4`` and ``make
handoff-commit HANDOFF_LEVELS=tag_bank`` (commit 682e01b). The flow's scripts and settings are those of run P15, with
the ECO stage's legalization fix of commit fa21727 (only cells of unchanged master are held).

Reproduction
------------

Synthesis, placement and the tree stage give run P14's figures exactly (placement -2.9 / -7.1 ps; the tree +4.7 / +7.9
ps with the same 519 balancing buffers, registers 289.7 to 314.6 ps at SS). From global route on the run differs: its
estimate before repair reads -35.5 ps against run P14's -34.3 ps, and the router's first iteration left 9,018 markers
against 9,136. The stages ran on another machine and OpenROAD build than run P14's, so the layout is a new one, and
its figures were recorded again.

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
     - 28,813
     - -2.9 / -7.1
     - not judged
     - SLVT 8.3%, utilization 54.7%, overflow 0.0993; 76 s
   * - clock tree, after repair
     - 31,642
     - +4.7 / 0
     - +7.9 / 0
     - mean register arrival 296.0 ps (SS), 175.2 ps (FF); 197 s
   * - global route, before / after repair
     - 31,880
     - -35.5 / -1,356.0, then +4.1 / 0
     - -5.9 / -13.8, then +3.8 / 0
     - overflow 0
   * - detailed route
     - 31,880
     - +2.4 / 0
     - +1.9 / 0
     - **0 markers after 8 iterations** (9,018, 1,050, 766, 23, 4, 2, 2, 0); the route stage in all 951 s
   * - ECO
     - 31,880
     - +2.6 / 0
     - +4.7 / 0
     - no net near the slew limit on the routed parasitics (0 split), hold to a 5 ps margin, 16 nets rerouted, 0
       markers after 4 iterations (120, 70, 69, 0); 552 s

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 4 --record --out build/signoff/tag_bank`` (12 minutes) ended::

    SIGNOFF PASS tag_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (commit ac3d39e). The run again without ``--record``,
``signoff run signoff/tag_bank.toml -j 4 --out build/signoff/tag_bank_pass`` (13 minutes), ended::

    SIGNOFF PASS tag_bank: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Before and after, by violation class
   :header-rows: 1

   * - Class
     - Run P15
     - Run P16
   * - router markers (last iteration)
     - 0
     - 0 (route and ECO)
   * - setup at SS / hold at FF (sign-off, both modes)
     - +4.8 / +4.1 ps
     - +1.3 / +5.0 ps
   * - slew over 320 ps
     - 0 pins (worst 276.8 ps at SS, 231.5 ps at FF)
     - 0 pins (worst 275.2 ps at SS, 290.8 ps at FF, a PLRU group's scan enable)
   * - port-register skew at SS / clock slew at TT
     - 16.7 ps / 32.4 ps
     - 14.9 ps / 33.0 ps
   * - IR drop VDD / VSS
     - 0.494% / 0.487%
     - 0.494% / 0.487% (at ``u_tdir.g_way[2]``'s SRAM)

Other figures of the run: power 56.8 mW on the workload at TT, cell area 4,524.8 um2 (sign-off), 219,237 um of wire,
bench 15 of 15, the DRC deck clean on 42 of 210 windows, mutants 2 of 2 items (survivor 24, shown equivalent).

Own checks on the final layout
------------------------------

- Scan shift simulation (``scripts/scan_shift_sim.sh tag_bank build/tag_bank/6_final.odb``): PASS, 12 chains, 399
  scan_out bits over 458 shift cycles.
- Clock report (``scripts/clock_report.tcl`` on ``6_final.odb`` with ``6_eco.spef``): PASS; registers 257.7 to
  289.1 ps at SS (mean 273.9, skew 31.3 ps), 149.1 to 183.3 ps at FF; SRAM clock pins 181.7 to 187.6 ps at SS.
- SLVT share and utilization (``scripts/vt_share.tcl``): SLVT 7.6% (at most 25%): pass. Utilization 56.5% (4,607 um2
  of cells and 5,890 um2 of SRAMs on 18,569 um2 of core) against the script's bar of 56.0%: FAIL, as in run P15 (row
  ``vt_share`` in ``signoff/pending``).
- Views (``make views``): one corner a session, as before.

The hold margin inside the bank is 5.0 ps at sign-off, at the edge of the 4 to 6 ps by which hold inside a bank reads
worse flat than alone; flat timing of the top of run P16 judges it.
