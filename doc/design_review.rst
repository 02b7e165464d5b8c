=============
Design review
=============

These are the faults found in the plan, one row each: R1 to R14 from the review of the plan, C1 to C5 from its second set of
cases, M1 to M4 from the protocol models, and F1 from the bank's floorplan. Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, the test or run that covers it, and its status now.

The covering tests are of four kinds:

- Bench cases, named by their run (``+test=NAME``) and the case inside it. Both levels' sign-off configurations run the
  same twelve bench runs. With the bench of commit e9d5808 all twelve pass in the function checks of both levels
  (``signoff run --only lock,design,bench,coverage,mutants``) and in the whole sign-off run of the bank, run P14. As of
  release 1.0 they pass in the whole sign-off runs of both levels of run P21 (the bench check's 15 of 15 items at the bank and
  16 of 16 at the top), and as of release 1.1 in those of run P22 (the same counts), with the same bench; the statuses
  below hold for both releases. As of release 1.2 they pass in the whole sign-off runs of both levels of run P25 (the
  same counts), with the bench as extended by the cases of the mended RTL.
- The protocol models ``messages`` and ``bank_pipeline``, with the planted faults that each must catch. Their results
  are those of ``make -C formal`` on commit 131f10a: no error in either model, and all 20 planted faults caught, each
  on its own error. The pipeline model follows the frozen pipeline (directory writes at b+4, two bypasses, the
  tag-store read at b+3). ``make model`` runs outside CI.
- Checks of the ``signoff`` command, with the run whose sign-off made the figure.
- The project's own checks, such as the floorplan check.

The status is one of: covered and passing, covered and failing, open (no test yet), or test being rewritten. A row whose
test is being rewritten names its present test.

.. list-table::
   :header-rows: 1
   :widths: 10 24 6 20 25 15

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
     - ``+test=forwarding``: a tag write followed by a lookup or a second write of the same word at distances 1 to 4,
       evictions right behind writes in one tag-line set, and walker tag-line cleans right behind writes into the same
       words. Model ``bank_pipeline``, planted fault ``PLANT_R1_NO_WAIT``.
     - covered and passing
   * - R2 victim forgotten before its clean completes
     - An allocation of X evicts dirty V from way w and waits. The other port looks up V, misses, allocates V elsewhere and
       reads stale data, and a lookup of X hits way w, which still holds V's data.
     - serious
     - A request to a line with a clean pending waits for the completion. A new line stays allocation pending until its
       response leaves.
     - ``+test=eviction``, case R2: a dirty eviction with ``cln_cmd_ready`` held low, then lookups of V and X from the
       other port, which must stay open. Model ``messages``, planted fault ``PLANT_R2_NO_PENDING``.
     - covered and passing
   * - R3 way reused while its clean is queued
     - A clean-and-invalidate walk finds V dirty in way w, invalidates it and queues the clean. An allocation in that set
       takes w at once, and the data arrays overwrite V before its clean runs. A clean walk does the same, since w becomes
       a clean PLRU victim.
     - serious
     - A way with a clean pending is not allocated until the completion.
     - ``+test=walker``, the two R3 cases: two walker cleans pending in one set with the completions held, then
       allocations into that set; and clean and clean-and-invalidate walks with the commands or the completions held,
       then allocations into the walked sets. Model ``messages``, planted fault ``PLANT_R3_WAY_REUSE``.
     - covered and passing
   * - R4 walker starved by port traffic
     - The walker waits at the end of tag line T for a merge-buffer entry in T. Port 0 streams to the same bank, a
       fixed-priority router never picks the drain, and new writes into T extend the wait.
     - serious
     - Round-robin among walker, ports and drain. The drain goes first while the walker waits on it, and the walker waits
       only for entries present when it got there.
     - ``+test=walker``, case R4: a 64 KB walk while port 0 streams to its bank and port 1 posts writes into the walked
       tag lines, bounded at 2,000 cycles. Deadlock and drain-starvation checks of model ``messages``, planted fault
       ``PLANT_R4_FIXED_PRIORITY``.
     - covered and passing
   * - R5 same-ID responses overtake
     - A lookup with ID 3 parks behind a fill and a later hit with ID 3 answers first. A tag-write acknowledgement overtakes
       an earlier lookup with the same ID.
     - serious
     - Requesters keep IDs unique per port among outstanding requests, as the interface specification states.
     - The requester's ID check, which runs in every bench run. ``+test=ids``, outside the sign-off runs, presents a
       duplicate ID to the check.
     - covered and passing: no run of the sign-off benches of P11 and P12 reports a duplicate ID
   * - R6 tag-write stream stalls at tag-line misses
     - All four banks cross an 8 KB boundary together. The replay queues fill in 16 cycles, the merge buffer fills and
       both ports stall for the fill latency.
     - minor
     - The write rate is specified with the tag lines resident, and the cost of a miss is stated.
     - ``+test=workload``, figure ``tag_write_interval_cycles`` over resident tag lines, and ``+test=boundary``, whose
       figure ``tag_write_boundary_interval_cycles`` is reported without a bound.
     - covered and passing: 2.000 against 2.0, and 3.883 reported (sign-off runs of P11 and P12)
   * - R7 reset of one domain breaks the command crossing
     - With both toggles at 1, ``rst_n`` alone clears the acknowledge side, which sees a new request and reruns the last
       command (a range invalidate, say). The ``clk`` copies of the configuration return to reset values while AHB reads
       show the old ones, and commands written during the reset are answered OKAY. ``hresetn`` alone drops the request
       toggle, which the ``clk`` side takes as a command.
     - serious
     - Both ends of each crossing are reset when either reset is asserted. The configuration is sent again after
       ``rst_n``, and the ports stay closed until it has arrived. Transfers that need the ``clk`` domain get ERROR while it
       is in reset or initializing.
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset alone in mid-traffic after an odd number of commands,
       STATUS polled for a walk that no command started, writes during ``rst_n`` that must get ERROR, and ``hresetn``
       during a walk. The named reset cases of the test plan: each reset alone in mid-traffic, during a walk and in the
       first cycle after it ends.
     - covered and passing
   * - R8 request ports accept during reset
     - A ready taken from credits alone is high through ``rst_n`` and the 256-cycle directory clear, and a request held at
       the router is overwritten by the next one.
     - serious
     - ``reqN_ready`` is a flop, low in reset, until every bank is initialized and until the configuration has arrived,
       and high only with a credit and room in the input register and skid entry.
     - ``+test=core_reset``: requests offered through ``rst_n`` and initialization, with the bench's check of every ready
       and valid in reset and in the 256 cycles after it. ``+test=walker``, case R4: a walk that takes a bank while a
       port streams to it.
     - covered and passing
   * - R9 bank learns too late that it needs a resource
     - The pipeline cannot stall after issue. With the replay queue at 7, three misses in a row lose two operations. A
       fifth miss with four fills outstanding never sends its fill. A dirty walker hit with the clean queue full loses its
       dirty data.
     - serious
     - A bank reserves a replay entry and a clean entry for every operation between the pins and the decision. A miss
       that finds no fill slot parks and retries when a slot frees.
     - ``+test=reservation``: two allocations over dirty sets waiting for one fill with one clean entry left, misses that
       exhaust the fill slots with R delayed (the run fails unless each bank had four fills outstanding), R held
       altogether, and a dirty walk with the clean channel held. Model ``bank_pipeline``, planted faults
       ``PLANT_R9_NO_RESERVE`` and ``PLANT_R9_FILL_AT_PARK``.
     - covered and passing
   * - R10 cell limits at twice the estimates
     - The size check allows 1.5 times the cell limit, so 72,000 and 48,000 cells would pass.
     - serious
     - Not adopted. The cell limit is the ceiling of the size check, set at twice each level's estimate because synthesis
       settings alone move the count by half. Synthesis gives 28,561 cells a bank (run P4), under its limit of 48,000, and
       39,646 for the top, above its limit of 32,000 and inside the size check's 48,000.
     - Sign-off's size check at each level.
     - covered and passing: bank 26,178 cells counted against at most 72,000 (run P11), top 35,706 against at most 48,000
       (run P12)
   * - R11 keep-out cuts into ``u_bank3``
     - A 205 x 92 um bank holds about 3,190 um2 of cells, 48%. At 54% the bank shrinks to about 183 um, the 2:1 top to
       441 x 221 um, and the keep-out moves into ``u_bank3``.
     - serious
     - The keep-out needs H >= 235.2 um (0.45 H - 12 >= 93.8 um). The outline never drops below 486 x 243 um, and it grows
       with the bank (see F1).
     - The floorplan check (``scripts/check_floorplan.tcl``) in CI on the placed bank and the floorplanned top, and on
       run P12's final database: keep-out clear of the banks, channels of at most 12 um, bank utilization.
     - covered and passing: the keep-out lies 14.30 um above the south row and the channels are 12.00 um (run P12). On
       the same database the check fails on another item, 24 signal wire shapes in the keep-out, which is open.
   * - R12 write-back buffer does not fit the west column
     - Two 33.25 x 46.8 um macros need 66.5 um side by side or 93.6 um stacked, and their 50 ps hold asks for about five
       buffers on each of 264 inputs. A 64 um column holds neither.
     - serious
     - The west column is 105 um and holds them as a facing pair with a 20 um channel for logic and hold buffers, counted
       in the top's cells.
     - Sign-off's placement check of the top, and the floorplan check.
     - covered and passing: the top's placement is legal in run P12's sign-off, with both 64x256 macros in the west
       column
   * - R13 IR split gives the bank a share it cannot use
     - The bank's own drop is about 0.2 to 0.3%, while the top's mesh over the 256x128 rows (about 3.6 W/mm2) may drop
       2.9% under a bump.
     - minor
     - 0.5% for the bank and 2.5% for the top, in the plan and in both levels' limits. The grid is analysed with the real
       bump pattern at the first placement.
     - Sign-off's IR drop at each level with the bump pattern. The grid analysis at placement (run P8: 3.52%) led to the
       denser mesh.
     - covered and failing: the bank drops 0.504% on VDD against 0.5% (run P11, open). The top passes at 1.70% on VDD and
       2.34% on VSS against 2.5% (run P12).
   * - R14 scan ports budgeted in the functional mode
     - Against the 1.0 ns core clock, a 1.1 ns output budget gives negative slack on ``scan_out``, and SI setup checks make
       ``scan_in`` fail too.
     - minor
     - The 1.1 ns budget applies in ``shift`` only. In ``func``, ``scan_in`` is held by case analysis and ``scan_out`` is
       not timed, under a commented false path.
     - Run P12's whole sign-off run in both modes (sdc, constrained and exceptions checks, scan-port timing), and
       ``signoff run --early`` on the synthesized top in CI.
     - covered and passing: the scan ports meet their budgets in both modes (run P12). The hold miss from ``scan_in[57]``
       in ``shift`` (-18.4 ps at FF) is a separate open item.
   * - C1 refill overtakes write-back
     - ``u_bank1`` evicts dirty tag line V, and its beats wait at the merge point east of the keep-out. V has already left
       the bank's directory, so the next request to V misses and its fill request goes out on its own path. The write-back
       table does not hold V yet, the read is issued, and DRAM returns the old tags. Acknowledged tag writes are lost, and a
       later eviction of the stale line can overwrite the good copy.
     - serious
     - The bank keeps V parked until the new line is installed and sends that fill request only after V's beat 3 has been
       accepted. The write-back buffer enters V in its table at beat 0. A fill of a tag line that the table holds waits for
       its B response.
     - ``+test=eviction``: a dirty tag line of ``u_bank1`` evicted with AW held, then requests to it (the run fails if
       its AR is issued before the B response of its write-back), and the write-back entries case, in which every entry
       of the buffer in turn holds back a refill. Model ``messages``, planted fault ``PLANT_FILL_PASSES_WB``.
     - covered and passing
   * - C2 lookup passes a parked tag write
     - A drained tag write W to line X misses its tag line and parks behind other operations. The fill is written, so the
       tag line is no longer being filled, and while the parked operations replay one at a time a new lookup of X hits and
       returns the old tags. Requests parked for a clean completion have the same gap.
     - serious
     - A line is busy until its last parked operation has been performed, and every new operation to it parks behind.
     - ``+test=ordering``, case C2: a tag write parked behind six lookups in its tag line, then a lookup of the same line
       swept over 20 delays around the replays. Model ``messages``, planted fault ``PLANT_LOOKUP_PASSES``.
     - covered and passing
   * - C3 range invalidate over part of a tag line
     - Bank 0's tag line for 0x0000 to 0x1FFF holds dirty tags for lines at 0x1000 and above, and software invalidates
       0x0000 to 0x0FFF. Invalidating the tag line loses the tags outside the range. Only cleaning it leaves it valid, so
       lookups return old tags after another agent rewrites them in DRAM. Ranges aligned to 8 KB show neither.
     - serious
     - Invalidating commands invalidate every tag line the range touches, always after writing back its dirty words. The
       walker, the bank and the reference model follow this one rule.
     - ``+test=walker``, the partial invalidate case: an invalidate walk over lines 9 to 19 of a tag line with tag writes
       to all 32 lines, then lookups of all 32 and the DRAM check. Model ``messages``, planted fault
       ``PLANT_INV_DROPS_TLINE``. A rewrite of the tags in DRAM after the walk is not part of the run.
     - covered and passing
   * - C4 old transfers mix with new ones after a core reset
     - An AW and two of its four W beats have been sent when ``rst_n`` alone is asserted. After initialization, an
       interconnect that was not reset takes the next write-back's first beats as the rest of the old burst. Old R beats
       likewise match a new fill's ID, and an old completion completes a new clean.
     - serious
     - The neighbours on the request, response, clean and AXI ports reset with ``rst_n``, stated as an integration rule. In
       reset every ready and valid of those ports is low.
     - ``+test=core_reset``: ``rst_n`` alone in mid-traffic with the bench's memory and data-array models reset with it,
       every ready and valid checked low through reset and initialization, and the traffic after it checked against the
       model.
     - covered and passing
   * - C5 walk done before memory is current
     - Dirty tag line T has been evicted and waits in the write-back buffer. Software cleans the range that covers T, the
       tag-line clean finds nothing in the bank, and the walk reports done at its last bank answer while DRAM still holds
       the old tags.
     - serious
     - A walker op that sends a clean answers after its completion, a tag-line op after its last beat is accepted. Once
       every op of the walk has answered, done waits for the B response of every write-back entry occupied at that edge.
     - ``+test=walker``: a clean walk started with write-backs held without B and completions delayed, failing if any
       clean or write-back is open at done. Every run's final walk, with DRAM compared to the model. Model ``messages``,
       planted fault ``PLANT_EARLY_DONE``.
     - covered and passing
   * - M1 tag line replaced during its clean read-out (message model)
     - A clean walk starts the read-out of T0 and clears its dirty bits. Before beat 0 reaches the write-back table, a fill
       of T1 takes the way, since T0 now looks clean. A lookup of a line of T0 misses, the table has no entry, and the
       refill reads the old tags from DRAM.
     - serious
     - A tag line under read-out, for a clean as for an eviction, cannot be replaced until the write-back buffer has its
       last beat.
     - ``+test=eviction``, case M1: the write-back buffer filled from three banks, a clean walk over A's dirty tag line
       while seven other tag lines of the same set are refilled, then a lookup of A. Model ``messages``, planted fault
       ``PLANT_CLEAN_VICTIM``. The case waits until the write-back buffer holds exactly 64 evictions; with the read-out
       way planted as a fill victim (``bank_exec``, in a scratch copy) it fails: "M1: miss of tag line ... not answered
       within 300 cycles while tag line ... of its set is read out".
     - covered and passing
   * - M2 walk done before a tag-line write-back (message model)
     - A tag write lands in T0. An invalidate walk starts the read-out of T0, and with the write-back buffer still empty
       the walker reports done while the beats are on the evict port.
     - serious
     - A tag-line op counts as gone only when its last beat has been accepted, and done counts from there.
     - ``+test=forwarding``: walker tag-line cleans of tag lines with dirty words, with the check at done that no
       write-back is open. Every run's final walk, with DRAM compared to the model. Model ``messages``. The case with the
       evict port stalled is not directed.
     - covered and passing
   * - M3 tag-line op passes a parked tag write (message model)
     - A tag write to B drains and parks for a fill of T0. An invalidate walk finds T0 absent, takes its tag-line op as
       nothing to do and reports done, so B's acknowledged tags are not in DRAM at done.
     - serious
     - A tag-line op parks behind every op parked in its tag line, whatever that op waits for.
     - ``+test=walker``, case M3: a tag write to a line whose tag line is not resident, with R delayed, and an invalidate
       walk over that tag line. At done, DRAM must hold the tags. Model ``messages``, planted fault
       ``PLANT_TLINE_OP_NO_PARK``. A planted fault (tag-line op not parked) was caught.
     - covered and passing
   * - M4 younger op passes a replaying one (bank pipeline model)
     - A set-dirty parks for a fill. The fill is written as a lookup of the same line issues, the set-dirty reissues one
       cycle later and leaves the replay queue, and the lookup reaches its tag-line check first and is performed ahead of
       the older op.
     - serious
     - A parked op's replay entry stays until the reissued op has passed the tag-line check again.
     - ``+test=ordering``, case M4: an allocation parked for its fill, then a set-dirty and a lookup of the same line
       from the same port, swept over 16 delays around the fill's install. Responses must follow request order. Model
       ``bank_pipeline``, planted fault ``PLANT_FREE_AT_REISSUE``. A planted fault (replay entry freed at reissue) was
       caught, as a hang.
     - covered and passing
   * - F1 bank too wide for the outline
     - At 54% the bank measured 4,141.8 um2 of cells with scan flops (28,561 cells, run P4) against the estimate of about 3,600 um2
       (24,000 cells), so it is about 204 um wide, not 185. The plan's 486 x 243 um outline cannot hold two 204 um banks,
       the 12 um channel and the 105 um west column.
     - serious
     - The outline follows the bank at RTL freeze: W = 105 + 2 x bank width + 12 and H = W / 2, which gives 524.34 x
       262.17 um for the bank of 203.472 um fixed at freeze. The keep-out then stays in the spine between the rows, about
       14.2 um clear of the south row. Runs P11 and P12 came before the width was fixed, with a bank of 203.904 um and a
       top of 524.88 x 262.44 um.
     - The floorplan check in CI, on the outline that the floorplan stage computes from the bank's abstract, and on run
       P12's final database.
     - covered and passing: run P12's top is 524.88 x 262.44 um (2.000:1) with the keep-out 14.30 um clear of the south
       row
