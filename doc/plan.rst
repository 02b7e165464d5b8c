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
   :widths: 12 20 22 14 22

   * - Level
     - Module
     - Instances
     - Estimated cells
     - SRAMs
   * - Partition
     - ``tag_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000 each
     - 4 x 256x128, 4 x 32x46
   * - Top
     - ``slc_tag_engine``
     - 1
     - 16,000 of its own
     - 2 x 64x256

In all that is about 112,000 cells and 34 SRAMs. The SRAMs are the platform's ``fakeram_256x128``, ``fakeram_32x46`` and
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

Edges are counted from b, the edge at which the operation enters the bank's input register at the partition pins. An SRAM
access at edge e latches its address at e and delivers data about 240 ps later, so little logic follows an SRAM read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - b
     - Input register at the partition pins
   * - b+1
     - Both data-line directory halves and the four tag-line ways latch their address (the issue slot)
   * - b+2
     - After way compare (8 x 24 bits and 4 x 27 bits), parity check, PLRU read and hit encode, the compare results are
       registered and the tag-line store latches its address
   * - b+3
     - After field select and response assembly, the output register at the partition pins. The data-line directory write,
       if any, latches here.
   * - b+4
     - Tag-line directory write, if any

We say an operation is issued at b+1, when it first reads an SRAM. The pipeline cannot stall after issue, because SRAM read
data are not held. The input register has one skid entry behind it, so an operation can be held at the input stage for a
cycle while ``req_ready``, a flop, catches up.

Directory write slots and forwarding
------------------------------------

An operation that changes a data-line entry (allocation, state change, invalidation, a dirty walker hit) writes the whole
directory half at b+3 from its registered compare results. That write takes the read slot of the operation two behind it,
which waits one cycle at the input stage. Because every operation reads both halves, it waits for a write to either half.
Walks over clean lines and lookups write nothing, so they run at one operation a cycle.

The operation directly behind a writer read the set at b+2, before the write landed. If it is in the same set, it takes the
writer's new entry in place of the one it read, by a bypass at its compare stage that is controlled from the writer's
registered results. So no operation ever sees a stale entry.

The tag-line directory is written at b+4. A tag write that makes a word dirty, a fill that installs a tag line, and a tag-line
clean or invalidation write it. The slot b+4 has the other parity from the directory reads of tag writes (see below), so a
stream of tag writes to one tag-store SRAM runs without a bubble. Operations that read the tag-line entry before such a write
landed, and then use its dirty bits or write it, take the older write's bits as well. Other operations that would read in
the write slot wait one cycle.

Tag-store read-modify-write
---------------------------

A partial tag write reads its 128-bit word at edge e = b+2, registers the read data at e+1, registers the merged word in the
write register at e+2 and writes it at e+3. Only the granules that the mask selects take the new tags.

Each bank keeps a parity bit that toggles every cycle. A tag write issues only when its tag-store read falls on an even slot,
so its write lands on an odd slot. Writes to one tag-store SRAM therefore run at most one every two cycles, and a read on an
odd slot of an SRAM with a write landing there waits.

Consecutive writes to the same word are handled by forwarding:

- The next write to the same word reads at e+2, before the earlier one lands. At its merge stage it takes the write register
  in place of its read data. This mux is a single-cycle loop from the write register through the merge back to itself, placed
  beside each tag-store SRAM, and it is the forwarding loop that the requirements name.
- A lookup, a tag-line clean or an eviction read-out that reads a word at e+2 takes the write register at its output in place
  of the SRAM data.
- A read at e+1 would see neither the SRAM's new word nor the write register, because the merged word arrives at the edge at
  which the read's field select is registered. So an operation whose tag word equals that of a tag write directly ahead of
  it waits one cycle at the input stage, and then takes the write register. The check uses addresses only (bank-local line
  bits A[39:11]), so it needs no compare result.
- A read at e+3 cannot happen, because e+3 is the write's slot. From e+4 on the SRAM holds the new word.

Reservation at issue
--------------------

Since the pipeline cannot stall, a bank issues an operation only when it holds what that operation might need for every
operation between issue and the decision at b+2:

- a replay-queue entry, for every operation that can park,
- a clean-FIFO entry and a clean tag, for every operation that can make a clean command (allocations, walker cleans).

The operation releases both at b+2 when it neither parks nor makes a clean, so hits and all-clean walks release at once. At
most four operations hold a reservation at a time (input stage to b+2), so the 4-entry clean FIFO and the 8-entry replay
queue allow one operation a cycle while they are empty. An operation that cannot reserve waits at the router.

A fill slot is not reserved at issue. A tag-line miss parks in the replay queue, which was reserved, and claims a fill slot
when one is free, oldest miss first. So no operation is lost for want of a slot, and hits keep their full rate while fills
are outstanding.

Replay queue
------------

The replay queue holds 8 parked operations in arrival order. An operation parks when:

- its tag line is absent (a tag-line miss) or being filled or evicted,
- its line has a clean pending (a walker clean or a victim),
- its data-line entry is in the allocation-pending state,
- an older operation to the same line is parked. A line stays busy until its last parked operation has reissued.

An allocation whose victim is dirty also waits here, holding its response until the victim's clean completes.

Parked operations reissue through the pipeline in arrival order once their reason clears, ahead of new operations from the
router. An operation that must wait again keeps its place, and younger operations to its line stay parked behind it. So
operations to one line take effect in the order in which the bank received them, whatever their source. Operations to other
lines go on, so responses of one port can return out of order.

Fill slots, eviction and fills
------------------------------

Each bank has four fill slots. A slot is claimed by the oldest parked miss whose tag line has none, serves every operation
parked on that tag line, and is held until the fill is written.
On claiming a slot the bank chooses the way: an invalid way first, else the tag-line PLRU way among ways that are not being
filled or evicted and have no parked operations. A tag line with parked operations is never chosen, so a fill cannot be
undone before the operations that waited for it have replayed. If no way can be chosen, the miss waits.

A dirty victim is read out first. Its four words go to the evict port in beat order, each read through the same forwarding as
a lookup, and only when the evict output has room, because read data are not held. While the read-out runs, the victim stays
in the tag-line directory in the evicting state and operations to it park. The bank frees the entry after beat 3 has been
accepted. By then the top has entered the tag line in the write-back table (see the write-back buffer below), so a later miss
on the victim sends a fill that finds it there and waits for its write response.

The bank sends the fill request only once the way is free. Fill beats are then never held for a read-out and never block the
read channel, which all banks share. Each beat is written to the tag store as it arrives, in its own write slot, and new
operations are not issued into a slot that an accepted beat needs. After beat 3 the tag-line directory entry is written
(valid, all words clean) and the parked operations replay.

A fill with an AXI error on any beat installs nothing. The slot frees and every operation parked on it replays once with an
error flag. It completes its directory part and answers with the error bit set and tags of zero. The next miss on that tag
line sends a new fill.

Allocation and pending cleans
-----------------------------

Allocation takes an invalid way first, lowest index first, else the PLRU way. Ways with a clean pending and ways in the
allocation-pending state are never chosen. If no way can be chosen, the allocation parks until one can.

A clean victim is replaced silently, and the new line is written with its final state at b+3 as its response leaves. A dirty
victim is handed to the clean path as a clean-and-invalidate of its line, the new line is written with state 3 (allocation
pending), and the allocation waits in the replay queue. When the victim's clean completes, the allocation reissues, writes the
entry's final state and sends its response.

A bank keeps up to 8 cleans outstanding, named by a 3-bit clean tag, and records each one's line and way. Cleans wait in the
bank's own 4-entry clean FIFO for the top's clean queue. Until a clean completes, its line and its way are both in transit,
so three rules hold:

- An operation to a line with a clean pending parks until the completion.
- A way with a clean pending is not allocated until the completion.
- A newly allocated line stays in the allocation-pending state until its allocate response leaves, and operations to it park
  until then.

Walker operations in the bank
-----------------------------

The walker's line operations (bank codes 8, 9 and 10) use the data-line directory only. They never read or fill the tag line,
so a walk costs no fills. A dirty hit under a clean command makes a clean command and clears the dirty bit. Under a
clean-and-invalidate it makes a clean command and invalidates the entry. Under an invalidate it invalidates the entry and
drops the dirty data, with no command. Under either invalidating command a clean hit is simply invalidated.

The tag-line operations (codes 12 and 13) do nothing for a tag line that is not resident. A resident dirty tag line is read
out on the evict port as for a victim, and its word-dirty bits are cleared after beat 3 is accepted. Code 13 then invalidates
the tag line, always after writing back its dirty words. Tags of lines outside a partly covered tag line are therefore never
lost, and no stale tag line stays valid after an invalidating walk.

Walker operations obey the same line parking rules as port operations.

Initialization
--------------

After ``rst_n`` releases, each bank clears its directories. It writes zero rows to the 256 data-line sets (both halves in one
write) and, at the same time, to the 32 tag-line sets, so the clear takes 256 cycles. The PLRU flops reset to zero. The tag
store is not cleared, because no tag line is valid. ``req_ready`` stays low until the clear is done and ``init_done`` rises.

Bank ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group
     - Signals
     - Use
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``, ``init_done``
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
     - Beats 0 to 3 of one slot at a time, in order
   * - Evict
     - ``evict_valid``, ``evict_ready``, ``evict_tline``, ``evict_beat``, ``evict_data``
     - Beats 0 to 3 in order, tag-line number on every beat
   * - Status
     - ``parity_err``, ``busy``
     - One-cycle pulse for each parity error. ``busy`` while operations are in flight or parked or cleans are pending.

These are about 500 signal pins: 222 inputs and 279 outputs, of which the 128-bit fill and evict data make half.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``req_port`` x2
     - Input register and one skid entry at the west edge. ``reqN_ready`` is a flop, low in reset and initialization, and
       high only with a response credit and room for the transfer.
   * - ``router``
     - Bank select by A[7:6]. For each bank a round-robin choice among walker, port 0, port 1 and merge-buffer drain.
   * - ``merge_buffer``
     - ``MERGE_ENTRIES`` line entries (8), each with line address (34 bits), tags (16) and granule mask (4)
   * - ``rsp_xbar``
     - For each port a response FIFO of 10 entries, one for each credit, fed by the four banks and the merge buffer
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
port's requests in order for each bank. A port request whose line the merge buffer holds waits at the router until that
entry has drained to the same bank, and the bank then keeps the two in order. The router also holds a bank's requests while
the bank's ``req_ready`` is low.

A port has 10 response credits. A credit is taken when a request is accepted and returned when its response leaves the port,
so the response FIFO can never overflow even though the banks cannot be stalled. The derivation of 10 is under latency and
throughput below.

Merge buffer and its drain rules
--------------------------------

A partial tag write from either port goes into the merge buffer, which acknowledges it at once. A write to a line already
held merges into that entry, later granules winning. Two writes to one line in the same cycle merge in either order. A write
to a new line takes a free entry, and a full buffer stalls tag writes by holding ``reqN_ready`` low.

Each entry drains to its bank as one bank tag write carrying the merged granule mask. The buffer offers each bank one entry a
cycle, the one that a waiting port request or the walker needs if there is one, else its oldest for that bank. So up to four
entries drain in a cycle, one for each bank. This is what lets two tag writes a cycle pass
through. An entry chosen for draining takes no further merges, and a write to its line that arrives later takes a new entry
behind it.

The drain is one of the four round-robin sources of its bank, and it goes first:

- when a port request meets its line,
- when the walker waits on it,
- when the buffer is more than three quarters full (more than 6 of 8 entries).

``MERGE_ENTRIES`` is 8, and 4 to 10 are accepted after trial synthesis, with throughput unchanged. The floor of 4
is derived under latency and throughput below.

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

The walk is done only after:

- every line and tag-line operation of the walk has left the banks,
- every clean command issued by the walk has completed,
- the write-back buffer is empty, with every write response received, including write-backs buffered before the walk started.

Done therefore means that memory is current for the range. Note that port traffic that keeps evicting dirty tag lines during
a walk delays done, since the buffer must drain.

Clean queue
-----------

The clean queue has 16 entries and sends commands on ``cln_cmd`` in arrival order, with the entry index as ID. The eastern
banks' cleans are merged east of the keep-out, so three bank inputs reach the queue. A completion on ``cln_cpl`` frees its entry
and returns the clean tag to the owning bank. Completions may come in any order. A completion for an ID that is not
outstanding is ignored and counted.

Four banks can have 32 cleans outstanding between them, more than the queue holds. The banks' 4-entry FIFOs absorb the
difference, and their reservations mean that no clean is ever lost.

Write-back buffer
-----------------

The write-back buffer holds 64 tag lines in two 64x256 SRAMs. Its address table, in flops, holds each entry's tag-line number
and bank (29 bits) and its state. The top accepts beat 0 of an eviction only when an entry is free, and enters the tag line in
the table in the cycle that it accepts beat 0. The entry is freed when its write response returns.

The bank frees its own directory entry only after beat 3 has been accepted. So from the moment a victim leaves a bank's
directory, the write-back table holds it, and a later fill of that tag line is matched against the table and waits for the
entry's write response. The evict data themselves travel through at most two register stages (at the bank's pins in the spine,
and at the merge point of the eastern banks) to the buffer, and the match does not depend on where they are.

Several entries may hold one tag line, for instance a tag-line clean followed later by an eviction. Their writes go out in
entry order on one AXI ID, so the latest data reach memory last, and a fill waits until no entry holds its tag line.

AXI manager
-----------

The manager sends each bank's fill requests as AR bursts (INCR, four beats of 16 B, ID = {bank, slot}) after checking them
against the write-back table, and routes R beats to the bank by ID. Write-backs go out as AW and W bursts in entry order with
ID 0, and B responses free entries in order. The manager sends at most one AW ahead of its W data. The fill data path from the
south edge reaches all four banks through two register stages.

AHB registers and crossings
---------------------------

The registers live on ``hclk``. Configuration and commands cross to ``clk`` by a toggle handshake with held data. The status bits
cross back through level synchronizers, and the error counters by a second handshake. Each crossing is reset at both ends when either reset is asserted, the other
domain's reset being brought over through a synchronizer, so a reset of one domain never makes a handshake event.

After ``rst_n`` releases, the ``hclk`` side sends the whole configuration again. This takes about ten core cycles once both
domains are out of reset, well inside the 256-cycle directory clear, and the request ports wait for it. While ``hresetn`` is
asserted, the ``clk`` side keeps its reset values, which equal the registers' reset values, and does not wait.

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
     - Bank input register (b)
   * - 3
     - Directory read (b+1)
   * - 4
     - Tag-store read (b+2)
   * - 5
     - Bank output register (b+3)
   * - 6
     - Response FIFO at the router
   * - 7
     - Port output register, ``rspN_valid`` high

That is 7 cycles against the bound of 8. The spare cycle may register the compare before the tag-store read if placed
timing needs it. The partition boundary is registered on both sides and the wires to the farthest bank get no added stage,
so the count is the same for all four banks.

Lookup rate
-----------

Each bank issues one operation a cycle, and hits reserve and release at once. Two ports can therefore keep two banks busy.

A port streams only while it has credits. A credit taken at accept (edge 0) comes back when the response is taken at edge 8
and reaches the ready flop for an accept at edge 9. The loop is 9 cycles, so 9 credits sustain one request a cycle with
``rspN_ready`` high. We give each port 10. The lookup interval figure allows no stall at all in 255 intervals, since the port
rate of one a cycle is also the bound, so the one spare credit covers a response that is delayed by a cycle.

Tag-write rate
--------------

Each tag-store SRAM takes one partial write every two cycles (one read slot and one write slot). With every write of a bank on
one SRAM, which is the case for runs of 16 lines taken in address order, four banks sustain two writes a cycle, the rate of both ports.
So the demand equals the capacity, and the bound of 2.0 has no margin. It holds because nothing else takes a slot in that
stream:

- the drain delivers up to one entry per bank each cycle,
- the word-dirty update writes the tag-line directory in the slot of the other parity,
- same-word writes forward from the write register without a wait.

The merge buffer absorbs the arbitration jitter. An entry spends one cycle entering the buffer and up to one cycle waiting for
its bank's even slot, so at two writes a cycle about four entries are in use. That is the floor of 4 entries, and 8 leave
room for the forced-drain threshold. This rate holds while the tag lines are resident. A tag-line miss costs the fill latency,
and a stream that crosses an 8 KB boundary in all four banks at once stalls the ports for it.

Clean of 1 MB
-------------

A clean of 1 MB of this slice's lines, all clean:

- 1 MB / 64 B = 16,384 lines, 4,096 for each bank,
- one tag-line operation for each bank every 32 lines, 128 for each bank,
- 4,096 + 128 = 4,224 issue cycles for each bank, the four banks in parallel,
- about 20 cycles of start, pipeline, response return and the done check.

That is about 4,244 cycles against 4,400, a margin of about 156 cycles (3.5%). Clean lines need no directory write, the walk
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

Flop estimates against the chain count:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Bank
     - Flops
     - Note
   * - PLRU (7 x 256 + 3 x 32)
     - 1,888
     -
   * - Pipeline, input stage and skid, output register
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
     - about 4,700 estimated, 5,430 in the first RTL
     - about 10% to spare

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
   * - Response FIFOs (2 x 10 x 31) and bank response registers
     - 820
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
     - about 7,000
     - about 12% to spare

The bank fits its twelve chains: the first RTL count is about 5,430 flops. The top gets sixteen, two of them for the ``hclk`` flops, so its estimate of about 7,000
flops fits with room for the first synthesis to come out higher. The first synthesis gives the real count.

Floorplan
=========

Top outline
-----------

The top is a 2:1 rectangle, and its height is fixed by the keep-out. The keep-out is 24 x 24 um, centered at 60% of the width
and 45% of the height. It must clear the south row of banks, which stands on the south edge, with 2 um to spare:

  0.45 H - 12 >= bank height + 2 = 91.8 + 2, so H >= 105.8 / 0.45 = 235.2 um.

We take H = 243 um (900 rows of 0.27 um) and W = 486 um (9,000 sites of 0.054 um). The keep-out then spans x from 279.6 to
303.6 um and y from 97.35 to 121.35 um. It clears the south row by 5.55 um and the north row by 29.85 um. No cells, macros or
routing below M8 enter it.

Banks
-----

A bank is 91.8 um tall (340 rows): the 84 um of the 256x128 macros and their rows. Its width follows from the 54% utilization
at RTL freeze, counting the macros with the cells as the flow does:

  width = (cell area + macro area) / (0.54 x 91.8 um).

The macro area is 4 x 16.72 x 84.0 + 4 x 6.08 x 11.2 = 5,890 um2. With the estimate of 24,000 cells at about 0.15 um2 each
after scan and repair (3,600 um2), the bank is about 191 um wide. At 3,280 um2 of cells it would be 185 um. The measured cell
area at freeze sets the width, which then stays.

The banks stand in two rows of two, with a plain 12 um channel between the columns. North-row banks ``u_bank0`` (west) and
``u_bank1`` (east) stand in R0, south-row ``u_bank2`` and ``u_bank3`` in MX, so the pin edge of every bank faces the spine.
The two rows take 2 x 91.8 = 183.6 um, which leaves a horizontal spine of 243 - 183.6 = 59.4 um (220 rows) between them. The
keep-out falls in the spine, over the channel between the columns.

Inside a bank the four 256x128 macros stand in one row as two facing pairs: directory halves on the west with the directory
logic between them, tag-store halves on the east with the tag-store and fill logic between them. Pipeline control, the replay
queue, the PLRU flops and the four 32x46 macros sit in the middle. Macros keep R0 or a mirror, never a rotation, because their
pins are M4 stubs on one vertical edge. Those edges face the logic.

Spine and west column
---------------------

The spine holds the top logic. The router, response crossbar and merge buffer sit just west of the keep-out, about the middle
of the bank block. The keep-out lengthens the routes to the eastern banks, the south-eastern one most, because the 5.55 um gap
under it carries little. About 650 signals pass it, mostly to the north. The eastern banks' evict data and clean commands are
merged east of it to keep that number down.

The west column takes the rest of the width: 486 - 2 x 191 - 12 = 92 um by the estimate (104 um at 185 um banks). It holds:

- the request and response port registers, on the west edge level with the spine,
- the AHB registers and synchronizers in the north-west, with the AHB, clock, reset and scan pins on the north edge there,
- the AXI manager and the write-back buffer in the south-west, with the AXI pins on the south edge there.

The two 64x256 macros (33.25 x 46.8 um) stand there as a facing pair, 66.5 um side by side. With a pin channel between them
for the hold buffers that their 50 ps hold needs on every input, the pair needs about 85 um. So a bank may grow to about
(486 - 12 - 85) / 2 = 194 um, which is about 25,000 cells at 0.15 um2. A larger bank moves the floorplan. The clean queue's port
registers sit at the east end of the spine, on the east edge.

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
     - About 41 um, within the 59.4 um of the spine's height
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
the long routes. From the router, just west of the keep-out, to the middle of a bank's pin edge is about 105 um for the western
banks and about 155 um for the eastern ones, before any detour around the keep-out. The lookup bound gives those wires no added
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

The self-checking top-level testbench is written from the specification by a different engineer than the RTL. It runs the
banks where they stand, all four instances, with a memory model on AXI and a data-array model on the clean ports, both reset
with ``rst_n``. It asserts the requester's ID rule. Parity errors are injected through the SRAM models.

Planned runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - lookup
     - Isolated hitting lookups for latency, then 256 hitting lookups streamed to one bank
   * - tag write
     - 2,048 partial writes over resident tag lines, then a stream across a tag-line boundary in all banks (its figure is
       reported, not bounded)
   * - clean
     - Walker clean over 1 MB of this slice's lines, all clean
   * - workload
     - Sustained random mix on both ports with walks, checked against the model, giving the activity for power
   * - forwarding
     - Directory and tag-store forwarding and the wait rule, every distance from 1 to 4 cycles
   * - eviction
     - Dirty victims with the clean ports stalled, tag-line evictions with the write-back buffer full
   * - reservation
     - Replay queue full, fill slots exhausted with R delayed, clean FIFOs full
   * - walker
     - Walks under port traffic, partial ranges, each command, done under pending write-backs
   * - errors
     - AXI read and write errors, parity errors, reserved operation, stray completions, AHB errors
   * - core reset
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it ends
   * - fabric reset
     - ``hresetn`` alone in mid-traffic, an access in the first cycle after it ends
   * - ordering
     - Requests meeting on one line, one tag line, one bank slot and one buffer entry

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

No run has been made yet, so the table gives no measured figure.

Protocol models
---------------

The ordering and replay rules are the engine's main job, so they are model-checked in Murphi before the miss, replay,
merge-buffer, write-back and walker RTL is written. ``make model`` runs both models with ``rumur`` (C compiled with ``-O2
-mcx16``) outside CI. Idle fields are undefined to keep the state count down, and a model that runs past five minutes is cut
down.

- The message model covers ports, merge buffer, one bank, clean queue, write-back buffer, AXI and the walker. It uses the
  smallest sizes at which requests collide: two ports with one outstanding request each, three lines in one set of two ways,
  two tag lines for one tag-line way, one entry each in the merge buffer, clean queue and write-back buffer, one fill slot, and
  one tag bit per line. A message that a state does not expect is an error. It checks that a line owns at most one way, that a
  way in transit is not reused, that every response and the memory after done carry the latest acknowledged tags, that one
  port's operations on one line keep their order, and that nothing deadlocks.
- The pipeline model follows one bank cycle by cycle, from the input stage to b+5, with all its tables at small sizes: one
  data set of two ways, one tag-line set of one way, one tag line of two words in one SRAM, a replay queue of two, one fill
  slot and one clean-FIFO entry. It has only the stalls and bypasses stated above: the input-stage hold, the directory bypass,
  the tag-store forwarding, the wait rule and the slot parity. It checks that no read returns a stale word, that no write is
  lost, that no issued operation is dropped, and that nothing deadlocks.

Both leave out the AHB side, parity errors, more than one bank and the timing of AXI beyond their order. Neither model has been
run yet. Their results, and what their writing forces us to decide, will be entered here, and each counterexample becomes a
bench case.
