Runs
====

Each run below was made from the commit named, with the flow's settings of that commit. Slack is at SS with 5% OCV,
the specification's uncertainty and placement parasitics; hold before a clock tree is with ideal clocks and is not a
sign-off figure. Area is standard-cell area without macros. Runs that reached GDS give the sign-off run's slack (setup at SS,
hold at FF, extracted), its cell area and its DRC deck's result.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (place / route)
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 1155579
     - ``tag_bank``
     - placement
     - -139.8
     - -289,298
     - not read
     - 0.0993 / 0
     - not routed
     - 4,296.7
     - "Bank: first placement"
   * - P2
     - bfda5c7
     - ``tag_bank``
     - placement
     - +35.5
     - 0
     - not read
     - 0.099 / 0
     - not routed
     - 3,761.6
     - "Bank: first placement"
   * - P3
     - 2fb1fcd
     - ``slc_tag_engine``
     - placement
     - -12.1
     - -187.3
     - not read
     - 0.0993 / 0
     - not routed
     - 5,340.9
     - "Top: first placement"
   * - P4
     - 3d6f255
     - ``tag_bank``
     - placement
     - +43.4
     - 0
     - +26.9
     - 0.0994 / 0
     - not routed
     - 4,143.2
     - "Both levels placed from one commit"
   * - P4
     - 3d6f255
     - ``slc_tag_engine``
     - placement
     - +2.6
     - 0
     - +38.1
     - 0.0991 / 0
     - not routed
     - 5,941.3
     - "Both levels placed from one commit"
   * - P5
     - 6cee48e
     - ``tag_bank``
     - detailed route, first iteration, stopped
     - +6.0 (global route)
     - 0
     - +17.0 (FF)
     - 0.0994 / 0
     - 10,647 (router, iteration 0)
     - not read
     - "Bank: clock tree and first detailed route"
   * - P6
     - 75afa6d
     - ``tag_bank``
     - GDS, whole sign-off
     - -2.1 (sign-off, func, SS)
     - -5.4
     - +1.6 (sign-off)
     - 0.0989 / 0
     - 0 (router); deck clean on 42 of 210 windows
     - 4,343 (sign-off)
     - "Bank: first full pass"
   * - P7
     - 75afa6d
     - ``slc_tag_engine``
     - detailed route, stopped in its second iteration
     - -204.6 (global route)
     - -95,809
     - +4.7 (FF)
     - 0.0988 / 0
     - 17,728 (router, iteration 0)
     - 6,062.5 (placement)
     - "Top: first full pass"
   * - P8
     - d63ffd3 (route stage); P7 before it
     - ``slc_tag_engine``
     - GDS from two router iterations, sign-off run
     - -156.5 (sign-off, func, SS)
     - -56,190
     - -10.7 (sign-off, shift, SS)
     - 0.0988 / 0
     - 3,158 (router, iteration 1)
     - 6,857 (routed, ``vt_share.tcl``)
     - "Top: routed pass"
   * - P9
     - 731c2cb (RTL of 8d3da7c)
     - ``tag_bank``
     - GDS, whole sign-off
     - -6.4 (sign-off, func, SS)
     - -19.4
     - +3.1 (sign-off)
     - 0.0984 / 0
     - 0 (router); deck clean
     - 4,378 (sign-off)
     - "Bank: pass at RTL freeze"
   * - P10
     - eb28ecc (route stage); b61a036 and 5b38b48 before it (RTL of 8d3da7c)
     - ``slc_tag_engine``
     - global route with repair
     - -112.6 (global route)
     - -48,107
     - -33.5 (FF, global route)
     - 0.0990 / 0
     - not routed
     - 6,165.7 (placement)
     - "Top: pass on the frozen RTL"
   * - P11
     - 1ae2768 (RTL of ba11768: the frozen RTL with the clean queue's entries reset)
     - ``tag_bank``
     - GDS, whole sign-off
     - +28.4 (sign-off, func, SS)
     - 0
     - +2.4 (sign-off)
     - 0.0991 / 0
     - 0 (router); deck clean
     - 4,383.8 (sign-off)
     - "Bank: rebuild with the entries' reset"
   * - P12
     - 82221d7 (final stage); a397419 before it (RTL of ba11768)
     - ``slc_tag_engine``
     - GDS from one router iteration, whole sign-off
     - -45.5 (sign-off, func, SS)
     - -7,077
     - -18.4 (sign-off, shift, FF)
     - 0.0980 / 0
     - 16,931 (router, iteration 0); 11,631 (sign-off)
     - 6,936 (routed, ``vt_share.tcl``)
     - "Top: routed pass on the frozen RTL"
   * - P13
     - 5ab94a5 (RTL of ba11768)
     - ``tag_bank``
     - GDS, whole sign-off
     - +22.4 (sign-off, func, SS)
     - 0
     - +0.4 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,400.0 (sign-off)
     - "Bank: fixed outline, new budgets, IR fix"
   * - P13
     - 5ab94a5 to placement, a9cc0e4 for the tree and route stage (RTL of 28cde18)
     - ``slc_tag_engine``
     - global route, stopped in its hold repair
     - -108.5 (global route, before repair)
     - -4,386
     - -134.1 (FF, global route, before repair)
     - 0.0992 / 0
     - not routed
     - 6,155.8 (placement)
     - "Top: placement, tree and global route on the new budgets (stopped)"
   * - P14
     - 2bb9eed (ECO and final); 4031fad before it (RTL of ba11768)
     - ``tag_bank``
     - GDS from the ECO stage, whole sign-off
     - +4.8 (sign-off, func, SS)
     - 0
     - +4.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,526.2 (sign-off)
     - "Bank: leaf balancing and the ECO stage"
   * - P15
     - fc78445 (ECO, final, views); run P14's route (RTL of ba11768)
     - ``tag_bank``
     - GDS from the ECO stage with load split, whole sign-off: SIGNOFF PASS
     - +4.8 (sign-off, func, SS)
     - 0
     - +4.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,527 (sign-off)
     - "Bank: load split in the ECO stage"
   * - P15
     - 44d6cb9 to placement, d943e15 for the tree and route stage (RTL of 28cde18); final from the routed database
     - ``slc_tag_engine``
     - GDS from the routed database (0 router markers), sign-off without DRC and function checks: SIGNOFF FAIL
     - -28.0 (sign-off, func, SS)
     - -4,550
     - -6.8 (FF, func); -20.2 (SS, shift)
     - 0.0997 / 0
     - 0 (router); deck not run
     - 6,716.8 (sign-off)
     - "Top: shared tree nets split, on the bank of run P15"
   * - P16
     - 02af00f (RTL of ba11768), rebuilt from RTL on a new machine
     - ``tag_bank``
     - GDS from the ECO stage, whole sign-off: SIGNOFF PASS
     - +1.3 (sign-off, func, SS)
     - 0
     - +5.0 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,524.8 (sign-off)
     - "Bank: rebuilt from RTL on a new machine"
   * - P16
     - 9bd8edc to route, f6e0f7e (ECO), 4ed42f3 (drive stage, final), RTL of db75708; the bank of run P16
     - ``slc_tag_engine``
     - GDS from the drive stage, whole sign-off: SIGNOFF OPEN (drc only); flat timing met
     - +11.7 (sign-off, func, SS)
     - 0
     - +5.8 (sign-off)
     - 0.0994 / 0
     - 0 (router); deck: 16 markers of M4.S.2 inside the banks
     - 6,820 (sign-off)
     - "Top: the merge buffer's restructure, on the bank of run P16"
   * - P17 (trial)
     - f6e0f7e with the bank's M5 strap offset at 1.000 um (not committed), in a separate checkout
     - ``tag_bank``
     - route (0 markers); ECO stopped (DRT-1231, then 79 markers after a retry); whole sign-off of a final from the
       routed stage passed outside the project folder (lock not applicable); a top on it stalled in its ECO stage
       (491 markers)
     - +14.5 (sign-off, from the routed stage)
     - 0
     - +4.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck not run
     - not measured
     - "Bank: M5 straps clear of the SRAM pin edges (trial, stopped)"
   * - P18
     - a373a66 (bank to route), 99dc198 (bank threshold stage; top tree and route), 93f8ae1 (top ECO, drive,
       final), b990efd (views); a clean clone, ``THREADS=8``
     - ``tag_bank``
     - GDS from the threshold stage, whole sign-off: SIGNOFF PASS (29 passed)
     - +18.9 (sign-off, func, SS)
     - 0
     - +5.3 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean on 42 of 210 windows
     - 4,522 (sign-off)
     - "Both levels from a clean checkout, with the bank's straps clear of the SRAM pin edges"
   * - P18
     - as above
     - ``slc_tag_engine``
     - GDS from the drive stage, whole sign-off: SIGNOFF FAIL (electrical, one pin at 346.2 ps; drc only for a
       pending row to remove); flat timing missed (-8.5 / -3.2 ps)
     - +12.6 (sign-off, func, SS)
     - 0
     - +4.4 (sign-off)
     - 0.0994 / 0
     - 0 (router); deck clean on 287 of 1,431 windows
     - 6,805 (sign-off)
     - "Both levels from a clean checkout, with the bank's straps clear of the SRAM pin edges"
   * - P19
     - ffe5878 (both levels from their floorplans, in a clean clone of 59c7476 that took ffe5878 while the bank
       routed), 340d16f (top drive, final), 69da100 (bank views; bank sign-off), 13d71c7 (top views); ``THREADS=8``
     - ``tag_bank``
     - GDS from the threshold stage, whole sign-off: SIGNOFF PASS (29 passed; 30 at ba804e7)
     - +14.5 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,523 (sign-off)
     - "Both levels with slew limits on the bank's pins, and a drive stage in two rounds"
   * - P19
     - as above; top sign-off at ba804e7
     - ``slc_tag_engine``
     - GDS from the drive stage, whole sign-off: SIGNOFF FAIL (clocks: clock slew 98.0 ps at TT at 8 registers of one
       leaf net); flat timing met in both modes at SS and FF; all 43 timed bank ports held
     - +13.8 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0999 / 0 (28 extra global-route iterations)
     - 0 (router); deck clean
     - 6,894 (sign-off)
     - "Both levels with slew limits on the bank's pins, and a drive stage in two rounds"
   * - P20
     - 7b2975d (clean clone, empty build folder, no commit taken while the flow ran), 8680cb4 (top views; sign-off
       and flat timing); ``THREADS=8``
     - ``tag_bank``
     - GDS from the threshold stage, whole sign-off: SIGNOFF PASS (29 passed), every figure equal to run P19's
     - +14.5 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,523 (sign-off)
     - "Release run from a clean clone: far clock sinks split; the top misses setup by 5.8 ps"
   * - P20
     - as above
     - ``slc_tag_engine``
     - GDS from the drive stage, whole sign-off: SIGNOFF FAIL (slack: setup -5.8 ps at ``axi_rvalid`` into
       ``u_axi_manager/r_data[4]``, 4 endpoints; clocks only on the stale pending row, clock slew 46.0 ps at TT); flat
       timing -1.2 ps at the same endpoint; all 43 timed bank ports held
     - -5.8 (sign-off, func, SS)
     - -13.7
     - +6.0 (sign-off)
     - 0.0999 / 0 (28 extra global-route iterations)
     - 0 (router); deck clean
     - 6,893 (sign-off)
     - "Release run from a clean clone: far clock sinks split; the top misses setup by 5.8 ps"
   * - P21
     - 1f50725 (clean clone, empty build folder), c74910d (drive stage again after its crash), 5512ab9 (bank views;
       bank sign-off), 81106cf (top views; top sign-off and flat timing), e784ec4 (pending rows; top release run);
       ``THREADS=8``
     - ``tag_bank``
     - GDS from the threshold stage, whole sign-off: SIGNOFF PASS (29 passed with the record, 30 passed with
       ``--release``); placement mirrored one cell more than in runs P19 and P20 (as in run P18)
     - +18.9 (sign-off, func, SS)
     - 0
     - +5.3 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,522 (sign-off)
     - "Release run from a clean clone: input references read after the parasitics"
   * - P21
     - as above
     - ``slc_tag_engine``
     - GDS from the drive stage, whole sign-off: every item passed, the record run failing only on its stale pending
       row; release run at e784ec4: SIGNOFF PASS (31 passed); flat timing met in both modes at SS and FF; 42 of 43 timed bank ports held
       (``rsp_valid`` at ``u_bank3`` 667.2 ps against 660)
     - +7.7 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0999 / 0 (28 extra global-route iterations)
     - 0 (router); deck clean
     - 6,880 (sign-off)
     - "Release run from a clean clone: input references read after the parasitics"
   * - P22
     - 2af20d4 (clean clone, empty build folder), d2c64bb (drive stage), ad9ee98 (bank views), a19dbbe (bank record;
       bank release run), 03630f2 (top views; top record); ``THREADS=8``
     - ``tag_bank``
     - GDS from the threshold stage, whole sign-off: SIGNOFF PASS (29 passed with the record, 30 passed with
       ``--release``); placement as in runs P19 and P20 (31,871 cells after routing)
     - +14.5 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,523 (sign-off)
     - "Closure run from a clean clone: partition budgets in the drive stage"
   * - P22
     - as above
     - ``slc_tag_engine``
     - GDS from the drive stage (its second session), whole sign-off at 03630f2: SIGNOFF PASS (30 passed with the
       record); flat timing met in both modes at SS and FF, all 43 timed bank ports held in every placement
     - +7.0 (sign-off, func, SS)
     - 0
     - +6.1 (sign-off)
     - 0.0999 / 0 (28 extra global-route iterations)
     - 0 (router); deck clean
     - 6,884 (sign-off)
     - "Closure run from a clean clone: partition budgets in the drive stage"
   * - P23
     - 80753b0 with the bank's fractional-strength cells (8aba496) and 700f321 in a clone of its own; bank views
       868625b; ``THREADS=6``
     - ``tag_bank``
     - final layout and views; whole sign-off fails on slew (4 pins, up to 326.0 ps at SS against 320)
     - +17.4 (route stage, flow)
     - 0
     - +6.1 (threshold stage, flow)
     - 0.0985 / 0
     - 0 (router)
     - 4,136 with taps (``vt_share``), utilization 54.0%
     - "Bank utilization, attempt 3: fractional-strength cells with whole-strength twins (not finished)"
   * - P23
     - as above
     - ``slc_tag_engine``
     - detailed route (a preview on the bank above), stopped by hand in its pin-access step
     - +17.8 (global route, flow)
     - 0
     - +8.0 (global route, flow)
     - 0.0993 / 0
     - not routed
     - not read
     - "Bank utilization, attempt 3: fractional-strength cells with whole-strength twins (not finished)"
   * - P24
     - 1d8f5b6 (the bank's mend), later 0ea9f17 from the ECO stage on; views cd91e1c, record 3c7aaa7;
       ``THREADS=8``
     - ``tag_bank``
     - GDS from the ECO stage, whole sign-off: SIGNOFF PASS (29 passed with the record)
     - +19.0 (sign-off, func, SS)
     - 0
     - +5.0 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,424 (sign-off)
     - "Layout of the mended RTL (not finished: its build folder was lost)"
   * - P24
     - d362296 and later (the top's mends), ``THREADS=7`` to placement, 8 after
     - ``slc_tag_engine``
     - detailed route (third start, from the saved global route, 8,602 s beside other runs); the build folder was lost
       before the ECO stage finished, and run P25 lays the design out again
     - +4.8 (detailed route, flow)
     - 0
     - -18.9 (detailed route, flow; TNS -73.0 ps)
     - 0.0990 / 0
     - 0 (router)
     - 6,272.1 (placement)
     - "Layout of the mended RTL (not finished: its build folder was lost)"
   * - P25
     - 7322ee5, with 6648692 and 1758087 (the top reads the bank's committed views); record 2dca9bd; ``THREADS=7``
     - ``tag_bank``
     - GDS from the ECO stage, equal to run P24's stage by stage and view by view; whole sign-off: SIGNOFF PASS
       (29 passed with the record, figures unchanged)
     - +19.0 (sign-off, func, SS)
     - 0
     - +5.0 (sign-off)
     - 0.0993 / 0
     - 0 (router); deck clean
     - 4,424 (sign-off)
     - "Layout of the mended RTL, built again from an empty folder"
   * - P25
     - as above, with 20a4fc6 for the drive stage's second run and 84cac32 for the budget stage; ``THREADS=8`` to the
       route, 14 after; sign-off at 9535a67 (``make signoff RECORD=1``), record 9393174
     - ``slc_tag_engine``
     - GDS from the budget stage (one wire split, 0 markers); drive stage's first run stopped (RSZ-0074); whole
       sign-off: SIGNOFF PASS (30 passed); flat timing met, all 43 timed ports held (``rsp_valid`` 657.7 ps against 660)
     - +17.1 (sign-off, func, SS)
     - 0
     - +6.0 (sign-off)
     - 0.0994 / 0
     - 0 (router); deck clean
     - 6,943.2 (sign-off)
     - "Layout of the mended RTL, built again from an empty folder"
