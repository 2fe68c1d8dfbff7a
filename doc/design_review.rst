=========================
Chalet-HBMC design review
=========================

The plan was reviewed against the requirements before any design work, by readers who had no part in it,
and the changes that followed were reviewed again. Each finding below is a fault shown with a concrete
case. Findings R1 to R12 come from the first review and C1 to C6 from the second. M1 was found by the
sequencer protocol model, and F1 by the top's first global route. For these the fix is in the
specification. D1 to D7 come from the review of the out-of-order class ports and are graded high,
medium or low. The fixes of all seven are in the specification, and those of D2 and D4 in the
partition's RTL as well. The last column names the
bench run (by its plusargs name) or the flow run that covers a finding, and "to be covered by" marks a
case that the run does not contain yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Class 0 writes word 0x40 and then reads it. Both wait in the ch0 pc0 queue, and at a read slot the
       read goes ahead of the older write and returns stale data.
     - serious
     - A request never passes an older request to the same address (bank, row and column), and requests
       to the same bank with another row or column may pass. Order per bank, the first fix, let one
       write hold every read to its bank for up to half a frame under the reset table and was narrowed.
     - ``ordering``, message-level Murphi model
   * - R2
     - A write bundle with its ACT at 0 leaves its bank idle only at 44, but a 39-cycle bank timer let the
       next ACT in at 39.
     - serious
     - Bank busy for 39 cycles after a read bundle and 44 after a write bundle.
     - ``random`` and ``workload`` with the PHY model checking every DRAM rule, sequencer Murphi model
   * - R3
     - Slots of fixed parity capped each direction at 16 B a cycle per class. Read-only traffic reached
       64 B a cycle, and 96 B held only for read shares from 1/3 to 2/3.
     - serious
     - Every entry carries its direction, with table rules 1 and 2.
     - ``workload``, ``readonly``
   * - R4
     - A PC with only read entries never issues a queued write, and in-order responses then block its
       class. A PC without a refresh entry is never refreshed.
     - serious
     - Rule 3, checked at activation.
     - ``config``
   * - R5
     - Pairing the two beats for the SRAM write used up the spare cycle of the 7-cycle read return.
     - minor
     - The count runs from the first beat's release and takes 6 cycles. At most one repeater stage may
       be added, on every link alike.
     - every run (assertion on each word), cycle table in the specification
   * - R6
     - An ACT at cycle a and a core reset at a + 5 drop the RDA, so the bank stays open and the first ACT
       after reset is illegal. Writes acknowledged at fetch could be lost.
     - serious
     - PREA to every PC after a core reset. A write is acknowledged after its second beat has left for
       the PHY.
     - ``core_reset``
   * - R7
     - Read data in flight at a core reset moved the write pointer afterwards, so every later read
       returned an earlier read's data.
     - serious
     - A core reset also resets the read paths, its minimum length covers the data in flight, and the
       pointers are aligned before reads resume.
     - ``core_reset``
   * - R8
     - A synchronous read-path reset did nothing with the read clock stopped. A dw0 domain that left
       reset between the two beats of a burst stayed one entry behind dw1 for good.
     - serious
     - Reset synchronizers with asynchronous clear in every read-clock domain, and recovery under the
       core's control.
     - ``read_reset``, ``resets_together``
   * - R9
     - With drift, a late burst was flagged as an error but stayed in the buffer and shifted every later
       read.
     - serious
     - Any missing beat resynchronizes the channel's read path (with C5 for the margin).
     - ``drift``
   * - R10
     - Activation by swap brought back 127 old rows after a one-row change. A map packet after the row
       packets gave one class two bursts in one slot.
     - serious
     - The shadow is copied, never swapped, and the whole shadow table is checked against the shadow
       map at activation.
     - ``activate``
   * - R11
     - Read-data hold at SS with 5% OCV is 294.5 - 1.05 L ps, which is -73 ps at the 350 ps read-clock
       target.
     - serious
     - Capture registers on their own short branch with 250 ps at SS.
     - sign-off hold on every read-data input at SS and FF, capture latency report per dword
   * - R12
     - Every SRAM input needs 50 ps of hold at every corner, and a scan flop at FF gives 45 to 60 ps.
       That means 8,000 to 21,000 hold buffers over 16 SRAMs, which the cell budget left out.
     - serious
     - SRAM clock pins about 60 ps early. The cell count is compared with the plan after the clock tree.
     - top placement and clock-tree runs (hold buffers, cells as placed)
   * - C1
     - At a table switch, a read on ch3 in row 127 of the old table and a read on ch3 in row 0 of the
       new one collide on the link. A refresh in row 10 of a new table needs its bank blocked from row 94
       of the old frame, which read the old table.
     - serious
     - Rule 4 (no read or write in row 127) and rule 5 (no refresh in rows 0 to 43).
     - ``activate``
   * - C2
     - While an activate waits for PCs to drain, a write-rows packet changes the checked shadow, and the
       copy then installs a table that was never checked.
     - serious
     - Class 0 accepts no configuration packet from the acceptance of an activate until its response
       has been taken.
     - ``activate``
   * - C3
     - The plan had no REFSB timing. A REFSB just before a core reset keeps its bank refreshing for
       160 ns, and a PREA after tRAS reaches it. An ACT to another bank right after a REFSB breaks
       tRREFD.
     - serious
     - ``T_RFCSB`` 128 and ``T_RREFD`` 8 in the sequencer, and PREA only 128 cycles after a core reset.
     - ``core_reset``, ``random``
   * - C4
     - The plan defined a reset class map but no reset table, so the schedule after reset was undefined.
     - serious
     - A defined reset table (27 bundles per PC a frame, 108 B a cycle at most).
     - ``smoke``, ``workload``
   * - C5
     - A release margin of one period covers either the start phase or the drift. A read with a late
       start phase that then drifts most of another period arrives after its release.
     - serious
     - ``RELEASE`` counts two periods, RL + 6 = 22 cycles.
     - ``drift``
   * - C6
     - The response port reads the read buffer in tag order and loses the cycle whenever a landing writes
       the bank it needs. Read-only traffic then peaks at about 85 B a cycle.
     - serious
     - A prefetch FIFO per read-buffer bank, merged in tag order.
     - ``readonly``
   * - M1
     - A table with a ch0 pc0 read in row 100 and its refresh in row 102 meets rules 1 to 5. Whenever the
       read issues, tRRD forbids the REFSB, the entry is skipped and the rotation stays, and with steady
       reads this repeats every frame, so one bank is never refreshed. tFAW and tRREFD can do the same.
     - serious
     - Rule 6, checked at activation. The 15 rows before a PC's refresh entry hold at most three of its
       activations and none in the last 3 rows, and two refresh entries of one PC are at least 8 rows
       apart.
     - ``config``, sequencer Murphi model
   * - F1
     - At 960 x 180 um the top strip between the partition row and the SRAM row is 53 um high. About 2,700
       crossbar nets cross the middle of the die (every class region to every channel), and the SRAMs
       block M1 to M4 over 47 um of the rest, so the global route kept 11,088 congested gcells.
     - serious
     - A 960 x 240 um die, which adds about 2,000 horizontal tracks to every cut.
     - ``make top-grt``, no overflow
   * - D1
     - The 50/50 workload at 96 B a cycle needs 12 of a PC's 13 write positions in the reset table,
       which lie 4 cycles apart. A write keeps its bank busy for 44 cycles (11 positions), so write
       positions 0 to 10 of one window each need a different bank, and at least 10 of them must be
       filled. The bank refreshed in the previous frame is busy for the whole window and the lookahead
       blocks the next one, which leaves 14 banks. With random banks, n writes cover 14(1 - (15/16)^n)
       of them on average, which reaches 10 only at n = 19. The PC queue holds 12 requests of both
       directions. About 7 writes wait at the window's start and 5 more arrive during it, which cover
       about 7.5 banks and fill about 8 of the 13 positions. The estimate of (11/16)^8 treats the
       positions as independent, but the requests left in a queue are the ones whose banks are busy.
       A backlog of that size on each of a class's four PCs, with about 30 bundles in flight, also
       holds more than 128 tags.
     - high
     - The window arithmetic is in the specification (Dispatch pool and queue depth), and
       ``QUEUE_DEPTH`` can be set from 12 to 24 in the package alone. Measured: ``workload`` 61.2,
       70.1 and 85.2 B a cycle at 12, 16 and 24, ``readonly`` 89.8, 92.5 and 92.2, so the goal stays
       missed and the depth stays 12. One pool of 128 tags is kept at 12. At 24 the workload holds
       110 to 123 requests per class, and read-only is bound by its tags from 16 on. Queues that show
       about 20 requests of each direction per PC, with more tags, need the architects' agreement.
     - to be covered by ``workload`` (bytes per cycle, fill of the read and write positions, tags in
       use per class)
   * - D2
     - A read on ch3 pc0 arrives at its latest, so its first beat is written into the elastic buffer
       at the read-clock edge just before C + 19 and released in C + 22. ``ch3_rck_rst_n`` asserts just
       before that edge. The beat is dropped, and the same edge clears the write pointer from v to 0
       instead of advancing it. The core sees the reset through its own two-flop synchronizer within 3
       cycles, and the specification fixes no cycle from which releases are marked, so the release in
       C + 22 can still run unmarked. The cleared pointer reaches the core through the Gray
       synchronizer in the same 2 to 3 cycles. The release test (write pointer not equal to read
       pointer) then finds data present for any v but 0, and the read is answered with the word of an
       earlier read, or 0, without ``rsp_err``.
     - high
     - A read-path reset only holds the capture registers' valid low, so its beats are dropped. The
       write pointer keeps its value and has a reset synchronizer of its own, which only the core reset
       clears, when the core releases nothing. A release that finds data therefore takes its own
       beats. The core still sets each read pointer to its synchronized write pointer before reads
       resume, so R8 stays fixed. The interface states the cycle from which every read is answered
       with ``rsp_err``. The RTL before the fix marked the release in C + 22 only while the reset
       reached the core less than about one period after the pointer, which the constraints did not
       ensure.
     - to be covered by ``read_reset`` (the D2 case in the specification's bench runs for the reset
       fixes)
   * - D3
     - Class 0 sends an activate that changes its k from 2 to 1, then a write A and a read B to address
       0x10. A takes its tag during the check and goes to bank 4 of PC list entry 0 under the old map.
       When the check ends, B waits at the head as a request to a drained PC, and after the copy it
       takes its tag under the new map, which gives 0x10 bank 8. B returns that location's word, not
       A's. Both were accepted after the activate, with no activation between them, so the interface's
       table of two requests to one location promises B the word that A wrote. The message model
       checks data against the map in force at the take, so it cannot see the difference.
     - medium
     - The interface (Where requests meet) states the condition as the requester sees it: no activate
       that changes the class's map is answered between the two acceptances or pending at either.
       For classes 1 to 3 the system must ensure it. The plan's table refers to it.
     - to be covered by ``activate`` (a write and a read to one address, both accepted after the
       activate, taking their tags on either side of the copy)
   * - D4
     - A write bundle has its WRA on the column bus in cycle C, and the core reset reaches the
       partition before its beats are due in C + 6 and C + 7. The partition then holds
       ``phy_wd_pc<p>_valid`` low, but the DRAM is not reset and still performs the WRA with whatever
       the PHY drives. The location then holds neither its old word nor the new one, or only the new
       first half if the reset comes between the beats. The interface says only that an unanswered
       write may or may not have reached the DRAM.
     - medium
     - The partition sends the beats of every WRA already on the column bus, at most WL + 2 = 8 cycles
       into the reset, and holds back only the acknowledge. A bundle whose WRA is still ahead is
       dropped with it. An unanswered write has therefore written its whole word or nothing, which is
       what a requester expects of a memory controller. It costs no logic, since the later write-path
       stages only lose their reset, and the beats are those that the WRA on the bus asked for. An
       undefined location, the other way out, was refused for that reason.
     - ``core_reset`` (nine core resets registered in the partition from one cycle before a write's WRA
       to seven after it, each followed by a read of the location). The run fails on the RTL before the
       fix, with write beats missing and old words read back.
   * - D5
     - The budget says a read to the bank under refresh waits up to 44 + 128 cycles, and the tag table
       takes 8.4% of requests waiting 86 cycles on average, which adds 7 cycles to the mean hold time.
       The slot-loss counts show about one request in ten held by refresh, waiting 178 to 208 cycles
       from tag to ACT on average and up to 380, because the requests gathered on the refreshed bank
       leave one every 40 cycles. That adds about 14 cycles.
     - low
     - The tag table takes its refresh row from the counts (14 cycles), and the specification gives
       the backlog on the refreshed bank as the cause of the tail. Tags follow D1.
     - the run record of the slot-loss counts (Where the throughput goes), and to be covered by
       ``workload`` (tags in use)
   * - D6
     - Bank 0 of the read buffer holds at its output the word of a read that is third in the
       completion queue, and a landing writes bank 0 in the next cycle. The read-ahead then relies on
       the SRAM keeping its output through a write cycle. The project's macro model does, but the
       specification does not say so, and a wrapper or macro that drives read data during a write
       would answer that read with another word.
     - low
     - Stated as a property of ``sram_64x256`` (its output changes only on a read), which the
       project's macro model has. The specification names the holding registers that another macro
       would need.
     - to be covered by ``readonly`` on the project's macro model
   * - D7
     - The plan and the interface keep one credit counter per PC, but the drain asks that every
       class's credit count for the PC be full, and the message model keeps one count per class and
       PC. For a PC that moves from class 1 to class 2, the drain rule does not say whether one count
       or two must be full.
     - low
     - One counter per PC, credited by every pulse whatever the owner and lowered by every send, with
       a copy in each class port that counts all four classes. The drain waits for that counter to be
       full. The message model keeps one counter per PC.
     - to be covered by ``activate`` (a PC moved between classes)

The review of the out-of-order class ports also worked these cases through, and the specification held
in each:

* the four pairs to one location with the two requests in different tags, with the write's data still in
  the write buffer, and with the pair waiting in the dispatch pool while requests to other PCs pass;
* an address error and a refused packet completing at their tags ahead of older requests;
* an ID used again while an earlier request with it is outstanding, which only makes the two responses
  alike, since the block never reads the ID;
* all 128 tags in use with ``rsp_ready`` low, and the skid buffer with ``rsp_ready`` low for long spells
  and toggled every cycle;
* landings that alternate between the read-buffer banks two at a time, in the same order as the
  completion queue, which still leaves one response a cycle after a lag of three cycles;
* a core reset in mid-traffic (writes apart, see D4), the first request after it, and the 48-cycle
  minimum length;
* the drain of a PC whose class still has completed responses waiting, which needs nothing more than the
  credits and the 42 cycles, since landings and acknowledges carry their class and tag.
