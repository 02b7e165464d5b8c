========================
Tajumulco-SLC tag engine
========================

Tajumulco-SLC is the memory-tagging engine of one 512 KB slice of the application processor's 4 MB system cache. It holds
the slice's data-line directory, keeps the memory tags of the slice's lines in a tag cache backed by a tag-storage region in
DRAM, and cleans or invalidates address ranges on command. Tags live in their own memory region behind a tag cache, as in
the tagged-memory SoC of "Untethered lowRISC, Memory Mapped IO and TileLink/AXI" (slides "lowRISC Release (tagged memory)"
and "Untethered lowRISC SoC (First Version)").

The process is ASAP7 and the core clock runs at 1.0 GHz at the SS corner (0.63 V, 100 C). What is seen at the ports and
registers is specified in "Tajumulco-SLC interface".

Levels and names
================

The design has two levels. Four instances of one tag-bank partition share one GDS and one constraint set.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 13 15 22

   * - Level
     - Module
     - Instances
     - Estimated cells
     - Synthesized cells
     - SRAMs
   * - Partition
     - ``tag_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000 each
     - 28,561 each (run P4)
     - 4 x 256x128, 4 x 32x46
   * - Top
     - ``slc_tag_engine``
     - 1
     - 16,000 of its own
     - 39,646 of its own (run P4)
     - 2 x 64x256

The synthesized counts include scan flops. In all that is about 153,700 cells, against the 112,000 estimated, and 34 SRAMs.
The top's excess is mostly the write-back address table of 64 entries, the response FIFOs and the registers of the
crossings. The SRAMs are the platform's ``fakeram_256x128``, ``fakeram_32x46`` and
``fakeram7_64x256``, each used only through its wrapper (``sram_256x128``, ``sram_32x46``, ``sram_64x256``). None has a
write mask, so every partial update is a read-modify-write. Read data appear about 240 ps after the clock edge that latches
the address and are not held into the next cycle. All three macros have a typical Liberty view only. They carry a 10% derate
in timing, and every figure in this document that rests on them (timing, macro power, IR drop) is an estimate until
sign-off says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Names
   * - Levels
     - ``tag_bank``, ``slc_tag_engine``
   * - Clocks
     - ``clk`` (core), ``hclk`` (fabric)
   * - Resets
     - ``rst_n`` (``clk`` domain), ``hresetn`` (``hclk`` domain)
   * - Modes
     - ``func``, ``shift``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - Interfaces
     - ``req0``/``req1`` and ``rsp0``/``rsp1`` (west), ``cln_cmd``/``cln_cpl`` (east), ``axi_*`` (south), ``ahb_*``
       (north)

Shared widths, operation codes and state codes are in the package ``slc_pkg``.

Address map
===========

A is the 40-bit physical address. We split it as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Field
     - Bits
     - Use
   * - Byte
     - A[5:0]
     - 64 B data line. A[5:4] is the 16 B granule.
   * - Bank
     - A[7:6]
     - Line interleave over the four banks
   * - Bank-local line
     - A[39:8]
     - The line as a bank sees it (32 bits)
   * - Set
     - A[15:8] xor A[23:16]
     - Data-line directory set (256). The hash spreads the slice-select bits over the sets.
   * - Address tag
     - A[39:16]
     - 24 bits stored in the entry. With the set and the bank it rebuilds the line address.
   * - Tag line
     - A[39:13] of bank A[7:6]
     - Tags of the 32 lines of one bank inside one 8 KB region
   * - Tag word, field
     - A[12:11], A[10:8]
     - 128-bit word of the tag line, and the 16-bit field in it
   * - Tag-line set
     - A[17:13] xor A[22:18]
     - Tag-line directory set (32)

A data line carries 16 bits of tags, four for each 16 B granule, so tag storage is 1/32 of memory. Tag line T of bank b lives
in DRAM at ``TAG_BASE + ({T, b} << 6)`` as one 64 B burst. Each tag line belongs to exactly one bank, so no two banks ever
hold the same tag line and the banks never need to agree on tags.

The system selects slices by address bits at or above A[13]. The walker is told which 8 KB regions belong to this slice by
``SLICE_MASK`` and ``SLICE_MATCH``.

Sizes follow from the map. A bank's data-line directory holds 256 x 8 = 2,048 lines (128 KB), and the four banks hold the
slice's 512 KB. A bank's tag cache holds 128 tag lines of 32 data lines each, so it covers the tags of 4,096 lines, twice the
lines its directory holds.

Tag bank
========

Memories and entry formats
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - SRAMs
     - Organisation
   * - Data-line directory
     - 2 x 256x128
     - Row = set. Ways 0 to 3 in one half, ways 4 to 7 in the other, way k of a half in bits [32k+31:32k].
   * - Tag-line directory
     - 4 x 32x46
     - One SRAM a way, row = tag-line set
   * - Tag-line store
     - 2 x 256x128
     - Row = {tag-line set, tag-line way, A[11]}. Words 0 and 1 of every tag line in one SRAM, words 2 and 3 in the
       other (A[12] selects).
   * - Replacement
     - flip-flops
     - Tree PLRU, 7 bits for each of 256 sets and 3 bits for each of 32 tag-line sets, clock-gated in groups of 16 sets

Data-line directory entry (32 bits):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - address tag
     - A[39:16]
   * - [25:24]
     - state
     - 0 invalid, 1 shared, 2 unique, 3 allocation pending
   * - [26]
     - dirty
     - The line in the data arrays is newer than memory
   * - [31:27]
     - parity
     - Even parity, bit j of [26:0] into parity bit j mod 5

Tag-line directory entry (46 bits):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [26:0]
     - tag-line number
     - A[39:13]
   * - [27]
     - valid
     -
   * - [31:28]
     - word dirty
     - One bit for each 128-bit word of the tag line
   * - [36:32]
     - parity
     - Even parity, bit j of [31:0] into parity bit j mod 5
   * - [45:37]
     - unused
     - Written zero

An all-zero row is a valid encoding of "invalid" with correct parity, which is what initialization writes.

Lookup pipeline
---------------

Edges are counted from b, the edge at which the operation enters the bank's issue register. A request goes there straight
from the partition pins when nothing waits ahead of it, else it waits in a 2-entry input queue. An SRAM access at edge e
latches its address at e and delivers data about 240 ps later, so little logic follows an SRAM read. Every SRAM address is
driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - b
     - Issue register, loaded from the pins, the input queue, the replay queue or an internal step. The data-line and
       tag-line set numbers are registered with it.
   * - b+1
     - Issue. Both data-line directory halves and the four tag-line ways latch their address. The read-stage register
       takes the operation.
   * - b+2
     - After the way compares (8 x 24 bits and 4 x 22 bits, the set fixing the other five bits of a tag-line number), the
       parity check and the PLRU read, the compare results are registered. The tag-store address register is loaded
       from the tag-line compare, and the decision-stage register takes the operation.
   * - b+3
     - The tag store latches its address. After the decision (hit, park, respond, victim, directory updates) its results
       are registered in the result stage, and the directory write registers and the PLRU update register are loaded.
   * - b+4
     - After field select, the output register at the partition pins. Directory writes, if any, land here.

An operation is issued at b+1, when it first reads an SRAM. The pipeline cannot stall after issue, because SRAM read data are
not held, so every wait happens in the issue register. The tag-store read at b+3 uses the spare cycle of the lookup
bound, and the bank latency from the issue register to the output register is 4 edges.

The issue register takes, in this order, a filled tag line's install step, the last step of a tag-line clean, the oldest
ready replay, and the head of the input queue. An operation waits in the issue register while:

- a directory write (either directory) lands at the next edge, because the write takes the address of both,
- it reads the tag store and a merged word will be written to its SRAM at its read edge,
- it reads the tag store and a fill beat or an evict read waits for a tag-store slot,
- it reads the tag store and a partial write of the same tag-line set and word is one slot ahead of it.

All four conditions come from registers, so the hold reaches the issue register within the cycle.

Directory writes and forwarding
-------------------------------

An operation that changes a data-line entry (allocation, state change, invalidation, a dirty walker hit) loads the data-line
write register at b+3 and writes the whole directory half at b+4. A tag write that makes a word dirty, an install and the
end of a tag-line clean or invalidation write the tag-line directory the same way. The write takes the issue slot at b+4,
so the operation that would issue there waits one cycle. Walks over clean lines and lookups write nothing, so they run at one
operation a cycle.

The two operations directly behind a writer read the set before the write landed. The first of them takes the write
register's entry at its decision, the second the entry of the write that landed at the edge before its decision. Both
bypasses are selected by set and tag compares made one cycle earlier and registered, so the decision sees a registered
select. No operation ever sees a stale entry.

Tag-store read-modify-write
---------------------------

Both tag-store SRAMs share one read-modify-write pipe, since a bank starts at most one partial write a cycle. A partial write
reads its 128-bit word at edge e = b+3, registers the read data at e+1, registers the merged word in the write register at
e+2 and writes it at e+3. Only the granules that the mask selects take the new tags. Fill beats are written from the same
write register.

A read whose word sits in the write register takes the write register in place of the SRAM data, by a mux at the SRAM
output. That covers every read at e+2, lookups, tag-line cleans and evict reads as well as the next partial write of the
word, which then merges into the forwarded word. The loop from the write register through this mux, the read data register
and the merge back to the write register is the forwarding loop that the requirements name. The other distances need no
mux:

- A read at e+1 would see neither the SRAM's new word nor the write register. So an operation whose tag-line set and word
  equal those of a partial write one slot ahead of it waits one cycle in the issue register, and then forwards. The check
  uses addresses only.
- A read at e+3 cannot happen, because e+3 is the write's slot and no other access of that SRAM issues into it.
- From e+4 on the SRAM holds the new word.

A partial write takes a read slot and a write slot of its SRAM, so one SRAM takes at most one partial write every two
cycles.

Fill beats and evict reads ask for a tag-store slot and get it through a registered grant, at an edge at which no operation
of the read stage reads the tag store. A fill beat also waits while a merged word heads for the write register, and an
evict read waits while a merged word will be written to its SRAM or a read of the same word is one edge ahead of it, since
that read may belong to a partial write. While a beat or an evict read waits, operations that read the tag store wait in the
issue register, so the grant comes within a few cycles.

Replacement state
-----------------

The PLRU bits live in flops behind clock gates, one gate for every 16 sets. The decision's update is registered before it is
written, so the gate enables come from registers. A read of the PLRU bits in the read stage misses the two latest updates,
so it takes the update register when the decision stage ahead is in the same set, else the update written at the last edge
when that one is in the same set. The flops have no reset: the initialization writes zeros through the update register, one
set a cycle.

A node bit of 0 points the victim to the lower half, and a touch sets every node on the way's path to point away from it.
The data-line PLRU is touched by port operations that hit (INVALIDATE included, TAG_WRITE excepted) and by every allocation.
The tag-line PLRU is touched by operations that read the tag line and by the choice of a fill victim. Walker operations touch
neither.

Reservation at issue
--------------------

Since the pipeline cannot stall, a bank takes an operation only when it holds what that operation might need for every
operation between the pins and the decision:

- a replay-queue entry, for every operation from the pins (a replay keeps its own),
- a clean-FIFO entry and a clean tag, for every operation that can make a clean command (allocations, walker cleans).

Up to five operations can hold a reservation at a time: two in the input queue and one each in the issue register, the read
stage and the decision stage. Since ``req_ready`` is a flop, it is raised only when one more accept would still be covered.
An operation releases its reservation at the decision when it neither parks nor makes a clean, so hits and all-clean walks
release at once. With the replay queue and the 4-entry clean FIFO empty, one operation a cycle goes through. A replay that
can make a clean command issues only while a clean entry is free for it. An operation that cannot be covered waits at the
router.

Fill slots are not reserved for each operation. A tag-line miss parks in the replay queue, which was reserved, and claims a
fill slot when one is free. A miss that finds none parks and retries when a slot frees. So no operation is lost for want of
a slot, and hits keep their full rate while fills are outstanding.

Replay queue
------------

The replay queue holds 8 parked operations in arrival order. An operation parks when:

- its tag line is absent (a tag-line miss) or being filled or evicted,
- its line has a clean pending (a walker clean or a victim),
- its data-line entry is in the allocation-pending state,
- an older operation to the same line is parked. A line stays busy until its last parked operation has been performed.

A tag-line operation (codes 12 and 13) parks behind every operation parked in its tag line, whatever that operation waits
for. A replay entry is freed at the decision of its reissued operation, once it has passed the tag-line check again and does
not park again. Freeing it at reissue would let a younger operation of the same line, issued one cycle behind, pass it.

Parked operations reissue ahead of new operations, the oldest entry whose reason has cleared first. An operation that must
wait again keeps its entry, and younger operations to its line stay parked behind it. So operations to one line take effect
in the order in which the bank received them, whatever their source. Operations to other lines go on, so responses of one
port can return out of order.

Fill slots, eviction and fills
------------------------------

Each bank has four fill slots. A slot is claimed by a parked miss whose tag line has none, serves every operation parked on
that tag line, and is held until the operations that waited for it have replayed. On claiming a slot the bank chooses the
way among those that no slot holds and the read-out engine is not using: the lowest invalid way, else the tag-line PLRU way.
If no way is available, the miss waits for a free slot as above.

A dirty victim is read out first. Its four words go to the evict port in beat order, one read at a time and only when the
evict register is free, because read data are not held. The victim's entry stays in the tag-line directory, and operations
to the victim tag line park on the slot until the new line is installed. The bank sends the fill request only after the top
has accepted beat 3. The top enters the victim in the write-back table at beat 0, so from the moment the victim can be
fetched again the table holds it, and a later fill of it waits for its write response.

Fill beats are never held for a read-out and never block the read channel, which all banks share. Each beat is written to
the tag store as it arrives, through the registered grant. After beat 3 the install step writes the tag-line directory
entry (valid, all words clean), and the parked operations replay.

A fill with an AXI error on any beat installs the way as invalid. Every operation parked on the slot for the fill's own tag
line replays once with an error flag. It completes its directory part and answers with the error bit set and tags of zero.
The next miss on that tag line sends a new fill. Operations parked on the slot because their tag line is its victim are
marked apart and replay without the flag, so they miss and fetch their tag line again.

Allocation and pending cleans
-----------------------------

A way is unavailable to an allocation while it has a clean pending or holds an entry in state 3 (allocation pending). The
victim is the lowest available invalid way, else the PLRU way: the tree is followed from node 0, and where the preferred
subtree has no available way the other one is taken. If every way is unavailable, the allocation parks until the next clean
completion or the next release of a replay entry, and then tries again.

A clean victim is replaced silently, and the new line is written with its final state as the response leaves. A dirty victim
is removed on the allocation's first pass: the new line is written in state 3, and the victim is handed to the clean path as
a clean-and-invalidate of its line and way. The allocation parks on that clean. When the completion arrives it reissues,
writes the entry's final state and responds with ``hit`` = 0.

A bank keeps up to 8 cleans outstanding, named by a 3-bit clean tag, and records each one's line and way. Cleans wait in the
bank's own 4-entry clean FIFO for the top's clean queue. Until a clean completes, its line and its way are both in transit,
so three rules hold:

- An operation to a line with a clean pending parks until the completion.
- A way with a clean pending is not allocated until the completion.
- A newly allocated line stays in the allocation-pending state until its allocate response leaves, and operations to it park
  until then.

Parity
------

A parity error in any way that an operation reads fails the operation. It has no effect, the bank pulses ``parity_err`` once,
and a port operation answers with ``err`` = 1 and every other field 0. Operations check the data-line set when they use the
directory and the tag-line set when they read the tag line. Tag-line operations check the tag-line set.

Walker operations in the bank
-----------------------------

The walker's line operations (bank codes 8, 9 and 10) use the data-line directory only. They never read or fill the tag line,
so a walk costs no fills. A dirty hit under a clean command makes a clean command and clears the dirty bit. Under a
clean-and-invalidate it makes a clean command and invalidates the entry. Under an invalidate it invalidates the entry and
drops the dirty data, with no command. Under either invalidating command a clean hit is simply invalidated. A line operation
that makes a clean command parks on it and responds only after the completion, when it reissues and finds the line clean or
gone.

The tag-line operations (codes 12 and 13) wait behind every operation parked in their tag line and behind an active fill or
read-out of it. They do nothing for a tag line that is not resident. For a resident clean tag line, code 12 responds at once
and code 13 invalidates it at once. A resident dirty tag line is read out on the evict port as for a victim. After the top
has accepted beat 3, a last step through the pipeline clears the word-dirty bits (12) or invalidates the tag line (13), and
only then does the operation respond. While the read-out runs, the tag line's way cannot be chosen for a fill. Tags of lines
outside a partly covered tag line are therefore never lost, and no stale tag line stays valid after an invalidating walk.

Walker operations obey the same line parking rules as port operations. Bank codes 11, 14 and 15 are answered as code 7.

Initialization
--------------

After ``rst_n`` releases, each bank clears its directories. It writes zero rows to the 256 data-line sets (both halves in one
write) and, in the first 32 of those cycles, to the 32 tag-line sets, so the clear takes 256 cycles. The PLRU flops are
cleared by the same sweep. The tag store is not cleared, because no tag line is valid. ``req_ready`` and ``fill_ready`` stay
low until the clear is done and ``init_done`` rises.

Bank ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group
     - Signals
     - Use
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``, ``init_done``
     - ``rst_n`` comes from the top's synchronizer
   * - Request
     - ``req_valid``, ``req_ready``, ``req_op[3:0]``, ``req_line[31:0]``, ``req_tags``, ``req_gmask``, ``req_src``,
       ``req_id``
     - Codes 0 to 7 are port operations, 8 to 10 walker line operations, 12 and 13 tag-line operations. Sources are port 0,
       port 1, walker and merge-buffer drain.
   * - Response
     - ``rsp_valid``, ``rsp_src``, ``rsp_id``, ``rsp_hit``, ``rsp_way``, ``rsp_state``, ``rsp_dirty``, ``rsp_tags``,
       ``rsp_err``
     - One response for each accepted operation, no back-pressure. Walker and drain responses carry only source and ID.
   * - Clean
     - ``cln_valid``, ``cln_ready``, ``cln_line``, ``cln_way``, ``cln_op``, ``cln_tag``, ``cpl_valid``, ``cpl_tag``
     - Commands to the clean queue and their completions
   * - Fill request
     - ``fillreq_valid``, ``fillreq_ready``, ``fillreq_tline``, ``fillreq_slot``
     -
   * - Fill data
     - ``fill_valid``, ``fill_ready``, ``fill_slot``, ``fill_beat``, ``fill_data``, ``fill_err``
     - Beats 0 to 3 of each slot in order. Beats of different slots may interleave.
   * - Evict
     - ``evict_valid``, ``evict_ready``, ``evict_tline``, ``evict_beat``, ``evict_data``
     - Beats 0 to 3 in order, tag-line number on every beat
   * - Status
     - ``parity_err``, ``busy``
     - One-cycle pulse for each failed operation. ``busy`` while operations are in flight or parked or cleans are pending.

These are about 500 signal pins: 222 inputs and 279 outputs, of which the 128-bit fill and evict data make half. The clean,
fill request, fill data and evict ports carry at most one transfer every two cycles, because their valid or ready flop drops
for a cycle after each transfer.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``req_port`` x2
     - Input register and one skid entry at the west edge. ``reqN_ready`` is a flop, low in reset, in initialization and
       until the configuration has arrived after ``rst_n``, and high only with a response credit and room for the transfer.
   * - ``router``
     - Bank select by A[7:6]. For each bank a round-robin choice among walker, port 0, port 1 and merge-buffer drain.
   * - ``merge_buffer``
     - ``MERGE_ENTRIES`` line entries (8), each with line address (34 bits), tags (16) and granule mask (4)
   * - ``rsp_xbar``
     - For each port a response FIFO of 11 entries, one for each credit, fed by the four banks and the merge buffer
   * - ``range_walker``
     - Four line cursors, one for each bank, with a masked increment over this slice's 8 KB regions
   * - ``clean_queue``
     - 16 entries. Walker dirty hits and allocation victims to ``cln_cmd``, matched by ID on ``cln_cpl``.
   * - ``wb_buffer``
     - 64 tag lines in 2 x 64x256 (words 0 and 1 in one, 2 and 3 in the other), address table in flops with a match port
       for fills
   * - ``axi_manager``
     - Fills by AR and R, write-backs by AW, W and B
   * - ``ahb_regs``
     - Registers on ``hclk``. Commands and configuration cross to ``clk`` by a toggle handshake with held data.

Request ports and router
------------------------

A request is accepted into the port's input register at edge 0 and reaches the router register at edge 1. A partial tag
write goes to the merge buffer and is acknowledged from there. Every other request goes to its bank.

For each bank the router chooses round-robin among the walker, port 0, port 1 and the merge-buffer drain. It keeps each
port's requests in order for each bank. A port request that wins while its line sits in the merge buffer has its grant
cancelled in that cycle, and that entry is forced to drain next. The request is granted after the drain, and the bank then
keeps the two in order. The router also holds a bank's requests while the bank's ``req_ready`` is low.

A port has 11 response credits. A credit is taken when a request is accepted and returned when its response leaves the port,
so the response FIFO can never overflow even though the banks cannot be stalled. The derivation of 11 is under latency and
throughput below.

Merge buffer and its drain rules
--------------------------------

A partial tag write from either port goes into the merge buffer, which acknowledges it at once. A write to a line already
held merges into that entry, later granules winning. Two writes to one line in the same cycle merge in either order. A write
to a new line takes a free entry, and a full buffer stalls tag writes by holding ``reqN_ready`` low. Every tag write needs a
free entry to be accepted, even one that merges, so that a merge into an entry that drains in the same cycle can fall back to
a new entry. Two writes to one line in the same cycle take turns.

Each entry drains to its bank as one bank tag write carrying the merged granule mask. The buffer offers each bank one entry a
cycle, the one that a waiting port request or the walker needs if there is one, else its oldest for that bank. So up to four
entries drain in a cycle, one for each bank. This is what lets two tag writes a cycle pass
through. An entry chosen for draining takes no further merges, and a write to its line that arrives later takes a new entry
behind it.

The drain is one of the four round-robin sources of its bank, and it goes first:

- when a port request meets its line,
- when the walker waits on it,
- when the buffer is more than three quarters full (more than 6 of 8 entries).

``MERGE_ENTRIES`` stays 8 after synthesis. The tag-write rate needs at least 4 (derived under latency and throughput
below), and 4 entries would save about 240 flops, a few percent of the top.

Range walker and its done rule
------------------------------

A command from the AHB registers starts the walker over [``WALK_START``, ``WALK_END``) in 64 B lines. It latches the range and
the slice mask at the start, so configuration writes during a walk do not change it.

The walker keeps one cursor for each bank and issues one line operation per bank per cycle. Regions whose A[39:13] does not
match ``SLICE_MATCH`` under ``SLICE_MASK`` are skipped by a masked increment: the cursor's region number v moves to
((v | mask) + 1) & ~mask | match, so skipping costs no cycles.

At the end of each tag line's 32 lines in a bank, and at the end of the range, the walker issues the tag-line operation. It
first waits for the merge-buffer entries in that tag line that were present when the cursor got there. Entries that arrive
later do not extend the wait, and the drain goes first while the walker waits on it.

A bank answers a walker line operation that made a clean command only after that clean's completion, and a tag-line
operation only after its last evict beat has been accepted. The walk then finishes in two steps:

- The walker waits until every operation of the walk has been answered.
- At that edge it takes the number of occupied write-back entries, a line still taking beats included, and counts B
  responses down from it. Done is reported when each of those entries has its B response. Entries added later do not count.

Every clean and every buffered write-back of the range is then in memory at done, including write-backs buffered before the
walk started. Since later entries do not count, done is bounded whatever the port traffic.

The done flag is cleared on the same edge that accepts the next command, so STATUS never shows busy and done together.

Clean queue
-----------

The clean queue has 16 entries and sends commands on ``cln_cmd`` in arrival order, with the entry index as ID. The eastern
banks' cleans are merged east of the keep-out, so three bank inputs reach the queue. A completion on ``cln_cpl`` frees its entry
and returns the clean tag to the owning bank. Completions may come in any order. A completion for an ID that is not
outstanding, including one whose command has not been sent yet, is ignored and counted as stray.

Four banks can have 32 cleans outstanding between them, more than the queue holds. The banks' 4-entry FIFOs absorb the
difference, and their reservations mean that no clean is ever lost.

Write-back buffer
-----------------

The write-back buffer holds 64 tag lines in two 64x256 SRAMs. Its address table, in flops, holds each entry's tag-line number
and bank (29 bits) and its state. The top accepts beat 0 of an eviction only when an entry is free, and enters the tag line in
the table in the cycle that it accepts beat 0. The source that sent beat 0 keeps the intake until its beat 3. The entry is
freed when its write response returns.

The bank keeps an evicted tag line parked until the new line is installed, and sends the fill request only after beat 3 has
been accepted. A tag line under a walker's clean read-out cannot be replaced before then either. So by the time the tag line
can be fetched again, the write-back table holds it, and the fill is matched against the table and waits for the entry's
write response. The evict data travel through at most two register stages (at the bank's pins in the spine, and at the
merge point of the eastern banks) to the buffer, and the match does not depend on where they are.

Several entries may hold one tag line, for instance a tag-line clean followed later by an eviction. Their writes go out in
entry order on one AXI ID, so the latest data reach memory last, and a fill waits until no entry holds its tag line.

AXI manager
-----------

The manager sends each bank's fill requests as AR bursts (INCR, four beats of 16 B, ID = {bank, slot}) after checking them
against the write-back table, and routes R beats to the bank by ID. Beats are counted for each ID, so R beats of interleaved
bursts reach a bank's fill port told apart by slot. A read error is counted once for each burst. Write-backs go out as AW and
W bursts in entry order with ID 0, and B responses free entries in order. An AW is issued only after the W beats of the
previous line have been read out of the buffer, so at most one AW runs ahead of its data, and no AW is issued while all 64
entries wait for their B. The fill data path from the south
edge reaches all four banks through two register stages.

AHB registers and crossings
---------------------------

The registers live on ``hclk``. Configuration and commands cross to ``clk`` by a toggle handshake with held data. Every
command, clear or configuration write sends the whole configuration as one snapshot. The ``clk`` side sends its status back
by a second handshake as one word: core ready, walker busy, done, the sequence bit of the last command and the error counts.
So STATUS always shows one consistent state, also right after ``hresetn``. Each crossing is reset at both ends when either
reset is asserted, the other domain's reset being brought over through a synchronizer, so a reset of one domain never makes a
handshake event. After ``rst_n`` alone the ``clk`` ends stay in reset until they have seen the ``hclk`` ends reset and
released again, and the banks' ready level that tells the ``hclk`` side of the reset stays low until then, so the order
holds however short the reset and whatever the ratio of the clocks.

After ``rst_n`` the ``clk`` side's configuration copies hold reset values. Once the banks are initialized, the ``clk`` side
asks for the configuration in its status word, and the ``hclk`` side sends it again. The request ports, STATUS[0] and
everything that uses the configuration stay closed until it has arrived. ``hresetn`` clears the ``clk``-side error counters,
the done flag and the sequence bit, and keeps the ``clk``-side configuration copies and a running walk. The AHB
configuration registers keep their values through ``hresetn`` alone too, and reset only while the ``clk`` domain is also
down, so the snapshot that the next write sends always matches what the ``clk`` side uses.

The AHB side decides OKAY or ERROR in the address phase. A transfer whose address phase falls while the ``hclk`` domain is
still held by its reset synchronizer gets the two-cycle ERROR response from two flops without reset, and ``ahb_hreadyout``
is high while ``hresetn`` is low.

Latency and throughput
======================

Lookup latency
--------------

A lookup that hits the tag cache, without contention:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - Port input register (the request is accepted)
   * - 1
     - Router register
   * - 2
     - Bank issue register (b), loaded from the pins
   * - 3
     - Directory read (b+1)
   * - 4
     - Compare results and tag-store address (b+2)
   * - 5
     - Tag-store read and result stage (b+3)
   * - 6
     - Bank output register (b+4)
   * - 7
     - Response FIFO at the router
   * - 8
     - Port output register, ``rspN_valid`` high

That is 8 cycles, exactly the bound of 8, with no spare. The spare cycle of the bound went to the registered
tag-line compare in front of the tag-store read, which placed timing needed. No stage can be added anywhere on this path
without breaking the bound. The partition boundary is registered on both sides and the wires to the farthest bank get no
added stage, so the count is the same for all four banks.

Lookup rate
-----------

Each bank issues one operation a cycle, and hits reserve and release at once. Two ports can therefore keep two banks busy.

A port streams only while it has credits. A credit taken at accept (edge 0) comes back when the response is taken at edge 9
and reaches the ready flop for an accept at edge 10. The loop is 10 cycles, so 10 credits sustain one request a cycle with
``rspN_ready`` high. We give each port 11. The lookup interval figure allows no stall at all in 255 intervals, since the port
rate of one a cycle is also the bound, so the one spare credit covers a response that is delayed by a cycle.

Tag-write rate
--------------

Each tag-store SRAM takes one partial write every two cycles (one read slot and one write slot). With every write of a bank on
one SRAM, which is the case for runs of 16 lines taken in address order, four banks sustain two writes a cycle, the rate of both ports.
So the demand equals the capacity, and the bound of 2.0 has no margin. It holds because nothing else takes a tag-store slot in
that stream:

- the drain delivers up to one entry per bank each cycle,
- the word-dirty update writes the tag-line directory only on the first write to a clean word, and it takes an issue slot,
  not a tag-store slot,
- a write one slot behind a write to the same word waits one cycle and then forwards, which costs no more than the SRAM's
  own write slot.

The merge buffer absorbs the arbitration jitter. An entry spends one cycle entering the buffer and up to one cycle waiting for
a free read slot of its SRAM, so at two writes a cycle about four entries are in use. That is the floor of 4 entries, and 8
leave room for the forced-drain threshold. This rate holds while the tag lines are resident. A tag-line miss costs the fill latency,
and a stream that crosses an 8 KB boundary in all four banks at once stalls the ports for it.

Clean of 1 MB
-------------

A clean of 1 MB of this slice's lines, all clean:

- 1 MB / 64 B = 16,384 lines, 4,096 for each bank,
- one tag-line operation for each bank every 32 lines, 128 for each bank,
- 4,096 + 128 = 4,224 issue cycles for each bank, the four banks in parallel,
- about 20 cycles of start, pipeline, response return and the done check.

That is about 4,244 cycles against 4,400, a margin of about 156 cycles (3.5%). The longer bank pipeline adds one cycle to the
tail. Clean lines need no directory write, the walk
needs no fills, regions of other slices cost no cycles, and with nothing dirty the done rule adds no waiting. Any cycle that
a bank gives to other sources comes out of the margin.

Clocks, resets, modes and scan
==============================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 1.0 ns. Setup uncertainty 30 ps, hold 10 ps.
   * - ``hclk``
     - fabric clock, asynchronous to ``clk``
     - 2.5 ns. Setup uncertainty 75 ps, hold 10 ps.
   * - ``func``
     - mode
     - Both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - Both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each is asserted asynchronously and released through
a two-stage synchronizer (``reset_sync``), and the logic behind it is reset synchronously, because ASAP7's scan flops have no
reset pin. In ``test_mode`` the reset pins drive their domains directly. What each reset alone does to the other domain and
to transfers in flight is specified in "Tajumulco-SLC interface", section Resets.

Full scan uses chains of at most 500 flops, each inside one bank or the top, with ``hclk`` flops on chains of their own. A
bank has NB = 12 chains and the top 16, so the top has K = 4 x 12 + 16 = 64 scan ports of each direction. Clock gates are
``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. In ``func``, ``scan_in`` is held at 0
by case analysis and ``scan_out`` is not timed, under a commented false path. The 1.1 ns scan budget applies in ``shift``.

Flop counts against the chains. The rows are estimates, the totals also give the synthesized count.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Bank
     - Flops
     - Note
   * - PLRU (7 x 256 + 3 x 32)
     - 1,888
     -
   * - Pipeline: input queue, issue, stage, result and output registers
     - 420
     -
   * - Tag-store read data and write registers, two SRAMs
     - 580
     -
   * - Replay queue (8 entries with held response fields)
     - 750
     -
   * - Fill slots, pending-clean table, clean FIFO
     - 600
     -
   * - Fill input and evict output registers
     - 450
     -
   * - Total, against 12 x 500 = 6,000
     - about 4,700 estimated, 5,107 synthesized (run P4)
     - about 15% to spare

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top
     - Flops
     - Note
   * - Write-back address table (64 x 31)
     - 1,980
     -
   * - Write-back data path, AXI manager, evict and fill stages
     - 1,450
     -
   * - Clean queue and its input registers
     - 900
     -
   * - Response FIFOs (2 x 11 x 31) and bank response registers
     - 880
     -
   * - Merge buffer (8 x 55)
     - 440
     -
   * - Request ports, router, walker, configuration copies
     - 1,150
     -
   * - AHB registers and crossing (``hclk``)
     - 300
     - own chain
   * - Total, against 16 x 500 = 8,000
     - about 7,100 estimated, 6,627 synthesized (run P4)
     - about 20% to spare

The bank's 5,107 flops fill its twelve chains to about 430 each. The top's sixteen chains are 14 on ``clk`` and 2 on
``hclk``, so its ``clk`` flops also stay well under 500 a chain.

Floorplan
=========

Banks
-----

A bank is 91.8 um tall (340 rows): the 84 um of the 256x128 macros and their rows. Its core stops one row short of the north
and south edges, so the core is 91.26 um tall. The width follows from the 54% utilization at RTL freeze, counting the macros
with the cells as the flow does:

  width = (cell area + macro area) / (0.54 x 91.26 um), rounded up to the 0.432 um grid.

The macro area is 4 x 16.72 x 84.0 + 4 x 6.08 x 11.2 = 5,890 um2. The estimate of 24,000 cells at about 0.15 um2 each
(3,600 um2) gave about 193 um. The bank's synthesis with scan flops measured 28,561 cells and 4,141.8 um2 (run P4), so the bank is
(4,141.8 + 5,890) / 49.28 = 203.6 um, or 203.9 um on the grid. We call it 204 um below. This width stays from RTL freeze on.

Inside a bank the four 256x128 macros stand in one row as two facing pairs: directory halves on the west with the directory
logic between them, tag-store halves on the east with the tag-store and fill logic between them. Pipeline control, the replay
queue, the PLRU flops and the four 32x46 macros sit in the middle. Macros keep R0 or a mirror, never a rotation, because their
pins are M4 stubs on one vertical edge. Those edges face the logic.

Top outline
-----------

The top is a 2:1 rectangle. From west to east it holds a 105 um west column, two bank columns and the 12 um channel between
them, so the outline follows the bank:

  W = 105 + 2 x bank width + 12, H = W / 2, rounded up to whole rows of 0.27 um.

The floorplan stage computes the outline from the bank's abstract, and never makes it smaller than the earlier
outline of 486 x 243 um. With 204 um banks, W = 105 + 408 + 12 = 525 um, and the stage takes H = 262.44 um (972 rows) and
W = 524.88 um. That outline held banks up to 184.5 um wide only.

The keep-out is 24 x 24 um, centered at 60% of the width and 45% of the height. It must clear the south row of banks, which
stands on the south edge, with 2 um to spare:

  0.45 H - 12 >= bank height + 2 = 93.8 um, so H >= 105.8 / 0.45 = 235.2 um (871 rows).

With H = (117 + 2 x bank width) / 2 this holds for every bank at least 176.6 um wide, so as the top grows with the bank the
keep-out stays in the spine between the rows. Its clearance of the north row, 0.55 H - 103.8 um, is larger still. At
H = 262.44 um the keep-out spans x from 302.93 to 326.93 um and y from 106.10 to 130.10 um. It clears the south row by
14.30 um and the north row by 40.54 um. Its center, 0.6 W = 70.2 + 1.2 x bank width, falls on the middle of the channel,
105 + bank width + 6, exactly when the bank is 204 um wide, and at 203.9 um the two are 0.05 um apart. No cells, macros or
routing below M8 enter it.

Banks in the top
----------------

The banks stand in two rows of two against the east edge, with a plain 12 um channel between the columns. North-row banks
``u_bank0`` (west) and ``u_bank1`` (east) stand in R0, south-row ``u_bank2`` and ``u_bank3`` in MX, so the pin edge of every
bank faces the spine. The two rows take 2 x 91.8 = 183.6 um, which leaves a horizontal spine of 262.44 - 183.6 = 78.84 um
(292 rows) between them. The keep-out falls in the spine, over the channel between the columns.

Spine and west column
---------------------

The spine holds the top logic. The router, response crossbar and merge buffer sit just west of the keep-out, about the middle
of the bank block. The keep-out lengthens the routes to the eastern banks, the south-eastern one most. About 650 signals pass
it, mostly to the north. The eastern banks' evict data and clean commands are merged east of it to keep that number down.

The west column is 105 um wide whatever the bank's width (105.07 um after the banks are set on the 0.432 um grid). It holds:

- the request and response port registers, on the west edge level with the spine,
- the AHB registers and synchronizers in the north-west, with the AHB, clock, reset and scan pins on the north edge there,
- the AXI manager and the write-back buffer in the south-west, with the AXI pins on the south edge there.

The two 64x256 macros (33.25 x 46.8 um) stand there as a facing pair, 66.5 um side by side. With a 20 um channel between them
for the logic and the hold buffers that their 50 ps hold needs on every input, the pair needs about 87 um of the 105 um. The
clean queue's port registers sit at the east end of the spine, on the east edge.

Pins
----

Pins are placed at every fourth track, 0.192 um apart on M5 for horizontal edges and on M4 for vertical ones.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Pins
     - Edge
     - Count
     - Span and place
   * - Bank partition pins
     - spine side
     - 501
     - About 96 um on M5, in the middle of the bank's edge
   * - Request and response
     - west
     - 214
     - About 41 um, within the 78.8 um of the spine's height
   * - Clean command and completion
     - east
     - 51
     - About 10 um, at the spine's east end
   * - AXI
     - south
     - 410
     - About 79 um, inside the west column
   * - AHB, clocks, resets, scan
     - north
     - 196
     - About 38 um, in the north-west

Partition budgets
=================

Each partition port is registered on both sides. Budgets count from the mean clock arrival at the registers, with a top
repeater as driver and about 5 fF of load. The first budgets are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Port kind
     - Outside the bank
     - Inside the bank
     - Inside, after 30 ps of setup uncertainty
   * - Bank inputs
     - 550 ps
     - 450 ps
     - 420 ps for pin to register
   * - Bank outputs
     - 600 ps
     - 400 ps
     - 370 ps for clock-to-output and the route to the pin

Inside, each path is a register and a buffer, so the inside side has most of its budget to spare. The outside side carries
the long routes. From the router, just west of the keep-out, to the middle of a bank's pin edge is about 120 to 145 um for
the western banks and about 150 to 175 um for the eastern ones, before any detour around the keep-out. The lookup bound gives those wires no added
stage, so one budget must fit both the farthest bank and the nearest.

The budgets are rebudgeted once, from the first flat extracted timing of all four placements. For each port we take the
largest outside delay d_out and the largest inside delay d_in over the four placements, and set the new outside budget to
d_out + (1,000 - 30 - d_out - d_in) / 2 ps, rounded up to 10 ps, so both sides keep half the slack. The budget table records
each port's budget before and after and its worst flat slack in each placement. The constraints do not change after that.

Power and IR drop
=================

The bank has M1 and M2 rails, M5 and M6 straps and supply pins on M6, its top supply layer. The top has the same below M7, M7
connections, and M8 and M9 as the mesh, fed at the chip's bumps. The bumps are on a 50 um pitch, each modeled as a pad's worth
of feed points on the M9 straps, so roughly ten by five bump sites fall on the block.

The static IR limit of 3% per rail is shared out between the levels, since their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - At 0.63 V
   * - Tag bank
     - 0.5%
     - 3.15 mV
   * - Top
     - 2.5%
     - 15.75 mV
   * - Sum
     - 3.0%
     - 18.9 mV

The bank's own drop, from its M6 pins over a short distance to the rails, is small. The risk is in the top's mesh over the
rows of 256x128 macros. IR analysis uses these macro powers:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Macro
     - Power
     - Count
     - Total
     - Density
   * - 256x128
     - 5 mW
     - 16
     - 80 mW
     - 3.6 W/mm2
   * - 32x46
     - 1 mW
     - 16
     - 16 mW
     - 14.7 W/mm2 (over 68 um2)
   * - 64x256
     - 6 mW
     - 2
     - 12 mW
     - 3.9 W/mm2 (in the west column)

The density of a 256x128 is 5 mW over 16.72 x 84 um, and a bank's four stand side by side, so each bank row carries about
3.6 W/mm2 over 84 um of its height. A 32x46 is denser but small, so the mesh sees it as a point load of 1 mW in the middle of
its bank. The macros draw 108 mW in all (171 mA at 0.63 V), 24 mW in each bank. The logic's power
comes from the workload run's activity. We analyse the grid with the real bump pattern at the first placement. All these
figures rest on typical-only macro views and are estimates.

Verification
============

Reference model and testbench
-----------------------------

The specification and a transaction-level reference model in SystemVerilog come before the RTL. The model keeps, for each
line, its directory entry and its tags, the DRAM copy of every tag line, and the cleans and write-backs in flight. It predicts
every response and the memory contents after a walk. Where the order is free, it accepts any outcome that some legal order
gives.

The self-checking top-level testbench is written from the specification, not from the RTL. It runs the banks where they
stand, all four instances, with a memory model on AXI and a data-array model on the clean ports, both reset with ``rst_n``.
In every run it checks each response against the model and the requester's ID rule, checks that no ready or valid of the
``clk`` ports is high in reset or in the 256 cycles after it, and checks at every walk's done that no clean command and no
write-back is still open. Every run ends with a clean walk over its whole address window and compares DRAM with the model.

The runs are selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - The four bench figures below, then sustained random traffic on both ports
   * - forwarding
     - A tag write and a later lookup or tag write of the same word at every distance from 1 to 4 cycles, directory changes
       followed by reads of the set, evictions and walker tag-line cleans right behind tag writes
   * - eviction
     - Tag-line replacement against the tree PLRU, also with every fill slot held, a dirty victim with the clean channel
       stalled, several victims with a slow clean channel, a refill of a tag line behind its own write-back with AW held,
       the write-back buffer filled with AW held, and case M1 below
   * - errors
     - The reserved operation, an AXI read error, an AXI write error, a stray completion, AHB register access, sizes and
       refused commands
   * - ordering
     - A lookup behind a tag write parked on its fill, lookups parked on one fill answering in the order of acceptance
       (also when replay entries are reused, below), one line from both ports in one cycle, one merge-buffer entry from
       both ports, one tag line from both ports on one fill, both ports on one bank every cycle
   * - walker
     - An invalidate walk over part of a tag line, done under delayed completions and write responses, allocations into
       walked sets with the clean channel stalled, a walk under port streams with a bound on its length, slice selection,
       including walks that start in a region outside the slice pattern
   * - reservation
     - Misses that exhaust the fill slots with R delayed, R held altogether, a dirty walk with the clean channel held
   * - core_reset
     - The ``rst_n`` cases below, then parity errors repaired by the directory clear after ``rst_n``
   * - fabric_reset
     - The ``hresetn`` cases below
   * - boundary
     - 2,048 tag writes across tag-line boundaries in all banks. Its figure is reported, not bounded.
   * - stress
     - Random traffic with walks between bursts, run with ``+seed=1`` and ``+seed=2``

Bench figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Figure
     - Run and definition
     - Bound
   * - ``lookup_latency_cycles``
     - Largest count from request accept (valid and ready at edge 0) to ``rspN_valid`` high, over isolated lookups that hit
       the tag cache
     - 8
   * - ``lookup_interval_cycles``
     - One port streams 256 hitting lookups to one bank: (last accept - first accept) / 255
     - 1.0
   * - ``tag_write_interval_cycles``
     - Both ports stream 2,048 partial tag writes to distinct lines, evenly over the banks, tag lines resident:
       4 x (accept of the last - accept of the 1,024th) / 1,024
     - 2.0
   * - ``clean_1mb_cycles``
     - Walker clean over 1 MB of this slice's lines, all clean: core cycles from the first STATUS read showing busy to the
       first showing done, STATUS polled every ``hclk`` cycle
     - 4,400

All four come from ``+test=workload``. This document states the bounds, and the run's log gives the measured figures.

Reset cases
-----------

The top has two resets, ``rst_n`` for the ``clk`` domain (and the banks, through the top's synchronizer) and ``hresetn``
for the ``hclk`` domain. Each is tested alone in traffic and with an access in the first cycle after it ends. A case prints
``case NAME`` when it starts.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - Case
     - Checks
   * - core_reset
     - rst_n in mid-traffic
     - ``rst_n`` alone for 40 cycles after three walk commands, with random requests on both ports offered through reset and
       initialization. Before it, a stray completion makes ERR_STATUS count 1 and STATUS reads 5. From 4 ``hclk`` cycles
       into the reset both read 0. Configuration and WALK_CMD writes during reset and initialization get ERROR, the AHB
       registers keep their values, no walk starts, and ERR_STATUS reads 0 afterwards.
   * - core_reset
     - rst_n during a walk
     - A 3-cycle ``rst_n`` while a walk and random traffic run. The walk stops and no walk shows afterwards.
   * - core_reset
     - first cycle after rst_n
     - Each port offers requests to two banks through ``rst_n``, the data-array side offers a completion that no command
       owns, and an AHB configuration write has its address phase in the first ``hclk`` cycle after the release. The requests
       and the completion are offered at the first edge after the release, and each port takes its held request at the
       first edge at which its ready is high, 258 to 300 edges after the release (292 in ``+test=core_reset``). The write
       gets ERROR and changes nothing, the completion counts once as stray, and every response matches the model.
   * - fabric_reset
     - hresetn in mid-traffic
     - ``hresetn`` alone for 5 ``hclk`` cycles after one walk command, with random port traffic running. Before it, a stray
       completion makes ERR_STATUS count 1 and STATUS reads 5. An ID read in the first ``hclk`` cycle after the release gets
       ERROR and the next read is OKAY. The configuration registers keep their values, STATUS reads 1 and ERR_STATUS 0 once
       the status word has crossed, and no walk starts.
   * - fabric_reset
     - first cycle after hresetn
     - Both ports stream hitting lookups through ``hresetn``. Each takes at least 8 while it is low, and both take one at
       the first ``clk`` edge after it rises.
   * - fabric_reset
     - hresetn during a walk
     - The walk runs on, STATUS shows it ready and busy and then done, and a TAG_BASE_HI write in the first ``hclk`` cycle
       after the release gets ERROR and is not sent.
   * - fabric_reset
     - rst_n after hresetn
     - ``rst_n`` alone in traffic after ``hresetn``, so the ``clk`` side takes the kept configuration again.

Besides these, every run checks from the first reset on that no ready or valid of the ``clk`` ports is high in reset or in
the 256 cycles after it, and that a port ready comes within 300 cycles of the release.

Case M1 and replay age
----------------------

Case M1 of ``+test=eviction`` covers review finding M1, a tag line replaced during its clean read-out. Bank 0 takes four
tag lines into tag-line set 6, the first of them written, so the tree PLRU names way 0. With AW held, lookups of banks 1 to
3 evict their dirty tag lines until the write-back buffer holds 64 and takes no more. The case waits for exactly 64
answered evictions and 200 cycles without another, because the buffer takes only about one eviction every 12 cycles in
this traffic and a fixed wait can end while it still has room. A clean walk then starts the read-out of way 0, which cannot
pass beat 0. A miss in the same set must take way 1, the tree's choice among ways 1 to 3, and be answered within 300
cycles. Six lookups of the tag line under read-out wait for it, twelve lookups of the set's other tag lines must each be
answered within 40 cycles, and after AW is released the tag line must have been written back once and never fetched again.

An earlier form of the case waited a fixed 800 cycles for the buffer to fill. The buffer still had room then (in that
form of ``+test=eviction`` the 64th eviction was taken only at about cycle 15,400), so the read-out of way 0 finished at
cycle 15,083, the miss correctly replaced the now clean way 0, and the case failed on its own wrong premise with "lookup 1
of a resident tag line of bank 0 took over 40 cycles". The refill of the written-back tag line had taken way 2 and waited
for its write response, as the specification requires. That failure came from the bench, with the RTL behaving as
specified.

Case "replay age with reused entries" of ``+test=ordering`` parks seven lookups of tag line A in replay entries 0 to 6 and
one of B in entry 7. After A's fill, three lookups of C take entries 0 to 2, one of D entry 3 and three more of C entries
4 to 6. D's fill frees entry 3, which a seventh lookup of C takes while B's lookup still waits in entry 7. B's fill then
frees entry 7 for an eighth lookup of C. All eight lookups of C must answer in the order of acceptance, so the age of
entry 3 against the reused entry 7 is checked.

Planted faults
--------------

The checks below were seen to fail on a fault planted in a scratch copy of the RTL outside the repository, switched on by
a plusarg in that copy only. The same build passes every run with no fault on. The replay-age case was seen to fail on
bank mutant 4 (below). The first-ready window of "first cycle after rst_n" and STATUS reading 1 after ``hresetn`` have not
been seen to fail on a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run and case
     - Planted fault
     - Failing line
   * - eviction, M1
     - ``bank_exec.sv``: the way under read-out is not taken out of the fill victim choice (``tway_free`` without
       ``~engine_way``)
     - ``M1: miss of tag line 4000929200 not answered within 300 cycles while tag line 4000921600 of its set is read
       out`` (cycle 16,267)
   * - fabric_reset, hresetn in mid-traffic
     - ``core_regs.sv``: the ``clk``-side error counts are reset by ``rst_n`` only, not by ``hresetn``
     - ``AHB read 02c = 01000000, expected 00000000`` (cycle 1,431)
   * - core_reset, rst_n in mid-traffic
     - ``ahb_regs.sv``: the ``hclk``-side status word is reset by ``hresetn`` only, not by ``rst_n``
     - ``STATUS 00000005 4 hclk cycles into rst_n, expected 0`` (cycle 1,914)

Mutants
-------

The mutants check draws 30 mutants over all modules and 20 more in control logic. We ran it at seed 0 at both levels
with this testbench (commit d98cca9), as ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``.
Both levels passed:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``tag_bank``
     - 29 of 30 caught
     - 20 of 20
     - 23 (bank 24 of the older draw)
   * - ``slc_tag_engine``
     - 29 of 30 caught
     - 20 of 20
     - 15

Before this testbench the survivors at seed 0 were bank mutants 4 and 24 and top mutants 16, 28, 94 and 105. The top's
numbers are those of the draw before the clean queue's send entries were restructured. The same changes are drawn now as
15, 28, 94 and 104. The draw of the current RTL added top 22, which survived the bench until the case
``fabric_quarter_rate``. Their records:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Record
   * - bank 4
     - ``bank_replay.sv:240``: a new park at any entry but 7 clears ``older[3][7]``, and a park at entry 7 keeps it, so
       entry 3 can take an entry 7 that parked after it for an older one
     - Caught by ``+test=ordering``, case "replay age with reused entries": ``port 0: response with ID 250 at cycle 5693,
       no such request outstanding``. The case that reused only the last entry missed it, because the parks that came
       between cleared the stale bit.
   * - bank 24
     - ``bank_issue.sv:322``: bit 2 of the issue register's ID stuck at 0 when an install step takes the register
     - Equivalent, left as a survivor. An install step never responds, parks or starts the read-out engine, and the ID of
       an operation reaches an output only through a response (``rsp_id``), a park (``park_id``) or a tag-line clean
       (``start_id``). The proof did not decide it within its time.
   * - top 16, now 15
     - ``bank_tagstore.sv:111``: ``write_soon[0]`` of ``u_bank3`` is high for a merged word of either tag-store SRAM
     - Survivor. It changes timing only: an evict read of words 0 and 1 can wait one cycle longer behind a partial write to
       words 2 and 3, and the operations that read the tag store wait with it. The evict port is inside the top, so the
       ports see at most a write-back that leaves a cycle later, and no bound or order in the specification tells that
       from a legal arbitration. No bench case is written for it.
   * - top 22
     - ``cdc_handshake.sv:53``: ``src_busy`` of the status crossing stuck at 0, so the ``clk`` end sends a new word on
       every edge without waiting for the acknowledge
     - Caught by ``+test=fabric_reset,fabric_reset_restore,fabric_quarter_rate``: with ``hclk`` at exactly four ``clk``
       periods every sample lands on the same phase of the request toggle, so STATUS[0] never reads 1 (``no request port
       ready 300 cycles after rst_n rose``). At the 2.5 ns ``hclk`` of the other runs the words only arrive fresher, which
       no rule forbids. The case runs ``hclk`` slower than its 400 MHz, on the reading that the clocks have no relation.
   * - top 28
     - ``tag_bank.sv:575``: the replay queue of ``u_bank0`` sees the read-out engine idle at all times
     - Caught by ``+test=eviction``, case M1: lookups parked on the tag line under read-out reissue every cycle and hold
       back the lookups of the other tag lines (``M1: lookup 0 of a resident tag line of bank 0 took over 40 cycles``).
   * - top 94
     - ``bank_fill.sv:141``: ``u_bank2`` sees a free fill slot at all times
     - Caught by ``+test=eviction``, the tag-line step with every fill slot held (``tag-line step with every fill slot held:
       write-backs ...``).
   * - top 105, now 104
     - ``range_walker.sv:233``: a constant bit inverted in the walker's setup step, so ``work_up`` is loaded at the wrong
       step
     - Caught by ``+test=walker``, the walks that start in a region outside the slice pattern (``unexpected walker clean
       command line 000495c80``).

Coverage in the same runs: 97.9% of lines and 97.5% of branches of the bank, 98.6% of lines and 98.1% of branches of the
whole design. The gate-level runs (``gatesim``) were not run with this testbench.

Protocol models
---------------

The ordering and replay rules are the engine's main job, so they were model-checked in Murphi before the miss, replay,
merge-buffer, write-back and walker RTL was written. ``make model`` runs both with ``rumur`` outside CI, and "Protocol
models" gives their sizes, checks and planted faults.

- The message model covers ports, merge buffer, one bank, clean queue, write-back buffer, AXI and the walker, at the smallest
  sizes at which requests collide. It checks ownership of lines and ways, that responses and the memory at done carry the
  latest acknowledged tags, per-port order on one line, and that nothing deadlocks.
- The pipeline model follows one bank edge by edge with its stalls and bypasses and checks that no read returns a stale
  word, that no write or operation is lost, and that every operation offered is performed.

On commit 131f10a, at 2 threads, the message model explored 1,307,240 states (three requests in all) and the pipeline
model 1,935,352 (four operations a run), both with no error, in 38 s and 42 s; all 20 planted faults were caught, each
on its own error ("Protocol models", section Results). Four counterexamples found while writing them are now rules of this specification:

- A tag line under read-out, for a clean as for an eviction, cannot be replaced until the write-back buffer has its last
  beat (fill slots, eviction and fills).
- A tag-line operation counts as gone only when its last beat has been accepted, and walk done counts from there (range
  walker and its done rule).
- A tag-line operation parks behind every operation parked in its tag line (replay queue).
- A parked operation's replay entry stays until the reissued operation has passed the tag-line check again (replay queue).

The pipeline model follows the frozen pipeline: the issue register, the tag-store read at b+3, directory writes loaded at
b+3 and written at b+4, and two bypasses in both the data-line and the tag-line directory. Its cuts (four operations a
run; the message model's three requests) are stated with the models ("Protocol models").

Both models leave out the AHB side, parity errors, more than one bank and the timing of AXI beyond its order. Each
counterexample has a bench case in "Design review".
