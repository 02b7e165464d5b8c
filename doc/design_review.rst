=============
Design review
=============

These are the faults found in the plan, one row each: R1 to R14 from the review of the plan, C1 to C5 from its second set of
cases, M1 to M4 from the protocol models, and F1 from the bank's floorplan. Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, and the test or run that covers it. A status of "covered" names the
testbench run (``+test=NAME``) whose code checks the case. Where no run checks it yet, the status is "planned".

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
     - An operation whose tag-line set and word equal those of a partial write one slot ahead of it waits one cycle in
       the issue register and then takes the write register. An evict read waits the same way.
     - A tag write followed by a lookup or a second write of the same word at distances 1 to 4, evictions and walker
       tag-line cleans right behind tag writes. Pipeline model.
     - covered by ``+test=forwarding``
   * - R2 victim forgotten before its clean completes
     - An allocation of X evicts dirty V from way w and waits. The other port looks up V, misses, allocates V elsewhere and
       reads stale data, and a lookup of X hits way w, which still holds V's data.
     - serious
     - A request to a line with a clean pending waits for the completion. A new line stays allocation pending until its
       response leaves.
     - A dirty eviction with ``cln_cmd_ready`` held low, then lookups of V and X from the other port, which must stay
       open. Message model.
     - covered by ``+test=eviction``
   * - R3 way reused while its clean is queued
     - A clean-and-invalidate walk finds V dirty in way w, invalidates it and queues the clean. An allocation in that set
       takes w at once, and the data arrays overwrite V before its clean runs. A clean walk does the same, since w becomes
       a clean PLRU victim.
     - serious
     - A way with a clean pending is not allocated until the completion.
     - Clean and clean-and-invalidate walks with the clean channel stalled, then allocations into the walked sets.
       Message model.
     - covered by ``+test=walker``
   * - R4 walker starved by port traffic
     - The walker waits at the end of tag line T for a merge-buffer entry in T. Port 0 streams to the same bank, a
       fixed-priority router never picks the drain, and new writes into T extend the wait.
     - serious
     - Round-robin among walker, ports and drain. The drain goes first while the walker waits on it, and the walker waits
       only for entries present when it got there.
     - A 64 KB walk while port 0 streams to its bank and port 1 posts writes into the walked tag lines, bounded at 2,000
       cycles. Deadlock check of the message model.
     - covered by ``+test=walker``
   * - R5 same-ID responses overtake
     - A lookup with ID 3 parks behind a fill and a later hit with ID 3 answers first. A tag-write acknowledgement overtakes
       an earlier lookup with the same ID.
     - serious
     - Requesters keep IDs unique per port among outstanding requests, as the interface specification states.
     - The testbench's check of the ID rule, which runs in every test.
     - covered by ``+test=workload``
   * - R6 tag-write stream stalls at tag-line misses
     - All four banks cross an 8 KB boundary together. The replay queues fill in 16 cycles, the merge buffer fills and
       both ports stall for the fill latency.
     - minor
     - The write rate is specified with the tag lines resident, and the cost of a miss is stated.
     - The tag-write interval figure over resident tag lines, and a stream across tag-line boundaries whose figure is
       reported.
     - covered by ``+test=workload`` and ``+test=boundary``
   * - R7 reset of one domain breaks the command crossing
     - With both toggles at 1, ``rst_n`` alone clears the acknowledge side, which sees a new request and reruns the last
       command (a range invalidate, say). The ``clk`` copies of the configuration return to reset values while AHB reads
       show the old ones, and commands written during the reset are answered OKAY. ``hresetn`` alone drops the request
       toggle, which the ``clk`` side takes as a command.
     - serious
     - Both ends of each crossing are reset when either reset is asserted. The configuration is sent again after
       ``rst_n``, and the ports stay closed until it has arrived. Transfers that need the ``clk`` domain get ERROR while it
       is in reset or initializing.
     - Each reset alone in mid-traffic after an odd number of commands, with STATUS polled for a walk that no command
       started, writes during ``rst_n`` that must get ERROR, and ``hresetn`` during a walk.
     - covered by ``+test=core_reset`` and ``+test=fabric_reset``
   * - R8 request ports accept during reset
     - A ready taken from credits alone is high through ``rst_n`` and the 256-cycle directory clear, and a request held at
       the router is overwritten by the next one.
     - serious
     - ``reqN_ready`` is a flop, low in reset, until every bank is initialized and until the configuration has arrived,
       and high only with a credit and room in the input register and skid entry.
     - Requests offered through ``rst_n`` and initialization, with the bench's check of every ready and valid, and a walk
       that takes a bank while a port streams to it.
     - covered by ``+test=core_reset``
   * - R9 bank learns too late that it needs a resource
     - The pipeline cannot stall after issue. With the replay queue at 7, three misses in a row lose two operations. A
       fifth miss with four fills outstanding never sends its fill. A dirty walker hit with the clean queue full loses its
       dirty data.
     - serious
     - A bank reserves a replay entry and a clean entry for every operation between the pins and the decision. A miss
       that finds no fill slot parks and retries when a slot frees.
     - Misses that exhaust the fill slots with R delayed (the run checks that four fills of one bank were outstanding),
       R held altogether, and a dirty walk with the clean channel held. Pipeline model at small queue sizes.
     - covered by ``+test=reservation``
   * - R10 cell limits at twice the estimates
     - The size check allows 1.5 times the cell limit, so 72,000 and 48,000 cells would pass.
     - serious
     - Not adopted. The cell limit is the ceiling of the size check, set at twice each level's estimate because synthesis
       settings alone move the count by half. Synthesis gives 28,561 cells a bank (run P4), under its limit of 48,000, and
       39,646 for the top, above its limit of 32,000 and inside the size check's 48,000.
     - Size report at sign-off.
     - planned
   * - R11 keep-out cuts into ``u_bank3``
     - A 205 x 92 um bank holds about 3,190 um2 of cells, 48%. At 54% the bank shrinks to about 183 um, the 2:1 top to
       441 x 221 um, and the keep-out moves into ``u_bank3``.
     - serious
     - The keep-out needs H >= 235.2 um (0.45 H - 12 >= 93.8 um). The outline never drops below 486 x 243 um, and it grows
       with the bank (see F1).
     - Floorplan check in CI: keep-out clear, channels of at most 12 um, bank utilization.
     - covered by the floorplan check in CI
   * - R12 write-back buffer does not fit the west column
     - Two 33.25 x 46.8 um macros need 66.5 um side by side or 93.6 um stacked, and their 50 ps hold asks for about five
       buffers on each of 264 inputs. A 64 um column holds neither.
     - serious
     - The west column is 105 um and holds them as a facing pair with a 20 um channel for logic and hold buffers, counted
       in the top's cells.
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
     - The bank keeps V parked until the new line is installed and sends that fill request only after V's beat 3 has been
       accepted. The write-back buffer enters V in its table at beat 0. A fill of a tag line that the table holds waits for
       its B response.
     - A dirty tag line of ``u_bank1`` evicted with AW held, then requests to it. The run fails if its AR is issued before
       the B response of its write-back.
     - covered by ``+test=eviction``
   * - C2 lookup passes a parked tag write
     - A drained tag write W to line X misses its tag line and parks behind other operations. The fill is written, so the
       tag line is no longer being filled, and while the parked operations replay one at a time a new lookup of X hits and
       returns the old tags. Requests parked for a clean completion have the same gap.
     - serious
     - A line is busy until its last parked operation has been performed, and every new operation to it parks behind.
     - A tag write parked behind six lookups in its tag line, then a lookup of the same line swept over 20 delays, so
       that it arrives before, during and after the replays. Pipeline model.
     - covered by ``+test=ordering``
   * - C3 range invalidate over part of a tag line
     - Bank 0's tag line for 0x0000 to 0x1FFF holds dirty tags for lines at 0x1000 and above, and software invalidates
       0x0000 to 0x0FFF. Invalidating the tag line loses the tags outside the range. Only cleaning it leaves it valid, so
       lookups return old tags after another agent rewrites them in DRAM. Ranges aligned to 8 KB show neither.
     - serious
     - Invalidating commands invalidate every tag line the range touches, always after writing back its dirty words. The
       walker, the bank and the reference model follow this one rule.
     - An invalidate walk over lines 9 to 19 of a tag line with tag writes to all 32 lines, then lookups of all 32 and the
       DRAM check. A rewrite of the tags in DRAM after the walk is not part of the run.
     - covered by ``+test=walker``
   * - C4 old transfers mix with new ones after a core reset
     - An AW and two of its four W beats have been sent when ``rst_n`` alone is asserted. After initialization, an
       interconnect that was not reset takes the next write-back's first beats as the rest of the old burst. Old R beats
       likewise match a new fill's ID, and an old completion completes a new clean.
     - serious
     - The neighbours on the request, response, clean and AXI ports reset with ``rst_n``, stated as an integration rule. In
       reset every ready and valid of those ports is low.
     - ``rst_n`` alone in mid-traffic with the bench's memory and data-array models reset with it, every ready and valid
       checked low through reset and initialization, and the traffic after it checked against the model.
     - covered by ``+test=core_reset``
   * - C5 walk done before memory is current
     - Dirty tag line T has been evicted and waits in the write-back buffer. Software cleans the range that covers T, the
       tag-line clean finds nothing in the bank, and the walk reports done at its last bank answer while DRAM still holds
       the old tags.
     - serious
     - A walker op that sends a clean answers after its completion, a tag-line op after its last beat is accepted. Once
       every op of the walk has answered, done waits for the B response of every write-back entry occupied at that edge.
     - A clean walk started with write-backs held without B and completions delayed. The run fails if any clean or
       write-back is open at done. Every run's final walk is checked against DRAM.
     - covered by ``+test=walker``
   * - M1 tag line replaced during its clean read-out (message model)
     - A clean walk starts the read-out of T0 and clears its dirty bits. Before beat 0 reaches the write-back table, a fill
       of T1 takes the way, since T0 now looks clean. A lookup of a line of T0 misses, the table has no entry, and the
       refill reads the old tags from DRAM.
     - serious
     - A tag line under read-out, for a clean as for an eviction, cannot be replaced until the write-back buffer has its
       last beat.
     - ``+test=eviction`` fills the write-back buffer from three banks, runs a clean walk over A's dirty tag line while
       seven other tag lines of the same set are refilled, then looks up A. A planted fault (the read-out way not
       excluded from replacement) was not caught, so the case is not yet a test of the rule.
     - open: the case runs but misses the planted fault
   * - M2 walk done before a tag-line write-back (message model)
     - A tag write lands in T0. An invalidate walk starts the read-out of T0, and with the write-back buffer still empty
       the walker reports done while the beats are on the evict port.
     - serious
     - A tag-line op counts as gone only when its last beat has been accepted, and done counts from there.
     - Walker tag-line cleans of tag lines with dirty words, with the open write-back check at done. Every run's final
       walk, with DRAM compared to the model. The case with the evict port stalled is not directed.
     - covered by ``+test=forwarding``
   * - M3 tag-line op passes a parked tag write (message model)
     - A tag write to B drains and parks for a fill of T0. An invalidate walk finds T0 absent, takes its tag-line op as
       nothing to do and reports done, so B's acknowledged tags are not in DRAM at done.
     - serious
     - A tag-line op parks behind every op parked in its tag line, whatever that op waits for.
     - A tag write to a line whose tag line is not resident, with R delayed, and an invalidate walk over that tag line.
       At done, DRAM must hold the tags. A planted fault (tag-line op not parked) was caught.
     - covered by ``+test=walker``
   * - M4 younger op passes a replaying one (bank pipeline model)
     - A set-dirty parks for a fill. The fill is written as a lookup of the same line issues, the set-dirty reissues one
       cycle later and leaves the replay queue, and the lookup reaches its tag-line check first and is performed ahead of
       the older op.
     - serious
     - A parked op's replay entry stays until the reissued op has passed the tag-line check again.
     - An allocation parked for its fill, then a set-dirty and a lookup of the same line from the same port, swept over 16
       delays around the fill's install. Responses must follow request order. A planted fault (replay entry freed at
       reissue) was caught, as a hang.
     - covered by ``+test=ordering``
   * - F1 bank too wide for the outline
     - At 54% the bank measured 4,141.8 um2 of cells with scan flops (28,561 cells, run P4) against the estimate of about 3,600 um2
       (24,000 cells), so it is about 204 um wide, not 185. The plan's 486 x 243 um outline cannot hold two 204 um banks,
       the 12 um channel and the 105 um west column.
     - serious
     - The outline follows the bank at RTL freeze: W = 105 + 2 x bank width + 12 and H = W / 2, 524.88 x 262.44 um for
       the 204 um bank. The keep-out then stays in the spine between the rows, 14.3 um clear of the south row.
     - Floorplan check in CI, on the outline that the floorplan stage computes from the bank's abstract.
     - covered by the floorplan check in CI
