Bank: rebuild with the entries' reset
=====================================

Run P11 took ``tag_bank`` from RTL to GDS again, since the build folder of runs P9 and P10 was lost with the machine.
It is the flow of commit 1ae2768 (``make build/tag_bank/6_route.odb THREADS=14``, then ``make
build/tag_bank/views/tag_bank.lef THREADS=8``, whose final stage takes the routed database), with three changes that
run P9's sign-off called for:

- The clean queue's entries get a reset (``rtl/bank_clean.sv``), the first RTL change after the freeze. Without it,
  synthesis tied their command's bit 0 to the 1 that every queued code carries, and the RTL comparison failed on
  ``cln_op[0]``. The bench (15 of 15 items), coverage and mutants (28 of 30, survivors 4 and 24 as before) pass on it
  (``signoff run signoff/tag_bank.toml --only lock,design,bench,coverage,mutants``).
- The repair after global route works to a 10% margin on slew and capacitance (``design_slew_margin``), for run P9's
  three scan enables 0.5 ps over the slew limit after routing.
- The bank's setup margin in the repair steps is 20 ps, against 10, since run P9's sign-off read setup 8 ps worse than
  its router's last report.

The entries' reset adds 8.4 um2 of cells, so the width for 54% is 203.51 um, which the floorplan rounds up to
203.904 um: the bank is one 0.432 um step wider than the outline reported at the freeze (203.472 x 91.8 um), and the
top grows with it to 524.88 um. The flow derives the width from the cell area; it is not yet fixed in its settings.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Note
   * - floorplan
     - 28,727
     -
     -
     - 4,138.6 um2 with scan flops, 5,109 flops; core 203.904 x 91.26 um, utilization 54.3%
   * - placement
     - 28,668
     - +9.8 / 0
     - not judged
     - SLVT 8.3%, utilization 54.5%, overflow 0.0991, 5 minutes
   * - clock tree, before repair
     -
     - -58.1 / -3,605.8
     - -91.8 / -8,602.1
     - mean register arrival 267.4 ps (SS), 159.4 ps (FF)
   * - clock tree, after repair
     - 30,603
     - +9.7 / 0
     - +7.8 / 0
     - mean register arrival 256.4 ps (SS), 153.7 ps (FF); 7 minutes
   * - global route, after repair
     - 30,768
     - +8.2 / 0
     - +8.0 / 0
     - overflow 0 (before repair -56.5 ps)
   * - detailed route
     - 30,768
     - +26.4 / 0
     - +2.4 / 0
     - 0 markers after 5 iterations (8,592, 894, 456, 3, 0), 33 minutes at 14 threads; no slew, capacitance or
       fanout miss in the stage's report

The views (one corner a session, from the routed database and its parasitics) give a mean register arrival of
218.8 ps at SS, 166.7 ps at TT and 137.8 ps at FF.

Own checks on the final database: ``scripts/vt_share.tcl`` reads 33,603 cells, 7.6% SLVT and 55.7% utilization
(PASS); ``scripts/clock_report.tcl`` reads register arrivals of 193.6 to 297.3 ps at SS (mean 236.7 ps, spread 103.7 ps, against
run P9's 74.3 ps) and 115.2 to 191.4 ps at FF; the scan shift simulation passes through all 12 chains (399 ``scan_out``
bits over 458 shift cycles, at most 425 flops a chain).

Sign-off
--------

The whole run was made twice on this layout (``signoff run signoff/tag_bank.toml -j 3 --record``, 53 and 67 minutes
at low priority beside the top's runs). The first, with run P9's pending list, failed only on that list's three rows
(rtl, slack and electrical now pass) and on the IR drop. With those rows gone and a row for the drop, the second ends::

    SIGNOFF OPEN tag_bank (not signed off): 26 passed; open: ir

The 26 include gatesim on the final netlist, routing, DRC, the LVS pin trace, equiv, the RTL comparison, crossings,
clocks, electrical, bench (15 of 15), coverage and mutants (28 of 30). Setup is +28.4 ps at SS and hold +2.4 ps at FF
(``runs/signoff.csv``); power on the workload is 54.5 mW. The one miss::

    fail drop/VDD: 0.504 % (at most 0.5), 3.53 mV at clkbuf_4_0__f_clk_regs (56.052, 31.86)

VSS passes. Run P9's worst VDD drop (0.494%) was at a tag-directory SRAM; this placement puts a clock tree buffer of
the register tree at the peak. The top's ``levels`` check reads this run.
