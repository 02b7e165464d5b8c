Bank: first placement
=====================

Run P1, ``tag_bank`` at commit 1155579 (first full bank RTL), synthesis, floorplan, power grid and placement with
timing- and routability-driven global placement. Figures at SS with 5% OCV, 30 ps uncertainty and placement parasitics.

The placement report ended with::

    place: cells 32576, cell area 4296.7 um2, SLVT 12.4%
    place: core 212.112 x 91.260 um, utilization 53.1% (cells, taps, macros)
    place: setup WNS -139.8 ps, TNS -289298.2 ps (SS, OCV derates, uncertainty, estimated parasitics)
    place: global route overflow 0

Diagnosis
---------

3,942 endpoints failed. Grouped by the unit of the start point, 2,708 began in ``u_issue`` and 1,178 in ``u_clean``;
1,792 of the endpoints were PLRU group registers. The worst path ran 29 cell levels from ``u_fill.state`` through the issue
choice, directory forwarding and decision logic into ``addr_in`` of a directory SRAM::

    u_fill.state[10]$_SDFFE_PN0P_/QN  ->  ... 27 cells ...  ->  u_dir.g_half[0].u_sram.u_macro/addr_in[0]
    1059.8 arrival, 920.0 required, -139.8 slack

The SRAM pins were fed by the issue choice itself, and the PLRU, replay and pending-clean tables were written from the
decision stage through wide compares made in the same cycle. The bank also came out 211.9 um wide at 54% against a plan of
about 185 um.

Fix
---

The bank RTL was restructured (commit bfda5c7): a registered issue choice drives every SRAM address, enable and write pin
from a flop, line and set compares against the replay queue, the pending cleans and the fill slots are made a cycle early,
the PLRU updates are registered, and both tag-store SRAMs share one read-modify-write pipe. The bank's lookup grew by one
cycle, so the top's lookup is 8 cycles, at its bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (1155579)
     - P2 (bfda5c7)
   * - Synthesized cells
     - 31,483
     - 28,725
   * - Cell area with scan flops
     - 4,550.5 um2
     - 4,150.0 um2
   * - Width at 54%
     - 211.9 um
     - 203.7 um
   * - Placed WNS / TNS at SS
     - -139.8 ps / -289.3 ns
     - +35.5 ps / 0
   * - Failing endpoints
     - 3,942
     - 0
   * - SLVT share of cells
     - 12.4%
     - 11.0%

P2 was run with the flow's settings of the time in a separate build folder; placement repair made no moves in it.
