Bank: first full pass
=====================

Run P6 took ``tag_bank`` from the RTL of commit 08b3033 to GDS with the flow of commit 75afa6d (``make bank-final
THREADS=8``), then wrote the bank's views (``make views THREADS=4``) and ran ``signoff run`` on the result. Two scripts
differed from that commit during the run: ``cts.tcl`` had not yet the filter that keeps other clocks' gates off the
tree of ``clk`` (the bank has one clock, so nothing changes for it), and ``final.tcl`` read ``6_route.odb``, since the
ECO stage came later. The ECO stage was not applied to this bank (see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Note
   * - synthesis
     - 28,618
     -
     -
     - 4,128.8 um2 with scan flops; 54% gives a core of 203.472 x 91.26 um
   * - placement
     - 28,541
     - +5.9 / 0
     - not judged
     - worst paths from ``scan_en``; SLVT 8.0%, utilization 54.6%, overflow 0
   * - clock tree, before repair
     -
     - -95.0 / -6,651.9
     - -73.2 / -3,431.4
     - mean register arrival 259.4 ps (SS), 152.6 ps (FF)
   * - clock tree, after repair
     - 30,108
     - +3.1 / 0
     - +7.8 / 0
     - about 1,500 hold buffers, against 5,132 in run P5
   * - global route, after repair
     - 30,260
     - +0.9 / 0
     - +8.0 / 0
     - overflow 0; M2 37%, M3 37%, M4 25% of capacity
   * - detailed route
     - 30,260
     - -2.1 / -9.7
     - +0.7 / 0
     - 0 markers after 9 iterations, 63 minutes at 8 threads

Two changes made the difference to run P5. The hold margin came down from 20 to 8 ps, since 4,647 of run P5's 5,132
hold buffers sat on scan inputs, where a hop between neighbouring flops is short by design; flat timing is expected to
read hold inside a block 4 to 6 ps worse than the block alone. The global router now holds back half of M2 and 40% of
M3. Detailed routing then started from 8,291 markers in place of 10,647, and converged::

    [INFO DRT-0199]   Number of violations = 8291.
    [INFO DRT-0199]   Number of violations = 921.
    [INFO DRT-0199]   Number of violations = 578.
    [INFO DRT-0199]   Number of violations = 15.
    ...
    [INFO DRT-0199]   Number of violations = 0.

``scan_en`` now has a buffer tree: the flow times it against the bank's 550 ps input budget, so repair builds one,
and placement's worst paths were those to the enables of the PLRU flops (+5.9 ps).

The views of the routed bank give a mean register clock arrival of 205.3 ps at SS, 156.6 ps at TT and 129.4 ps at FF,
which the top's tree uses as each bank's lead. ``scripts/clock_report.tcl`` on the final database reads a register
arrival of 185.1 to 285.4 ps at SS (mean 230.5 ps, spread 100.3 ps) and 106.8 to 177.5 ps at FF. It counts the
clock port's driver, which the views leave out. ``scripts/vt_share.tcl`` reads 33,095 cells (taps included), 7.1%
SLVT and 55.6% utilization.

Sign-off
--------

A first ``signoff run signoff/tag_bank.toml`` left out the function group, since the bench was being changed at the
time (4 threads). The whole run followed with the bench of commit 55838a3 (6 threads, ``--record``, figures in
``runs/signoff.csv``): 22 checks passed, among them bench, coverage and mutants (28 of 30). Routing, DRC (42 of the die's 210 windows), the LVS pin trace, placement,
macros, grid, antenna, parasitics, corners, clocks, constraints, exceptions and the SDC check passed. Power on the
workload is 54.5 mW. Gatesim failed on the final netlist in one run (``stress``, seed 2, from every start). The
reference model was at fault: it checked the victim of an allocation against a directory that missed an earlier
allocation, whose response still waited in port 1's response FIFO while the bank took the last invalid way for it.
With the model mended (commit 05ecf81), gatesim passes on both netlists from every start. What stays open::

    fail drop/VDD: 1.812 % (at most 0.5), 12.7 mV at u_tdir.g_way[2].u_sram.u_macro (106.45, 85.68)
    fail outputs: 1 of 269 outputs differ from the RTL: cln_op[0]
    fail registers: 6 of 5181 registers' next states differ from the RTL: u_evict.slot_done_index[0], ...
    fail setup/func/SS: -0.002094 ns (at least 0), u_dir.h1_ways_match[0]$_SDFF_PN0_/QN to u_clean.pend_set[41]$_DFFE_PP_/D
    fail slew/func/SS: 32 pins over; worst u_plru.g_group[0].group_state[42]$_DFFE_PP_/SE 0.3556 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

- IR drop: only the four tag-directory SRAMs (``fakeram_32x46``) exceed 0.5%, at 1.8%, 1.8%, 1.1% and 1.1%; every
  standard cell is within 0.43%. About 9 ohms lie between such an SRAM's supply pins and the M5 straps, about one
  V4 cut, so the macro grid over the small SRAMs needs denser M5 straps or more cuts. That changes the grid and
  needs the bank laid out again.
- RTL against the final netlist: synthesis re-encoded two state machines (``u_fill.state`` and
  ``u_evict.slot_done_index`` gained bits), and it tied bit 0 of the clean command to 1, because ``fifo_op`` has no
  reset and only the codes 01 and 11 are written to it, so the RTL's first value of ``cln_op[0]`` is unknown. Yosys
  needs ``-nofsm`` in ``SYNTH_ARGS``, and the clean queue needs a reset or a constant bit 0. Both change the netlist.
- Setup misses by 2.1 ps at 4 endpoints, ``scan_en``'s tree leaves one net with a 356 ps slew at 32 PLRU enables,
  and ``scan_in[7]`` reaches its chain's first flop without a buffer, since the chains are stitched after the port
  buffers. These are what ``flow/scripts/eco.tcl`` repairs (one buffer on the slow net, a resize and a clone for setup,
  three hold buffers and one port buffer, 15 nets to reroute). Its first try extracted parasitics before the
  reroute, which drops the router's patches from the database, and the router then counted 379,415 markers.
  Reading the routed stage's parasitics instead, the router's first iteration ended with 333 markers around the
  rerouted nets and took 20 minutes at 4 threads; the runs were stopped for the top's, so the bank was laid out
  without the ECO.
