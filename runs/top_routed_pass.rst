Top: routed pass
================

Run P8 took ``slc_tag_engine`` from run P7's globally routed database to GDS: detailed route, final stage and the
sign-off run, with the bank of run P6 (its views, netlist and GDS). The stages up to global route are run P7's (flow of
commit 75afa6d, the RTL of commit b56e46f). The route stage restarted from ``5_1_grt.odb`` (``ROUTE_FROM=5_1_grt``,
``flow/scripts/route.tcl`` of commit d63ffd3), and the final stage took the routed database (``FINAL_SOURCE=6_route``),
since the ECO stage cannot mend a 200 ps setup miss. The top's RTL has changed since (see the README's RTL freeze), so
this layout is of the RTL before the freeze.

Detailed route
--------------

The router's first iteration is deterministic here and gave run P7's count again. Its iterations are full passes over
the die, and the top's are slow: 35 minutes for the first at 12 threads with the machine to itself, 90 minutes at 8
threads beside the bank's run. A first attempt with a bound of 14 iterations stood at 9,926 markers halfway through
the second iteration after 160 minutes and was stopped, since it could not end within the session. The second attempt
ran two iterations at 12 threads::

    [INFO DRT-0199]   Number of violations = 17728.
    [INFO DRT-0199]   Number of violations = 3158.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     53      0     71      0      2      0
    EOL                  0    263      0     35      0     27      0      0      0      1
    Metal Spacing        3     69      0    333      0     43      0      9      0      1
    Recheck              4    188      0    129      0     12      0      0      0      0
    Short                0    162      4     75      0     45      0      1      0      0

The bound of one (the router's last iteration, counted from 0) gave two iterations, 35 and 50 minutes, and left
3,158 markers, mostly M2 and M3 spacing and shorts in the standard-cell areas. The route stage then wrote its database
and parasitics and stopped at its last report, the electrical violators (``invalid command name "electrical.rpt]"``,
a Tcl error in the report's redirection that the bank's run did not meet); the final stage read the written
database. This GDS is therefore not clean, and the sign-off run below judges it as it is. The router's iterations at
the top are the first thing the next pass must shorten: its first iteration alone takes as long as the bank's whole
detailed route at 8 threads.

Setup and hold
--------------

After routing, with extracted parasitics (``flow/scripts/route.tcl``'s report)::

    route: setup WNS -156.5 ps, TNS -56094.0 ps (slow)
    route: hold WNS -7.4 ps, TNS -78.3 ps (fast)

Setup came out 48 ps better than at global route. The worst paths still run from a bank's ``req_ready`` through the
router to the merge buffer's clock gates (``u_bank3`` to ``g_entry[6].u_gate.u_icg``, -156.5 ps). The hold misses are
small (7.4 ps at a scan input, 6.5 ps into the merge buffer's entries) and came from the two-iteration route.

Both causes of the setup miss have fixes, neither in this layout. The frozen RTL opens the merge buffer's gates on a
condition that no longer waits for the drain grant, so these endpoints leave the banks' ready paths. The tree stage
now gives each bank clock pin a repeater trunk of its own (``flow/slc_tag_engine/clock_tree.tcl``): on run P7's placed
database the bank pins then land within 11 ps of their target (they were up to 83 ps late) and setup after the tree
goes from -183.8 ps / -69.2 ns to -109.1 ps / -24.1 ns, with the tree's 721 buffers held through repair. That trial
also showed what the trunk costs: the east banks are about 400 um of repeated wire from the clock port, so three
buffers at the register root delay every register by about 39 ps, and the registers' spread stays at 135 ps.

Sign-off
--------

The sign-off run was made from a checkout of commit b56e46f, whose RTL and configuration match this layout, in three
parts at once: the function group (``--only lock,design,bench,coverage,mutants``), every other check but the DRC
deck (6 jobs), and the deck (3 jobs). Its pending list was that commit's, written before the top had a layout, so
every check whose own items pass also failed on a row that had nothing under it; those rows are gone. Taken item by
item:

- Pass: bench (16 of 16), coverage, mutants (28 of 30), design, size, placement, grid, macros, parasitics, corners,
  power, equiv, rtl, gatesim on the final netlist, sdc, constrained and exceptions.
- Timing, at SS in func: setup -156.5 ps at 1,126 of 14,702 endpoints, -56.19 ns in all; hold -6.5 ps at FF (31
  endpoints) and -10.7 ps at SS in shift at ``scan_in[50]``.
- Electrical: 269 pins over the slew limit at SS, worst ``scan_in[41]`` at 943.6 ps; 5 over the capacitance limit.
- Clocks: port-register skew 86.8 ps against 50 ps (442 of 963 port registers), and 99.8 ps of clock slew at
  ``u_hclk_reset.stage2`` against 60 ps.
- IR drop with the bump pattern: 3.52% on VDD and 3.47% on VSS against 2.5%, worst at the banks' supply pins.
- Structure: 58 constant outputs and 21 unread inputs have no ``[[allow]]`` entry. Crossings: the configuration lists
  no ``[[crossing]]`` yet, so 1,430 crossings are unlisted; the tool's drafts are in the run's folder.
- Routing and LVS pin trace: the 3,158 router markers show as rule violations (1,362 M2 end-of-line keep-outs among
  them) and as 139 shorts in the trace, some of them to VDD and VSS.
- Levels: the bank's report (run P6's whole run) says FAIL. Goals: the aspect ratio is 2; the bench's goals have no
  figure in this part, since the bench ran in the function part. Record: no top row in ``runs/signoff.csv``, since the
  parts ran with ``--only``.
- Not finished: the DRC deck had run 33 of the GDS's 287 windows after 40 minutes when it was stopped to land the
  session.

Power on the workload is 243.6 mW, each bank counting with its own run's 54.5 mW. The top's cell area is 6,619.9 um2
and its wire 658,390 um.

Own checks
----------

Flat timing in sta with both netlists and each bank's SPEF by ``-path`` (``runs/flat_timing_p8.txt``, about 6 minutes
a session at 2 threads, the two modes side by side)::

    mode   corner check      wns_ps       tns_ps  failing in_banks crossing boundary_ps
    func   SS     setup      -150.0     -67310.9     1310       16      617     -150.0
    func   FF     hold         -6.5        -57.7       31        2        2       -3.5
    shift  FF     hold         -3.5         -6.0        6        2        2       -3.5

The partition budget table (``runs/budget_table_p8_func.rst``) finds 9 of the 48 bank ports not held in every
placement: the top takes up to 867 ps outside the bank on ``fillreq_valid`` and 845 ps on ``req_ready``, against an
outside budget of 600 ps. ``scripts/clock_report.tcl`` reads the top's ``clk`` registers at 334.8 to 499.1 ps at SS (mean
425.9 ps, spread 164.3 ps), the ``hclk`` registers within 29.2 ps, and the bank pins at 241.1 to 291.1 ps, so the
banks' own registers arrive 26 to 77 ps after the top's mean. ``scripts/vt_share.tcl`` reads 54,687 cells, 16.1% SLVT
and 61.7% utilization. The scan shift simulation passes through all 64 chains of the routed top (3,217 ``scan_out``
bits over 472 shift cycles).
