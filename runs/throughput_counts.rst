=========================
Where the throughput goes
=========================

The 50/50 workload gives 52.0 B a cycle against the specification's 96, and the read-only run 67.7.
To see where the slots go, we counted what happened at every read and write position of every PC,
and why each class port waited, in the same 8-frame windows that give these two figures (cycles
600 to 1,623 of ``test=workload`` and 10,467 to 11,490 of ``test=readonly``). All figures are from
commit a723c66, whose RTL is the frozen RTL of 958dc5e, with seed 1.

How the counts are taken
========================

Monitors are bound into every partition and every class port (``tb/hbmc_channel_counts.sv``,
``tb/hbmc_class_counts.sv``) and print their table when the window closes
(``tb/hbmc_counts_report.sv``). They read the sequencer's selects, the PC timers and the queue
entries one cycle ahead of each slot, and the head, dispatch and tag state of each class port.
Since they reach inside the design, which the sign-off bench must never do (sign-off's design
check refuses it, and the gate-level runs would not have the names), ``tb/slot_counts.sh``
compiles them on top of the bench's own file list. The sign-off bench is unchanged:
``signoff run signoff/chalet_hbmc.toml --only lock,design,bench`` on a723c66 passed design (14 of
14) and all 12 bench runs, with the same ``FIGURE bytes_per_cycle 52.0``. The counting build
gives 52.0 and 67.7 as well and passes the other ten tests.

A lost position takes the first cause in the order in which the sequencer decides, the PC's timers
first and then its queue.

.. list-table:: Outcomes of a read or write position
   :header-rows: 1

   * - Column
     - Outcome
   * - ``used``
     - a bundle issued
   * - ``none``
     - no request of the position's direction in the PC queue
   * - ``bank``
     - every request of that direction waits on a bank that an earlier bundle keeps busy
   * - ``refr``
     - some request would have been ready but for refresh (the lookahead block or the bank's tRFCSB)
   * - ``addr``
     - the requests whose bank is free all wait for an older request to their address
   * - ``rrdw``, ``turn``
     - tRRD, tRREFD or tFAW, and the read-write turnaround
   * - ``path``, ``othr``
     - read path resynchronizing or PREA recovery, and a select that none of these explains

At a class port, the head register keeps its request for want of a tag (``tag``, all 128 in use),
because the dispatch register waits for a queue credit of its PC (``credit``), or for a write
buffer bank (``wbuf``). Latency runs from acceptance to the response transfer and is split into
port (to the tag), queue (tag to ACT, dispatch register included), access (ACT to the write
acknowledge or the landed word) and order (from there to the response).

Three cross-checks hold in both runs. The responses counted (1,665 and 2,165) equal the bench's
own, the used positions agree with the bench's bundles per PC within the 12-cycle offset of the
column command at the window's edges, and every position ended as decided a cycle ahead.

Results
=======

A few lines of the workload's table, with its zero columns cut:

.. code-block:: text

   SLOTS pc    cl | read pos used none bank refr ... | write pos used none bank refr ... | refsb full cand  occ refq
   SLOTS ch0.0   0 |  112   55    4   22   31 ... |  104   54    0    5   45 ... |  8/ 8   19  3.6  8.3  1.7
   SLOTS ch1.0   0 |  112   40   40   32    0 ... |  104   45   11   24   24 ... |  8/ 8    0  1.8  4.5  0.6
   SLOTS cl0  all |  448  191   88   92   77 ... |  416  190   20   49  157 ... | 32/32   34  2.8  6.7  1.3
   PORT  cl0      394      379     630 |            275    332    0   22   0 |           336             336 | ...
   TAGS  cl0 114.9  123  128  128   275
   LAT   cl0 324.6  324  389  404  428 |   4.6 ( 89)  73.7 (380)  31.6 ( 40) 214.7 (370)

.. list-table:: Read and write positions of all 16 PCs
   :header-rows: 1

   * - Outcome
     - Workload
     - Read-only
   * - Positions
     - 3,456
     - 3,840
   * - Used
     - 1,674 (48.4%)
     - 2,163 (56.3%)
   * - No request of the direction
     - 414 (12.0%)
     - 183 (4.8%)
   * - Bank busy
     - 584 (16.9%)
     - 390 (10.2%)
   * - Refresh
     - 784 (22.7%)
     - 997 (26.0%)
   * - Turnaround
     - 0
     - 107 (2.8%), the one write position per PC and frame
   * - Same address, tRRD or tFAW, read path, other
     - 0
     - 0
   * - Lost with the PC queue full
     - 108 of 1,782 lost
     - 3 of 1,677 lost
   * - Requests in a PC queue, mean of 12
     - 6.7 to 6.9 by class, 0.9 to 1.3 of them held by refresh
     - 4.4 to 4.9, 1.1 to 1.2 held by refresh
   * - Requests of the position's direction, mean
     - 2.8 to 3.1
     - 4.3 to 4.8

.. list-table:: Class ports, 1,024 cycles, workload (read-only in brackets)
   :header-rows: 1

   * - Class
     - Answered
     - Head held for a tag
     - Head held for a credit
     - Credit awaited while another PC had room
     - Tags in use, mean
     - Order part, mean
     - Latency mean, p99, max
   * - cl0
     - 379 (551)
     - 275 (406)
     - 332 (67)
     - 336 of 336 (73 of 73)
     - 114.9 (126.2)
     - 214.7 (160.7)
     - 325, 404, 428 (243, 315, 319)
   * - cl1
     - 437 (512)
     - 111 (495)
     - 457 (17)
     - 458 of 458 (17 of 17)
     - 107.7 (127.4)
     - 159.2 (164.1)
     - 267, 363, 372 (247, 378, 383)
   * - cl2
     - 452 (537)
     - 248 (367)
     - 297 (120)
     - 299 of 299 (121 of 121)
     - 112.5 (126.0)
     - 162.1 (168.5)
     - 265, 333, 363 (252, 360, 360)
   * - cl3
     - 397 (565)
     - 316 (448)
     - 281 (11)
     - 289 of 289 (12 of 12)
     - 121.3 (127.4)
     - 200.0 (158.0)
     - 303, 348, 360 (240, 281, 283)

.. list-table:: Tag to ACT, in cycles, workload (read-only in brackets)
   :header-rows: 1

   * - Requests
     - Share
     - Mean
     - p90
     - Max
   * - Held by refresh at some time
     - 40 to 46 a class (51 to 55)
     - 178 to 208 (144 to 157)
     - 252 to 314 (198 to 240)
     - 331 to 380 (238 to 339)
   * - All others
     - 333 to 408 (458 to 510)
     - 54 to 60 (27 to 29)
     - 102 to 111 (62 to 71)
     - 206 to 300 (153 to 195)

What the counts show
====================

The counts confirm the reading in both of its parts, and show that the refresh wait is longer
than 44 + 128 cycles.

In-order responses with 128 tags set the class rate. In the read-only run the tags are the limit
all the time: 126 to 127 are in use on average, and the head waited for a tag in 367 to 495 of the
1,024 cycles. The rate then follows Little's law. Class 0 answered 0.54 requests a cycle, and
128 / 0.54 gives 238 cycles against a measured mean latency of 243. What sets that latency is the
order. A request is finished about 80 cycles (read-only) or 110 cycles (workload) after acceptance,
and then waits a further 158 to 215 cycles on average for the responses ahead of it. While the head
is unfinished, 64 to 97 finished responses wait behind it. At 0.75 requests a cycle, the workload's
mean latency of 265 to 325 cycles would need about 200 to 240 tags, well over 128. The finished time alone
would need about 80 (both are Little's law applied to the measured latencies, not runs).

The refresh wait is the tail behind those heads. About one request in ten met refresh, and these
waited 144 to 208 cycles from tag to ACT on average and up to 380. The tail exceeds 44 + 128
because the requests to the refreshed bank gather during the block and then leave one every 40
cycles (``BUSY_READ`` on the 4-slot grid). The bench's own trace shows it (read-only, seed 1,
``+trace``). Bank 13 of ch4 pc0 took its REFSB in cycle 10,157, and eight ACTs to it followed at
10,293, 10,333, 10,373, 10,421, 10,461, 10,501, 10,553 and 10,593.

The phased table adds to the ordinary wait. Requests that never met refresh waited 54 to 60 cycles
on average in the workload against 27 to 29 in the read-only run, which has no phases.

A full PC queue stops the class. In the workload the dispatch register waited for a credit in 289
to 458 of the 1,024 cycles, and in every one of those cycles another PC of the same class had room.
This held the head in 281 to 457 cycles, more often than the tags did (111 to 316). In the read-only
run it held the head in 11 to 120 cycles.

From the slot side, refresh is the largest single cause of lost positions (22.7% in the workload,
26.0% read-only), ahead of busy banks and missing requests. Yet positions are seldom lost with a full
queue (108 of 1,782 and 3 of 1,677). The queues hold 4.4 to 6.9 requests on average, and a position
finds only 2.8 to 4.8 of its direction, with about one request in each queue held by refresh. So the slots are lost to
thin queues, not short ones. The tags that would fill them sit in finished responses behind a head
that waits on refresh. Note that with more requests in flight, the backlog on the refreshed bank
will still drain at one bundle every 40 cycles, so refresh keeps a cost of its own after the change.

Not measured
============

* One seed and one window per run, about 380 to 570 responses a class. The percentiles rest on
  these counts.
* A request held by two causes is counted once, under the first. tRRD and tFAW are not split, nor
  the lookahead block and tRFCSB, both of which the signals would allow.
* ``none`` does not tell whether a request of that direction was waiting at the class port.
* The credit count is the top's, which trails the partition's queue by the credit's return path, so
  ``credit`` includes a few cycles in which the queue already had room.
* ``rsp_ready`` was always high in both runs, so the response port never waited for the requester.
* No other table, mix, queue depth or tag count was run. The tag figures at 0.75 requests a cycle
  are arithmetic.
* The counters are a measurement, not a check. ``tb/slot_counts.sh`` fails only when a run does not
  end in BENCH PASS or the table is missing.

The counts are repeated with ``tb/slot_counts.sh build/slot_counts`` (two threads, about two and a
half minutes). ``TESTS`` names other tests, and ``THREADS`` the build's threads.
