Top: first placement
====================

Run P3, ``slc_tag_engine`` at the top RTL of commit 2fb1fcd with the bank views of the placed P1 bank, synthesis,
floorplan, power grid and placement. Figures at SS with 5% OCV, uncertainty and placement parasitics; the bank is its
placed timing view with an ideal clock, so the top's slack is an estimate.

::

    floorplan: banks of 215.136 um need 547.272 um, the top grows from 486.0 to 547.560 x 273.780 um
    floorplan: west column 105.07 um, channel 12.00 um, spine 90.18 um
    floorplan: keep-out 316.536 111.201 340.536 135.201 um, 19.40 um above the south row
    place: cells 40220, cell area 5340.9 um2, SLVT 19.4%
    place: setup WNS -12.1 ps, TNS -187.3 ps (SS, OCV derates, uncertainty, estimated parasitics)
    place: global route overflow 0

Diagnosis
---------

The planned 486 x 243 um outline holds a bank of at most 184.5 um with the 105 um west column and the 12 um channel. The
bank measured 215 um at 54% (run P1), so the floorplan stage widened the top and kept its 2:1 aspect, the west column,
the channel and the keep-out in the spine. The review table records this as finding F1.

The failing paths ran from ``axi_rid[1]`` to ``u_axi_manager/beat_count[3]``: eight cell levels after the 550 ps outside
budget of the AXI port, because the per-ID beat count was indexed by the pin directly.

The first power grid stopped with ``[ERROR PSM-0069] Check connectivity failed on VSS`` on the taps of row 0, because
pdngen drops no via on a rail that lies on the die edge; the core now stops one row short of the north and south edges at
both levels. Taps inside the keep-out (``PSM-0039 Unconnected instance TAP_...``) showed that a placement blockage does not
cut rows; the floorplan stage now cuts them.

Fix
---

The AXI R channel is registered at the pins before the beat count (commit 3d6f255). The top's outline follows the bank's
at RTL freeze (specification, Floorplan).
