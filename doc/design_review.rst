=========================
Chalet-HBMC design review
=========================

The plan was reviewed against the requirements before any design work, by readers who had no part in it,
and the changes that followed were reviewed again. Each finding below is a fault shown with a concrete
case. Findings R1 to R12 come from the first review and C1 to C6 from the second. M1 was found by the
sequencer protocol model, and F1 by the top's first global route. The fix is in the specification, and the last column names the bench run (by
its plusargs name) or the flow run that covers it.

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
