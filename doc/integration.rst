===============================
Tajumulco-SLC integration notes
===============================

The chip takes ``slc_tag_engine`` as one hard block. It holds four placements of the hardened ``tag_bank`` partition
(one GDS, one constraint set) and the top logic between them, and it is delivered as the top's GDS with the bank's GDS
merged four times. What the block does at its ports is specified in "Tajumulco-SLC interface".

Figures come from the runs that made them: run P15 for the bank and, in the sections below, run P12 for the top
(which holds the bank of run P11), except where run P16, P18, P19, P20, P21 or P22 is named. Runs P21 and P22 rebuilt
both levels from clean clones with empty build folders (commits 1f50725 and 2af20d4); both levels' whole sign-off runs
pass (``SIGNOFF PASS``; "Tajumulco-SLC", section Status), and their flat timing is met in both modes at SS and FF
(below). Run P22's layouts are those of release 1.1. Run P25 laid out the RTL as mended after release 1.1 from an
empty build folder; its layouts pass both levels' whole sign-off runs in ``make signoff`` (commit 9535a67) and at the
release bars (commit fcc1aa8, release 1.2), and their flat timing is met with every timed bank port held
(``runs/p25.rst``). Run P25's layouts are those of release 1.2. Anything else is stated as a target. What is
open is listed at the end.

Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 18 18

   * - Level
     - Outline (target)
     - Layout measured
     - Signal routing
     - Supply pins
   * - ``tag_bank``
     - 203.472 x 91.8 um (18,678.7 um2), fixed at RTL freeze
     - 203.472 x 91.8 um (run P15)
     - M2 to M6
     - M6 straps
   * - ``slc_tag_engine``
     - 524.34 x 262.17 um, 2:1
     - 524.88 x 262.44 um (run P12)
     - M2 to M7
     - M9 straps

Runs P11 and P12 were made while the flow still derived the bank's width from its cell area, so their bank is one
0.432 um grid step wider than the outline fixed at RTL freeze, and their top is wider and taller to match. The bank
has been built on the fixed outline in runs P13 to P15. The top on the fixed outline was routed in run P15, which
is not signed off; the top's positions below that are marked as targets follow from the floorplan stage's rules for
the fixed outline. The others are measured on the layout of run P12.

The bank's LEF blocks its outline on every layer that it occupies (M1 to M6). Over a bank the top routes on M7
only, and its supply mesh on M8 and M9 crosses everything.

Placement inside the top
------------------------

The banks stand in two rows of two against the east edge, with a plain 12 um channel between the columns. The north
row stands in R0 and the south row in MX, so every bank's pin edge faces the horizontal spine between the rows. The
west column holds the port registers, the AHB registers, the AXI manager and the write-back buffer's two SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Instance
     - Orientation
     - Origin on the fixed outline (target)
     - Origin in run P12
   * - ``u_bank0``
     - R0
     - (105.072, 170.37) um
     - (105.072, 170.64) um
   * - ``u_bank1``
     - R0
     - (320.544, 170.37) um
     - (320.976, 170.64) um
   * - ``u_bank2``
     - MX
     - (105.072, 0) um
     - (105.072, 0) um
   * - ``u_bank3``
     - MX
     - (320.544, 0) um
     - (320.976, 0) um
   * - ``u_wb_buffer/u_sram_high/u_macro`` (64x256)
     - MY
     - (9.288, 20.016) um
     - (9.288, 20.016) um
   * - ``u_wb_buffer/u_sram_low/u_macro`` (64x256)
     - R0
     - (62.538, 20.016) um
     - (62.538, 20.016) um

The spine is 78.84 um tall in run P12 and 78.57 um on the fixed outline (target). The channel between the bank
columns is 12.00 um in both, and the west column 105.07 um. Bank origins stay on a 0.432 um grid, where the bank's M5
pins meet the top's tracks, so on the fixed outline the eastern banks end 0.324 um short of the east edge (target).

Pins
====

The flow places pins by region and lets the pin placer choose the tracks, at least two tracks apart. Exact positions
can move from one layout to the next, so the chip should take them from the LEF or DEF of the layout that it receives.
The top's spans below are those of run P12, and the bank's those of run P15.

.. list-table:: Top pins, run P12
   :header-rows: 1
   :widths: 9 8 41 8 34

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - West
     - M4
     - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - 214
     - y = 127.07 to 169.60 um, inside the spine
   * - East
     - M4
     - ``cln_cmd_*``, ``cln_cpl_*``
     - 51
     - y = 97.98 to 123.42 um, inside the spine
   * - South
     - M5
     - ``axi_*``
     - 410
     - x = 2.08 to 103.07 um, inside the west column
   * - North
     - M5
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in[63:0]``,
       ``scan_out[63:0]``
     - 220
     - x = 41.63 to 103.07 um, inside the west column

The flow's regions are the spine's height less 1 um at each end for the west and east edges, and x = 2 um to 2 um
short of the western banks for the north and south edges. In run P12 ``clk`` is at x = 84.16 um, ``hclk`` at 97.40 um,
``rst_n`` at 95.29 um and ``hresetn`` at 85.40 um on the north edge. The unread AXI inputs (``axi_bid`` and bit 0 of
``axi_bresp`` and ``axi_rresp``) were placed at the west end of the south edge, near x = 2 um.

The bank's 505 signal pins all lie on M5 in the middle 64 um of its south edge, which faces the spine in R0. In run P15
their centres span x = 69.76 to 133.69 um of the 203.472 um edge (``handoff/tag_bank/tag_bank.lef``).

.. list-table:: Bank pins by group, run P15 (pin centres, x along the south edge)
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - Span
   * - ``req_*``, ``req_ready``
     - 68
     - 99.80 to 115.64 um
   * - ``rsp_*``
     - 35
     - 89.82 to 101.72 um
   * - ``cln_*``, ``cpl_*``
     - 46
     - 70.72 to 88.96 um
   * - ``fillreq_*``
     - 31
     - 69.76 to 84.64 um
   * - ``fill_*``
     - 135
     - 88.00 to 133.60 um
   * - ``evict_*``
     - 159
     - 71.48 to 133.69 um (data 116.60 to 133.69 um)
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 28
     - 77.44 to 114.40 um
   * - ``init_done``, ``parity_err``, ``busy``
     - 3
     - 90.59 to 96.73 um

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - Clock
     - Use
     - Period
     - Uncertainty
   * - ``clk``
     - core clock, every port but AHB and the two ``hclk`` scan chains
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - setup 30 ps, hold 10 ps
   * - ``hclk``
     - fabric clock, AHB, its registers and scan chains 62 and 63
     - 2.5 ns in ``func``, 10 ns in ``shift``
     - setup 75 ps, hold 10 ps

The two clocks are asynchronous. Every path between them ends in a two-stage synchronizer or carries data held for a
toggle handshake, and the constraints bound it to 1.0 ns with ``-ignore_clock_latency`` and cut its hold check. The chip
needs no relation between the two clocks.

Clock latency at the pins
-------------------------

The top's constraints set no source latency. Every port budget counts from the mean arrival of the clock at the top's
own registers (``at_mean_arrival`` in ``constraints/slc_tag_engine.sdc``). The top therefore expects the registers on
the far side of each port to be clocked at that mean arrival, so the chip should balance its clock to the block as to a
cell with this insertion delay from its ``clk`` and ``hclk`` pins:

.. list-table:: Clock arrival at the top's registers, run P12 (ps from the pin)
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Registers
   * - ``clk``
     - SS
     - 401.6
     - 489.7
     - 563.1
     - 6,157
   * - ``clk``
     - TT
     -
     - 381.1
     -
     - 6,157
   * - ``clk``
     - FF
     - 264.4
     - 322.1
     - 372.3
     - 6,157
   * - ``hclk``
     - SS
     - 187.1
     - 198.4
     - 206.0
     - 470
   * - ``hclk``
     - TT
     -
     - 145.0
     -
     - 470
   * - ``hclk``
     - FF
     - 108.6
     - 117.1
     - 122.8
     - 470

The SS and FF rows are from the clock report (``scripts/clock_report.tcl``), the TT means from sign-off's clock
check. The port registers of ``clk`` spread further from the mean than sign-off allows (88.1 ps at SS against 50 ps,
run P12), which is open.

The banks are clocked from the top's own tree. Each bank's ``clk`` pin has its own repeater trunk, aimed so that the
bank's registers arrive at the top's mean. In run P12 the bank pins are reached at 238.5 to 262.2 ps at SS, and the
banks' registers arrive at means of 462.7 to 485.8 ps, 4 to 27 ps ahead of the top's 489.7 ps.

The bank's own insertion delay, the mean register arrival from its ``clk`` pin in its timing views of run P15, is 251.9
ps at SS, 191.9 ps at TT and 158.3 ps at FF (run P16: 251.4, 191.5 and 157.9 ps; run P18: 250.5, 190.7 and 157.1 ps; run P19: 251.0, 191.2 and 157.7 ps). Its port registers lie within 16.7 ps of its mean at SS (run P15's
sign-off, which allows 50 ps). The top of run P12 holds the bank of run P11, whose views gave 218.8 ps at SS, 166.7 ps
at TT and 137.8 ps at FF.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Reset
     - Domain
     - What it resets
   * - ``rst_n``
     - ``clk``
     - The ``clk`` domain: the banks (which then clear their directories for 256 cycles), request ports, router,
       merge buffer, response FIFOs, walker, clean queue, write-back buffer, AXI manager, the ``clk``-side
       configuration copies (to 0) and error counters. Through a synchronizer on ``hclk`` it also holds the ``hclk``
       ends of both crossings in reset, which drops a command or clear not yet sent and clears the status image. The
       ``clk`` ends stay in reset until they have seen the ``hclk`` ends reset and released.
       It leaves the AHB registers alone.
   * - ``hresetn``
     - ``hclk``
     - The AHB registers (to their reset values, except the configuration registers, which reset only while the
       ``clk`` domain is also in reset or initializing) and the ``hclk`` ends of both crossings. Through a synchronizer on
       ``clk`` it also holds the ``clk`` ends of both crossings in reset, with the ``clk``-side error counters, the
       walk-done flag and the command sequence bit. It leaves the ports, the walker, the traffic in flight and the
       ``clk``-side configuration copies alone.

Each reset is asserted asynchronously: the pin reaches the synchronous resets of its domain through an AND gate, and
the registers reset at the next edge of their clock. Release goes through a two-stage synchronizer (``reset_sync``), so
the pins need no timing relation to the clocks. The constraints give each reset pin an input delay of 0, bound its
assertion to 1.0 ns to every register and cut its hold check. In ``test_mode`` the reset pins drive their domains
directly. The outcome of each reset alone, and of both together, is specified in "Tajumulco-SLC interface", section
Resets.

The chip must keep to these rules:

- Both clocks run while either reset is asserted, and each reset stays low for at least two rising edges of its own
  clock. The synchronous resets act only on clock edges, and a register that samples the assertion metastably is reset
  on the following edge.
- Every neighbour of the request, response, clean and AXI ports (the two requesters, the data-array side and the memory
  interconnect) resets whenever ``rst_n`` is asserted. The engine abandons every transfer in flight on those ports at
  ``rst_n``, so a neighbour that kept an open burst, an outstanding read or an outstanding clean across ``rst_n`` would
  mix old transfers with new ones.
- The AHB manager resets with ``hresetn`` and starts no transfer while ``hresetn`` is low.

Port budgets, drivers and loads
===============================

Top ports
---------

These are the top's own constraints (``constraints/slc_tag_engine.sdc``). A budget is the time outside the block,
counted from the mean clock arrival at the block's registers, and applies to the maximum input and output delay. The
minimum delay is 0 in every case.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 22 18

   * - Ports
     - Clock
     - Budget outside
     - Driver assumed
     - Load on outputs
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - ``clk``
     - 400 ps
     - ``BUFx2_ASAP7_75t_R``
     - 3 fF
   * - ``cln_*``
     - ``clk``
     - 450 ps
     - ``BUFx2_ASAP7_75t_R``
     - 3 fF
   * - ``axi_*``
     - ``clk``
     - 550 ps
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - ``ahb_*``
     - ``hclk``
     - 1,100 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[61:0]``, ``scan_out[61:0]``, ``scan_en``
     - ``clk``
     - 1,100 ps in ``shift``
     - ``BUFx2_ASAP7_75t_R`` (``scan_en`` ``BUFx4``)
     - 4 fF
   * - ``scan_in[63:62]``, ``scan_out[63:62]``
     - ``hclk``
     - 1,100 ps in ``shift``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     -

In ``func`` the chains are idle. The constraints hold ``scan_in``, ``scan_en`` and ``test_mode`` at 0 by case analysis
and leave ``scan_out`` untimed, so the chip must hold those three inputs at 0 in functional use. The constraints also
give the scan ports a 550 ps budget in ``func``, which the flow uses to buffer ``scan_en`` and mend the shift paths'
hold.

Against these budgets run P12's sign-off reads setup -45.5 ps at SS in ``func`` (431 endpoints, from the input
``cln_cmd_ready`` to the clean queue's command registers), hold -11.3 ps at FF in ``func`` (27 endpoints at the
``axi_rdata`` inputs) and hold -18.4 ps at FF in ``shift`` (30 endpoints from ``scan_in[57]``). These are open.

Bank partition ports
--------------------

The bank's ports are registered on both sides. Each port group has its own budget, derived once from the flat
extracted timing of run P12 and fixed since (the document "Partition budgets" gives the method and each port's
parts). A budget is the time outside the bank, counted from the mean clock arrival at the bank's registers; the bank
is implemented against the rest of the 1000 ps period less the 30 ps setup uncertainty. Minimum delays are 0 on
both sides.

.. list-table:: Partition budgets (ps outside the bank)
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Ports and budgets
     - Driver and load
   * - Request
     - ``req_line`` and ``req_src`` 490, ``req_id`` and ``req_tags`` 510, ``req_gmask`` 530, ``req_op`` 540,
       ``req_valid`` 570, ``rst_n`` 640; ``req_ready`` 760
     - ``BUFx4_ASAP7_75t_R`` on ``clk`` and every input, 5 fF on every output
   * - Response
     - ``rsp_tags`` 540, ``rsp_id`` 570, ``rsp_hit``, ``rsp_err`` and ``rsp_way`` 600, ``rsp_dirty`` 610,
       ``rsp_state`` 620, ``rsp_valid`` 660, ``rsp_src`` 700
     - as above
   * - Fill
     - ``fill_valid`` 520, ``fillreq_ready`` 580, ``fill_err`` 610, ``fill_beat`` 620, ``fill_slot`` and
       ``fill_data`` 630; ``fillreq_slot`` 630, ``fillreq_tline`` 660, ``fillreq_valid`` 710, ``fill_ready`` 760
     - as above
   * - Eviction
     - ``evict_ready`` 500; ``evict_tline`` 480, ``evict_data`` 560, ``evict_beat`` 630, ``evict_valid`` 660
     - as above
   * - Clean
     - ``cpl_tag`` 530, ``cln_ready`` 570, ``cpl_valid`` 610; ``cln_tag`` 500, ``cln_op`` 570, ``cln_line`` and
       ``cln_way`` 590, ``cln_valid`` 700
     - as above
   * - Status
     - ``init_done`` 580, ``parity_err`` 650
     - as above
   * - Test and ``busy``
     - inputs 550, outputs 600
     - as above

The session that writes the bank's timing views leaves the drivers out, since the top adds its own. The bank's sign-off
run times its ports against these budgets, and on the layout of run P15 it reads setup +4.8 ps at SS in ``func`` and
hold +4.1 ps at FF in both modes (run P16: +1.3 and +5.0 ps; run P18: +18.9 and +5.3 ps; run P19: +14.5 and +6.1 ps).

Before the rebudget, with 550 ps in and 600 ps out for every port, run P12's flat timing held 35 of 48 ports in all
four placements (``runs/budget_table_p12_func.rst``). Under the new budgets the same layouts, with the bank of run P11,
hold all but ``req_ready``, ``rsp_src`` and ``rsp_valid`` (``runs/budget_table_p12_rebudget.rst``), which the next
layouts must close. Run P16's flat timing (``runs/flat_timing_p16.txt``) meets setup and hold in both modes at SS and
FF, and its budget table (``runs/budget_table_p16_func.rst``) holds 40 of 48 ports in all four placements, with 5
untimed in ``func`` and 3 not held: ``fill_data`` at ``u_bank1``, ``rsp_src`` at ``u_bank3`` and ``rsp_valid`` at
``u_bank1`` and ``u_bank3``, by 5 to 32 ps of outside time while their flat paths meet timing. The hand-over table
("Partition budget table", ``doc/budget_table.rst``) gives run P25's: all 43 timed ports held in every placement,
with ``rsp_valid`` at most 657.7 ps of outside time against its 660 ps budget in func at SS, after the top's budget
stage split the worst path's longest wire (671.4 ps at ``u_bank3`` before it; run P22: 644.5 ps; run P21: 667.2 ps at
``u_bank3``, not held, with +97.3 ps of flat setup slack; runs P19 and P20 held every port; run P18 read ``rsp_src`` and
``rsp_valid`` at ``u_bank3`` not held, 701.3 ps against 700 and 688.1 against 660), with each port's worst flat setup
and hold slack by placement in both modes at SS and FF. The flat timing of runs P22 and P25
(``runs/flat_timing_p22.txt``, ``runs/flat_timing_p25.txt``) meets setup and hold in both modes at SS and FF.

A bank input must be reached with a slew within the limit (320 ps at SS), as the bank's constraint set assumes a
``BUFx4`` at each input, and the bank's Liberty view does not charge a slower slew in its arcs. Run P18's top reached
``u_bank1/fill_data[42]`` at 894 ps, which its own timing read at +152.2 ps of setup and flat timing at -8.5 ps, and
252 bank inputs over 320 ps at SS, up to 1,396 ps, since ``write_timing_model`` gives a view's pins no
``max_transition`` and nothing judged them. From commit ffe5878 every input pin of both levels' Liberty views carries
``max_transition : 320``, the limit that the cell library puts on each cell input, so the top's repair and sign-off's
slew check hold the banks' pins, and the chip's hold the top's.

Power
=====

The bank has M1 and M2 rails, M5 straps (0.12 um, each rail at a 2.7 um pitch) and M6 straps (0.288 um, each rail at
a 5.4 um pitch), as in run P15's final layout. Its supply pins are the M6 straps across its whole width, 17 of VDD and
17 of VSS (run P15, in the bank's own coordinates: VDD centred at y = 1.167 + 5.4k um, VSS at y = 0.783 + 5.4k um).

The top has the same grid below M7, except that its M5 straps stand at a 5.4 um pitch. Its M7 straps (0.544 um wide,
5.4 um pitch) join the M6 straps, the banks' M6 pins among them, to the mesh on M8 and M9, which carries the supply
from the bumps:

.. list-table:: Top mesh (``flow/slc_tag_engine/pdn.tcl``; positions from run P12)
   :header-rows: 1
   :widths: 10 14 18 18 40

   * - Layer
     - Direction
     - Width and gap
     - Pitch of each rail
     - Centres in run P12
   * - M8
     - horizontal
     - 1.6 um, 1.6 um
     - 12.5 um
     - VSS at y = 4.27 + 12.5k um, VDD at y = 7.47 + 12.5k um
   * - M9
     - vertical
     - 1.6 um, 4.65 um
     - 12.5 um
     - VSS at x = 12.5 + 12.5k um, VDD at x = 18.75 + 12.5k um, 41 of each, the whole height

The top's supply pins are its M9 straps. The IR analysis feeds them from the bumps in
``signoff/slc_tag_engine.bumps.toml``, which ``make bumps`` writes from the top's grid. It is the pattern of run P12's
grid:

- The bumps are on a 50 um pitch. VDD bumps stand at x = 18.75 + 50i um (i = 0 to 10) and y = 12.5 + 50j um (j = 0
  to 4), 55 in all. VSS bumps stand at x = 37.5 + 50i um (i = 0 to 9) and y = 25 + 50j um (j = 0 to 4), 50 in all.
- Each bump is modelled as four feed points on the M9 strap under it, 2 um and 6 um either side of its centre.

Coordinates are the block's own. If the chip's bumps fall elsewhere over the block, the static IR analysis must be
repeated with the chip's pattern.

The static IR limit of the specification is 3% per rail. The two levels' drops add, so it is shared out as 0.5% for the
bank and 2.5% for the top, as in the plan and in both levels' limits:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 27 27

   * - Level
     - Share
     - At 0.7 V
     - VDD measured
     - VSS measured
   * - ``tag_bank``
     - 0.5%
     - 3.5 mV
     - 0.494%, 3.45 mV, at the tag-line directory SRAM of way 2 (``u_tdir.g_way[2].u_sram.u_macro``, run P15)
     - 0.487%, 3.41 mV, at the same SRAM (run P15)
   * - ``slc_tag_engine``
     - 2.5%
     - 17.5 mV
     - 1.70%, 11.9 mV, at ``u_bank0`` (run P12)
     - 2.34%, 16.4 mV, at ``u_bank1`` (run P12)

The limits judge the percentages. The IR analysis runs at the typical corner's supply of 0.7 V (sign-off's log of run
P15 reads that voltage), so the millivolts are of 0.7 V.

The analysis feeds each rail at the bumps' points, so the 3% counts from the bumps inward, and the drop in the package
and the chip ahead of the bumps is not part of it. The analysis uses the specification's macro powers (5 mW for
each 256x128, 1 mW for each 32x46, 6 mW for each 64x256) and the workload run's activity. Run P12's power on the
workload is 243.8 mW, each bank counted at run P11's 54.5 mW. The bank of run P15 draws 56.8 mW on the workload at TT
in its own sign-off run. These figures rest on typical-only SRAM views and are estimates.

Keep-out
========

The chip's thermal sensor and process monitor sit in a 24 x 24 um keep-out, centred at 60% of the block's width and 45%
of its height. It falls in the spine, over the channel between the bank columns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Keep-out
     - Clearance above the south row
   * - Fixed outline (target)
     - x = 302.604 to 326.604 um, y = 105.977 to 129.977 um
     - 14.18 um
   * - Run P12
     - x = 302.928 to 326.928 um, y = 106.098 to 130.098 um
     - 14.30 um

The top's floorplan puts a hard placement blockage there, cuts the rows out of it, and adds routing obstructions on M1
to M7. No cell, tap, macro or supply wire below M8 enters it. The one thing of ours that may cross it is the supply
mesh on M8 and M9. Signals to the eastern banks go round it, most of them north of it, and the eastern banks' evict
data and clean commands are merged east of it to keep their number down.

The routed top of run P12 breaks this rule with 24 signal wire shapes below M8 inside the keep-out, all within 0.5 um
of its edges (19 M2 to M4 stubs of one net along its south edge). The floorplan check fails on them, and the item is
open.

Scan and test
=============

The block has full scan with 64 chains, each inside one bank or the top, none longer than the specification's 500
flops. Chains are stitched after placement by location, and the RTL and the synthesized netlists tie ``scan_out`` low.
Each chain runs through the flops' inverted outputs, so a chain of odd length delivers the complement of what was
shifted in.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 22 22

   * - Chains
     - Clock
     - Ports
     - Flops a chain
     - Inverting
   * - Bank b (b = 0 to 3), 12 chains (run P15)
     - ``clk``
     - ``scan_in[12b+11:12b]``, ``scan_out[12b+11:12b]``
     - 426 (chains 0 to 8), 425 (9 to 11); 5,109 in all
     - chains 9, 10 and 11
   * - Top, 14 chains (run P12)
     - ``clk``
     - ``scan_in[61:48]``, ``scan_out[61:48]``
     - 440 (48 to 58), 439 (59 to 61); 6,157 in all
     - 59, 60 and 61
   * - Top, 2 chains (run P12)
     - ``hclk``
     - ``scan_in[63:62]``, ``scan_out[63:62]``
     - 235 each; 470 in all
     - 62 and 63

The lengths come from the scan stitch's chain lists of runs P15 and P12 (``build/*/scan_chains.txt``). The shift
simulation passes through all 64 chains of run P12's routed layout, which holds the bank of run P11 (3,209 ``scan_out``
bits over 472 shift cycles), and through all 12 chains of run P15's bank (399 ``scan_out`` bits over 458 shift
cycles).

In the ``shift`` mode both clocks run at 10 ns (100 MHz), with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is the
shift enable of every scan flop and the test enable of every clock gate. ``test_mode`` makes the reset pins drive their
domains directly, past the synchronizers. The bank has the port too but does not read it, since it takes its reset from
the top's synchronizer. Loading the longest chain takes 440 shift cycles (run P12), 4.4 us at 100 MHz.

SRAM views
==========

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 24 18

   * - Macro
     - Count
     - Views
     - Timing derate
     - Power for IR
   * - ``fakeram_256x128``
     - 4 a bank, 16
     - typical Liberty only
     - 10% at every corner
     - 5 mW each
   * - ``fakeram_32x46``
     - 4 a bank, 16
     - typical Liberty only
     - 10% at every corner
     - 1 mW each
   * - ``fakeram7_64x256``
     - 2 in the top
     - typical Liberty only
     - 10% at every corner
     - 6 mW each

The derate is 0.90 early and 1.10 late on the macros' cell arcs, set in ``constraints/tag_bank.sdc`` for the bank's two
kinds and in ``constraints/slc_tag_engine.sdc`` for the write-back SRAMs. It takes the place of the 5% OCV derate that
every other cell and every net carries. The bank's timing views are written from its routed database in a session that
reads the bank's constraints, derates included. Every figure that rests on these macros (timing through them, macro
power, IR drop) is an estimate. The 64x256 ships no simulation model, so the testbench uses the project's own
(``tb/macros/``).

Hand-off views
==============

``make handoff`` builds every view that chip integration takes into ``build/handoff/tag_bank`` and
``build/handoff/slc_tag_engine``, and then reads each view back (``scripts/check_handoff.sh``). The views are made from
the final layouts that sign-off judges (``build/LEVEL/6_final.*``). The rules never run the flow themselves: a level
whose final layout is missing stops ``make handoff`` with the reason, and so does a file that is older than its level's
final database. ``make handoff-bank`` builds and checks the bank alone. Each folder also holds ``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 11 29 31 29

   * - View
     - ``tag_bank``
     - ``slc_tag_engine``
     - Made by
   * - GDS
     - ``tag_bank.gds``, top cell ``tag_bank``
     - ``slc_tag_engine.gds``, with the bank's GDS merged as cell ``tag_bank`` and placed four times
     - the final stage's stream (``flow/scripts/final.tcl``), copied
   * - LEF
     - ``tag_bank.lef``, the abstract that the top's layout holds
     - ``slc_tag_engine.lef``, an abstract for the chip with its supply pins on M9
     - bank: the views stage (``flow/scripts/abstract.tcl``); top: ``flow/scripts/handoff.tcl``
   * - Liberty
     - ``tag_bank_SS.lib``, ``tag_bank_TT.lib``, ``tag_bank_FF.lib``
     - ``slc_tag_engine_SS.lib``, ``slc_tag_engine_TT.lib``, ``slc_tag_engine_FF.lib``
     - ``write_timing_model``, one corner a session, from the level's own constraints in ``func``
   * - Netlist
     - ``tag_bank.v``
     - ``slc_tag_engine.v``
     - the final stage's netlist with scan, copied
   * - SPEF
     - ``tag_bank_SS.spef.gz``, ``_TT``, ``_FF``
     - ``slc_tag_engine_SS.spef.gz``, ``_TT``, ``_FF``
     - OpenRCX on the final database (``flow/scripts/handoff.tcl``)
   * - SDC
     - ``tag_bank_func.sdc``, ``tag_bank_shift.sdc``
     - ``slc_tag_engine_func.sdc``, ``slc_tag_engine_shift.sdc``
     - ``write_sdc`` of each mode's constraints on the final layout (``flow/scripts/handoff.tcl``)
   * - Clock arrival
     - ``tag_bank_SS.latency``, ``_TT``, ``_FF``: the mean clock arrival at the bank's registers from its ``clk`` pin,
       in ps
     - none
     - the views stage (``flow/scripts/abstract.tcl``), one corner a session

Views
-----

- GDS. The SRAMs (``fakeram_256x128`` and ``fakeram_32x46`` in the bank, ``fakeram7_64x256`` in the top) have
  abstract views only, so both GDS files hold them as empty cells of those names. Their layouts must be merged by
  name in the chip's stream. Every other cell is drawn.
- LEF. Each occupied layer is blocked over the whole outline, and the pins lie under those obstructions on their own
  layers. The bank's supply pins are its M6 straps, with the edge stubs of its M1 and M2 rails. The top's supply pins
  are its M9 straps alone, so the chip connects to the block on M9. Below M8 the top's obstructions
  leave the 24 x 24 um keep-out open for the chip's sensor and monitor. A wire or cell of the layout that reaches into
  the keep-out is blocked there on its own layer.
- Liberty. Each corner is written in a session of its own, because with several corners loaded every view gets the
  slow corner's clock-to-output, which hides hold misses at the top. The sessions leave the constraints' driving cells
  out, since ``write_timing_model`` would fold the driver of ``clk`` into every arc, and the chip adds its own. The
  clock insertion delay from the ``clk`` and ``hclk`` pins is part of every arc. The supply pins are listed as inputs
  without arcs. Every input pin carries ``max_transition : 320`` (ps), the limit of the library's cell inputs, which
  ``write_timing_model`` does not write (``limit_view_input_slew`` in ``flow/scripts/setup.tcl``).
- Netlist. Fill, decap and tap cells are left out, and no supply connection is written. The top's netlist instantiates
  ``tag_bank`` four times, so it is read with the bank's LEF and Liberty or with the bank's netlist.
- SPEF. ASAP7 has one extraction rule set, so sign-off times SS, TT and FF with the same parasitics, and the three SPEF
  files of a level hold one extraction. Net names follow the level's netlist.
- SDC. The constraints are read as sign-off reads them, one mode a session at SS, and written out flat. Each port
  budget counts from the register nearest the mean clock arrival (``-reference_pin``), so a file names registers of
  its own layout and goes with the netlist of the same build. The bank's files hold its partition constraint set
  (``constraints/tag_bank.sdc`` and ``constraints/tag_bank_budget.sdc``) with its drivers and loads. Derates on library
  cells are sorted, because ``write_sdc`` lists them in an order that changes from one session to the next.

Committed views
---------------

The LEF, Liberty and SDC files of both levels, and the bank's clock arrival files, are committed under
``handoff/LEVEL/``. ``make handoff-commit`` copies them there from a fresh build. Every stage of the top's layout reads
the bank's committed LEF, Liberty and clock arrival (the top's tree and port budgets take the slow corner's arrival),
so the top is laid out beside the bank; the top's final stage stops unless the routed bank's views of the same build
equal the committed ones byte for byte. Sign-off's ``rebuilt`` check holds each committed file equal to the one just built,
with Liberty figures allowed to differ by 1% or 0.5 ps. The first line of each file says how it was generated. GDS,
SPEF and netlists are build products only.

Read-back check
---------------

``scripts/check_handoff.sh`` fails if a view is missing, empty or unlike its checksum, or if it does not read back:

- LEF, Liberty, netlist, SPEF and SDC are read in OpenROAD, in one session for each level and mode
  (``scripts/check_handoff.tcl``). Any warning or error while reading fails the check.
- The LEF must describe a block with obstructions on M1 to M5 and on the supply layer, and with the supply pins VDD
  and VSS on that layer (on M9 alone for the top).
- Each Liberty corner must hold the level's cell, with timing arcs and exactly the LEF's signal pins.
- The netlist must link, have the LEF's signal pins as its ports, and hold scan flops and connected scan ports. The
  top's netlist must also hold four banks.
- Each SPEF must annotate every driver that has a load.
- Each SDC must name the level's clocks and give the same commands when OpenSTA writes it out again.
- Each of the bank's clock arrival files must hold its note line and then one figure in ps.
- The GDS is read in KLayout (``scripts/check_handoff.py``). Its only top cell must be the level, and every cell
  master of the netlist must be a cell of the GDS that holds shapes, SRAMs aside. The top's ``tag_bank`` cell must be
  placed four times and match the bank's GDS in shapes per layer and child cells.

``make handoff-faults`` damages one view at a time in a copy of the built folder, makes the checksums again so that
only the read-back can find the damage, and requires the check to fail and to name that view.

.. list-table:: Damaged views and the first failure that the check reported
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - First failure
   * - ``tag_bank_SS.lib`` cut to half its size
     - ``tag_bank_SS.lib``: syntax error at line 5061 (STA-0164)
   * - ``PIN req_valid`` removed from ``tag_bank.lef``
     - ``tag_bank_SS.lib``: its 505 signal pins differ from the 504 of ``tag_bank.lef``
   * - cell ``tag_bank`` deleted from ``tag_bank.gds``
     - ``tag_bank.gds`` has the filler and decap cells as top cells, and no cell ``tag_bank``
   * - a false path to ``no_such_port`` added to ``tag_bank_func.sdc``
     - ``tag_bank_func.sdc``: port ``no_such_port`` not found (STA-0366)
   * - ``tag_bank_TT.spef.gz`` cut to half its lines
     - ``tag_bank_TT.spef.gz``: syntax error at line 924,289 (STA-1670), and at least 100 loaded drivers without
       parasitics
   * - ``tag_bank_FF.spef.gz`` removed
     - missing ``tag_bank_FF.spef.gz``
   * - the figure under the note of ``tag_bank_SS.latency`` replaced by ``clk``
     - ``tag_bank_SS.latency``: no clock arrival in ps on its second line
   * - cell ``tag_bank`` deleted from ``slc_tag_engine.gds``
     - run only once the top's views exist

The damaged views were made from the bank's final layout of run P13, and the check failed on each as listed. On the
bank's final layout of run P15 (``make handoff-bank``) the check passed. It read 505 signal pins in the LEF, each
Liberty corner and the netlist, 701 timing arc sets in each corner, 31,914 instances with 5,109 scan flops on 12
chains, and 32,789 SPEF nets that left 37 drivers unannotated, none of them with a load. The GDS held all 149 masters
of the netlist, with its two SRAMs as empty cells. The committed LEF, Liberty and SDC of the bank are those of run P15,
and sign-off's ``rebuilt`` check of run P15 held them equal to the views just built.

On the final layouts of run P18 (``make handoff``) the check passed for both levels; the top's GDS held the bank placed
four times and all 180 masters of its netlist. The committed views of both levels are those of run P18 (commit
b990efd), and sign-off's ``rebuilt`` check of run P18 held them equal to the views built. On the final layouts of runs P19 to P22
``make handoff`` passed again (the top's GDS with the bank placed four times); the committed views of both levels are
run P22's (commits ad9ee98 for the bank and 03630f2 for the top). Their Liberty views carry ``max_transition`` on every
input pin, and sign-off's ``rebuilt`` check of runs P21 and P22 held them equal to the views built at both levels.

The committed top views are run P25's, from its final layout after the budget stage (commit 9535a67), and sign-off's
``rebuilt`` check of run P25 held both levels' committed views equal to the views built. The committed bank views are
run P24's (commit cd91e1c). Run P25 built the bank again from an empty build folder at
commit 1758087, and its LEF and three Liberty views came out byte for byte equal to them; its clock arrival files were
committed then (f7c1a26). ``make handoff-faults`` on run P25's bank views caught every damaged view above, the
clock arrival case included, with the same first failures (the truncated Liberty now at line 5,141, the truncated SPEF
at line 931,472).


Open items
==========

No row stands in ``signoff/pending``. Its last row, the bank's utilization on the final layout (``scripts/vt_share.tcl``),
read 56.5% on run P22's bank, the layout of release 1.1, against the script's bar of 56.0% (the specification's 54%
plus the 2 points that the floorplan check allows a placed bank). The bank of runs P24 and P25 reads 56.0%, at the bar,
and the row was removed once run P25's top was signed off. The bank has no margin left on that bar. The attempts that
would lower it (scan chains ordered by clock leaf, delay cells in the hold repair, fractional-strength cells) are in
runs P21 to P23, none of them taken. The known weaknesses are listed in "Tajumulco-SLC", section Status.
