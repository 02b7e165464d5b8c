Top: pass on the frozen RTL
===========================

Run P10 took ``slc_tag_engine`` from the frozen RTL (commit 8d3da7c) with the bank of run P9, its views, netlist and
GDS. It is the first top layout of the frozen RTL and the first with the tree stage's bank trunks. Synthesis to the
tree ran as ``make build/slc_tag_engine/5_cts.odb THREADS=12`` with the flow of commit b61a036 and the tree stage's
scan input buffers of commit 5b38b48. The route stage ran at 14 threads with the flow of commit eb28ecc.

Changes from run P8
-------------------

- Placement density 0.40 instead of 0.60. Run P8 had packed the top's logic to 40-59% of each 25 um square in the
  west half of the spine and left the east half nearly empty, and its router markers lay in the same squares.
- Each rail has an M7 strap every 5.4 um and M8 and M9 straps every 12.5 um, half the earlier pitches, since run P8
  dropped 3.5% at the banks' centres. The bump pattern (``signoff/slc_tag_engine.bumps.toml``) is regenerated from this
  grid and has 55 VDD and 50 VSS bumps.
- The tree stage puts a buffer at each of the 64 scan inputs before the tree. The placement stage holds them while it
  buffers the ports, so run P8's ``scan_in[41]`` drove 400 um of wire at 943 ps of slew in shift.
- ``[[allow]]`` entries for the AXI and AHB ports' 58 constant outputs and 21 unread inputs, and ``[[crossing]]``
  entries for the six crossing schemes. With them, structure and crossings pass on run P8's netlist (``--only``).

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
     - 40,075
     -
     -
     - 524.34 x 262.17 um, 5,837.5 um2 with scan flops
   * - placement
     - 42,043
     - -69.9 / -26,082.6
     - not judged
     - SLVT 18.3%, overflow 0.099 (run P7: -18.3 / -623.6 ps)
   * - clock tree, before repair
     -
     - -199.3 / -95,865.2
     - -97.0 / -32,118.8
     - mean register arrival 492.4 ps (SS), 323.3 ps (FF)
   * - clock tree, after repair
     - 47,156
     - -136.9 / -65,371.3
     - -60.2 / -2,477.3
     - bank clock pins at 286.0 to 300.4 ps against a target of 296.6 ps
   * - global route, before repair
     -
     - -240.8 / -70,002.5
     - -78.8 / -7,719.4
     - overflow 0 after 30 extra iterations; 805,969 um of wire
   * - global route, after repair
     - 48,683
     - -112.6 / -48,107.0
     - -33.5 / -296.1
     - 1,440 hold buffers; the setup repair alone ended at -111.8 ps with 1,104 endpoints failing

Placement and tree
------------------

At density 0.40 the placer spreads the spine's logic, and setup at placement lost 52 ps against run P7 (ideal clocks).
The worst path is top logic only, sixteen cells deep: from the request port's skid register through the merge
buffer's hit compare and the router to a bank's line register::

    u_req_port0.skid_valid$_SDFF_PN0_/CLK -> u_merge_buffer/_08422_ (XOR2) -> _09187_, _09190_ (AND5)
      -> u_router/_2920_ (OR4) ... -> u_router/bank_line[73]$_DFFE_PP_/D        -69.9 ps

The tree stage's trunks put the four bank clock pins at 286.0 to 300.4 ps at SS, against a target of 296.6 ps (the
registers' mean of 489.1 ps less the bank's own 192.5 ps), and held their 728 buffers through repair. The top's
registers themselves spread widely, so setup fell by 130 ps at the tree and repair brought it back to -136.9 ps.
Hold at FF was -60.2 ps after the tree's repair. Its worst endpoints are scan inputs of the write-back buffer, where
one leaf buffer of the register tree (``clkbuf_leaf_57_clk_regs``, 20 registers within 13 x 9 um) arrives 131 ps after
its parent at FF, so ``u_wb_buffer/held[40]`` to ``held[8]`` sees 121 ps of skew (-48.5 ps, the same in a session with
the fast corner alone).

Global route and its repair
---------------------------

Global route reached overflow 0 only after 30 extra iterations (run P7 needed 2), since the halved M7 pitch leaves
M7 1,003,346 tracks against 1,155,569; demand peaks on M2 (24.6%) and M4 (21.9%), and M7 carries 0.7%. Wire is 7%
longer than in run P7 (805,969 um). The setup repair took the miss from -240.8 ps to -111.8 ps, with 1,104 endpoints
failing (the merge buffer's ``over_limit`` and the clean queue's command registers first).

The worst setup path after repair starts at a bank's ``req_ready``, whose view gives 462.8 ps from the bank's clock
pin at SS, and runs through the router to the merge buffer's ``over_limit`` register, which the tree clocks 129 ps
after the bank pin (-112.6 ps). Next come the clean queue's command registers from the ``cln_cmd_ready`` input
(-103.9 ps).

The hold repair after it took hold TNS from -7.7 ns to -0.29 ns in about 670 passes (1,172 buffers) and then stayed at
-32.3 ps on ``u_wb_buffer/held[8]``'s scan input while it went on adding a buffer a pass. Two attempts were stopped
past 1,000 passes: the first with no bound, the second with ``-max_passes 700 -max_iterations 700``, neither of which
ended the loop. The third bounds it by the buffer count (``hold_buffer_percent``, 2.6% of the cells at the top): it stopped at 1,440
hold buffers with the resizer's RSZ-0060, which the stage catches, and left hold at -33.5 ps (TNS -0.30 ns) at FF.

End of the run
--------------

Detailed routing started from the repaired global route (``ROUTE_FROM=5_1_grt``, 14 threads) and had reached 70% of
its first iteration with 9,823 markers when the machine stopped; its build folder did not survive, so run P10 ends
at global route, with no detailed route, GDS, flat timing or sign-off run. Runs P11 (the bank) and P12 (the top)
rebuild both levels from the same flow with the changes that run P10 and the bank's second sign-off run called for.
