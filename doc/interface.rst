=======================
Tajumulco-SLC interface
=======================

``slc_tag_engine`` answers tag and directory requests for one system-cache slice on two request ports, sends clean commands
to the slice's data arrays, fills and writes back tag lines over AXI, and takes configuration and range commands over
AHB-Lite. Everything but the AHB side runs on ``clk``. The AHB side runs on ``hclk``, which is asynchronous to it.

This is what is seen at the ports and registers. How the engine is built, its sizes and the throughput figures are in
the plan, "Tajumulco-SLC tag engine".

Addresses
=========

A is a 40-bit byte address. The engine works on 64 B lines (L = A[39:6]). The bank is A[7:6]. Each line carries 16 bits of
tags, granule g (A[5:4] = g) in bits [4g+3:4g]. Tags of the lines of bank b inside one 8 KB region (tag line T = A[39:13])
are stored in DRAM as one 64 B tag line at ``TAG_BASE + ({T, b} << 6)``. The sum is taken modulo 2^40, so a tag region that
passes the top of the address space wraps to address 0. Beat k of that burst is tag word k = A[12:11], and field f = A[10:8]
of the word holds bits [16f+15:16f].

Ports
=====

Inputs are sampled and outputs change at the rising edge of their clock. Every valid/ready pair transfers at an edge at which
both are high. Every output is a function of flops alone, or a constant, so no output depends on an input in the same
cycle. The engine holds a valid and its payload stable until the transfer. It does not require its neighbours to hold a valid.

Clocks, resets and test (north edge)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously, released through a synchronizer
   * - ``hresetn``
     - in
     - 1
     - Reset of the ``hclk`` domain, as ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test. The reset pins then drive their domains directly. 0 in functional use.
   * - ``scan_in``
     - in
     - 64
     - Scan chain inputs: bank b on [12b+11:12b], the top's ``clk`` chains on [61:48] and its ``hclk`` chains on
       [63:62]
   * - ``scan_out``
     - out
     - 64
     - Scan chain outputs, numbered as ``scan_in``

Request ports 0 and 1 (west edge, ``clk``)
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``reqN_valid``
     - in
     - 1
     - Request present
   * - ``reqN_ready``
     - out
     - 1
     - The port takes a request. Driven from a flop.
   * - ``reqN_addr``
     - in
     - 40
     - Byte address. A[5:0] are ignored.
   * - ``reqN_op``
     - in
     - 3
     - Operation, see below
   * - ``reqN_tags``
     - in
     - 16
     - New tags, used by TAG_WRITE only
   * - ``reqN_gmask``
     - in
     - 4
     - Granule mask, used by TAG_WRITE only. Bit g selects granule g.
   * - ``reqN_id``
     - in
     - 8
     - Request ID, returned with the response

Response ports 0 and 1 (west edge, ``clk``)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``rspN_valid``
     - out
     - 1
     - Response present
   * - ``rspN_ready``
     - in
     - 1
     - The requester takes the response
   * - ``rspN_id``
     - out
     - 8
     - ID of the request answered
   * - ``rspN_hit``
     - out
     - 1
     - The line was in the directory
   * - ``rspN_way``
     - out
     - 3
     - Directory way of the line
   * - ``rspN_state``
     - out
     - 2
     - 0 invalid, 1 shared, 2 unique. Code 3 is never sent.
   * - ``rspN_dirty``
     - out
     - 1
     - Dirty bit of the entry
   * - ``rspN_tags``
     - out
     - 16
     - The line's tags
   * - ``rspN_err``
     - out
     - 1
     - The operation failed, see errors below

Clean command and completion (east edge, ``clk``)
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``cln_cmd_valid``
     - out
     - 1
     - Clean command present
   * - ``cln_cmd_ready``
     - in
     - 1
     - The data-array side takes the command
   * - ``cln_cmd_line``
     - out
     - 34
     - Line address A[39:6]
   * - ``cln_cmd_way``
     - out
     - 3
     - Directory way that holds, or held, the line
   * - ``cln_cmd_op``
     - out
     - 2
     - 1 clean (write back, keep), 3 clean and invalidate (write back, drop)
   * - ``cln_cmd_id``
     - out
     - 4
     - Command ID, 0 to 15
   * - ``cln_cpl_valid``
     - in
     - 1
     - Completion present
   * - ``cln_cpl_ready``
     - out
     - 1
     - The engine takes the completion. High from the cycle after the ``clk`` domain is ready (out of reset, banks
       initialized, configuration arrived) until the next ``rst_n``.
   * - ``cln_cpl_id``
     - in
     - 4
     - ID of the completed command

AXI4 manager (south edge, ``clk``)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - Read address handshake
   * - ``axi_arid``
     - out
     - 4
     - {bank, fill slot}
   * - ``axi_araddr``
     - out
     - 40
     - Tag-line address, 64 B aligned
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - Always 3 (four beats), 4 (16 B), 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - Read data handshake. ``axi_rready`` falls for at least one cycle after every beat taken, so R takes at most one
       beat every two cycles.
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 4, 128, 2, 1
     - Read data. Beat k carries tag word k. Bit 1 of ``axi_rresp`` marks an error (SLVERR, DECERR). OKAY and EXOKAY
       are taken alike.
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake
   * - ``axi_awid``
     - out
     - 4
     - Always 0
   * - ``axi_awaddr``
     - out
     - 40
     - Tag-line address, 64 B aligned
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - Always 3, 4, 1
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 128, 16, 1
     - Write data. Strobes all ones, ``axi_wlast`` on beat 3.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 4, 2
     - Write response. ``axi_bid`` is not read. Bit 1 of ``axi_bresp`` marks an error.

The other AXI4 signals (lock, cache, protection, QoS, region, user) are not ports. The interconnect supplies their defaults.

AHB-Lite subordinate (north edge, ``hclk``)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Subordinate select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - Only NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (word). Other sizes get an ERROR response.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer finished
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - Transfer finished
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

Requests and responses
======================

Every accepted request gets exactly one response, on the same port, with the request's ID. Responses of one port may return
in any order, except that the responses to one port's requests on one line return in request order (TAG_WRITE
acknowledgements and the reserved code aside). The requester keeps IDs unique per port among its outstanding requests. A
request is outstanding from its acceptance until its response has been taken. The testbench asserts both rules.

A port takes its requests into an input register and one skid entry, and passes them on one at a time, in order, to the
banks and the merge buffer. A request that has to wait (its bank busy, its line held in the merge buffer, the merge
buffer full) therefore holds back every later request of that port, whatever bank they go to. Each port has 11 response
credits. A credit is taken when a request is accepted and given back when its response enters the port's output
register, so with ``rspN_ready`` held low a port takes at most 12 requests and then holds ``reqN_ready`` low.

Response fields that the table below does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 6 16 44 34

   * - Code
     - Name
     - Effect
     - Response
   * - 0
     - LOOKUP
     - None
     - ``hit``, ``way``, ``state``, ``dirty`` of the entry (all 0 on a miss), the line's tags
   * - 1
     - TAG_WRITE
     - Posted. The granules with ``gmask`` = 1 take the request's tags.
     - Acknowledged at once from the merge buffer, all fields 0
   * - 2
     - ALLOC_SHARED
     - Hit: state becomes shared, dirty kept. Miss: a way is allocated (see allocation below) and written with state
       shared and dirty 0.
     - ``hit`` = the line was present, ``way``, final ``state``, ``dirty``, tags. After a dirty victim ``hit`` is 0.
   * - 3
     - ALLOC_UNIQUE
     - As 2, with state unique
     - As 2
   * - 4
     - SET_DIRTY
     - Hit: dirty becomes 1. Miss: none.
     - ``hit``, ``way``, ``state``, ``dirty`` after the operation (all 0 on a miss), tags
   * - 5
     - SET_SHARED
     - Hit: state becomes shared. Miss: none.
     - ``hit``, ``way``, ``state`` after the operation, ``dirty`` (all 0 on a miss), tags
   * - 6
     - INVALIDATE
     - Hit: the entry becomes invalid, dirty data are dropped and no clean command is sent. Miss: none.
     - ``hit``, ``way``, ``state`` and ``dirty`` before the operation (all 0 on a miss), tags
   * - 7
     -
     - None
     - ``err`` = 1

Tags returned are the line's current tags, including earlier TAG_WRITEs to that line as stated under where requests meet.
The tags of a line do not depend on whether the line is in the directory, and allocation and
invalidation do not change them.

Allocation
----------

A way cannot be chosen while it has a clean pending or its entry is in the allocation-pending state. A miss allocates the
lowest-index invalid way that can be chosen. With none, it follows the PLRU tree from node 0, and where the subtree that a
node points to has no way that can be chosen it takes the other one. If no way can be chosen, the allocation waits until the
next clean completion or the next departure of a waiting request of that bank, and then tries again.

A clean victim (valid, not dirty) is replaced silently. A dirty victim is removed from the directory at once and sent on
``cln_cmd`` as a clean and invalidate of its line and way. The new line holds the way from then on, and the allocation's
response waits for that command's completion. It is sent with ``hit`` = 0.

The PLRU state of a set is a 7-bit tree. Node 0 chooses between ways 0 to 3 and 4 to 7, nodes 1 and 2 between the pairs of
each half, and nodes 3 to 6 between the ways of pairs (0, 1), (2, 3), (4, 5) and (6, 7). A node of 0 points to the lower
half. Every port operation that hits (INVALIDATE included) and every allocation sets the nodes on its way's path to point
away from that way. TAG_WRITE and walker operations leave the PLRU state alone. All nodes are 0 after the initialization
that follows ``rst_n``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests meeting on
     - Outcome
   * - One line, one port
     - Request order. Each response reflects every earlier request of that port to that line.
   * - One line, two ports
     - Either order, whether in one cycle or not. Each response reflects the state after the requests before it in the
       order taken. A request accepted after the response of another request has been taken is ordered after that request.
   * - TAG_WRITE, then a request to the same line
     - A later request of the same port sees the write. A request of the other port sees it if it was accepted after the
       write's acknowledgement was taken, and may or may not see it otherwise. A request other than TAG_WRITE to a line
       that the merge buffer holds waits until that entry has drained to its bank, and the bank performs the two in that
       order.
   * - Two TAG_WRITEs to one line
     - Per granule, the later write wins. Two that reach the merge buffer in the same cycle from the two ports are taken
       one cycle apart, the port that goes first alternating, so they are applied in either order.
   * - TAG_WRITE and a merge-buffer entry being drained
     - The write takes a new entry behind the draining one. The tags end as if the two were applied in acceptance order.
   * - TAG_WRITE and a full merge buffer
     - Every TAG_WRITE needs a free entry, also one that would merge. With all 8 entries held it waits at the head of its
       port, and the port's later requests wait behind it.
   * - A request to a line with an older request waiting (for a tag-line fill, a clean completion or an allocation in
       progress)
     - It waits behind it. The line takes requests in the order its bank received them.
   * - A request to a line whose clean is pending (a walker clean or an allocation victim)
     - It waits for the completion. A line cleaned and invalidated then misses.
   * - A request to a line being allocated (allocation response not yet sent)
     - It waits until the allocation's response has been sent. Allocation pending is never seen in a response.
   * - One directory way with a clean pending
     - No allocation takes it until the completion.
   * - Requests to different lines, in one bank slot or one tag line
     - Order free. Their effects are independent, except that allocations into one set take their ways, and evict their
       victims, in the order in which the bank performs them.
   * - Walker, port 0, port 1 and the merge-buffer drain on one bank
     - Order free. The bank takes one request a cycle, chosen round-robin among the four. The drain goes first when a port
       request meets its line, when the walker waits on it, or when the buffer holds more than 6 lines. A forced drain
       yields every other turn to a walker that has an operation ready. A bank holds at most 8 waiting operations: walker
       line operations waiting for their clean completion, walker tag-line operations parked behind them, and requests
       waiting for a fill, a completion or an older request of their line. It takes a request only while its free places
       cover every operation already in its pipeline, so with all 8 taken it takes nothing from either port, the walker or
       the drain. A walk can thus hold all 8 places of a bank while clean completions are held back, and hold up the ports
       there. An allocation that arrives then waits, and takes its way only when it is performed.
   * - Responses to one port from several banks and the merge buffer in one cycle
     - All are taken in that cycle, and none waits or is lost. Their order is free (the response FIFO takes them in bank
       order, the acknowledgement last).
   * - Misses on more tag lines of one bank than it has fill slots
     - A bank fetches at most four tag lines at a time. Requests on further tag lines wait in the bank, and which tag line
       is fetched next is free. Requests on one tag line share one fill.
   * - A walker line operation and a request on one line
     - Either order, as for two ports
   * - A request to a line in the range of a running walk
     - Either order with the walker's operation on that line. A line allocated or made dirty after the walker's operation
       on it is left as it is at done.
   * - A walker tag-line operation and merge-buffer entries of its tag line
     - The operation waits until the entries of that tag line that the buffer held when the walker's cursor reached the
       tag line's last line have drained, and they drain first. Entries that arrive later may land before or after the
       operation.
   * - A walk and TAG_WRITEs into the tag lines it touches
     - Every TAG_WRITE acknowledged before the walk command was written is in DRAM when the walk is done. Later ones may
       or may not be.
   * - A configuration write and a running walk
     - The walk keeps the range and slice fields that it took at its start. ``TAG_BASE`` applies to every fill and
       write-back issued after it has arrived on the ``clk`` side, at most 8 ``hclk`` cycles after the end of the write's
       data phase (one transfer of the crossing may be ahead of it).
   * - One write-back entry and a fill of its tag line
     - The fill's AR waits for the write response of every buffered write-back of that tag line. A tag line being written
       back is never read from DRAM before its write response.
   * - Two write-backs of one tag line
     - They take two entries and go out in entry order with one AXI ID, so the later data reach memory last.
   * - Write-backs from several banks
     - The buffer takes one tag line at a time. The bank that sent beat 0 keeps the intake until its beat 3, so the beats
       of two write-backs never interleave. Which bank goes first is free. Write-backs leave on AXI in intake order.
   * - One AXI read ID
     - Each outstanding fill has its own ID. An ID is used again only after the four beats of its previous burst have
       been taken.
   * - Clean commands from several banks
     - The commands of one bank are sent in that bank's order. Commands of different banks interleave in a free order.
   * - One clean-queue entry
     - An ID is reused only after its completion. A completion for an ID that is not outstanding, including one whose
       command has not been sent yet or is sent in the same cycle, is ignored and counted.
   * - A WALK_CMD and a walk in progress
     - The command gets an ERROR response and is ignored.

Clean commands and completions
==============================

Clean commands come from two sources: walker hits on dirty lines (``cln_cmd_op`` 1 for a clean walk, 3 for a clean and
invalidate walk) and dirty allocation victims (op 3). Commands are sent in the order in which they reach the clean queue,
each with the lowest ID from 0 to 15 that is free when the command enters the queue. That can be long before it is sent, so
a command queued behind a stalled one carries the ID chosen on entry. An ID is free again from the second ``clk`` edge after
its completion's transfer. The data-array side must answer each command with exactly one completion
with its ID, in any order. A line with a command outstanding is not touched by the engine until the completion: requests
to it wait, and its way is not reallocated.

AXI transfers
=============

A fill reads one tag line with a four-beat INCR burst of 16 B beats, ``axi_arid`` = {bank, slot}. Up to 16 fills may be
outstanding, four for each bank. A write-back writes one tag line with a four-beat INCR burst, ``axi_awid`` = 0, all strobes
set. Write-backs are sent in buffer order and their write responses return in that order. W beats may be sent before
their AW has been accepted, as AXI4 allows. The AW of a write-back is sent only after beats 0 and 1 of the previous write-back have been
transferred on W and its beats 2 and 3 have been read out of the buffer, so at most two write-backs have their AW accepted
and their W burst unfinished. Up to 64 write-backs may be outstanding. R beats of bursts with different IDs may
interleave.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Error
     - Outcome
   * - R beat with ``axi_rresp`` SLVERR or DECERR
     - The tag line is not installed, and the way it was fetched into is left invalid. Every request that waited for that
       fill completes its directory part and responds with ``err`` = 1 and tags 0. A TAG_WRITE that waited for it is lost.
       A request waits for the fill if its bank reaches it before the fill's slot has finished: every request on that tag
       line accepted before the burst's last beat, and in an otherwise idle bank one accepted up to 4 ``clk`` cycles after
       that beat's R transfer. Fill beats and the install step wait for the bank's pipeline, so in a busy bank that
       window is longer. A request on the tag line whose way the fill took (its victim) waits for the fill too, and then
       misses and starts a fill of its own, without the error.
       ERR_STATUS[7:0] counts one for the burst, however many of its beats failed. The next request to that tag line starts
       a new fill.
   * - B with ``axi_bresp`` SLVERR or DECERR
     - The write-back entry is freed and those tags are lost. ERR_STATUS[15:8] counts one.
   * - Parity error in a directory entry read by a request
     - The request has no effect and responds with ``err`` = 1 and every other field 0. A TAG_WRITE that meets it is lost,
       and a walker operation is skipped. A skipped tag-line operation writes nothing back, and the walk still finishes.
       ERR_STATUS[23:16] counts one for the request, however many entries are bad. The entry is left as it is, so its set
       keeps failing until ``rst_n`` clears the directories.
   * - Completion with an ID not outstanding
     - Ignored, also when the command with that ID has not been sent yet. ERR_STATUS[31:24] counts one.
   * - Reserved operation code 7
     - ``err`` = 1 and no effect. Not counted.

A request checks the eight entries of its data-line set when it uses the directory (every code but 1 and 7) and the four
entries of its tag-line set when it uses the tag line (every code but 7). A walker line operation checks only its data-line
set and a tag-line operation only its tag-line set. The counters saturate at 255.

Registers
=========

The registers are 32 bits wide on ``hclk`` and are accessed with word transfers only.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x534C_4301
   * - 0x04
     - STATUS
     - RO
     - [0] core ready: the ``clk`` domain is out of reset, the banks are initialized and the configuration has arrived.
       [1] walker busy. [2] walk done, set when a walk ends and cleared on the edge that accepts the next command, so
       [1] and [2] never read 1 together. The three bits always come from one state of the ``clk`` side. A WALK_CMD
       write of 0 leaves [2] set. It reads 0 only during that write's data phase, in which [1] reads 1.
   * - 0x08
     - TAG_BASE_LO
     - RW
     - TAG_BASE[31:6] in [31:6]. [5:0] read 0.
   * - 0x0C
     - TAG_BASE_HI
     - RW
     - TAG_BASE[39:32] in [7:0]
   * - 0x10
     - SLICE_MASK
     - RW
     - Mask of A[39:13] in [26:0]
   * - 0x14
     - SLICE_MATCH
     - RW
     - Value of A[39:13] in [26:0]
   * - 0x18
     - WALK_START_LO
     - RW
     - A[31:6] in [31:6]
   * - 0x1C
     - WALK_START_HI
     - RW
     - A[39:32] in [7:0]
   * - 0x20
     - WALK_END_LO
     - RW
     - A[31:6] in [31:6], exclusive. WALK_END holds A[39:6], so the line with A[39:6] all ones is never in a range.
   * - 0x24
     - WALK_END_HI
     - RW
     - A[39:32] in [7:0]
   * - 0x28
     - WALK_CMD
     - WO
     - [1:0] command: 1 clean, 2 invalidate, 3 clean and invalidate. Writing 0 starts nothing. Reads 0.
   * - 0x2C
     - ERR_STATUS
     - RW1C
     - [7:0] AXI read errors, [15:8] AXI write errors, [23:16] parity errors, [31:24] stray completions. Each bit
       written 1 clears that bit of its count, so writing 0xFF to a field clears the field.

Unlisted bits read 0. Every register resets to 0, except ID. TAG_BASE, SLICE_MASK, SLICE_MATCH, WALK_START and WALK_END
reset only while the ``clk`` domain is also in reset or initializing, so they keep their values through ``hresetn`` alone.

Access rules
------------

- OKAY or ERROR is decided in the address phase, before the write data are seen.
- Reads are answered OKAY with zero wait states.
- Writes are answered OKAY with zero wait states. The crossing to ``clk`` is posted with held data.
- A transfer with ``ahb_hsize`` other than 2, read or write, gets the two-cycle ERROR response and has no effect.
- A transfer whose address phase falls while the ``hclk`` domain is still held in reset, in the cycles after ``hresetn``
  rises until its synchronizer releases, gets the two-cycle ERROR response and has no effect. ``ahb_hreadyout`` is high
  and ``ahb_hresp`` 0 while ``hresetn`` is low and no transfer is started, from the second ``hclk`` edge of the reset
  on (the response flops have no reset).
- Configuration writes (0x08 to 0x24) and WALK_CMD writes need the ``clk`` domain. While STATUS[0] reads 0 they get the
  two-cycle ERROR response and change nothing.
- A WALK_CMD write while STATUS[1] reads 1 gets the two-cycle ERROR response and is ignored, whatever its data. The ``hclk`` side
  holds STATUS[1] at 1 from an accepted command until the walk ends, so two commands can never overlap. STATUS[1] also
  reads 1 during the data phase of any WALK_CMD write, one that writes 0 included, so a WALK_CMD write whose address
  phase falls in that data phase gets ERROR.
- Writes to ID, STATUS and unlisted offsets are ignored and answered OKAY. Unlisted offsets read 0.
- Every command, clear or configuration write sends the whole configuration to ``clk`` as one snapshot, so the ``clk``
  side always ends with the last value written to every register and never runs a command against a stale range.
- ERR_STATUS counts in the ``clk`` domain and is sampled across in the status word, which the ``clk`` side sends again as
  soon as the previous one has been acknowledged. A read shows the counts as they were at most 12 ``hclk`` cycles
  earlier, and a clear shows in reads at most 24 ``hclk`` cycles after its data phase. Both bounds follow from the
  synchronizer depths of the two crossings. An error in the cycle in which a clear arrives is kept. Each count changes a
  fixed number of ``clk`` cycles after its event, as below.

  .. list-table::
     :header-rows: 1
     :widths: 22 78

     * - Count
       - Event and delay
     * - AXI read errors
       - The failed burst's last beat passes from the AXI manager to its bank. The count changes 1 ``clk`` cycle later, so at
         least 2 cycles after that beat's R transfer, more while the bank has not yet taken the burst's previous beat.
     * - AXI write errors
       - The B transfer. The count changes 2 ``clk`` cycles later.
     * - Parity errors
       - The bank decides the failed request. The count changes 1 ``clk`` cycle later, at least 2 cycles before the
         request's response is valid.
     * - Stray completions
       - The completion's transfer on ``cln_cpl``. The count changes 3 ``clk`` cycles later.

- A clear is answered OKAY whatever STATUS[0] reads. One written while the ``clk`` domain is in reset or initializing is
  dropped, and until the configuration has arrived after ``rst_n`` there is nothing to clear. One written after
  ``hresetn`` alone, before the first status word has arrived, is sent with the whole configuration like any clear.

Walks
-----

A command walks the lines in [WALK_START, WALK_END) whose A[39:13] satisfies (A[39:13] & SLICE_MASK) == SLICE_MATCH. A range
with WALK_END at or below WALK_START is empty. It issues no operation and ends by the done rule below, so its done waits
for the write-backs that the buffer then holds. The range and the slice fields are taken when the command starts, so later
configuration writes do not change a running walk.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Command
     - Each line in the range
     - Each tag line the range touches
   * - 1 clean
     - Dirty hit: clean command (op 1), dirty becomes 0
     - Resident and dirty: written back, stays valid and becomes clean
   * - 2 invalidate
     - Hit: entry invalid, dirty data dropped, no command
     - Resident: dirty words written back, then invalidated
   * - 3 clean and invalidate
     - Dirty hit: clean command (op 3), entry invalid. Clean hit: entry invalid.
     - As 2

The tag-line rule holds also for a tag line that the range covers only in part, so tags of lines outside the range are
never lost.

A line operation of the walk that sends a clean command finishes when the command's completion arrives. A tag-line
operation finishes when the last beat of its write-back has reached the write-back buffer. Once every operation of the walk
has finished, the engine notes the write-backs then held in the buffer, those buffered before the walk included. The walk is
done, STATUS[1] falls and STATUS[2] sets, when each of those has its write response. Write-backs buffered later do not count,
so done comes within a bounded time whatever the port traffic.

When a walk is done, every clean command of the walk has completed and memory holds the current tags of every tag line the
range touches.

Resets
======

No port takes a transfer while the logic behind it is in reset or initializing. Each crossing between the domains is reset at
both ends when either reset is asserted, so neither reset alone ever makes a command or a configuration transfer. After
``rst_n`` alone the ``clk`` ends stay in reset until the ``hclk`` ends have been reset and released, however short the reset
and whatever the ratio of the clocks.

``rst_n`` alone
---------------

While ``rst_n`` is low and until the banks have cleared their directories and the configuration has arrived again,
``reqN_ready``, ``cln_cpl_ready``, ``axi_rready`` and ``axi_bready`` are 0, and ``rspN_valid``, ``cln_cmd_valid``,
``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are 0. The clear takes 256 cycles after the two-cycle synchronizer has
released, so ``reqN_ready`` is first high at least 258 and at most 300 core cycles after ``rst_n`` rises, with ``hclk``
running and ``hresetn`` high. A request in the first cycle after ``rst_n`` rises is not taken.

Everything in flight on the ``clk`` side is discarded:

- requests accepted and not answered get no response,
- acknowledged TAG_WRITEs still in the merge buffer are lost,
- the tag cache and the write-back buffer are lost, not written back,
- clean commands and AXI transfers in flight are abandoned, which is safe only because their neighbours reset with ``rst_n``,
- a running walk stops. STATUS[1] and STATUS[2] read 0.

On the ``hclk`` side the registers keep their values and reads stay OKAY. STATUS and ERR_STATUS read 0, from at most 4
``hclk`` cycles after ``rst_n`` falls. Configuration and WALK_CMD writes get ERROR until STATUS[0] reads 1. A command that
had not yet reached ``clk`` is dropped. After the banks have cleared their directories, the ``clk`` side asks for the
configuration and takes it again, whole, from the AHB registers. The request ports, STATUS[0] and everything that uses the
configuration stay closed until it has arrived, so with ``hresetn`` held low they stay closed until ``hresetn`` has been
released.

``hresetn`` alone
-----------------

TAG_BASE, SLICE_MASK, SLICE_MATCH, WALK_START and WALK_END keep their values, as the ``clk`` side keeps its copies of them.
The next command, clear or configuration write sends that configuration again, whole, so no sequence of writes makes the
``clk`` side use a value that software did not write. Writing the configuration again with its old values, in any order,
changes nothing on the ``clk`` side. Request, response, clean and AXI traffic go on unchanged, and so does a running walk.
``hresetn`` clears the ``clk``-side error counts and the done flag.

A command or a clear that had not yet reached ``clk`` when ``hresetn`` was asserted is dropped. One that had reached it takes
effect. A configuration write that had not yet been sent reaches ``clk`` with the next command, clear or configuration
write. After ``hresetn`` releases, transfers get ERROR until the synchronizer has released the ``hclk`` domain. STATUS then
reads 0 until the first status word of the ``clk`` side has crossed over, about 6 ``hclk`` cycles, and writes that need
the ``clk`` domain get ERROR until then. That word brings STATUS[0] and STATUS[1] together, so a walk still running shows as
ready and busy at once, and STATUS[2] sets when it ends. ERR_STATUS reads 0 and counts from there.

A clear does not need the ``clk`` domain, so one written in those cycles is sent, with the configuration kept in the
registers.

Both resets
-----------

Asserted together, the two resets act as ``rst_n`` alone with the registers also returned to their reset values. The
configuration registers reset whenever ``hresetn`` is asserted while the ``clk`` domain is in reset or initializing.

Integration rules
=================

- Both clocks run while either reset is asserted, and each reset stays low for at least two rising edges of its own
  clock, since the logic behind it resets on clock edges.
- The neighbours on the request, response, clean and AXI ports reset with ``rst_n``. A neighbour that kept an open burst,
  an outstanding read or an outstanding clean across ``rst_n`` would mix old transfers with new ones.
- The AHB manager resets with ``hresetn`` and starts no transfer while ``hresetn`` is low.
- Each requester keeps its IDs unique per port among its outstanding requests.
- The memory side returns the four beats of each read burst in order. Bursts of different IDs may interleave.
- The data-array side answers every clean command exactly once.
- ``TAG_BASE`` is written after ``rst_n`` and before the first request, and not changed while tag lines are held.
  ``SLICE_MASK`` and ``SLICE_MATCH`` describe this slice's 8 KB regions.
- Requests carry lines of this slice. The engine does not check slice membership of requests.
- ``scan_en``, ``test_mode`` and ``scan_in`` are 0 in functional use.
