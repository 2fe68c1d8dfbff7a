=========================
Chalet-HBMC specification
=========================

Chalet-HBMC controls one HBM2 stack for an avionics and space AI SoC, which carries two of them, one per
stack. The stack has eight channels, and every channel runs in pseudo-channel mode, which gives 16
pseudo-channels (PCs) with their own data buses. Four criticality classes own disjoint sets of PCs. Every
access is a precomputed bundle, an ACT followed by a read or write with auto-precharge (RDA or WRA), and
a bundle issues only in a slot that a fixed frame of 128 slots gives to its PC. A class therefore sees the
timing of its own traffic and nothing of the other classes' traffic.

The block runs at 800 MHz (1.25 ns) in ASAP7. It is built as one top level that holds eight copies of one
hardened channel partition.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Contents
   * - Top
     - ``chalet_hbmc``
     - 1
     - 17,000 of its own
     - four class ports, one write buffer and one read buffer per class (16 SRAMs), the crossbar,
       the configuration decoder, the reset synchronizer
   * - Channel partition
     - ``hbmc_channel``
     - ``u_ch0`` to ``u_ch7``
     - 25,000 each
     - request queues of both PCs, slot table, bundle sequencer, write path, read return with
       its elastic buffers

The partition is hardened once and placed eight times with the same LEF, Liberty and GDS. Even and odd
channels differ only in their reset table, so the top ties the partition's static input ``channel_odd``
to bit 0 of the channel index. The queue depth ``QUEUE_DEPTH`` is 16 requests per PC. It may be set
anywhere from 12 to 24 after the first synthesis, to bring the total nearest 217,000 cells. Timing is
signed off for setup and hold in both modes (``func`` and ``shift``) at SS (0.63 V, 100 C) and
FF (0.77 V, 25 C), the slow and fast corners of the ASAP7 platform, with 5% OCV. The targets are set at
SS, with hold checked at FF as well.

The ports, registers, packet formats and ordering rules are specified in the interface specification
(Chalet-HBMC interface). This document explains how the design works and derives its sizes and margins.


Operation
=========

Requests and queues
-------------------

A class port takes one 32-byte word a transfer with a valid/ready handshake. Every request carries an
8-bit ID (``req_id``) chosen by the requester, and its response carries the same ID back (``rsp_id``).
Responses leave in the order in which their requests complete, not in the order of the requests, so a
read that waits for a bank under refresh delays only itself.

The request waits in one of two input registers until it can take a tag. A class has 128 tags, and a
request may take any free one. The tag selects the request's entry in the class write buffer or read
buffer, and it holds the request's ID until the response moves on to the skid buffer. In the cycle in which the request takes
its tag, the class map turns its address into a PC, bank, row and column, and the request enters the
class's dispatch pool of sixteen entries.

The rest of the port sees the take one cycle later, from a register: the tag leaves the free list, the
ID is stored, a write's data goes into the write buffer, and a request answered at its tag enters the
completion queue. It is registered because the decision already starts from the class map and the
address decode, and the port's logic is too wide for it to reach the tag pool, completion queue and
write buffer in the same cycle as well. A bank that gave a tag in the previous cycle offers the next free
tag straight from its search, since its candidate register still holds the tag just taken, so a request
can still take a tag in every cycle.

The two input registers are filled in turn. A write pointer selects the register that the next accepted
request goes into, and a read pointer selects the older request, which is the one that tries to take a
tag. The decode reads it through a two-way multiplexer whose select is the read pointer. The take only
clears that register's valid bit and moves the read pointer. The register keeps its word through the next
cycle, when a write's data goes from it straight into the write buffer, and it can be loaded again at the
end of that cycle. For example, with writes A, B and C accepted in cycles 0, 1 and 2 and a tag free in
every cycle, A is in register 0 and takes its tag in cycle 1, B takes its tag from register 1 in cycle 2,
and C goes into register 0 at the end of cycle 2, as A's word is written into the write buffer.

The top keeps one credit counter for every PC queue. Every credit pulse for the PC raises it, whatever
class owns the PC, and every request sent to the PC lowers it. Each class port holds its own copy of all
16 counters, and every copy counts the sends of all four classes, so the copies always agree and the pool
reads its counts close by. Each cycle the pool sends its oldest entry whose PC has a credit to the send
register, which drives the request down to the queue of its PC in the owning
channel partition. A request for a PC whose queue is full therefore waits in the pool while requests for
the class's other PCs pass it. Requests for one PC still leave the pool in the order in which they took
their tags. The input registers are in order, so the class stops taking requests only when all 128
tags are in use or all sixteen pool entries wait for credits (and in the configuration cases below).

Slots and bundles
-----------------

Every partition reads its entry of the slot table one cycle ahead of the slot. An entry names one of the
channel's two PCs and a kind (idle, read, write or refresh). At a read or write entry the sequencer takes
the oldest request of that direction in the PC's queue whose bank is ready, provided no older request in
the queue goes to the same address (bank, row and column) and the PC's timers allow an ACT. If no request
qualifies, the slot is skipped. This decision covers both PCs, the bank timers and the activation
window, and it completes in one core cycle.

Oldest-first within a direction is not enough on its own. Younger requests of the other direction to
the same bank can keep that bank busy at every entry of the waiting request's direction, frame after
frame, and the table rules cannot rule that out without costing read-only throughput. So each queue
counts how long its oldest request has been the oldest, and after ``AGE_LIMIT`` cycles it closes that
request's bank to the other direction until the request issues (the interface specification, Where
requests meet). The count, the oldest mask and the registered hold take 28 flops a PC, and the hold
enters the registered candidate masks, so the slot's own path is unchanged.

Requests to one address reach the queue in the order in which they were accepted, since the dispatch
pool keeps the order of each PC, and therefore reach the DRAM in that order, so a read after a write
returns the written word. Requests to the same bank with another row or column may pass
each other. The first design kept order per bank, but with the reset table a write that arrives in the read half
of the frame then holds every later read to its bank until the write half, up to half a frame, and that
cost far more throughput than the budget below allows.

The ACT is driven on the channel's row bus, and the column command follows on the column bus exactly
tRCD (12 cycles) later for reads and writes alike. Since a channel has one entry per slot, the row bus
carries at most one command a slot, and the fixed offset keeps the column commands apart as well.

The per-PC timers (bank busy time, tRRD, tFAW, turnaround and refresh) depend only on the traffic of the
class that owns the PC. A skipped slot is therefore never caused by another class.

Write path
----------

In the cycle in which a write bundle's ACT is on the row bus (cycle A), the partition sends a fetch with
the class and tag up to the top. The top reads the word from the class write buffer and returns it as two
128-bit beats in cycles A + 6 and A + 7. The partition keeps the beats and drives them to the PHY at
WRA + WL, which is A + 18 and A + 19, and then acknowledges in A + 20. The write completes when the
acknowledge reaches the class in A + 22. A partition can hold up to six words, because a channel can
issue a write every two cycles and each word waits 12 cycles.

Read path
---------

The PHY returns every dword of a PC on its own read clock. A dword is 32 bits wide at the DRAM and
arrives as 64 bits a read-clock cycle. The partition captures it at the pins, writes it into an
eight-entry elastic buffer with a Gray-coded write pointer, and reads it on ``ck_core`` at a fixed time,
``RELEASE`` (22 cycles) after the RDA. The two dwords of a PC form one 128-bit beat. The beats travel up
to the class, which writes the whole word into its read buffer. The read completes with that write.

For example, a class 1 read to a PC of channel 3 with its ACT in cycle A has its RDA in A + 12, its data at
the pins from A + 28, its first beat released in A + 34, and its word in the class read buffer after the
clock edge that ends cycle A + 39. That fixed part is the same for every read of every class.

Responses
---------

Each class keeps a completion queue of up to 128 tags in the order in which their requests completed.
Several requests of a class can complete in one cycle: a read whose word lands, a write whose
acknowledge arrives, a request answered at its tag (an address out of range, a configuration packet)
and an activate whose copy takes effect or is refused. They enter the queue in that order. The answer
stage takes the head of the queue, copies its ID, kind, error flag and, for a read, its word into the
skid buffer, and frees the tag.

The read buffer is read ahead. Each of its two banks holds one word at its output. A bank reads the
oldest read of its own among the first four entries of the completion queue that it has not read yet,
in any cycle in which no landing word is written into it and its output is empty or being answered. A
read at the head of the queue is answered once its word is at its bank's output. A read whose data was
lost takes the same path and is answered with ``rsp_err`` in the cycle in which a good read would be.

The skid buffer has two entries and is the only logic that ``rsp_ready`` reaches. The port drives
``rsp_valid`` and the response from the entry that a read pointer selects, and a transfer moves only the
read pointer and the count of full entries. The answer stage fills an entry when the count registered in
the cycle before shows one free. With ``rsp_ready`` high, one entry can fill and one empty every cycle,
so the skid buffer costs no rate. Without it, a 256-bit register would have to load from the port, and
``rsp_ready`` arrives 680 ps into the 1,250 ps cycle, which leaves no time to spread it over 270 enables.

An isolated read, which finds the completion queue empty, its bank idle and the skid buffer empty, is
answered with ``rsp_valid`` high in C + 30, where C is the cycle of its RDA. An isolated write is
answered in A + 24. The port answers at most one response a cycle, since a read at the head of the queue
waits whenever a landing takes its bank (Class buffers). The interface specification bounds the wait of
a completed request (Tags and responses).

The top's first whole sign-off run showed why the skid buffer is needed. It found about -50 ps of setup
slack at the 323 response registers behind ``cl2_rsp_ready`` and ``cl3_rsp_ready``, which loaded
straight from the port.

Out-of-order responses cost registers in every class port. The table counts the flops added to each of
the four classes against the in-order port, which the top's cell limit of 132,000 can take.

.. list-table:: Flops added per class port, counted in the RTL
   :header-rows: 1

   * - Item
     - Bits
     - Flops
   * - IDs held with the tags
     - 128 x 8
     - 1,024
   * - Completion queue
     - 128 entries and a window of 4, each of 10 bits (tag, read, write, error), with pointers
     - 1,339
   * - Dispatch pool, in place of the dispatch register
     - 15 more entries of 35, and their valid bits
     - 540
   * - Skid buffer, in place of the response register
     - 2 x 266 and 7 bits of pointers and flags, against 259
     - 280
   * - Tag state
     - 128 free bits and a candidate per bank, in place of 3 x 128 status bits and two pointers
     - -258
   * - Credit counters
     - one more bit a counter at depth 12 to 24, and the registered compares
     - 48
   * - Total per class, and for four
     -
     - 2,973 and 11,892

The completion queue has up to four writers a cycle and is read only at its head. Its four oldest
entries sit in registers, which the read-ahead and the answer stage read, and the others wait in a FIFO
of 128 entries behind them. While the FIFO is empty a completion goes straight into these registers, so
it is seen in the next cycle. The entry carries the flags of the response, so only the ID is held with
the tag. The FIFO's entries are interleaved over four banks, and four consecutive entries lie in four
banks, so each bank takes at most one completion a cycle on a data bus of its own. With a four-way
select at every entry instead, each queue synthesized to about 16,300 cells, and the top to 155,063
against its limit of 132,000.

The top synthesized to 110,993 logic cells (``make top-synth`` on commit 6adb8a5), with 23,891 flops and
1,060 clock gates, against 65,742 cells for the in-order port. The modules of one class port outside the
write buffer hold about 18,300 of them, of which the completion queue takes 5,300 and the response side
with its IDs 6,400.
That run had a pool of eight entries. The second eight add 1,152 flops to the top, and the top has not
been synthesized with them.

Configuration
-------------

Class 0 can send configuration packets, which are single words checked with a CRC-16. They write rows of
a shadow slot table and entries of a shadow class map. An activate packet checks the whole shadow against
the seven table rules of the interface specification and, if it passes, copies it into the active table
and map at a frame boundary once the PCs concerned have drained.

Two groups of PCs are drained: those that change owner, and every PC of a class whose k or counted list entries (0 to 2^k - 1) change.
A PC of the second group keeps its owner, but the class's addresses move between PCs. Without the drain,
a write translated with the old map could still wait in the queue of its old PC while a read of the same
address, translated with the new map, completes on its new PC. From the end of the check until the copy,
a request to a PC of either group waits at the head of its class port without taking a tag, so it is
translated with the new map once the copy is made. It holds the requests behind it in its port, while
traffic of other classes goes on through the switch. The message model shows that holding such requests
in the dispatch pool instead would still be safe, since the drain waits for the pool, but a steady stream
of them could then keep the drain from ever ending.

The top cannot see bundles in flight, so it judges the drain from its own state. A PC counts as drained
when its credit counter is full, no request for it waits in a dispatch pool or a send
register, and both have held for 42 cycles (tRCD + ``RELEASE`` + 8). The last credit reaches the counter 4 cycles after its
bundle's ACT, and a read word lands 40 cycles after the ACT, so the 42 cycles cover the last bundle with a
few to spare. The copy pulse then meets slot 125 at the partition pins, and the new table and map take
effect together at the next frame boundary.

Each class port keeps its own copy of its k and list, which the same copy pulse loads from the shadow
map, so the port decodes addresses from registers beside it. The decode starts the take, which leaves
no time for a wire from the central map to the far end of the strip. The central active map stays for the
drain check, which compares it with the shadow.

While an activate is pending, class 0 accepts no further configuration packet, because one that changed
the shadow would be copied unchecked. To tell a packet from an ordinary request the port needs
``req_cfg``, but a path from ``req_cfg`` to ``req_ready`` in the same cycle is impossible, because the
two 680 ps port budgets leave 1,250 - 680 - 680 = -110 ps for it. During the hold ``req_ready`` is
therefore set from the previous cycle, and it rises only for a request that was already waiting and is
not a packet. Ordinary class 0 requests then pass at most every second cycle, and a packet waiting at the
port holds the requests behind it until the activate's response has been taken.

The activate completes when the copy takes effect or is refused. Requests that class 0 accepted after
the activate can complete and be answered before it. Whether such a request used the old map or the new
one depends on whether it took its tag before or after the copy, so a requester that needs the new map
for a request sends it after the activate's response.

Ordering
--------

Requests of one class to one DRAM location (PC, bank, row and column) keep their order all the way, and
so do their responses. Five links in the chain carry this, and the message model finds a counterexample
as soon as any one of them is removed. The rules are numbered for the testbench, which runs the case
listed with each.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 5 45 30 20

   * - Rule
     - Requirement
     - Counterexample without it
     - Bench case
   * - O1
     - The dispatch pool sends the entries of one PC in the order in which they took their tags. It
       sends its oldest entry whose PC has a credit, and all entries of one PC share that credit.
     - Three reads to one address, the first in the PC queue and two in the pool. The youngest is sent
       first and its response overtakes the middle one.
     - ``ordering``
   * - O2
     - A PC queue never issues a request ahead of an older request to the same address.
     - Two reads to one address wait in the queue with the bank idle. The younger issues first, and its
       response overtakes the older one.
     - ``ordering``
   * - O3
     - Bundles to one bank complete at the top in the order of their ACTs.
     - Two reads to one address issue back to back, and the second word lands first.
     - ``ordering``
   * - O4
     - The response port answers in completion order.
     - Two reads to one address complete in order, and the port answers the younger first.
     - ``out_of_order``
   * - O5
     - A tag, with its buffer entries and the ID it holds, is free only once its response is in the skid
       buffer.
     - A request that completes without an access (a refused activate) leaves its tag, a new request
       takes it while the response still waits, and one ID is then held twice.
     - ``tags``
   * - O6
     - An activation copies the shadow only when no request for a drained PC waits in a pool or queue or
       is in flight.
     - A read of class 0 still waits in the queue of PC 0 when class 0's map changes from two PCs to
       one.
     - ``activate``
   * - O7
     - From the acceptance of an activate until its response has been taken, class 0 takes no
       configuration packet.
     - A second activate replaces the first, whose request is never answered.
     - ``activate``

Rule O3 is a timing property of the design, not a separate mechanism. A read completes 39 cycles after
its ACT and a write 22 cycles after it, at the class. The next ACT to the same bank comes at least
``BUSY_READ`` (39) cycles after a read's ACT and ``BUSY_WRITE`` (44) cycles after a write's. The closest
pair is a read followed by a write: the read completes at A + 39 and the write at A + 39 + 22 at the
earliest, 22 cycles later. Any change that lets a bundle complete more than 39 cycles after its ACT, or
a bank accept an ACT sooner, must check O3 again.

The requester sees the result of these rules as follows, for two requests of one class to one location
with B accepted after A, under the condition on activations that the interface specification states
with the same table (Where requests meet).

.. list-table:: Two requests to one location
   :header-rows: 1
   :widths: 20 50 30

   * - A, then B
     - What B sees
     - Response order
   * - write, read
     - the word that A wrote
     - A, then B
   * - read, write
     - A returns the word from before B
     - A, then B
   * - write, write
     - the location holds B's word afterwards
     - A, then B
   * - read, read
     - both return the same word
     - A, then B

Requests to different locations complete in any order, and their responses follow that order. A
request answered at its tag (an address out of range, a configuration packet) completes in the cycle after
the take and can overtake every earlier request.


DRAM timing
===========

All figures are in core cycles and are package constants in ``hbmc_pkg``.

.. list-table:: HBM2 timing constants
   :header-rows: 1

   * - Constant
     - Cycles
     - Constant
     - Cycles
   * - ``T_RCD``
     - 12
     - ``WL``
     - 6
   * - ``T_RP``
     - 12
     - ``BURST`` (BL4 on a 64-bit PC)
     - 2
   * - ``T_RAS``
     - 27
     - ``T_WR``
     - 12
   * - ``T_RC``
     - 39
     - ``T_RTP``
     - 4
   * - ``T_RRD``
     - 4
     - ``T_WTR``
     - 4
   * - ``T_FAW``
     - 16
     - ``T_RFCSB`` (160 ns)
     - 128
   * - ``RL``
     - 16
     - ``T_RREFD``
     - 8

Derived spacing
---------------

A read bundle keeps its bank busy for ``BUSY_READ`` = tRAS + tRP = 39 cycles after the ACT. The RDA at
ACT + 12 plus tRTP comes before tRAS ends, so tRAS sets the precharge. A write bundle keeps it busy for
``BUSY_WRITE`` = tRCD + WL + BURST + tWR + tRP = 44 cycles. For example, an ACT at 0 gives the WRA at 12,
data at 18 and 19, auto-precharge at 32 and an idle bank at 44.

The turnaround gaps follow from the data bus of the PC. A read's data occupies RDA + 16 and RDA + 17, and
a write's data WRA + 6 and WRA + 7. With one idle bus cycle between them, a write must have
WRA + 6 >= RDA + 16 + 2 + 1, so WRA >= RDA + 13. In the other direction the write data ends at WRA + 8 and
tWTR adds 4, so RDA >= WRA + 12. Both column commands sit at ACT + 12, so the gaps carry over to the ACTs.

.. list-table:: Same-PC spacing enforced by the sequencer
   :header-rows: 1

   * - Constant
     - Cycles
     - Rule
   * - ``GAP_READ_TO_WRITE``
     - 13
     - ACT of a write bundle after the ACT of a read bundle
   * - ``GAP_WRITE_TO_READ``
     - 12
     - ACT of a read bundle after the ACT of a write bundle
   * - ``T_RRD``
     - 4
     - any two activations, REFSB included, and ACT to REFSB of another bank
   * - ``T_FAW``
     - 16
     - at most four activations, REFSB included, in any 16 cycles
   * - ``T_RREFD``
     - 8
     - REFSB to an ACT or REFSB of another bank
   * - ``T_RFCSB``
     - 128
     - the refreshed bank is busy after its REFSB
   * - ``REFRESH_LOOKAHEAD``
     - 44
     - no ACT to the bank due for refresh within 44 slots before the PC's refresh entry

Refresh
-------

Refresh uses single-bank refresh (REFSB) with the banks of a PC in rotation. The rotation starts at bank
0 after reset and advances after every REFSB that issues. The lookahead of 44 slots equals
``BUSY_WRITE``, so the bank is idle when its refresh entry comes. If the bank is still busy then, or a
timer forbids the REFSB, the entry is skipped and the rotation stays where it is.

A skipped refresh entry is harmless once, but a table repeats every frame. If a PC's refresh entry
follows one of its read entries by two rows, for example, tRRD forbids the REFSB whenever that read
issues, and with steady reads the same bank is passed over in every frame and never refreshed. Table
rule 6 therefore bounds the PC's activations ahead of each refresh entry. The 15 rows before it may hold
at most three (read, write or refresh entries of that PC), so the REFSB is at most the fourth in any
tFAW window, and none in the 3 rows just before it, which gives tRRD. Two refresh entries of one PC must
be at least 8 rows apart for ``T_RREFD``. Rule 5 keeps all these rows in the table that holds the refresh
entry.

With one refresh entry per PC a frame, a PC gets a REFSB every 160 ns and each of its 16 banks is
refreshed every 2.56 us. The requirement is read as every bank once per tREFI of 3.9 us, which allows one
skipped refresh in three frames (estimate, to be checked against the stack's data sheet). A stack that
needs a shorter interval, for example at a high temperature, needs a table with more refresh entries per
PC. The table rules allow that.


Throughput
==========

The target is 96 bytes per core cycle sustained with a full slot table spread over all PCs. A PC can take
an activation every 4 cycles at most (tRRD, and four in 16 cycles for tFAW), which gives 32 positions a
frame. Every bundle moves 32 bytes.

Reset table
-----------

The table loaded at reset gives each class four PCs on channels 2c and 2c + 1. The PCs of a class take the
four row offsets r0 = 0 to 3, and a PC uses rows r0 + 4i (i = 0 to 31) as follows.

.. list-table:: Entries of one PC in the reset table
   :header-rows: 1

   * - Positions i
     - Kind
     - Reason
   * - 0 to 13
     - read
     - 14 reads
   * - 14 to 16
     - idle
     - the 13-cycle read-to-write gap needs 16 cycles on a 4-cycle grid
   * - 17 to 29
     - write
     - 13 writes
   * - 30
     - refresh
     - 4 cycles after the last write ACT (tRRD)
   * - 31
     - idle
     - gives T_RREFD (8) after the REFSB and the 12-cycle write-to-read gap

That is 27 bundles per PC a frame, and 16 x 27 x 32 B / 128 = 108 B a cycle at most. One read-to-write
turn costs three positions and one write-to-read turn costs two, one of which carries the refresh, so no
table with one turn of each direction a frame does better. The table meets all seven legality rules. In
particular, no read or write falls in row 127, the refresh entries sit in rows 120 to 123, and the 15
rows before each refresh entry hold exactly three writes of its PC, the last of them 4 rows earlier. For
rule 7, the first read of a PC comes 8 rows after its refresh entry and 12 after its last write, and its
first write 16 rows after its last read.

Budget
------

For a table in general the budget is one turn each way and a refresh in a position of its own, which leaves
26 bundles per PC a frame, or 16 x 26 x 32 B / 128 = 104 B a cycle. The 96 B target then assumes that 92%
of the bundle positions find a ready request of the right direction in their PC's queue. The reset table
has one position more and needs 96 / 108 = 89%.

At one bundle every 4 cycles and 39 to 44 cycles of busy time, about 11 of a PC's 16 banks are busy. If a
full queue holds about 8 requests of each direction, the chance with random banks that none is ready is
about (11/16)^8, or 5% (estimate). That estimate assumes a queue with both directions in equal numbers and
a class port that always has a request to give.

The first design broke the second assumption and reached 52.0 B a cycle in the ``workload`` run (commit
ca7ae02). It answered in request order, so a tag was freed only when every older request had been
answered, and a class needed as many tags as it takes requests during its slowest request. A read to the
bank that waits for refresh waits up to 44 + 128 cycles (the lookahead, then ``T_RFCSB``), and a request
that just missed its direction's half of the reset table waits up to 76 cycles more. At 0.75 requests a
cycle that calls for about 0.75 x (76 + 172 + 48) = 222 tags against 128. It also accepted requests in
order, so one full PC queue stopped its whole class. Out-of-order responses and the dispatch pool remove
both stalls. What remains is the fill of the positions, which is a property of the table.

Tags
----

With responses in completion order, a tag is held only for its own request, and Little's law gives the
number in use as the request rate times the mean hold time, not the worst one. The hold time runs from
the take to the answer stage. It is estimated for the reset table at the target, where each PC gets 12
reads and 12 writes a frame against its 14 read and 13 write positions.

.. list-table:: Mean tag hold time at 96 B a cycle with the reset table (estimate, cycles)
   :header-rows: 1

   * - Part
     - Read
     - Write
     - Derivation
   * - Take to a candidate in the PC queue
     - 6
     - 6
     - pool, send register, top link register, partition input, queue entry, candidate register
   * - Wait for its direction's half of the frame
     - 20
     - 23
     - 72 / 128 of reads arrive outside the 56-cycle read window and wait 36 on average, and 76 / 128 of
       writes outside the 52-cycle write window wait 38
   * - Queue ahead of it at the window's start
     - 9
     - 10
     - about 7 of its direction wait when the window opens and leave one every 4 cycles
   * - Bank busy from earlier bundles
     - 8
     - 8
     - about 11 of 16 banks busy (estimate)
   * - Bank under refresh
     - 14
     - 14
     - about one request in ten meets the refresh block and waits about 140 cycles longer than the
       others (slot-loss counts)
   * - ACT to completion, and the answer stage
     - 42
     - 24
     - Read path and Write path
   * - Total
     - 99
     - 85
     -

The refresh row comes from the slot-loss counts of the in-order design (the run record Where the
throughput goes). There, requests held by refresh waited 178 to 208 cycles from tag to ACT on average and
up to 380, against 54 to 60 for the others. The block itself lasts at most 44 + 128 cycles. The tail
beyond it is the backlog that gathers on the refreshed bank during the block and then leaves one bundle
every 40 cycles (``BUSY_READ`` on the 4-slot grid).

At 0.75 requests a cycle with a 50/50 mix, about 0.75 x 92 = 69 tags are in use on average. The 128 tags
carry the target as long as the mean hold time stays below 128 / 0.75 = 171 cycles, almost twice the
estimate.
Read-only traffic at the 116 B limit (0.91 requests a cycle) has no direction wait, about 67 cycles of
hold time and 61 tags in use.

The count that would refute this is the number of tags in use per class in the ``workload`` run. If it
averages above about 100, or a class finds no free tag in more than 1% of its cycles, the tags are too few.
The way out then is separate pools of 128 read tags and 128 write tags. A read uses only its read-buffer
entry and a write only its write-buffer entry, so the buffers already hold that many, and the links need
no extra bit, because every link message says whether it belongs to a read or a write.

The design keeps one pool of 128 tags with ``QUEUE_DEPTH`` at 12. More tags only help once the sequencer sees
more requests, and the PC queue limits that first (next section). A rough queue model of one class with
the reset table (a script, not a bench run) gave the same fill with 128 and with 256 tags at every depth
up to 24, with 107 tags in use on average at 24. The bench agrees at 12 and 16 but not at 24, where the
workload keeps 110 to 123 requests outstanding per class on average (measured figures in the next
section), above the bound of about 100. A queue depth of 24 therefore needs separate pools as well. They
would double the IDs held and the completion queue, about 6,000 cells a class (estimate).

Dispatch pool and queue depth
-----------------------------

The pool lets a class go on while one of its PCs has no credit. A queue that holds requests of the
direction being served regains a credit every 4 cycles, faster than requests arrive, so the pool empties
again. The long case is a queue full of the direction that is not being served, which can last up to 76
cycles with the reset table. At the target a PC gets 0.19 requests a cycle, or about 14 in those 76
cycles, so the pool has sixteen entries. They cover one PC without credit for about 84 cycles, or two
for about 42, before the class stops. At the window boundary the queue holds on average about 7 requests
of the waiting direction and 1 of the other, so 12 entries leave room for about four more, and together
with the pool a PC can take 28 requests before its class stops.

The pool first had eight entries, which covered one PC for about 43 cycles. The slot counts on that RTL
(run record Throughput, a third change) found the pool full and sending nothing in 336 to 386 of 1,024
cycles of the workload, while another PC of the class had a credit in almost all of them. Sixteen
entries raised the workload from 62.9 to 64.5 B a cycle and the read-only run from 89.4 to 91.8, as means
over six seeds (commit 5de2a3e against 1275672). The class still stops about as often, because a queue
that waits for its direction's half of the frame fills a pool of any such size. The limit lies in the
queue, as follows.

The pool does not make the queue deep enough, though. With the reset table a PC must fill 12 of its 13
write positions to carry 96 B a cycle. The positions lie 4 cycles apart, and a write keeps its bank busy
for 44 cycles, which is 11 positions, so positions 0 to 10 of the write window each need a bank of their
own, and at least 10 of them must be filled. The bank refreshed in the previous frame is busy through the
whole window and the lookahead blocks the next one, which leaves 14 banks. With random banks, n writes
cover 14 (1 - (15/16)^n) of them on average, which reaches 10 only at n = 19. The sequencer therefore
needs about 20 writes in the PC's queue as the write window opens, and as many reads for the read window.
A queue of 12 entries holds both directions, about 7 of the waiting direction at the window's start, and
fills about 8 of the 13 positions. The earlier estimate of (11/16)^8 treated the positions as
independent, but the requests left in a queue are exactly those whose banks are busy.

The same rough queue model gives these fills of the reset table's positions (estimate).

.. list-table:: Fill and throughput by requests visible per PC (queue model, estimate)
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Fill of the positions
     - Throughput (B a cycle)
   * - 12
     - 58%
     - 63
   * - 16
     - 66%
     - 72
   * - 24
     - 77%
     - 84
   * - about 48 visible, 256 tags
     - 88%
     - 95

No depth that the requirements allow (12 to 24) is expected to reach 96 B with one queue for both
directions. The bench confirms it: ``workload`` and ``readonly`` (seed 1) ran on the RTL of commit
ed93f1e and on copies of it with ``QUEUE_DEPTH`` set to 16 and 24. Outstanding requests are those
accepted and not yet answered, at most 132: the 128 tags, the two skid-buffer entries and the two input
registers.

.. list-table:: Measured throughput by queue depth (bench, commit ed93f1e, seed 1)
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``workload`` (B a cycle)
     - Outstanding per class, mean
     - ``readonly`` (B a cycle)
     - Outstanding per class, mean
   * - 12
     - 61.2
     - 61 to 65
     - 89.8
     - 79 to 103
   * - 16
     - 70.1
     - 76 to 84
     - 92.5
     - 119 to 128
   * - 24
     - 85.2
     - 110 to 123
     - 92.2
     - 127 to 129

The workload follows the queue model, so its limit is the number of requests of each direction that a
PC queue shows. Read-only stops at about 92 B from depth 16 on, with every class holding nearly all of
its tags. There the 128 tags, not the queue, bound the requests in flight, and separate pools would not
help, since every request is a read. No depth up to 24 meets the target, so ``QUEUE_DEPTH`` stays at 12.
Queues that show about 20 requests of each direction per PC, for example a read and a write queue per
PC, together with more tags per class, are the next step, and they lie outside the sizes that the
requirements allow.

The ``workload`` bench run measures the throughput with four classes of four PCs each, random addresses
and a 50/50 mix. It also prints the mean and maximum tags in use per class, the cycles with a full pool,
and the fill of the read and write positions, which are the counts named above.

Read-only and the class cap
---------------------------

Rule 3 gives every PC a write entry, so no legal table is read-only. With read-only traffic the write
entries never issue and cost no turnaround, but rule 7 keeps the 12 rows before one of them free of the
PC's reads, so one gap between two reads of the PC spans at least 14 rows. The refresh fits into that gap
at no extra cost. With a read in row x, the refresh can sit in x + 4 and the write in x + 13, which rules
6 and 7 allow, and the next read follows in x + 14, 10 rows after the REFSB. Every other gap spans at
least the 4 rows of tRRD. Around the ring of 128 rows a PC with n reads then needs 4 x (n - 1) + 14 rows,
so it can carry at most 29 reads (4 x 28 + 14 = 126). That gives 16 x 29 x 32 B / 128 = 116 B a cycle.
The ``readonly`` bench run uses a table with 27 reads a PC (at most 108 B a cycle) and fails below
85.0 B a cycle (``READONLY_FLOOR``). It read 86.0 at seed 1 and 86.0 to 92.7 over seeds 1 to 8 on the
RTL of a85f292, the same as on the RTL before the queue's age hold.

A class port moves one word a cycle, 32 B, so the four ports cap the total at 128 B a cycle. Table rule 1
gives a class at most one read, write or refresh entry per row, so a class can never be scheduled above
its port rate. With the reset table a class gets 27 B a cycle.

Class buffers
-------------

Every buffer is two single-port SRAM banks of 64 words, and the tag selects the word: the bank is bit 0
of the tag and the SRAM address bits 6 to 1. A fetch and a landing word have fixed times, so they win a
bank against the port. The buffers stay as they were, and out-of-order completion changes only how the
banks are chosen, which is at the take.

A write takes a free tag in the write-buffer bank that no fetch reads in the next cycle, when its data
goes into the buffer. When no fetch is due, writes alternate between the banks. A write waits at the
head only when every free tag lies in the bank to be fetched. At a 50/50 mix and 96 B a class fetches
0.375 words a cycle and writes as many, so each bank is about 38% busy.

A read takes a free tag in the read-buffer bank opposite to the last read's, or in the other bank when
that one has none free. Reads therefore split evenly between the banks, whatever order they complete
in. Configuration packets and requests answered with an error use no buffer entry and take a tag by the
read rule.

In the read buffer every word is written once (landing) and read once (response). If the answer stage
read its next word straight from the SRAM, it would lose the cycle whenever a landing wrote the same bank,
which happens half the time a landing occurs. At a port rate of r words a cycle with as many landings,
r = 1 - r/2, so r = 2/3, which is 21 B a class and about 85 B a cycle read-only. The read-ahead of the
two banks (Responses) avoids this. With w landings and r responses a cycle in a class, each bank serves
(w + r) / 2 accesses a cycle. At 96 B read-only (0.75 words a class a cycle) that keeps each bank 75%
busy, and at the 116 B read-only limit 91% (estimate). A read at the head of the completion queue still
waits a cycle whenever a landing writes its bank in the cycle in which its word would be read ahead, and
the responses behind it wait with it. The ``readonly`` run shows whether that costs rate.

A word read ahead can wait at its bank's output while a landing writes another word into the same bank.
The read-ahead therefore relies on a property of ``sram_64x256``: its output changes only in a cycle in
which the bank is read, never on a write. The project's model of the macro behaves so. A macro that
drives its output during a write would need a 256-bit holding register behind each read-buffer bank,
8 in all (2,048 flops).

Read return and its margins
===========================

Arrival and release
-------------------

Each dword has a capture register at the pins, an eight-entry buffer and a 4-bit Gray write pointer on its
read clock. The core synchronizes the write pointer through two flops, and the core's Gray read pointer
goes back the same way. The read clock has the frequency of ``ck_core``, but its phase is unknown and
drifts. Any start phase is allowed within one period plus a full period of drift over the run.

The release time counts the latest case from the start of the column command's cycle C, in core periods.

.. list-table:: Latest arrival of the first beat (cycle C holds the RDA)
   :header-rows: 1

   * - Step
     - Adds
     - Latest
   * - Read latency
     - RL
     - C + 16
   * - Start phase
     - under 1 period
     - C + 17
   * - Drift
     - under 1 period
     - read-clock edge at the pin before C + 18
   * - Capture on that edge, entry write and pointer advance on the next
     - 1 period
     - pointer register changes before C + 19
   * - First synchronizer stage, with one cycle for the pointer's flight and its unknown phase
       against ``ck_core``
     - 2 cycles
     - stage 1 loaded at the edge C + 21
   * - Second synchronizer stage
     - 1 cycle
     - stage 2 loaded at the edge C + 22
   * - Release reads stage 2
     -
     - cycle C + 22

So ``RELEASE`` = RL + 6 = 22, and the second beat follows one period later on both sides (release in
C + 23). The pointer's flight covers the read-clock latency of the pointer register, its clock-to-output
time, the Gray bus delay and the setup of the first stage. The step above allows up to two periods for
it. With the targets (350 ps read-clock latency, about 120 ps clock-to-output at SS, 1,000 ps bus delay,
27 ps setup) it is about 1.5 ns, which leaves about 1 ns (estimate).

The earliest case has no phase or drift, so the read-clock edge comes at C + 16 and the entry can show in
stage 2 from cycle C + 19. Data therefore arrives over a range of two periods at the pins and becomes
visible to the core anywhere from cycle C + 19 to C + 22. A beat that has not shown by its release is
marked as an error, and the channel's read path resynchronizes before further reads, so a late burst
cannot shift later reads.

The count of entries cannot see a single lost beat once the PC's next read has written its first beat,
so every entry also holds two mark bits. The first is set when the read-clock edge before its beat also
had ``valid`` high, and the second when the edge after it did. Reads of one PC are at least 4 cycles
apart (tRRD), so at least two idle edges lie between its bursts. The first beat of a whole burst is
therefore written with the first mark clear and the second set, and the second beat with the first mark
set. A beat whose partner was lost has both marks clear. A release also marks an error when the marks
of either dword do not give the beat that it expects, so either beat lost shows at the first release
(C + 22), as a lone beat or as no entry at all, and the read is answered with ``rsp_err``. Every single
lost beat is caught this way, whatever the phase and drift of the read clock.

The second mark is known only one read-clock edge after its entry is written. The core needs two edges
of its own to see that entry's pointer step, so the mark has settled by the time a release can use the
entry.

Buffer occupancy
----------------

An entry is written at C + 17 at the earliest and freed at its release in C + 22. Reads of one PC come at
least 4 cycles apart (tRRD), so while the first read's entries are held, the next read can write its two
entries at C + 21 and C + 22 at the earliest. A third read writes from C + 25, after the first read's
entries have gone. At most 4 of the 8 entries are ever in use, so the write side never finds the buffer
full and needs no flow control. This assumes the drift between two reads 4 cycles apart is small, which
holds for any real read clock.

Resynchronization
-----------------

A missing beat, or a read-path reset once the core has seen it, stops the channel's reads from the next
cycle. Every read that has already issued stays in the release pipeline and is released at its fixed
time, with ``up_rd_err``. The last one leaves the pipeline 35 cycles after its ACT (its second beat at
C + 23). The core then waits for 32 cycles in which no read is due and all four read-clock domains are
out of reset, so that a late beat has landed and its pointer has crossed the synchronizer, and sets every
read pointer equal to its synchronized write pointer. With an error alone that is about 67 cycles after
the last read decision, and reads can issue again from the next slot. After a read-path reset the 32
cycles start once the last domain has left reset.

Read-path reset
---------------

A read-path reset drops beats and does nothing else. It holds the valid bit of the capture registers low
in the channel's four read-clock domains, so no entry is written, but the entries and the write pointers
keep their values. The write pointer of each dword has a reset synchronizer of its own, which only the
core reset clears, and during a core reset nothing is released. The pointer that the core sees therefore
counts only entries that have been written, and a release that finds both dwords present takes the
beats of its own read. Beats written before the reset and never released stay in the buffer until the
alignment at the end of the resynchronization steps over them.

The first design also cleared the write pointer on a read-path reset, and that returned wrong data
without an error. Take a read whose dw0 beats arrive at their latest, with the read-clock edge just
before C + 18, and ``rck_rst_n`` falling just before that edge. The beat is dropped, and the same edge
clears the pointer from v to 0 instead of advancing it. The cleared pointer crosses the Gray
synchronizer, the core finds it unequal to its read pointer v and takes entry v, which still holds a beat
of a read eight entries earlier. Whether that release was already marked depended on whether the reset
reached the core less than about one period after the pointer, and nothing in the constraints held it
there.

The core sees the reset through each domain's two-flop synchronizer (``ready``), and the release logic
marks every release from the cycle after ``ready`` falls, through its running register. Let R be the
``ck_core`` cycle in which ``rck_rst_n`` falls at the partition pin.

.. list-table:: Latest cycle from which releases are marked
   :header-rows: 1

   * - Step
     - Latest
   * - ``rck_rst_n`` falls at the pin
     - cycle R
   * - Reaches the first synchronizer stage, in under two periods
     - before the edge that starts R + 3
   * - First stage, with one more cycle after a metastable sample
     - loaded at the edge that starts R + 4
   * - Second stage, ``ready`` low, no read selected for a later slot
     - cycle R + 5
   * - Running register low, every release marked
     - cycle R + 6

The SDC bounds the path from the pin to the synchronizer's clear at 1,000 ps and the path from the
synchronizer's output to the core at 1,000 ps, and the clear-to-output time of the flop lies between
them, so two periods cover the whole way. A read whose second beat is released in R + 5 or earlier,
which means its RDA is in R - 18 or earlier, returns its own word if all four of its dword beats were
written before the reset took effect, and is marked otherwise. Every read with its RDA in R - 17 or later
is marked.

Read return cycle table
-----------------------

From its release, a word must be in the class read buffer within 7 core cycles. The SRAM has no write
mask, so the word is written once both beats have landed, and the count runs from the first beat's
release. Every channel and class has the same pipeline depth.

.. list-table:: Read return, cycle numbers at the partition pins
   :header-rows: 1

   * - Cycle
     - Beat 1 (word[127:0])
     - Beat 2 (word[255:128])
   * - C + 22
     - release, both dwords read from the buffers
     -
   * - C + 23
     - deskew register
     - release
   * - C + 24
     - partition output register (``up_rd``)
     - deskew register
   * - C + 25
     - top link register above the partition
     - partition output register (``up_rd_last``)
   * - C + 26
     - class landing register
     - top link register
   * - C + 27
     - held
     - class landing register, SRAM write at the end of the cycle

The word is in the buffer after the edge that ends C + 27, which is 6 cycles after the release. The
seventh cycle is kept for one repeater stage, which may be added only on every link alike, if the longest
links (ch7 to cl0 and ch0 to cl3) need it. Each class has two landing lanes, because bursts from two
channels can overlap by one cycle.


Resets
======

``rst_n`` is asynchronous and active low. The top synchronizes it once and drives a registered
synchronous reset ``core_rst_n`` to all eight partitions over equal pipeline depth. Every partition
registers it again at its input and leaves reset in the same cycle, so the slot frames stay aligned. The
first cycle without reset is slot 0.

The registered reset reaches the top's logic a few cycles after ``rst_n`` falls, and a transfer taken in
those cycles would be lost. The class ports are therefore gated straight from the synchronizer's output,
which clears asynchronously with ``rst_n``. ``cl<c>_req_ready`` and ``cl<c>_rsp_valid`` are low from the
cycle in which ``rst_n`` is asserted until the top's logic leaves reset.

In a class port the reset frees every tag and empties the input registers, the dispatch pool, the
completion queue, the read-ahead and the skid buffer. The skid buffer's entries are cleared as well, so
``rsp_id``, ``rsp_write``, ``rsp_err`` and ``rsp_rdata`` are 0 from the end of the reset until the first
response, and the four-state check finds no unknown there. The IDs held with the tags are not cleared,
since a free tag's ID is never read. A request accepted before the reset gets no response, and the
requester may use every ID again after it.

Each read-clock domain has two reset synchronizers. The read-path one combines the channel's
``rck_rst_n`` from the PHY with the partition's registered core reset and holds the capture registers'
valid bit low, so either reset drops beats. The write pointer's one takes the core reset alone and
clears the write pointer (Read-path reset). Both assert at once, even with the read clock stopped, and
release after two read-clock edges. All these synchronizers, the top's one for ``rst_n`` and the eight
in each partition, are two plain flops with an asynchronous clear. They are not scan flops and stay
outside the chains, and in ``test_mode`` their outputs are forced inactive so that a reset cannot disturb
scan shift. Every other register has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one.

A core reset drops a write bundle only while its WRA is still ahead of it. Once the WRA is on the column
bus, the DRAM will write the location whatever the PHY drives, so the partition still sends the two
beats at WRA + 6 and WRA + 7 and holds back only the acknowledge. For example, with a WRA in cycle C and
the registered reset first active in C + 3, the beats leave in C + 6 and C + 7 and no acknowledge
follows. With the registered reset first active in C - 1 the WRA never reaches the bus, and neither do
its beats. The PREA after the reset closes the bank that such a bundle left open. The beats of a WRA in
cycle C reach the partition in C - 6 and C - 5, and the top's class logic enters reset in the same cycle
as the partitions, so they are always there when the WRA issues. A write that was not answered before a
core reset has therefore written either its whole word or nothing. The other way out, leaving the
location undefined until it is written again, would hand the requester a word that is neither its old
value nor its new one, which nobody expects of a memory controller. Sending the beats costs no logic,
since the later stages of the write path only lose their reset, and the beats are exactly the ones that
the WRA on the bus asked for.

What each reset does at the ports, and how the block recovers, is given in the interface specification.
Here we derive the lengths and the recovery time.

Minimum reset length
--------------------

A read-path reset must stay asserted until every beat of the reads already on their way has been
dropped. Otherwise beats of reads issued before the reset would be written after it, and a read released
before the core marks releases could take a later read's beat. The worst case is a read bundle whose slot
the sequencer decided just before it saw the reset.

.. list-table:: Read-path reset, ``ck_core`` cycles after assertion
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Core sees the domain's reset, ``ready`` low (Read-path reset)
     - 5
     - 5
   * - Last read ACT, from the slot decided in that cycle
     - 1
     - 6
   * - Its RDA (tRCD)
     - 12
     - 18
   * - First beat at the pins, RL plus start phase and drift
     - 16 + 2
     - 36
   * - Second beat
     - 1
     - 37
   * - Capture, then entry write on the next read-clock edge
     - 1
     - 38

The reset must therefore last at least 38 cycles. We set ``RESET_MIN_CYCLES`` to 48, which leaves 10 cycles
for a deeper sequencer pipeline and a read clock that runs somewhat fast. A core reset needs less,
because the read domains enter reset in the same cycle in which the sequencer stops, and column commands
waiting behind their ACT are dropped. The write beats that a core reset lets through leave within its
first 8 cycles. The same 48 cycles apply to ``rst_n`` so that one figure serves both, and ``ck_core`` must
run during ``rst_n``.

Recovery after a core reset
---------------------------

The DRAM and the PHY are not reset with the controller, so banks can be open, or refreshing, when a
core reset ends. A REFSB issued just before the reset keeps its bank busy for ``T_RFCSB`` (128 cycles),
and an ACT keeps its bank open for tRAS. The sequencer therefore waits ``RESET_RECOVERY`` = 128 cycles
after the release, sends a PREA to pc0 and then to pc1 in the next cycle, and issues no ACT or REFSB to a
PC until tRP after its PREA. Slots before that are skipped. With the reset table the first ACT can issue
in cycle 141 after the release. The queues accept requests from the first cycle.


Protocol models
===============

The ordering and timing rules are model-checked in two Murphi models. ``make model`` runs them with
rumur, outside CI, and fails on an error or after five minutes. It also runs seven altered copies of the
message model and four of the sequencer model, each of which must stop on the error named for it, so the
checks are seen to fail.

.. list-table:: Protocol models (``make model`` with two threads on commit 96bb117)
   :header-rows: 1
   :widths: 12 36 32 10 10

   * - Model
     - What it follows
     - What it checks
     - States
     - Run time
   * - ``messages.m``
     - Requests, tags, the dispatch pool, PC queues, bundles, the completion queue and activations as
       messages between two requesters, their class ports and one partition of two PCs. Class 0 has
       three tags and three IDs, a pool of two and queues of one entry. Class 1 keeps one request.
     - Ownership, data (a read returns the last earlier write to its location), order (a response never
       passes an older request to its location), IDs (each outstanding ID held at exactly one place and
       answered once) and deadlock. Every receiver treats an unexpected message as an error.
     - 1,299,058
     - 35 s
   * - ``messages.m`` at two tags
     - The same with two tags, three IDs and queues of two entries, so a request waits at the head while
       a completed one still holds its tag, and two requests to one address meet in a queue.
     - As above
     - 543,040
     - 13 s
   * - ``sequencer.m``
     - One channel's sequencer, cycle by cycle, with two PCs of four banks, a 16-slot frame and the DRAM
       times scaled to about a quarter. A core reset can start in any cycle, and a second table can be
       copied in at any frame boundary.
     - Every DRAM rule against an independent bank checker, at most one read burst on the up link and
       one write burst on the down link a cycle, and no refresh entry that meets a busy bank or is
       skipped for tRRD, tFAW or ``T_RREFD``. Each PC counts its pending refresh entries as the
       design does, and the count must stay between 0 and its bound.
     - 562,387
     - 3 s

The sequencer model's frame fits at most two refresh entries of one PC in a lookahead, so the hold of
the third to sixth bank is not model-checked.

In the message model class 0 owns both PCs (k = 1) after reset, and class 1 owns a PC outside the model.
An activate packet can move PC 1 to class 1 and give class 0 only PC 0 (k = 0), move it back, or ask for
a map that gives PC 1 to both classes, which is refused. Each PC has one bank that stands for one address,
so its order per bank is the design's order per address, and an address that the k = 0 map puts out of
range is answered with ``rsp_err``. Neither model reports an error in its final form. The copies that
must fail, in ``tests/cases``, take out rules O1 to O7 one at a time.

The message model leaves out a good deal. It has no slot table, so a bundle may issue whenever its bank
is idle, and the refresh and the direction of the slots appear only as delays. It leaves out table
packets and the table rules, CRC errors, illegal opcodes, configuration requests on classes 1 to 3,
read errors and resets. A fetch, its write data and its acknowledge are one step, a credit reaches the
class in the step in which its request leaves the queue, and the pool sends a request as soon as it can.
Because of the last two, a drain that ignored the pool passes in the model, and the rule that the drain
waits for the pool rests on the design's one-cycle send register instead. The answer stage and the skid
buffer are one step. Deadlock is checked as "some step is possible" rather than as liveness. The
sequencer model has one channel, so table rule 1 and the landing lanes are not exercised. It runs two
fixed tables rather than every legal one, and it leaves out the queue contents (any bank its timers allow
may issue), the read-path reset, the elastic buffers and the timing of the write buffer.

The models settled these points of the design:

* The ordering rules O1 to O7 (Ordering). The earlier message model let a read leave its bank at
  issue, which did no harm while responses left in request order. With responses in completion order,
  two reads to one address then complete out of order, so the model now holds a bank until its bundle
  completes, as the design's bank busy times do, and rule O3 states it.
* Requests held for a drain. Letting them take a tag and wait in the pool also passes, because the drain
  waits for the pool, but they could then keep the drain from ending. They wait at the head (Configuration).
* Table rule 6. The sequencer model showed that a refresh entry a row or two after a read or write entry
  of its PC loses the REFSB to tRRD whenever that bundle issues, so with steady traffic one bank is
  never refreshed. Rules 1 to 5 allowed such a table. Rule 6 closes it for tRRD, tFAW and ``T_RREFD``
  alike (Refresh).
* Translation of held requests. A request is translated with the class map in force when it takes its
  tag. A request held at the port over a copy therefore goes to the PC that the new map gives its
  address. Data belongs to the DRAM location, so after a map change a class reads what its new PC holds.
* The refresh lookahead. One cycle less than ``BUSY_WRITE`` also passes, because an ACT just before the
  window leaves its bank idle exactly at the refresh entry. We keep the lookahead at 44.

Testbench cases
---------------

Every counterexample is a testbench case. The class port cases below are added to the existing runs or
extend them. The bench predicts each completion from the PHY commands (a read completes 27 cycles after
its RDA and a write 22 cycles after its ACT, at the partition pins) and checks that the responses leave
in that order.

.. list-table:: Bench runs for the class port
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does and checks
     - Rules
   * - ``ordering``
     - The four pairs to one location (write then read, read then write, write then write, read then read)
       among other traffic to the same queue, with the PC's queue kept full so that the pairs wait in the
       dispatch pool, and two reads to one address back to back. Data as in the pairs table, and the
       responses of each pair in request order.
     - O1, O2, O3
   * - ``out_of_order``
     - Requests to two PCs of one class in which the older waits (its bank under refresh, or its
       direction's half of the frame) and the younger completes first. The younger is answered first
       with its own ID, and every response leaves in completion order.
     - O4
   * - ``tags``
     - A requester with 256 IDs and ``rsp_ready`` held low until all 128 tags are in use, then released,
       with address errors and refused packets that complete at once while older requests wait. No ID is
       answered twice or lost, and ``req_ready`` falls only when every tag is in use or the pool is full.
     - O5
   * - ``full_pc``
     - One PC's queue kept full while requests to the class's other PCs go on. The class keeps accepting
       until sixteen requests wait in its pool, and no PC ever has more than ``QUEUE_DEPTH`` + 18 requests
       accepted and not yet activated.
     - dispatch pool
   * - ``response_port``
     - ``rsp_ready`` random, held low for long spells and toggled every cycle. The response is held until
       its transfer, responses leave in consecutive cycles while ``rsp_ready`` is high, and an isolated
       read and write are answered in C + 30 and A + 24.
     - skid buffer
   * - ``activate``
     - As before, plus a second activate presented while one is open, a class 0 request answered before
       the activate, a request held at the head over the copy, and a write waiting in the pool for a PC
       that is drained.
     - O6, O7
   * - ``core_reset``
     - As before, plus ``rst_n`` while requests wait in the pool and responses wait in the completion
       queue and the skid buffer. No response for a request accepted before the reset, ``rsp_*`` 0 after
       it, and a request in the first cycle after it answered normally.
     - Resets

Two faults of the design review, a read-path reset that returned an old word as good data and a core
reset that cut a write in the DRAM, extend two more runs.

.. list-table:: Bench runs for the reset fixes
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does and checks
     - Fault
   * - ``read_reset``
     - Steady reads on every channel, with the first beat of dw0 at its latest (read-clock edge 50 ps
       before C + 18) and of dw1 early (C + 16.3). For one read on channel k mod 8 with its RDA in
       cycle C, that channel's ``rck_rst_n`` falls at C + 15 + k / 4 periods, k = 0 to 27, one value of
       k per reset, and stays low for ``RESET_MIN_CYCLES``. Every read is answered as the interface
       specification gives for a read-path reset (Resets), with ``rsp_err`` from the stated RDA on and
       never with another read's word. Reads after the resynchronization return their own words.
       Then every channel takes a read-path reset at once, with the read clock of dword n mod 4 on
       channel n stopped from just before the reset until 200 cycles after its release. No read
       bundle may issue until all four read-clock domains of the channel have left reset and 32 more
       cycles have passed.
     - D2
   * - ``core_reset``
     - Writes on both PCs, with ``rst_n`` timed so that the partition's registered reset is first active
       in cycle C + j of a WRA in cycle C, j = -1 to 7, one value of j per reset. The PHY model requires
       two beats with the written word in C + 6 and C + 7 whenever the WRA was on the column bus
       (j >= 0) and write data in no other cycle, and no response comes for the write. After the
       reset a read of the location returns the new word for j >= 0 and the word from before for
       j = -1.
     - D4

Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Domain
   * - ``ck_core``
     - SoC PLL, top pin
     - 1.25 ns
     - everything except the write side of the elastic buffers
   * - ``ch<n>_rck_pc<p>_dw<d>`` at the top, ``rck_pc<p>_dw<d>`` in the partition
     - PHY, from the HBM read strobes
     - 1.25 ns
     - capture register and write side of one elastic buffer
   * - ``scan_clk``
     - test pin
     - 10 ns
     - every register, ``shift`` mode only

The 32 read clocks have the frequency of ``ck_core`` but are asynchronous to it and to each other.
Uncertainty is 40 ps for setup and 10 ps for hold on every clock. Every clock enters its domain through a
``clock_mux`` wrapper, which selects ``scan_clk`` when ``test_mode`` is 1. Clock gates (``clock_gate``,
mapped to ICGx1_ASAP7_75t_R, with its test enable on ``scan_en``) sit on the queue entries, slot tables,
elastic-buffer entries and class port data registers.

A clock gate is clocked about 250 ps ahead of its registers at the top, so neither a port nor a late
decision such as the take may drive its enable through logic. Each input register of a class port opens
while the registered ``req_ready`` is set and the write pointer selects it, which covers every load, and
a register opened without a load is left invalid. A register that gives up its request is loaded again
one cycle later at the earliest, so no gate waits for the take, and the write buffer reads a write's
data from that register without a gate of its own. On the response side the gates of the two skid buffer
entries open on the answer stage's fill, which depends only on registers, and ``rsp_ready`` drives no
gate at all.

Core clock tree
---------------

``ck_core`` enters at the middle of the north edge. At the top a placed spine runs along the strip above
the partitions, with one tap over each partition's ``ck_core`` pin and taps for the class regions, all
reached through the same number of buffers. The top's own registers are balanced to the same arrival as
the partitions' registers, whose latency below the pin is read from the partition's timing view.

.. list-table:: ``ck_core`` insertion budget at SS
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - Top pin to the partition pin
     - 300
   * - Partition pin to its registers, clock mux included
     - 270
   * - Total, against a 600 ps target
     - 570

Skew must stay within 80 ps in a partition and 100 ps across the block. The first routed build used the
stock tree builder at both levels, and it missed both budgets: the partitions' pins were reached 336 to
366 ps after the top pin, and their registers a further 264 to 348 ps. The builder balances gated
branches against ungated ones by putting delay buffers ahead of the ungated registers, three of them in
the partition, so every register paid for the slowest gate.

The partition therefore builds its own tree once the stock one is placed, and keeps nothing of it. The
clock mux is moved to the pin, and the tree below it has the same number of levels for every register:

.. list-table:: Partition ``ck_core`` tree
   :header-rows: 1

   * - Level
     - Cell
     - Loads
   * - Root, beside the mux
     - BUFx16f
     - the upper buffers and the slot table's active gate
   * - Upper
     - BUFx16f
     - at most 8 branch buffers
   * - Branch
     - BUFx16f
     - at most 16 leaf buffers or clock gates
   * - Leaf
     - BUFx12f, or the clock gate itself (ICGx2 up to 8 registers, ICGx4 up to 40)
     - at most 24 registers

Each group of loads is formed by halving its set across the longer side of its bounding box until it
fits, and its buffer sits at the group's centroid. The slot table's active gate clocks 384 registers, so
it hangs on the root and drives two branch buffers of its own, which keeps its registers at the same
depth. On the placed partition this gave 158 to 235 ps from the pin at SS, with the registers' arrivals
within 42 ps of each other. The routed figures are in the run records.

Read-data capture window
------------------------

Read data is valid at the partition pins from 450 ps before to 300 ps after the rising edge of its read
clock. The SDC gives it an input delay of 0.80 ns maximum and 0.30 ns minimum against the clock at the
pin. Let L be the read-clock latency from the pin to the capture register and d the data path from the
pin to its D input. With 5% OCV (late clock and early data for hold, the reverse for setup):

| hold slack = 300 + 0.95 d - 1.05 L - 10 - t_hold
| setup slack = 450 - 1.05 d + 0.95 L - 40 - t_setup

The capture registers are SDFHx1_ASAP7_75t_R after scan replacement and DFFHQNx1_ASAP7_75t_R before it.
We read their constraints from the SS and FF RVT sequential libraries of the ASAP7 PDK (NLDM), at a
data slew of 20 ps and a clock slew of 40 ps, taking the worse of rising and falling data. Note that the
FF library's own operating conditions are 0.77 V and 0 C, while the platform names its fast corner 25 C.
The tables are used as they are at either temperature.

.. list-table:: Flop constraints read from the PDK library (ps)
   :header-rows: 1

   * - Cell
     - Corner
     - Setup
     - Hold
     - Clock to QN at 5.76 fF, rise / fall
   * - DFFHQNx1_ASAP7_75t_R
     - SS
     - 14.9
     - 24.1
     - 115.6 / 114.8
   * - DFFHQNx1_ASAP7_75t_R
     - FF
     - 7.6
     - 12.8
     - 55.8 / 54.7
   * - SDFHx1_ASAP7_75t_R
     - SS
     - 26.6
     - 9.0
     - 117.7 / 117.8
   * - SDFHx1_ASAP7_75t_R
     - FF
     - 15.6
     - 5.3
     - 56.8 / 55.8

With SDFHx1 and d taken as 0, hold slack is 281.0 - 1.05 L at SS, which reaches zero at L = 268 ps. At a
350 ps latency it would be -86 ps, which is why the capture registers cannot simply hang on the
domain's tree. Note that a hold time of -4.5 ps gives the line 294.5 - 1.05 L (zero at 280 ps). We use the
library's worse falling-data figure instead.

We place the 65 capture registers of each dword next to its pins on their own short branch (the clock
mux and one buffer) and give that branch 250 ps at SS.

.. list-table:: Capture window with the 250 ps branch
   :header-rows: 1

   * - Corner
     - L (ps)
     - Hold slack (ps)
     - Setup slack with d = 50 ps (ps)
   * - SS
     - 250
     - 18.5
     - 568
   * - FF
     - below 250, about 125 (estimate)
     - at least 22.2, about 153 (estimate)
     - about 460 (estimate)

The whole domain must stay within 80 ps of skew, so the rest of it cannot simply hang on a later
branch either. A stock tree did exactly that on the first trial: it balanced the domain against its
clock gates with delay buffers, and the entries were clocked about 200 ps after the capture registers at
SS, which would have needed hold buffers on all 260 capture-to-entry paths and missed the skew target.
The flow therefore replaces the stock buffers of each read clock with three stages of about equal delay
from the clock mux, each buffer placed among its loads:

.. list-table:: Read-clock tree of one dword
   :header-rows: 1

   * - Loads
     - Stage 1
     - Stage 2
     - Stage 3
   * - 65 capture registers
     - BUFx12f
     - BUFx12f
     - two BUFx12f (west and east halves)
   * - 8 x 64 entry registers and the valid bits
     - BUFx12f (shared)
     - entry clock gate, upsized to ICGx3
     - BUFx12f leaves of at most 18 registers
   * - Pointers, synchronizers and the lockup latch
     - BUFx12f (shared)
     - BUFx12f
     - BUFx12f

On the placed trial before routing, the capture registers were clocked 119 to 180 ps after the pin at SS
and the entries up to 237 ps, a spread of 75 to 83 ps within a domain. The measured figures of the
routed partition are in the run records.

Read clocks and Gray buses
--------------------------

Each read clock gets a small local tree from its pin, with at most 350 ps insertion delay and 80 ps skew.
Each partition has eight Gray pointer buses (a write pointer and a read pointer per dword), 64 in all.
Each bus must have a bit-arrival spread of 250 ps or less, so that two pointer changes one period apart
can never reach the synchronizer out of order, and a delay of 1,000 ps or less, which the release margin
above relies on.

SRAM hold
---------

The SRAM macro has a single typical view with 50 ps setup and hold on every input and a 218 ps clock to
output. We derate it by 10% at every corner, so every one of its 264 inputs needs 55 ps of hold. At FF an
SDFHx1 driving about 6 fF switches 55.8 ps after its clock at the earliest, which on its own leaves no
margin. To avoid several hold buffers on each of 16 x 264 inputs, the SRAM clock pins sit on an earlier
branch, with an advance of a (ps) over the registers that drive them. With D the delay of the SRAM clock
path after the last common buffer:

| hold slack = 0.95 (t_cq + d + a) - 0.10 D - 55 - 10

.. list-table:: SRAM input hold at FF, d = 0 and D = 100 ps (estimate)
   :header-rows: 1

   * - a (ps)
     - Hold slack (ps)
   * - 0
     - -22
   * - 30
     - 7
   * - 60
     - 35

We set the advance to about 60 ps at FF, which is about 120 ps at SS (estimate). The register-to-SRAM
paths are short and can give up that setup time, and the paths out of the SRAMs gain it. These figures
rest on the typical-only SRAM view and are estimates.


Floorplan
=========

The floorplan follows the data flow. The PHY abuts the south edge, so the partitions sit there in PHY
channel order. The NoC reaches the block from the north, so the class ports and buffers run along the
north edge, and the crossbar lies between them.

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Plan
   * - Die
     - 960 x 240 um. At 180 um the strip between the partitions and the SRAM row was 53 um high, and
       the global route of the crossbar's lanes did not converge (about 2,700 nets cross the middle)
   * - Partitions
     - about 110 x 70 um each at 54% utilization, ch0 to ch7 from west to east, abutting the south
       edge, with 10 um channels between them (12 um at most) and 5 um at each end
   * - Top strip
     - the 160 um above the partitions, holding class regions cl0 to cl3 from west to east, each
       about 240 um wide
   * - SRAMs
     - fakeram7_64x256, 33.25 x 46.8 um, four per class region against the north edge, in two facing
       pairs
   * - Top routing
     - M1 to M7 for signals, M8 and M9 for power
   * - Partition routing
     - M1 to M6, with M6 bands over a third of the partition's height kept for the top

Partition
---------

Inside a partition the elastic buffers and capture registers lie along the south edge, one group per
dword in pin order. The sequencer and queues take the middle, and the link registers line the north
edge. PHY pins are on the south edge in PHY order, with each read clock among its dword's pins. Link
pins, ``ck_core``, reset and test pins are on the north edge.

The area follows from the cell estimate. A partition holds about 7,000 flops (queues 1,100, slot tables
770, elastic buffers and capture registers 2,400, up to six held write words 1,500, link and PHY
registers 1,000, timers and delay lines 300). At 0.36 um\ :sup:`2` for SDFHx1 and about 0.08 um\ :sup:`2`
for each of the other 18,000 cells, that is about 4,000 um\ :sup:`2`, which fills 110 x 70 um at 54%
(estimate). The south edge carries 557 PHY pins and the north edge about 400, both well under the track
supply of 110 um.

Top strip
---------

Each class region holds its four SRAMs, its port registers and its landing registers. The write-buffer
banks form one pair and the read-buffer banks the other. The two macros of a pair face each other with
their pins toward a strip of class logic between them, since every pin of the macro is on one side. The
macros sit against the north edge, and the class ports are placed on that edge in the NoC's order, with
``ck_core`` at its middle. Port pins can lie over a macro, because the macro blocks only M1 to M4. The
crossbar down-muxes and the link registers sit in the strip above each partition.

The top keeps a third of the M6 tracks over every partition, about 360 tracks, for the long crossbar
links. About 2,000 link wires cross the middle of the die (eight up buses of 166 bits and four class down
buses of about 165 bits). Against them stand about 3,300 horizontal tracks on M4 and M6 in the strip and
in the M6 bands, so the links use about 60% of them before local routing (estimate). The longest links
(ch7 to cl0 and ch0 to cl3) span about 800 um in one cycle, and one repeater stage may be added on every
link alike if they need it.

Power
-----

Partitions have M1 and M2 rails with M5 and M6 straps, and their power pins are on M6 outside the
reserved bands. The top has its own rails and straps, M7 straps over the partitions joining their M6
pins, and an M8 and M9 mesh fed at the SoC's bump sites on M9. The static IR drop of 3% is shared as
1.0% for the partition and 2.0% for the top, since the drops of the two levels add. Each SRAM is taken at
3 mW (estimate).


Scan
====

Every register except the reset synchronizers is a scan flop. The flow swaps plain flops to SDFHx1, as
ASAP7 needs, and leaves the flops with an asynchronous clear out of the chains, since they have no scan
twin. A partition has eight chains. Chains 0 to 3 are on ``ck_core``, and chains 4 to 7 take one
read-clock domain each. Every chain ends in a lockup latch (DLLx1), and no chain ends on a synchronizer's
first stage. Top chain k runs from ``scan_in[k]`` through the top's own ``ck_core`` segment (chains 0 to
3 only) and then through partitions ch0 to ch7 in order to ``scan_out[k]``.

The chains are stitched once global placement has given every flop a position. The ``ck_core`` flops of
a level are split west to east into four strips of equal count, one a chain, and each chain runs in rows
from the north edge, where the scan pins are. The lockup latch is clocked by the domain's ungated clock
and passes the last bit at the falling edge, so ``scan_out`` has half a cycle and the next segment gets
half a cycle of hold. After the clock tree is built, each chain keeps its flops but is reordered so that
the flops of one clock leaf follow each other. With SDFHx1 a shift path between two leaves needs a hold
buffer for almost any skew, and the reorder cut the partition's hold misses at an 8 ps margin from 564
to 333 before repair. Since SDFHx1 has only QN, every stage inverts, and a pattern leaves a chain of n
flops inverted when n is odd.

.. list-table:: Chains of the partition (make channel, commit 22fe546)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``ck_core``
     - 1333, 1333, 1333, 1334
   * - 4 to 7
     - ``rck_pc0_dw0`` to ``rck_pc1_dw1``
     - 592 each
