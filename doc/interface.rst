=====================
Chalet-HBMC interface
=====================

Chalet-HBMC meets the SoC on three sides. Four class ports face the NoC on the north edge, eight PHY
channel slices abut the south edge, and a few clock, reset and test pins complete the top level. Inside,
each of the eight channel partitions talks to the top over registered links, and those partition ports
are specified here as well, since the partition is delivered and verified as a block of its own.

Indices are c = 0 to 3 (class), n = 0 to 7 (channel), p = 0 to 1 (PC within a channel) and d = 0 to 1
(dword within a PC). A PC is also named by its id, 2n + p (0 to 15). All cycle numbers are ``ck_core``
cycles.


Top ports
=========

Every port is on ``ck_core`` unless the table says otherwise. The module lists them in this order,
class 0 to 3 and then channel 0 to 7.

.. list-table:: Ports of ``chalet_hbmc``
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ck_core``
     - 1
     - in
     - core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - block reset, asynchronous, active low
   * - ``scan_clk``
     - 1
     - in
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - selects ``scan_clk`` on every clock and forces the read-path resets inactive
   * - ``scan_in``
     - 8
     - in
     - scan chain inputs, on ``scan_clk``
   * - ``scan_out``
     - 8
     - out
     - scan chain outputs, on ``scan_clk``, from the chains' lockup latches
   * - ``cl<c>_req_valid``, ``cl<c>_req_ready``
     - 1, 1
     - in, out
     - request handshake
   * - ``cl<c>_req_write``
     - 1
     - in
     - 1 for a write, 0 for a read, ignored with ``req_cfg``
   * - ``cl<c>_req_cfg``
     - 1
     - in
     - the request is a configuration packet
   * - ``cl<c>_req_addr``
     - 27
     - in
     - 32-byte word address, ignored with ``req_cfg``
   * - ``cl<c>_req_wdata``
     - 256
     - in
     - write data, or the configuration packet
   * - ``cl<c>_req_id``
     - 8
     - in
     - ID of the request, returned on its response
   * - ``cl<c>_rsp_valid``, ``cl<c>_rsp_ready``
     - 1, 1
     - out, in
     - response handshake
   * - ``cl<c>_rsp_write``
     - 1
     - out
     - ``req_write`` of the request answered, 1 for a configuration packet
   * - ``cl<c>_rsp_err``
     - 1
     - out
     - the request failed
   * - ``cl<c>_rsp_rdata``
     - 256
     - out
     - read data, 0 on every other response
   * - ``cl<c>_rsp_id``
     - 8
     - out
     - ``req_id`` of the request answered
   * - ``ch<n>_phy_row_valid``, ``_pc``, ``_cmd``, ``_bank``, ``_addr``
     - 1, 1, 2, 4, 14
     - out
     - row command bus of channel n
   * - ``ch<n>_phy_col_valid``, ``_pc``, ``_write``, ``_bank``, ``_addr``
     - 1, 1, 1, 4, 5
     - out
     - column command bus of channel n
   * - ``ch<n>_phy_wd_pc<p>_valid``, ``ch<n>_phy_wd_pc<p>_data``
     - 1, 128
     - out
     - write data of one PC
   * - ``ch<n>_rck_pc<p>_dw<d>``
     - 1
     - in
     - read clock of one dword, 800 MHz, any phase
   * - ``ch<n>_rd_pc<p>_dw<d>_valid``, ``ch<n>_rd_pc<p>_dw<d>_data``
     - 1, 64
     - in
     - read data of one dword, on its read clock
   * - ``ch<n>_rck_rst_n``
     - 1
     - in
     - read-path reset of channel n, asynchronous, active low

That makes 563 pins per class port, 557 per PHY channel slice and 21 others.

Port timing
-----------

.. list-table:: Port timing in ``func`` mode
   :header-rows: 1

   * - Ports
     - Delay (min, max)
     - Reference
     - Driver and load
   * - ``cl*`` inputs and outputs
     - 0 ns, 0.68 ns
     - mean ``ck_core`` arrival
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``ch*_phy_*`` outputs
     - 0 ns, 0.44 ns
     - ``ck_core``
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``ch*_rd_*`` inputs
     - 0.30 ns, 0.80 ns
     - its read clock at the pin
     - BUFx2_ASAP7_75t_R, 5 fF

The read-data delays mean that data is valid from 450 ps before to 300 ps after the rising edge of its
read clock at the pin. Every other port is driven by BUFx2_ASAP7_75t_R and loaded by 5 fF.

In ``shift`` mode ``test_mode`` and ``scan_en`` are held at 1, and only the scan ports carry data. Every
data port, the functional ones included, gets a budget against ``scan_clk`` so that every path is
constrained. Input and output delays are 0 ns minimum and 4 ns maximum, which is 40% of the 10 ns scan
period.


Class ports
===========

Requests
--------

A request transfers at a rising edge of ``ck_core`` at which ``req_valid`` and ``req_ready`` are both
high. Once the requester raises ``req_valid`` it must hold the request unchanged until the transfer. A
request is one 32-byte word with an 8-bit ID (``req_id``). The block never looks at the ID. It keeps it
with the request and returns it on the response, so a requester that wants to tell its responses apart
gives every outstanding request its own ID. It may use an ID again once the response that carried it has
been taken.

``req_ready`` comes from a register and never depends on the request presented in the same cycle. The
port holds up to two requests behind the handshake in its input registers, and ``req_ready`` falls once a
second request waits behind the first. The older one moves on when it takes a tag, and until then it
holds the later ones. A request waits in the input registers while:

* all 128 tags of the class are in use,
* it is a read or write for a PC and all sixteen entries of the class's dispatch pool are full,
* it is a write and every free tag lies in the write-buffer bank that a fetch reads in the next cycle,
* its PC is being drained for an activation (see Activation),
* it is a configuration packet that the decoder is still checking (16 cycles for the CRC, then a few
  more to decode it and write its rows).

A request that takes its tag is decoded into the dispatch pool. The pool sends one request a cycle, its
oldest whose PC has a credit, so a request for a PC whose queue is full waits there while requests for
other PCs pass it. Requests for one PC leave the pool in the order in which they were accepted. At most
``QUEUE_DEPTH`` + 18 requests of one PC are accepted and not yet activated: the queue's entries (whose
credits also cover requests on their way down), the sixteen pool entries and the two input registers.

A read or write with an address out of range and a configuration packet take a tag but need no pool
entry or credit. ``req_ready`` is also low while the top is in reset (see Resets), and
class 0 follows a further rule while an activate is pending (see Activation).

Tags and responses
------------------

Every accepted request takes one of the class's 128 tags, any that is free, when it leaves the input
registers. The tag selects the write-buffer or read-buffer entry (bank = tag[0], SRAM address =
tag[6:1]). A write takes a tag in the write-buffer bank that no fetch reads in the next cycle, when its
data is written, and alternates between the banks when neither is fetched. Every other request takes a
tag in the read-buffer bank opposite to that of the last read, or in the other bank when that one has no
free tag. The tag is free again once its response has moved into the skid buffer. Tags are internal, and
nothing at the class port depends on which one a request takes.

Responses transfer when ``rsp_valid`` and ``rsp_ready`` are both high, and the block holds a response
unchanged until then. A class answers its requests in the order in which they complete. A request
completes at the class as follows.

.. list-table:: Completion of a request
   :header-rows: 1

   * - Request
     - Completes
   * - read
     - when its word is written into the read buffer, 27 cycles after its RDA at the PHY
   * - write
     - when the partition's acknowledge reaches the class, 22 cycles after its ACT at the PHY
   * - read or write answered with an error, configuration packet other than activate
     - in the cycle after it takes its tag (for a packet, once the decoder is done)
   * - activate
     - in the cycle in which the copy takes effect or the activation is refused

Requests that complete in the same cycle are answered in the order of the table's rows. Two requests to
one DRAM location complete in request order, so their responses leave in that order (see Where requests
meet). All other responses may leave in any order. A write is answered after its data has left for the PHY, so an
answered write is in the DRAM.

An isolated read, one that finds no earlier response waiting, is answered with ``rsp_valid`` high 30
cycles after its RDA at the PHY, and an isolated write 24 cycles after its ACT. The port answers at most
one response a cycle. The read next in line waits a cycle whenever a landing word is written into its
read-buffer bank in the cycle in which its own word would be read ahead, and the responses behind it wait
with it. A completed request therefore waits at most for the 127 that completed before it, the cycles in
which ``rsp_ready`` is low, and one cycle for each word that lands in the class's read buffer in that
time. A read whose data was lost (``up_rd_err`` on either beat) takes exactly the same path and is
answered in exactly the cycle in which a good read would be, with ``rsp_err`` set and ``rsp_rdata`` 0.

``rsp_ready`` loads only the read pointer and the fill count of a two-entry skid buffer, whose entries
drive ``rsp_valid``, ``rsp_id``, ``rsp_write``, ``rsp_err`` and ``rsp_rdata`` through a multiplexer that
the read pointer selects.

.. list-table:: Responses (``rsp_id`` is always ``req_id`` of the request answered)
   :header-rows: 1

   * - Request
     - ``rsp_write``
     - ``rsp_err``
     - ``rsp_rdata``
   * - read
     - 0
     - 0
     - the word read
   * - read whose data was lost (missing beat or read-path reset)
     - 0
     - 1
     - 0
   * - write
     - 1
     - 0
     - 0
   * - read or write with an address out of range
     - ``req_write``
     - 1
     - 0
   * - configuration packet that took effect
     - 1
     - 0
     - 0
   * - configuration packet refused, or sent on class 1, 2 or 3
     - 1
     - 1
     - 0

The time from a bundle's ACT at the PHY to its word in the class read buffer is fixed at 40 cycles for
every read of every class. What a class sees beyond that depends only on its own queue and its own
response port.

Address map
-----------

The class map gives class c a size k (0 to 4) and a list of PCs, of which entries 0 to 2^k - 1 count.

.. list-table:: Address fields for a class with size k
   :header-rows: 1

   * - Field
     - Address bits
   * - PC (list entry)
     - ``addr[k-1:0]``, none for k = 0
   * - Bank
     - ``addr[k+3:k]``
   * - Column
     - ``addr[k+8:k+4]``
   * - Row
     - ``addr[k+22:k+9]``
   * - Must be zero
     - ``addr[26:k+23]``, none for k = 4

A read or write whose high bits are not zero is answered with ``rsp_err`` and makes no access. The top maps
a request with the class map in force in the cycle in which it takes its tag. A request that waits in the
port across an activation therefore goes to the PC that the new map gives its address.

For example, with the reset map class 1 has k = 2 and the list 4, 5, 6, 7. Address 0x0123456 gives list
entry 2, which is PC 6 (channel 3, pc0), bank 5, column 17 and row 582.

A PC that appears twice in one class's list is legal, and then two addresses reach the same location.


Configuration packets
=====================

A configuration packet is one request on class 0 with ``cl0_req_cfg`` set, carried in ``req_wdata``.
Bits [255:252] hold the opcode and bits [15:0] the CRC. Every bit that the formats below do not use must
be 0.

.. list-table:: Packet formats
   :header-rows: 1

   * - Opcode
     - Packet
     - Fields
   * - 1
     - write rows
     - [250:244] first row, [243] must be 0, [242:240] count minus one (1 to 8 rows), row i (i = 0 to
       count - 1) at [16 + 24i +: 24]. In a row, channel n's entry is [3n +: 3] = {pc, kind[1:0]}.
   * - 2
     - write class map
     - [249:248] class, [246:244] k, list entry j (j = 0 to 15) at [16 + 4j +: 4]
   * - 3
     - activate
     - no fields
   * - 0, 4 to 15
     - illegal
     -

A packet is refused with ``rsp_err``, and changes nothing, when its CRC is wrong, its opcode is illegal,
a bit that must be 0 is set, its rows run past row 127, its k is above 4, or, for an activate, the shadow
table or shadow map is not legal. Write packets change only the shadow table and shadow map and are
answered when the write is done.

CRC
---

The CRC is CRC-16 with the generator x^16 + x^12 + x^5 + 1 and no bit reflection. The sender starts the
register at 0xFFFF, shifts in bits 255 down to 16 one at a time with the most significant bit first, and
stores the ones' complement of the register in [15:0]. The receiver runs the same register over all 256
bits, 255 down to 0, and accepts the packet when the register then holds 0x1D0F. This is the scheme of the
thesis on the communication circuit for the FIP local network (section 3.4.1.5, the CRC function), which
initializes the register to ones, inverts the check sequence on transmission and checks for the fixed
residue. Over the ASCII string 123456789 the sender's value is 0xD64E. The decoder takes 16 bits a cycle,
so a packet takes 16 cycles.

.. list-table:: Example packets (``req_wdata`` in hexadecimal)
   :header-rows: 1

   * - Packet
     - Word
   * - activate
     - ``300000000000000000000000000000000000000000000000000000000000778b``
   * - write row 0 with a read of pc0 on every channel
     - ``100000000000000000000000000000000000000000000000000000249249b928``

Activation
----------

An activate packet checks the whole shadow table against the shadow map. The shadow map is legal when
every class has k of 4 or less and no PC is in the counted entries of two classes' lists. The table must
meet the seven rules below. The check reads the shadow map for 64 cycles and then the shadow table as the
partitions stream it (Link timing). If the check fails, the activate is answered with ``rsp_err``. With
the decoder idle and no earlier response waiting, its ``rsp_valid`` rises 221 cycles after its
acceptance. The shadow keeps its contents after a copy, so a later change starts from the active table.

If the check passes, the drain starts where a refused activate would complete, and these PCs are
drained:

* every PC that changes owner,
* every PC of a class whose k or counted list entries (0 to 2^k - 1) change, even if it keeps its owner.

From then until the copy, a request whose address the active map gives to one of these PCs waits in the
input registers of its class port without taking a tag, and holds the requests behind it. A PC counts as
drained when its credit counter is full, no request for it waits in a dispatch pool or a send register,
and both have held for 42 cycles. The drain lasts at least that long even with no PC to drain. Once all
of them are drained, the top copies the shadow table and shadow map into the active ones at the next
frame boundary (the one after, if the drain completes in slots 124 to 127). The activate completes as the
copy takes effect. Requests that class 0 accepted after the activate may be answered before it, and a
requester that needs the new map for a request sends that request after the activate's response.

From the acceptance of an activate packet until its response has been taken, class 0 accepts no
configuration packet, and it accepts ordinary requests at most every second cycle. During that time
``req_ready`` rises only in the cycle after a request was seen waiting at the port, and only if that
request is not a configuration packet. A configuration packet presented then waits at the port and, since
the port is in order, holds every class 0 request behind it until the activate has been answered.


Slot table
==========

The frame has 128 slots of one cycle each, and the table has one row per slot. A row holds one entry per
channel, made of kind[1:0] (0 idle, 1 read, 2 write, 3 refresh) and pc (1 bit).

A table is legal when it meets these rules, checked over all 128 rows against the shadow class map.

.. list-table:: Legality rules
   :header-rows: 1
   :widths: 5 45 50

   * - Rule
     - Requirement
     - Reason
   * - 1
     - A class has at most one read, write or refresh entry in any row. Entries of PCs that no class
       owns do not count.
     - A class then completes at most one read and fetches at most one write a cycle, which its buffers
       and its two landing lanes serve.
   * - 2
     - On one channel, two entries of the same direction are at least two rows apart, counting from row
       127 round to row 0.
     - The 128-bit link then carries each 2-beat burst without overlap.
   * - 3
     - Every PC that a class owns has at least one read, one write and one refresh entry.
     - Otherwise a queued request of the missing direction never issues and holds its tag and queue
       entry for good, or the PC is never refreshed.
   * - 4
     - Row 127 holds no read or write entry.
     - At a table switch, row 127 of the old table and row 0 of the new one are adjacent, and rule 2
       cannot see across two tables.
   * - 5
     - Rows 0 to 43 hold no refresh entry.
     - The refresh lookahead of 44 slots then lies within the frame of its refresh entry, so it always
       reads the same table.
   * - 6
     - For every PC, the 15 rows before each of its refresh entries hold at most three read, write or
       refresh entries of that PC, and none in the 3 rows just before it. Two refresh entries of one PC
       are at least 8 rows apart.
     - A REFSB that tRRD, tFAW or tRREFD forbids is skipped, and a table that causes it does so in every
       frame, so the bank would never be refreshed.
   * - 7
     - Every PC that a class owns has at least one read entry and one write entry outside the shadow of
       its own entries, counting from row 127 round to row 0. A read entry is outside it when none of
       the 7 rows before it holds a refresh entry of that PC and none of the 11 rows before it a write
       entry of that PC. A write entry is outside it when none of the 7 rows before it holds a refresh
       entry of that PC and none of the 12 rows before it a read entry of that PC.
     - The PC's REFSB issues in every frame, and tRREFD then forbids its ACTs for 7 rows. The turnaround
       forbids a write's ACT for 12 rows after an issued read and a read's ACT for 11 rows after an
       issued write. With every entry of one direction in such a shadow, a queued request of that
       direction never issues while the other direction keeps its entries busy. It holds its tag and
       queue entry for good, and a drain of the PC never ends. Outside the shadows the request's bank
       can still be busy with younger requests of the other direction, or an earlier entry of its own
       direction can take a younger request and shut the entry for tRRD. The queue's age hold (Where
       requests meet) clears both, so every queued request issues.

For example, a PC whose only write entry lies 4 rows after one of its reads breaks rule 7, and so does
one whose reads all lie within 7 rows after its refresh entry or 11 rows after its write entries.

A refresh entry of a PC that no class owns still refreshes that PC. An idle entry, or a read or write
entry whose PC has no suitable request, leaves the slot unused.

Reset table and class map
-------------------------

Reset loads the same table into the active and shadow copies. In row r, every channel n with
n mod 2 = r mod 2 has an entry for pc = (r div 2) mod 2, and the other four channels are idle. The kind of
the entry depends on i = r div 4. A partition takes the parity of its channel from ``channel_odd``.

.. list-table:: Reset table
   :header-rows: 1

   * - i (rows 4i to 4i + 3)
     - Kind
   * - 0 to 13
     - read
   * - 14 to 16
     - idle
   * - 17 to 29
     - write
   * - 30
     - refresh
   * - 31
     - idle

For example, row 0 reads pc0 on channels 0, 2, 4 and 6, row 1 reads pc0 on channels 1, 3, 5 and 7, and
row 2 reads pc1 on channels 0, 2, 4 and 6.

.. list-table:: Reset class map
   :header-rows: 1

   * - Class
     - k
     - List entries 0 to 3 (PC id)
     - PCs
   * - c
     - 2
     - 4c, 4c + 1, 4c + 2, 4c + 3
     - ch2c pc0, ch2c pc1, ch(2c+1) pc0, ch(2c+1) pc1

List entries 4 to 15 are 0 after reset.


PHY interface
=============

A bundle's ACT is on the row bus in cycle A, and its column command is on the column bus in cycle
C = A + 12. Fields other than ``valid`` carry no meaning in a cycle in which ``valid`` is low.

.. list-table:: Row command codes (``phy_row_cmd``)
   :header-rows: 1

   * - Code
     - Command
     - ``phy_row_bank``
     - ``phy_row_addr``
   * - 0
     - ACT
     - bank
     - row
   * - 1
     - REFSB
     - bank
     - not used
   * - 2
     - PREA, all banks of the PC
     - 0
     - not used
   * - 3
     - never driven
     -
     -

On the column bus ``phy_col_write`` is 0 for RDA and 1 for WRA, and ``phy_col_addr`` is the column. Every
command obeys the DRAM timing of the specification (DRAM timing), which the testbench's PHY model checks
on every command, across a core reset too.

Write data
----------

A write's data is on ``phy_wd_pc<p>_*`` in C + WL and C + WL + 1, which is A + 18 and A + 19. The first
beat carries word[127:0] and the second word[255:128], with ``valid`` high in both cycles.

Read data
---------

For a read with its RDA in cycle C, the PHY drives each dword of the PC on its own read clock for two
consecutive read-clock cycles, with ``valid`` high. The first of these edges must come between C + 16 and
C + 18 core periods after the start of cycle C, as seen at the partition pins. Dword d of beat b (b = 0
for the first) carries word[128b + 64d +: 64]. ``valid`` must be low at every other read-clock edge,
since every beat with ``valid`` high takes an entry of the elastic buffer.

The block releases the first beat in C + 22 and the second in C + 23. A beat missing at its release is
marked as an error, and the read is answered with ``rsp_err``. The channel's read path then
resynchronizes (see Resets), so a late beat can never be taken for a later read.


Partition ports
===============

Every port of ``hbmc_channel`` is on ``ck_core`` unless the table says otherwise. Every input is
registered once inside the partition, and every output comes straight from a register. The top likewise
registers every ``dn_*`` output and samples every ``up_*`` input in a register above the partition.

.. list-table:: Ports of ``hbmc_channel``
   :header-rows: 1
   :widths: 40 12 8 40

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ck_core``, ``scan_clk``, ``scan_en``, ``test_mode``
     - 1 each
     - in
     - as at the top
   * - ``core_rst_n``
     - 1
     - in
     - synchronous core reset, active low
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains
   * - ``rck_pc<p>_dw<d>``, ``rck_rst_n``
     - 1, 1
     - in
     - read clocks and read-path reset
   * - ``rd_pc<p>_dw<d>_valid``, ``rd_pc<p>_dw<d>_data``
     - 1, 64
     - in
     - read data, on its read clock
   * - ``phy_row_*``, ``phy_col_*``, ``phy_wd_pc<p>_*``
     - as at the top
     - out
     - PHY commands and write data
   * - ``dn_req_pc<p>_valid``, ``_write``, ``_bank``, ``_row``, ``_col``, ``_class``, ``_tag``
     - 1, 1, 4, 14, 5, 2, 7
     - in
     - a request for the queue of PC p
   * - ``dn_wd_valid``, ``dn_wd_data``
     - 1, 128
     - in
     - a write beat answering a fetch
   * - ``dn_tbl_valid``, ``dn_tbl_row``, ``dn_tbl_kind``, ``dn_tbl_pc``
     - 1, 7, 2, 1
     - in
     - write of this channel's shadow entry in one row
   * - ``dn_tbl_check``, ``dn_tbl_copy``
     - 1, 1
     - in
     - stream the shadow table, copy it into the active table
   * - ``up_rd_valid``, ``_last``, ``_err``, ``_class``, ``_tag``, ``_data``
     - 1, 1, 1, 2, 7, 128
     - out
     - a read beat
   * - ``up_fetch_valid``, ``_class``, ``_tag``
     - 1, 2, 7
     - out
     - fetch of a write word
   * - ``up_ack_valid``, ``_class``, ``_tag``
     - 1, 2, 7
     - out
     - the write's data has left for the PHY
   * - ``up_credit_pc0``, ``up_credit_pc1``
     - 1, 1
     - out
     - a request has left the queue of that PC
   * - ``up_tbl_valid``, ``up_tbl_kind``, ``up_tbl_pc``
     - 1, 2, 1
     - out
     - one shadow entry of the table stream
   * - ``channel_odd``
     - 1
     - in
     - static, tied to bit 0 of the channel index at the top, selects the odd channels' reset table

Link timing
-----------

The cycle numbers are at the partition pins. A is the cycle in which an ACT is on ``phy_row_*``, and the
sequencer decided it in A - 1. The ACT or REFSB of slot s is on the row bus in cycle s + 1, where slot 0
is the first cycle out of reset and the count runs on across frames. With the reset table, the first ACT
after a reset is therefore in cycle 141 at the earliest, for slot 140 (row 12, pc0 of the even channels).

.. list-table:: Link events
   :header-rows: 1

   * - Event
     - Cycle
   * - ``up_fetch`` of a write bundle
     - A
   * - ``dn_wd`` beat 1 (word[127:0]) and beat 2 (word[255:128]) from the top
     - A + 6, A + 7
   * - ``phy_wd_pc<p>`` beats 1 and 2
     - A + 18, A + 19
   * - ``up_ack``
     - A + 20
   * - column command
     - C = A + 12
   * - read beat 1 and beat 2 released
     - C + 22, C + 23
   * - ``up_rd`` beat 1, and beat 2 with ``up_rd_last``
     - C + 24, C + 25
   * - top link register, class landing register for beat 1
     - C + 25, C + 26
   * - beat 2 in the landing register, SRAM write at the end of the cycle
     - C + 27
   * - ``up_credit_pc<p>`` pulse, one cycle
     - A, for the request that left the queue

``up_rd_err`` is set on a beat whose data was missing, and such a beat carries data 0. The top answers
the word with ``rsp_err`` if either beat has it. The top keeps a credit counter per PC, which starts at
``QUEUE_DEPTH`` after reset, falls with every request sent down to the PC and rises with every credit
pulse for the PC, whatever class owns it.

The table links work as follows.

* ``dn_tbl_valid`` in cycle Y writes this channel's shadow entry of row ``dn_tbl_row`` by the end of
  Y + 1. The top writes all eight channels' entries of a row in the same cycle.
* A ``dn_tbl_check`` pulse in cycle X makes the partition stream its shadow entries on ``up_tbl_*``, row r
  in cycle X + 2 + r (r = 0 to 127). The top sends no table write during the stream.
* ``dn_tbl_copy`` is a one-cycle pulse in the cycle in which the partition's slot counter reads 125. Slot 0
  of the next frame then uses the new table, and the top switches its class map at the same boundary.


Where requests meet
===================

Two requests of one class meet on one DRAM location (PC, bank, row and column) when they carry the same
address, or two addresses that a class list with one PC twice maps to the same location. With B
accepted after A, the outcome below is fixed when no activate that changes the class's map is pending at
any time from A's acceptance until B takes its tag, which B has done by the time it is answered. An
activate is pending from its acceptance until its response. Classes 1 to 3 do not see class 0's packets,
so for them the system must make sure that no such activate is pending in that time.

.. list-table:: Two requests of one class to one location
   :header-rows: 1
   :widths: 20 50 30

   * - A, then B
     - Data
     - Responses
   * - write, then read
     - B returns the word that A wrote.
     - A, then B
   * - read, then write
     - A returns the word from before B.
     - A, then B
   * - write, then write
     - The location holds B's word afterwards.
     - A, then B
   * - read, then read
     - Both return the same word.
     - A, then B

This holds whether A has been answered or not when B is presented. It rests on rules O1 to O4 of the
specification (Ordering): the dispatch pool and the PC queue keep the pair in order, bundles to one bank
complete in the order of their ACTs, and responses leave in completion order.

.. list-table:: Outcome where requests meet on other resources
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests to the same bank of one PC with another row or column, to other banks, or to other PCs
     - The order of the DRAM accesses is free, and so is the order of the responses. A younger request
       may be answered first.
   * - A request answered with an error (address out of range, packet refused or on class 1 to 3) and
       earlier requests
     - It completes in the cycle after it takes its tag and can be answered before every earlier request.
       It makes no access.
   * - One PC's queue at a read or write slot
     - The oldest request of the slot's direction whose bank is ready and that has no older request to
       the same address issues. If there is none, the slot is skipped. Once the oldest request in the
       queue has been the oldest for 512 cycles (``AGE_LIMIT``), requests of the other direction to its
       bank are not taken until it issues. Without this hold, younger requests of the other direction
       could keep that bank busy at every entry of its direction. Four frames keep the hold out of
       ordinary traffic, where a shorter one costs throughput.
   * - A class's dispatch pool
     - The oldest request whose PC has a credit leaves, one a cycle. Requests for a PC without credit
       wait and let the others pass.
   * - Two classes and one PC
     - Cannot occur, since a PC belongs to at most one class, and a PC that changes owner drains first.
   * - A class's buffers
     - A fetch or a landing word wins the SRAM bank. A write takes a tag in a bank not fetched in the next
       cycle, and the read-ahead waits a cycle for a landing.
   * - Requests at one class port
     - Accepted in order. A request that waits for a tag, a full pool, a drain or the decoder holds the
       later ones.
   * - Completed requests at the response port
     - Answered in completion order, at most one a cycle.
   * - Configuration packets and traffic
     - Write packets change only the shadow and never affect traffic. During a pending activate, requests
       to the PCs being drained wait, class 0 takes no configuration packet and at most one ordinary
       request every second cycle, and a waiting packet holds class 0's later requests.
   * - Activation
     - The copy takes effect at a frame boundary after every PC that changes owner, and every PC of a
       class whose map changes, has drained. Requests that take their tag before it use the old map, and
       requests that take it after, the new one. A pair to one address on both sides of the copy can go
       to two locations, and B then sees what its new location holds.
   * - Table switch
     - Rules 4 and 5 make any legal table safe after any other. The per-PC timers carry across the
       switch, so the first frame of the new table may skip slots but never breaks a DRAM rule.
   * - Reads on a channel whose read path is in reset or resynchronizing
     - No new read bundle issues on the channel. Reads already issued are answered at their fixed time,
       with ``rsp_err`` or, for some issued before a read-path reset, with their own word (see Resets).
       Writes and refreshes go on.
   * - Requests across a core reset
     - Requests accepted before the reset get no response. An answered write is in the DRAM. An
       unanswered write has written its whole word if its WRA was on the column bus before the
       registered reset reached the partition, and has left the location unchanged otherwise.


Resets
======

A reset of one clock domain affects only the logic behind it. No port accepts a transfer while the logic
behind it is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Clears
     - Ports while asserted
     - After release
   * - ``rst_n``
     - The whole block: top, all partitions through ``core_rst_n``, and every read path. Queues, tags,
       credits, dispatch pools, completion queues, skid buffers and buffers are emptied, and the reset
       table and class map are loaded into the active and shadow copies. Every request accepted before
       the reset is dropped, and every ID is free again.
     - ``cl<c>_req_ready`` and ``cl<c>_rsp_valid`` low from the cycle in which ``rst_n`` is asserted,
       since they are gated by the top's reset synchronizer, which clears asynchronously.
       ``phy_row_valid`` and ``phy_col_valid`` low once the registered reset has reached the partitions,
       and ``phy_wd_pc<p>_valid`` 8 cycles later, after the beats of the WRAs already issued. Read
       beats dropped.
     - The top's logic and the partitions leave reset in the same cycle, which is slot 0.
       ``req_ready`` rises in the next cycle. ``rsp_id``, ``rsp_write``, ``rsp_err`` and
       ``rsp_rdata`` are 0 until the first response. The sequencer sends PREA to pc0 in cycle 128 and to
       pc1 in cycle 129, and issues no ACT or REFSB to a PC until tRP after its PREA. Reads
       wait for the read paths to resynchronize.
   * - ``ch<n>_rck_rst_n``
     - Nothing. The capture registers of channel n drop every beat, and its elastic buffers keep their
       entries and write pointers.
     - Read beats of channel n dropped. The class ports stay open, and no read bundle issues on
       channel n. Reads already issued there are answered as given below.
     - The channel resynchronizes, then issues reads again. Writes and refreshes never stop. Other
       channels are not affected.
   * - ``scan_clk``
     - No reset. Scan shift needs none.
     -
     -

Resynchronizing a read path works as follows. A beat missing at its release, or a read-path reset as
seen by the core, stops reads on the channel from the next cycle. Every read already issued is released
at its fixed time with ``up_rd_err``. Once the release pipeline is empty and all four domains are out of
reset, the core waits 32 more cycles, then sets each read pointer equal to its synchronized write pointer,
and reads resume. After an error alone that is about 67 cycles after the last read decision. The core
sees each domain's reset through a two-flop synchronizer. A domain leaves reset two read-clock edges
after both resets are released, so a domain whose clock is stopped stays in reset until its clock runs.

Let ``ch<n>_rck_rst_n`` fall at the partition pin in cycle R. Every read on channel n with its RDA in
R - 17 or later is answered with ``rsp_err``. A read with its RDA in R - 18 or earlier is answered with
its own word or with ``rsp_err``, and never with another word. The specification derives the cycle
(Read return and its margins, read-path reset).

Minimum lengths
---------------

``rst_n`` and every ``ch<n>_rck_rst_n`` must stay asserted for at least 48 ``ck_core`` cycles
(``RESET_MIN_CYCLES``). ``ck_core`` must run during ``rst_n``. The read clocks may be stopped during either
reset. The specification derives the figure (Resets, minimum reset length).

In the partition, ``core_rst_n`` is synchronous and active low and is registered again at the input. The
first cycle in which the registered reset is inactive is slot 0. While it is active the partition ignores
every ``dn_*`` input and holds every ``up_*`` valid, ``phy_row_valid`` and ``phy_col_valid`` low. A WRA
that was on the column bus in the first cycle of the registered reset or earlier still gets its two
beats on ``phy_wd_pc<p>_*`` in WRA + 6 and WRA + 7, but no ``up_ack``, so ``phy_wd_pc<p>_valid`` can be
high in the first 8 cycles of the registered reset and is low from the ninth.


Test ports
==========

In ``func`` mode ``test_mode`` and ``scan_en`` must be 0. With ``test_mode`` at 1 every clock is
``scan_clk``, and the outputs of every reset synchronizer (the top's one for ``rst_n`` and the two in
each read-clock domain) are forced inactive. These synchronizers are plain flops outside the scan
chains. ``scan_in[k]`` enters chain k, which runs through the top's own ``ck_core`` segment (chains 0 to 3
only) and then through partitions ch0 to ch7, and leaves on ``scan_out[k]``.
