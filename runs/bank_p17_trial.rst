Bank: M5 straps clear of the SRAM pin edges (trial, stopped)
============================================================

Run P17 is a trial of the fix for the top's one open sign-off check in run P16 (``runs/top_p16.rst``, drc): 16 markers
of M4.S.2 inside the banks, where the bank's core M5 strap pair stands over the pin edge of the store SRAM
``u_store.g_half[1]``. It ran in a separate checkout and build folder of commit f6e0f7e with one change to
``flow/tag_bank/pdn.tcl``, not committed: the core M5 straps' offset from 0.300 to 1.000 um.

Cause and choice of the offset
------------------------------

The core M5 pairs (VSS then VDD, 0.12 um each, 0.072 um apart, 2.7 um pitch) stood at 186.54 to 186.852 um, over the
pin edge of ``u_store.g_half[1]`` (R0, pins at its west edge, 186.752 um), and at 16.44 to 16.752 um, over the pin edge
of ``u_dir.g_half[0]`` (MY, pins at its east edge, 16.72 um). pdngen's M4-to-M5 connection of the SRAMs' grid drops V4
cuts from any M5 strap onto the SRAMs' M4 supply bars, also 50 nm from the pin edge, where each cut's M4 stands 39 nm
from a signal pin's M4. A shift of the pairs by 0.70 um puts every pair either outside the SRAM beside a pin edge or at
least 0.3 um inside it: 17.14 um (16.72 edge, outside), 36.04 to 36.352 um (36.7 edge, outside), 162.94 um (162.182
edge, outside) and 187.24 um (186.752 edge, 0.49 um inside). The tag-directory SRAMs have their own grid and do not
change. A first try at an offset of 0.600 left the VSS strap 0.09 um inside the 186.752 edge and was stopped after its
power grid stage.

A probe of the power grid database (V4 cuts of VDD and VSS within 0.2 um of an SRAM's pin edge, inside its height)
counted 109 such cuts in run P16's bank and 0 in the trial's.

Stages
------

``make build/tag_bank/views/tag_bank.lef`` with ``THREADS=6`` to the route stage, ``THREADS=8`` after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement, tree
     - -2.9, then +4.7
     - +7.9 after the tree
     - the same figures as run P16 (the straps do not move a cell)
   * - detailed route
     - +14.5
     - +4.1
     - 0 markers after 7 iterations (8,980, 1,286, 864, 31, 1, 1, 0); no pin over the slew limit
   * - ECO, first run
     -
     -
     - stopped in the router's third iteration: ``[ERROR DRT-1231] Pin u_plru.read_bits\[5\]$_DFF_P_/SE does not
       have access point``, a scan-enable pin of a net that the stage had not changed
   * - ECO, with the net's wires destroyed and the router run again
     - +14.6
     - +4.8
     - the router stalled at 79 markers, M1 and M2 metal spacing at pins, from its third iteration to its last:
       ``eco: router DRC count 79``; the stage failed

The router's retry (on DRT-1231, destroy the wires of the net named and run the router again, at most three times) was
a change to ``flow/scripts/eco.tcl`` in the trial's checkout only; it is not committed, since it did not lead to a
clean database.

A final database from the routed stage instead (``BANK_FINAL_SOURCE=6_route``) and ``signoff run signoff/tag_bank.toml
--only ir,electrical,slack -j 6`` ended ``SIGNOFF PARTIAL tag_bank: 3 passed``: setup +14.5 ps, hold +4.1 ps, 0 pins
over the slew limit, IR 0.494% on VDD and 0.487% on VSS at the same tag-directory SRAM as before. The DRC deck and the
other checks were not run on it.

Whole sign-off of the trial bank, final from its routed stage
--------------------------------------------------------------

In the trial's checkout, with ``BANK_FINAL_SOURCE=6_route``: ``make handoff-bank THREADS=3`` (``check_handoff:
PASS``), ``make handoff-commit HANDOFF_LEVELS=tag_bank`` (into that checkout only), and ``signoff run
signoff/tag_bank.toml -j 4 --record --out build/signoff/tag_bank`` (14 minutes), which ended::

    SIGNOFF PASS tag_bank: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the trial's checkout stands outside the project's own folder, where the lock of
the specification's limits is not found; the run is therefore not a sign-off of record. Its figures: setup +14.5 ps,
hold +4.1 ps, IR 0.494% on VDD and 0.487% on VSS, port-register skew 16.3 ps at SS, clock slew 32.0 ps at TT, power
56.8 mW, cell area 4,523.4 um2, the DRC deck clean on its 42 sampled windows (as for every bank, these do not include
the SRAM pin edges). Hold is 0.9 ps thinner than run P16's bank (+5.0 ps), at the edge of the 4 to 6 ps by which hold
inside a bank reads worse flat.

The top was then started on this bank in the same checkout (synthesis to placement at 6 threads, the tree at 8, the
route stage at 12); its tree stage gave the same figures as run P16's (setup -10.7 ps, hold +8.0 ps, mean register
arrival 551.9 ps at SS), and its route stage ended at setup -7.8 ps and hold -15.1 ps with 0 router markers.

Its ECO stage, run next in the trial's checkout with the same-session retry at 6 threads, met the same stop as the
bank's, and the same stall::

    eco: no access point at u_config_cdc.dst_data\[44\]$_DFF_P_/D; net config_hclk\[44\] rerouted too
    eco: router DRC count 491
    Error: eco.tcl, 263 eco: 491 routing violations left

The router held 491 markers from its third iteration to its 64th: 387 metal spacing, 72 cut spacing, 24 shorts, most
on M2 between the write-back buffer's gated clock nets and the supply rails (which nets the stage had listed for
rerouting was not read). On both levels, a router run again in the session that it stopped in did not serve. Commit 9033c7f replaces the
retry: the stage lists the net and stops, and ``flow/scripts/eco_attempts.sh`` starts a new session, which makes the
same edits and reroutes that net with the others, as the sign-off tool's notes on closing (``signoff help closing``,
ASAP7) mend a stop on DRT-1231. The drive, final and sign-off stages of this top were not run.

Outcome
-------

The offset was committed (aec349f) and both levels rebuilt from a clean checkout as run P18 (``runs/p18.rst``).
