Bank: clock tree and first detailed route
=========================================

Run P5, ``tag_bank`` from the placed database of run P4, with ``flow/scripts/cts.tcl`` and ``flow/scripts/route.tcl`` in
a separate build folder at 4 threads. Setup is read at SS and hold at FF, with placement and global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Note
   * - placement (P4)
     - 28,162
     - +43.4 / 0
     - not judged
     - global-route overflow 0
   * - clock tree, before repair
     - 28,515
     - +3.1 / 0
     - -23.6 / -736.5
     -
   * - clock tree, after repair
     - 33,658
     - +10.6 / 0
     - +16.4 / 0
     - 5,132 hold buffers, 11 setup buffers
   * - global route, before repair
     -
     - -28.7 / -2,041.6
     - +13.4
     - overflow 0, usage 21.2%
   * - global route, after repair
     - 33,801
     - +6.0 / 0
     - +17.0 / 0
     - 26 setup and 31 hold buffers

The tree builder put the 18 PLRU clock gates on its macro tree (``Clock net "clk" for macros has 18 sinks``), which left the
PLRU flops about 120 ps late and hold at -65 ps (-15.8 ns in all). The stage now takes the SRAM clock pins off before the
tree, moves each clock gate onto the register tree, gives each SRAM a buffer of its own and hangs it on the net nearest the
mean register arrival, less a lead for the SRAMs, whose inputs have over 500 ps of setup to spare. Hold before repair then
fell to -0.74 ns in all. The mean register arrival is 245.4 ps at SS and 144.0 ps at FF, with a spread of 63 ps at SS.

Detailed routing did not converge in the time it was given. Its first iteration took 34 minutes and ended with::

    Number of violations = 10647
    Viol/Layer     M1   M2  V2   M3  V3  M4  V4  M5  V5  M6
    Short           0  922  20  198   9  67  10  50   0  10
    eolKeepOut      0 3162   0  398   0 168   0  32   0   3

Most markers lie on M2 and M3. The run was stopped there, so there is no routed database and no GDS.

Open from this run:

- ``scan_en`` drives 5,126 pins unbuffered (25 ns of slew in ``place_electrical.rpt``), because repair skips a net under
  case analysis. It needs a buffer tree at placement.
- The 63 ps register spread is above the 30 ps that sign-off allows at port registers on ASAP7; which port registers sit
  in the late branches was not checked.
- Detailed routing needs a higher M2 and M3 adjustment at global route, judged at global route before the next detailed
  route.
- ``final.tcl`` (fill, DEF, netlist, GDS) ran only on a copy of the globally routed database.
