=============
Design review
=============

These are the faults found in the plan by its review, one row each, with the failing case, its severity, the fix now in the
plan or the reason for none, and the test or run that covers it. No test or run has been made yet, so every status is
planned.

.. list-table::
   :header-rows: 1
   :widths: 12 30 7 23 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - R1 read one cycle behind a partial write
     - A tag write W and, one cycle behind it, a lookup of the same word. The lookup reads the SRAM before W's merged word
       exists and returns the old tags. A tag-line clean or a victim read-out in that slot writes back the old word and
       marks it clean, so W is lost.
     - serious
     - An operation whose tag word equals that of a tag write directly ahead of it waits one cycle and takes the write
       register.
     - Bench case: a partial write followed in the next cycle by a lookup, a tag-line clean and an eviction of the same
       word. Pipeline model.
     - planned
   * - R2 victim forgotten before its clean completes
     - An allocation of X evicts dirty V from way w and waits. The other port looks up V, misses, allocates V elsewhere and
       reads stale data, and a lookup of X hits way w, which still holds V's data.
     - serious
     - A request to a line with a clean pending waits for the completion. A new line stays allocation pending until its
       response leaves.
     - Bench case: a dirty eviction with ``cln_cmd_ready`` held low, then lookups of V and X from the other port. Message
       model.
     - planned
   * - R3 way reused while its clean is queued
     - A clean-and-invalidate walk finds V dirty in way w, invalidates it and queues the clean. An allocation in that set
       takes w at once, and the data arrays overwrite V before its clean runs. A clean walk does the same, since w becomes
       a clean PLRU victim.
     - serious
     - A way with a clean pending is not allocated until the completion.
     - Bench case: the east side stalled during a walk, then allocations into the walked sets. Message model.
     - planned
   * - R4 walker starved by port traffic
     - The walker waits at the end of tag line T for a merge-buffer entry in T. Port 0 streams to the same bank, a
       fixed-priority router never picks the drain, and new writes into T extend the wait.
     - serious
     - Round-robin among walker, ports and drain. The drain goes first while the walker waits on it, and the walker waits
       only for entries present when it got there.
     - Bench case: a walk while port 0 streams to one bank and port 1 posts writes into the walker's tag line, with a
       bound on the walk's length. Deadlock check of the message model.
     - planned
   * - R5 same-ID responses overtake
     - A lookup with ID 3 parks behind a fill and a later hit with ID 3 answers first. A tag-write acknowledgement overtakes
       an earlier lookup with the same ID.
     - serious
     - Requesters keep IDs unique per port among outstanding requests, as the interface specification states.
     - The testbench's assertion of the ID rule, in every run.
     - planned
   * - R6 tag-write stream stalls at tag-line misses
     - All four banks cross an 8 KB boundary together. The replay queues fill in 16 cycles, the merge buffer fills and
       both ports stall for the fill latency.
     - minor
     - The write rate is specified with the tag lines resident, and the cost of a miss is stated.
     - Tag-write interval run over resident tag lines, and a second run across a tag-line boundary whose figure is
       reported.
     - planned
   * - R7 reset of one domain breaks the command crossing
     - With both toggles at 1, ``rst_n`` alone clears the acknowledge side, which sees a new request and reruns the last
       command (a range invalidate, say). The ``clk`` copies of the configuration return to reset values while AHB reads
       show the old ones, and commands written during the reset are answered OKAY. ``hresetn`` alone drops the request
       toggle, which the ``clk`` side takes as a command.
     - serious
     - Both ends of each crossing are reset when either reset is asserted. The configuration is sent again after
       ``rst_n``. Transfers that need the ``clk`` domain get ERROR while it is in reset or initializing.
     - Bench runs of each reset alone in mid-traffic after an odd number of commands, with an access in the first cycle
       after each reset ends.
     - planned
   * - R8 request ports accept during reset
     - A ready taken from credits alone is high through ``rst_n`` and the 256-cycle directory clear, and a request held at
       the router is overwritten by the next one.
     - serious
     - ``reqN_ready`` is a flop, low in reset and until every bank is initialized, and high only with a credit and room in
       the input register and skid entry.
     - The reset runs, and a run in which the walker takes a bank while a port streams to it.
     - planned
   * - R9 bank learns too late that it needs a resource
     - The pipeline cannot stall after issue. With the replay queue at 7, three misses in a row lose two operations. A
       fifth miss with four fills outstanding never sends its fill. A dirty walker hit with the clean queue full loses its
       dirty data.
     - serious
     - A bank reserves a replay entry and a clean-FIFO entry for every operation in flight before it issues. A parked miss
       claims a fill slot when one frees.
     - Bench runs that fill the replay queue, exhaust the fill slots with R delayed, and hold ``cln_cmd_ready`` low during
       a dirty walk. Pipeline model at small queue sizes.
     - planned
   * - R10 cell limits at twice the estimates
     - The size check allows 1.5 times the cell limit, so 72,000 and 48,000 cells would pass.
     - serious
     - Not adopted. The cell limit is the ceiling of the size check, set at twice each level's estimate because synthesis
       settings alone move the count by half. The estimates of 24,000 and 16,000 are held by our own size report once the
       merge-buffer size is set.
     - Size report at first synthesis.
     - planned
   * - R11 keep-out cuts into ``u_bank3``
     - A 205 x 92 um bank holds about 3,190 um2 of cells, 48%. At 54% the bank shrinks to about 183 um, the 2:1 top to
       441 x 221 um, and the keep-out moves into ``u_bank3``.
     - serious
     - The top's height is fixed by the keep-out (0.45 H - 12 >= 93.8 um) at 486 x 243 um. The bank's width follows from
       54% at freeze, and the west column takes the rest.
     - Floorplan check in CI: keep-out clear, channels of at most 12 um, bank utilization.
     - planned
   * - R12 write-back buffer does not fit the west column
     - Two 33.25 x 46.8 um macros need 66.5 um side by side or 93.6 um stacked, and their 50 ps hold asks for about five
       buffers on each of 264 inputs. A 64 um column holds neither.
     - serious
     - The west column is 92 to 104 um and holds them as a facing pair with room for hold buffers, counted in the top's
       cells.
     - Legal placement of the top and the floorplan check.
     - planned
   * - R13 IR split gives the bank a share it cannot use
     - The bank's own drop is about 0.2 to 0.3%, while the top's mesh over the 256x128 rows (about 3.6 W/mm2) may drop
       2.9% under a bump.
     - minor
     - 0.5% for the bank and 2.5% for the top, in the plan and in both levels' limits. The grid is analysed with the real
       bump pattern at the first placement.
     - IR sign-off at both levels, and a grid analysis at placement.
     - planned
   * - R14 scan ports budgeted in the functional mode
     - Against the 1.0 ns core clock, a 1.1 ns output budget gives negative slack on ``scan_out``, and SI setup checks make
       ``scan_in`` fail too.
     - minor
     - The 1.1 ns budget applies in ``shift`` only. In ``func``, ``scan_in`` is held by case analysis and ``scan_out`` is
       not timed, under a commented false path.
     - Early sign-off run at the top in both modes.
     - planned
   * - C1 refill overtakes write-back
     - ``u_bank1`` evicts dirty tag line V, and its beats wait at the merge point east of the keep-out. V has already left
       the bank's directory, so the next request to V misses and its fill request goes out on its own path. The write-back
       table does not hold V yet, the read is issued, and DRAM returns the old tags. Acknowledged tag writes are lost, and a
       later eviction of the stale line can overwrite the good copy.
     - serious
     - The top enters V in the write-back table when it accepts beat 0, and the bank keeps V in its directory as evicting,
       with requests to it parked, until beat 3 has been accepted. A fill of V then always finds it in the table and waits
       for its write response.
     - Bench case: a dirty tag-line eviction from an eastern bank while the other eastern bank evicts and the write-back
       buffer is full, then a request to V. Message model.
     - planned
   * - C2 lookup passes a parked tag write
     - A drained tag write W to line X misses its tag line and parks behind other operations. The fill is written, so the
       tag line is no longer being filled, and while the parked operations replay one at a time a new lookup of X hits and
       returns the old tags. Requests parked for a clean completion have the same gap.
     - serious
     - A line is busy until its last parked operation has reissued, and every new operation to it parks behind.
     - Bench case: a tag write to an absent tag line behind other parked misses, then a lookup of the same line timed to
       arrive during the replays. Pipeline model.
     - planned
   * - C3 range invalidate over part of a tag line
     - Bank 0's tag line for 0x0000 to 0x1FFF holds dirty tags for lines at 0x1000 and above, and software invalidates
       0x0000 to 0x0FFF. Invalidating the tag line loses the tags outside the range. Only cleaning it leaves it valid, so
       lookups return old tags after another agent rewrites them in DRAM. Ranges aligned to 8 KB show neither.
     - serious
     - Invalidating commands invalidate every tag line the range touches, always after writing back its dirty words. The
       walker, the bank and the reference model follow this one rule.
     - Bench case: invalidate and clean-and-invalidate walks over ranges that cover a tag line in part, with dirty tags on
       both sides, then a rewrite of the tags in DRAM and lookups on both sides.
     - planned
   * - C4 old transfers mix with new ones after a core reset
     - An AW and two of its four W beats have been sent when ``rst_n`` alone is asserted. After initialization, an
       interconnect that was not reset takes the next write-back's first beats as the rest of the old burst. Old R beats
       likewise match a new fill's ID, and an old completion completes a new clean.
     - serious
     - The neighbours on the request, response, clean and AXI ports reset with ``rst_n``, stated as an integration rule. In
       reset every ready and valid of those ports is low.
     - Core reset run with ``rst_n`` asserted in mid-burst, checking every valid and ready low through the reset and the
       first transfers after it well formed.
     - planned
   * - C5 walk done before dirty tags reach DRAM
     - Dirty tag line T has been evicted and waits in the write-back buffer. Software cleans the range that covers T, the
       tag-line clean finds nothing in the bank, and the walk reports done at its last bank answer while DRAM still holds
       the old tags.
     - serious
     - A walk is done only after its operations have left the banks, its clean commands have completed, and the write-back
       buffer is empty with every write response received, including write-backs buffered before the walk.
     - Bench case: a clean walk started with the write-back buffer holding dirty tag lines of the range and write
       responses delayed, checking that done follows the last write response. Message model.
     - planned
