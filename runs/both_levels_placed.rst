Both levels placed from one commit
==================================

Run P4: ``make place views THREADS=8`` at commit 3d6f255, from synthesis to placement of the bank, its three timing views
(one corner a session) and the top against them. Stage times at 8 threads: bank floorplan 17 s, power grid 40 s,
placement 325 s, views 50 s; top synthesis 191 s, floorplan 17 s, power grid 217 s, placement 751 s.

::

    floorplan: 28561 cells, 4141.8 um2 with scan flops, macros 5890.3 um2
    floorplan: width for 54% is 203.57 um
    place: cells 28162, cell area 4143.2 um2, SLVT 10.0%
    place: core 203.904 x 91.260 um, utilization 54.4% (cells, taps, macros)
    place: setup WNS 43.4 ps, TNS 0.0 ps (SS, OCV derates, uncertainty, estimated parasitics)

    floorplan: banks of 203.904 um need 524.808 um, the top grows from 486.0 to 524.880 x 262.440 um
    floorplan: keep-out 302.928 106.098 326.928 130.098 um, 14.30 um above the south row
    place: cells 40521, cell area 5941.3 um2, SLVT 19.3%
    place: core 524.880 x 261.900 um, utilization 61.2% (cells, taps, macros)
    place: setup WNS 2.6 ps, TNS 0.0 ps (SS, OCV derates, uncertainty, estimated parasitics)
    place: global route overflow 0

The bank is 203.904 x 91.8 um and the top 524.88 x 262.44 um (2:1). The bank has 12 chains of 425 or 426 flops; the top
has 14 ``clk`` chains of 439 or 440 flops and 2 ``hclk`` chains of 235. The scan shift simulation passed through all 12
bank chains (401 ``scan_out`` bits over 458 shift cycles, 38 s) and through all 64 chains of the top with its four banks
(3,217 bits over 472 shift cycles, 212 s in Icarus), and the four-state reset check passed (no X or Z on 13
control outputs in 724 samples; request ports ready 294 cycles after ``rst_n`` rose). The floorplan check passed on
both levels.

The top's slack rests on the bank's placed timing view with an ideal clock, and both levels' parasitics are placement
estimates, so these are estimates. The worst top path runs from the skid entry of request port 0 through the router's
grant into the bank request registers (+2.6 ps), the one unit with almost no margin before the clock tree; the AXI read
paths that failed in P3 meet. The ``rst_n`` paths into the synchronously reset flops are bounded by the 1 ns maximum delay
and have 88 ps to spare. Hold was read with ideal clocks only.

Not run: clock trees, routing, extraction, the fast corner, flat timing across the levels, and IR analysis.
