====================
Takahe-LPM interface
====================

This document specifies what you see at the ports and registers of
Takahe-LPM, at the top (``takahe_lpm``) and at the pipe partition
(``lpm_partition``). The lookup flow, clocks, resets and sizes are described
in the Takahe-LPM specification. Widths below are given for the three ring
lanes of the design (``RING_LANES`` = 3).

Top ports
=========

Every pipe has the same eight ports, named with its pipe number *N* from 0 to
7. Inputs on the half and update clocks are sampled on the rising edge of that
clock, which the block derives from ``core_clk`` as the Takahe-LPM
specification describes in section Divider phase.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``half_rst_n``
     - in
     - 1
     - async
     - Half domain reset, active low
   * - ``update_rst_n``
     - in
     - 1
     - async
     - Update domain reset, active low
   * - ``clk_phase``
     - in
     - 2
     - core
     - Core/4 count of the neighbours' clock dividers
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - scan
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan
     - Scan chains 0 to 35
   * - ``pipeN_key_valid``
     - in
     - 1
     - half
     - Key valid
   * - ``pipeN_key_ready``
     - out
     - 1
     - half
     - Key accepted when high together with valid
   * - ``pipeN_key_dst``
     - in
     - 32
     - half
     - Destination address
   * - ``pipeN_key_tag``
     - in
     - 16
     - half
     - Tag, returned with the result
   * - ``pipeN_res_valid``
     - out
     - 1
     - half
     - Result valid for one half clock, no ready
   * - ``pipeN_res_tag``
     - out
     - 16
     - half
     - Tag of the key
   * - ``pipeN_res_data``
     - out
     - 32
     - half
     - Next-hop data, 0 for a miss or an error
   * - ``pipeN_res_status``
     - out
     - 2
     - half
     - 0 hit, 1 miss, 2 error
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - half
     - AXI4-Lite slave with a 16-bit byte address and 32-bit data
   * - ``upd_valid``
     - in
     - 1
     - update
     - Update word valid
   * - ``upd_ready``
     - out
     - 1
     - update
     - Update word accepted when high together with valid
   * - ``upd_data``
     - in
     - 96
     - update
     - Update command word

The AXI4-Lite ports are ``awvalid``, ``awready``, ``awaddr[15:0]``,
``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
``araddr[15:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``
and ``rresp[1:0]``, each with the prefix ``axi_``. ``awprot`` and ``arprot``
are not used.

Pipe ports
----------

A key is transferred at a half rising edge on which ``pipeN_key_valid`` and
``pipeN_key_ready`` are both high. Ready is low while the pipe has
``INFLIGHT_MAX`` (32) lookups in flight and while the logic behind the port is
in reset. A result is driven for exactly one half clock and cannot be held
off, so your pipe must take it in that cycle. A pipe receives at most one
result per half clock. Results return in any order, and the tag identifies
them. Every accepted key returns exactly one result unless a reset discards
it.

Update stream
-------------

A command is transferred at an update rising edge on which ``upd_valid`` and
``upd_ready`` are both high. The engine applies commands in the order they
arrive. Bits 95:92 hold the command.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Command
     - Fields
   * - 0
     - No-op
     - None
   * - 1
     - Node write
     - [91:89] stage, [88:87] bank, [86:79] index, [62:0] node word without
       its parity bit. The engine computes bit 63.
   * - 2
     - Result write
     - [91:78] result pointer, [31:0] next-hop data. The engine adds the
       SEC-DED check bits. A pointer whose index is below 256 writes that
       index in all eight banks.
   * - 3
     - Root write
     - [91:84] root index (destination bits 31:24), [30:0] root entry without
       its parity bit. The engine computes bit 31. The entry is written into
       all eight root copies on the same core edge, after every earlier node
       and result write has completed.
   * - 4
     - Fence
     - None. Flips the epoch and completes when no lookup of the old epoch is
       in flight. No later command is applied before it completes.
   * - 5 to 15
     - Rejected
     - Counted in ``UPDATE_REJECTED`` and otherwise ignored

Bits that a command does not use are ignored.

Partition ports
===============

All partition ports except the pipe ports are on ``core_clk``. Every link to
a neighbour partition or to the top is registered inside the partition at
the port and uses credits, so no ready crosses the boundary. After reset a
sender holds no credits. The receiver issues its initial credits on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock, or ``scan_clk`` in scan mode
   * - ``core_rst_n``, ``half_rst_n``
     - in
     - 1 each
     - south
     - Synchronized resets from the top's pipelines, active low
   * - ``div_phase``
     - in
     - 1
     - south
     - Phase reference that the half divider loads during core reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - Scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - Scan chains 0 to 3
   * - ``pipe_key_*``, ``pipe_res_*``
     - 
     - 
     - north
     - The pipe ports of the top without the pipe number
   * - ``ring_in_valid``
     - in
     - 3
     - west
     - One valid bit per lane
   * - ``ring_in_data``
     - in
     - 216
     - west
     - Lane *i* in bits 72\ *i* + 71 to 72\ *i*, a lookup word each
   * - ``ring_in_credit``
     - out
     - 3
     - west
     - Slots freed for the west stage, 0 to 3 per clock
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 3, 216
     - east
     - Lookups to the east stage, as on ``ring_in_``
   * - ``ring_out_credit``
     - in
     - 3
     - east
     - Credits from the east stage
   * - ``bid_valid``
     - out
     - 1
     - south
     - Bid to the crossbar
   * - ``bid_stage``
     - out
     - 3
     - south
     - Stage that holds the lookup's first node
   * - ``bid_data``
     - out
     - 72
     - south
     - Lookup word. The pipe field is not used.
   * - ``bid_credit``
     - in
     - 1
     - south
     - One bid credit
   * - ``inj_valid``
     - in
     - 2
     - south
     - Up to two injections per clock
   * - ``inj_data``
     - in
     - 144
     - south
     - Injection *i* in bits 72\ *i* + 71 to 72\ *i*
   * - ``inj_credit``
     - out
     - 2
     - south
     - Injection credits, a count of 0 to 2 per clock
   * - ``exit_valid``, ``exit_data``
     - out
     - 1, 37
     - south
     - A lookup that leaves, as an exit word
   * - ``exit_credit``
     - in
     - 1
     - south
     - One exit credit
   * - ``ret_valid``, ``ret_data``
     - in
     - 1, 51
     - south
     - A result for this partition's pipe, as a return word, no credit
   * - ``tbl_valid``
     - in
     - 1
     - south
     - Table access from the update engine
   * - ``tbl_op``
     - in
     - 2
     - south
     - 0 node write, 1 node read, 2 root write, 3 root read
   * - ``tbl_bank``, ``tbl_index``
     - in
     - 2, 8
     - south
     - Node bank and index, or root index in ``tbl_index``
   * - ``tbl_wdata``
     - in
     - 64
     - south
     - Node word, or root entry in bits 31:0, parity included
   * - ``tbl_epoch``
     - in
     - 1
     - south
     - Current global epoch, a level on the root-write pipeline
   * - ``tbl_rvalid``, ``tbl_rdata``
     - out
     - 1, 64
     - south
     - Read data, root entry in bits 31:0
   * - ``epoch_empty``
     - out
     - 2
     - south
     - Bit *e* is high when no lookup of this pipe with epoch *e* is in
       flight

Ring links
----------

Partition *n* drives ``ring_out_*`` to ``ring_in_*`` of partition
(*n* + 1) mod 8. A hop is one core clock of wire between the sender's output
register and the receiver's input register. Lanes are filled from lane 0
without gaps, and a sender drives a lane only while it holds a credit. A
lookup arrives at a stage with the level, bank and index of the node that it
reads there.

Top links
---------

The crossbar takes at most one bid per partition per clock and delivers the
lookup with the origin pipe filled in. The exit link carries one exit per
clock against one credit. The return link carries at most one result per
clock and has no flow control, because the partition's return FIFO holds
``INFLIGHT_MAX`` results. A return for a pipe whose half reset has
discarded its lookups is dropped by the partition.

The top sends a root write to all eight partitions on the same clock over
equal-depth pipelines. Each partition writes its root SRAM in the clock after
its ``tbl_`` input register, so all eight copies change on one core edge.
``tbl_epoch`` travels on the same pipelines. Each partition registers it at
its input, and every root read from the next clock on takes the new value. A
node write or read goes only to the partition of that stage, and a root read
only to the partition that the read names. Read data returns on
``tbl_rvalid`` and ``tbl_rdata`` a fixed number of clocks after the request.

Each partition counts its own pipe's lookups for each epoch value, up at the
root read and down when the result returns on ``ret_``. ``epoch_empty`` is
registered, and bit *e* is high while the count for epoch *e* is zero.

Words
=====

Root entry
----------

A root entry has 32 bits and even parity, so the XOR of all 32 bits is 0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 empty (miss), 1 result, 2 subtrie, 3 reserved (treated as a miss)
   * - 4:2
     - stage
     - Stage of the first node (subtrie)
   * - 6:5
     - bank
     - Bank of the first node (subtrie)
   * - 14:7
     - index
     - Index of the first node (subtrie)
   * - 15
     - best_valid
     - The best pointer is valid. Ignored for kind 1, which ends the lookup
       as a hit at ``best_ptr``.
   * - 29:16
     - best_ptr
     - For kind 1, the result. For kind 2, the longest route of /8 or
       shorter that covers the block.
   * - 30
     - spare
     - Written 0
   * - 31
     - parity
     - Even parity over bits 31:0

Node
----

A node has 64 bits and even parity over all 64.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - internal_bitmap
     - Routes that end inside the node
   * - 30:15
     - external_bitmap
     - Children at levels 0 to 4, /32 routes at level 5
   * - 32:31
     - child_bank
     - Bank of all children of the node
   * - 40:33
     - child_base
     - Index of the first child
   * - 54:41
     - result_base
     - Pointer of the first result of the node
   * - 62:55
     - spare
     - Written 0
   * - 63
     - parity
     - Even parity over bits 63:0

A node at level *k* (0 to 5) is indexed by the nibble of destination bits
(23 - 4\ *k*) to (20 - 4\ *k*). Internal bit (2\ :sup:`l` - 1 + *v*) stands
for the route of length 8 + 4\ *k* + *l* whose *l* bits inside the nibble
(0 to 3) have the value *v*. The longest internal route that matches the
nibble wins, and its pointer is ``result_base`` plus the number of internal
bits set below its position. At levels 0 to 4 an external bit set at the
nibble means that a child exists at the next stage in ``child_bank``, at
``child_base`` plus the number of external bits set below the nibble. At
level 5 an external bit set at the nibble means a /32 route, whose pointer is
``result_base`` plus the number of internal bits set plus the number of
external bits set below the nibble. A /32 beats every internal route.
Children of one node never wrap past index 255, and results of one node never
cross a result bank.

Result
------

A result pointer has 14 bits, the bank in bits 13:11 and the index in bits
10:0. Indices 0 to 255 are the replicated region, in which every bank holds
the same word.

A result word has 39 bits, the next-hop data in bits 31:0 and SEC-DED check
bits in bits 38:32. Bits 37:32 are Hamming check bits. Data bit *j* takes the
*j*-th position, counted from 0, among the positions 1 to 38 that are not a
power of two, and check bit *i* (bit 32 + *i*) is the XOR of the data bits
whose position has bit *i* set. Bit 38 makes the parity of all 39 bits even.
A single wrong bit is corrected, and two wrong bits are detected. A word with
odd parity whose syndrome (bits 37:32 XOR the check bits recomputed from the
data) is 39 to 63 names no bit position and is uncorrectable.

Lookup
------

The ring, bid and injection links carry a lookup word of 72 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - dst
     - Destination bits 23:0
   * - 39:24
     - tag
     - Tag of the key
   * - 42:40
     - pipe
     - Origin pipe, filled in by the crossbar
   * - 45:43
     - level
     - Level of the node read at the receiving stage
   * - 47:46
     - bank
     - Bank of that node
   * - 55:48
     - index
     - Index of that node
   * - 56
     - best_valid
     - A route has matched so far
   * - 70:57
     - best_ptr
     - Pointer of the longest route matched so far
   * - 71
     - epoch
     - Epoch at the root read

Exit
----

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - Tag of the key
   * - 18:16
     - pipe
     - Origin pipe. Not used when local_pipe is 1.
   * - 19
     - local_pipe
     - The lookup ended at the root of the sending partition, so its pipe is
       that partition's.
   * - 20
     - epoch
     - Epoch of the lookup
   * - 22:21
     - code
     - 0 hit (read ptr), 1 miss, 2 root parity error, 3 node parity error
   * - 36:23
     - ptr
     - Result pointer for a hit

Return
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - Tag of the key
   * - 47:16
     - data
     - Next-hop data, 0 for a miss or an error
   * - 49:48
     - status
     - 0 hit, 1 miss, 2 error
   * - 50
     - epoch
     - Epoch of the lookup

Registers
=========

The AXI4-Lite registers are 32 bits wide at 16-bit byte addresses, and
address bits 1:0 are ignored. Every access gets an OKAY response, except one
to an unmapped address, which gets SLVERR and reads 0. A write to a read-only
register has no effect. The byte strobes are ignored. Counters are 32 bits
and saturate. All counters and the error capture are cleared by the half
reset and by ``CONTROL[8]``, and the core reset leaves them as they are.
Every result that the result table returns is counted, a result that a
partition drops after a half reset included, and its error is counted and
captured like any other.

An access whose last channel is taken on half edge 0 and that waits for no
other is served in the core clock that starts on core edge 4, and its
response (``axi_bvalid`` or ``axi_rvalid``) rises on edge 6. The next access
is served in the clock that starts on edge 10 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C504D31
   * - 0x04
     - ``CONFIG``
     - RO
     - [3:0] ring lanes (3), [7:4] stages (8), [15:8] in-flight limit per
       pipe (32)
   * - 0x08
     - ``CONTROL``
     - RW
     - [0] root parity error on the next root write (bit 31 of the entry
       inverted), [1] node parity error on the next node write (bit 63
       inverted), [2] single-bit error on the next result write (check bit 0
       inverted), [3] double-bit error on the next result write (check bits
       0 and 1 inverted). Each bit clears itself when it has been used, and a
       read returns the bits still armed. With [2] and [3] both set, the next
       result write takes the double-bit error and both bits clear. [8]
       clears every counter and the error capture when written 1, and reads
       0. Bits 31:9 and 7:4 are ignored and read 0.
   * - 0x0C
     - ``STATUS``
     - RO
     - [0] epoch, [1] fence pending, [2] update engine idle, [3] table read
       busy
   * - 0x10
     - ``ERR_ROOT_PARITY``
     - RO
     - Lookups ended by a root parity error
   * - 0x14
     - ``ERR_NODE_PARITY``
     - RO
     - Lookups ended by a node parity error
   * - 0x18
     - ``ERR_ECC_CORRECTED``
     - RO
     - Results with a corrected single-bit error
   * - 0x1C
     - ``ERR_ECC_UNCORRECTABLE``
     - RO
     - Results with a double-bit error
   * - 0x20
     - ``ERR_CAPTURE``
     - RO
     - The held error (section Errors). [31] valid, [30] an error was
       counted but not held, [29:28] kind (0 root parity, 1 node parity,
       2 corrected, 3 uncorrectable), [26:24] pipe, [15:0] tag
   * - 0x24
     - ``ERR_CAPTURE_PTR``
     - RO
     - [13:0] result pointer of the held error as the lookup carried it,
       meaningful for the ECC errors (kinds 2 and 3). For a pointer in the
       replicated region the bank bits are the pointer's, not those of the
       bank that was read.
   * - 0x28
     - ``UPDATE_REJECTED``
     - RO
     - Update commands with an unknown code
   * - 0x2C
     - ``FENCE_COUNT``
     - RO
     - Fences completed
   * - 0x40 + 4\ *N*
     - ``RESULTS_PIPE_N``
     - RO
     - Results returned to pipe *N*, of every status
   * - 0x60 + 4\ *N*
     - ``MISSES_PIPE_N``
     - RO
     - Miss results returned to pipe *N*
   * - 0x80
     - ``TABLE_READ_CMD``
     - WO
     - [1:0] kind (0 node, 1 root, 2 result, 3 as 2), [4:2] stage, [6:5]
       bank, [15:8] index (node and root), [29:16] result pointer. A write
       starts the read. A root read reads the copy in partition ``stage``.
       Reads 0.
   * - 0x84
     - ``TABLE_READ_STATUS``
     - RO
     - [0] busy, [1] data valid
   * - 0x88
     - ``TABLE_READ_DATA0``
     - RO
     - Stored word bits 31:0
   * - 0x8C
     - ``TABLE_READ_DATA1``
     - RO
     - Stored word bits 63:32 (node), or check bits in [6:0] (result)

A table read returns the word as stored, parity or check bits included and
without correction. A result read in the replicated region reads the bank
that the pointer names. A write to ``TABLE_READ_CMD`` while a read is busy
starts a new read when the first one has finished, and its write response
waits until then.

Shared resources and ordering
=============================

The table below gives the outcome wherever two requests can meet on one
address or resource in the same clock, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests that meet
     - Outcome
   * - Node bank
     - Several lookups
     - The oldest lookup that wants the bank reads it, and the others wait in
       their slots in the bank's wait list. The head of the wait list goes
       before every new arrival. Lookups that arrive on the same clock are
       ordered ring lanes first, by lane number, then injections by number.
   * - Node bank
     - Table write or read against lookups
     - The table access takes the bank for one clock, and every lookup for
       that bank waits. A lookup that reads the word in a later clock sees
       the new word.
   * - Root copy
     - Root write or read against a key's root read
     - The table access takes the root SRAM for one clock. The key reads the
       root in the next clock and sees the entry as written. A root write and
       a root read-back never meet, because both use the update engine's
       table port.
   * - Stage slots
     - Ring arrivals and injections
     - A freed slot is credited to the ring first. An injection credit is
       issued only while ``RING_LANES`` slots stay unassigned after it.
   * - Crossbar
     - Bids for one stage
     - Up to two are injected per clock, oldest first by the clock in which
       they reached the head of their buffer, then by partition number. A bid
       that has waited as long as the limit in the Takahe-LPM specification
       (section Injection) holds back every younger bid at every stage until
       it is injected.
   * - Return link
     - Exits of several partitions for one origin pipe
     - The heads of the eight exit queues are ranked by a priority that
       rotates every clock. Only the highest-ranked head for each origin pipe
       can be granted in that clock. Misses and errors take that grant in the
       same way as hits.
   * - Result bank
     - Several exits for one bank
     - Among the heads left after the pipe rule, the highest-ranked one that
       needs the bank reads it. A read in the replicated region uses a home
       bank that rotates every clock.
   * - Result bank
     - Result write or read-back against exits
     - The table access takes the bank for one clock ahead of exits. A
       replicated write takes all eight banks in the same clock.
   * - Table port of the update engine
     - Update commands against AXI table reads
     - When both wait, the read and the next write take turns. Otherwise the
       order between a read and the update stream is free, so a read of a
       word that a pending command writes may return the old or the new
       word. Wait for ``STATUS[2]`` before you read back a word you have
       written.
   * - Root copies
     - Root write and fence
     - Commands are applied in order. The flip of a fence takes effect after
       every earlier root write.
   * - Error injection
     - ``CONTROL`` bits 3:0 against the update stream
     - A bit applies to the first write of its kind that the engine issues
       after the AXI write has taken effect. For a write issued in the same
       clock the order is free. Set the bit and wait for its write response
       before you send the command. A write to ``CONTROL`` replaces all four
       bits, so writing 0 disarms them.
   * - Counters
     - ``CONTROL[8]`` against counted events
     - The clear wins, and an event of the same clock is not counted.
   * - Error capture
     - Errors on several return links in one clock
     - A root parity, node parity or uncorrectable error is taken before a
       corrected one, and the lowest pipe number first among those
       (section Errors).
   * - Error capture
     - ``CONTROL[8]`` or the half reset against reported errors
     - The clear wins. An error reported in the clock of the clear is
       neither counted nor held.
   * - AXI slave
     - Read and write on one clock
     - The slave serves one access at a time. A write is served only after
       the response of the write before it has been taken, and a read only
       after that of the read before it. A read that arrives with or after a
       complete write is served after it, so the read returns the written
       value, also while that write waits for the response before it. A read
       and a write that both wait are served in turn.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Error
     - Status
     - Data
     - Counted and captured
   * - Root parity
     - error
     - 0
     - ``ERR_ROOT_PARITY``, kind 0. The lookup ends at the root.
   * - Node parity
     - error
     - 0
     - ``ERR_NODE_PARITY``, kind 1. The lookup ends at that node.
   * - Single-bit result
     - hit
     - corrected
     - ``ERR_ECC_CORRECTED``, kind 2, with the pointer
   * - Double-bit result
     - error
     - 0
     - ``ERR_ECC_UNCORRECTABLE``, kind 3, with the pointer

A lookup that ends with an error returns exactly one result and leaves the
in-flight count of its pipe like any other. The stored word is not repaired.
You must rewrite it through the update stream.

Error capture
-------------

An error is reported to the registers with its result, in the core clock in
which the result table returns that result towards its pipe, so each pipe
reports at most one error in a clock. Every reported error is counted, and
``ERR_CAPTURE`` holds one of them. Root parity, node parity and
uncorrectable errors (kinds 0, 1 and 3) are severe, because the word must be
rewritten, while a corrected error (kind 2) needs no action. In each core
clock the capture is updated as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Capture before the clock
     - Errors reported in the clock
     - Capture after the clock
   * - Empty
     - One or more
     - The severe error of the lowest pipe, or, with no severe error, the
       corrected error of the lowest pipe
   * - Corrected error
     - At least one severe error
     - The severe error of the lowest pipe
   * - Corrected error
     - Only corrected errors
     - Unchanged
   * - Severe error
     - Any
     - Unchanged
   * - Any
     - None
     - Unchanged

``ERR_CAPTURE_PTR`` always belongs to the error that ``ERR_CAPTURE`` holds.
Bit 30 of ``ERR_CAPTURE`` is set once more than one error has been counted
since the last clear. It is set at the end of a clock in which an error is
reported while the capture already holds one, or in which two or more errors
are reported. Each error that is counted but no longer held, a corrected error
that a severe one replaced included, is thus flagged, and the counters give
how many there were.

A reported error shows in the capture from the next core clock, and in its
counter one clock later. The half reset and ``CONTROL[8]`` clear the capture,
bit 30 and every counter in one core clock, the clock in which the write to
``CONTROL`` is served or any clock of the half reset. An error reported in
that clock is neither counted nor held, and one reported in the clock before
it is cleared with the rest. The first clock after the clear starts from an
empty capture, bit 30 at 0 and every counter at 0, and errors reported from
that clock on are counted and captured by the rules above. The first read
after a write to ``CONTROL[8]`` is served six clocks after the clear at the
earliest (section Registers). Served then, it shows in the capture and bit
30 the errors reported in the five clocks between, and in the counters those
of the first four.
