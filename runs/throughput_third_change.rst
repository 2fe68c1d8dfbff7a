===============================
Throughput, a third change
===============================

With out-of-order class ports the workload gives 61.2 B a cycle against the specification's 96, and
the read-only run 89.8. We took the slot counts again on that RTL, chose one change from them, and
measured it. The change doubles the dispatch pool of each class port from eight entries to sixteen. It
touches the top only (``rtl/top_dispatch_pool.sv``), so the partition needs no rebuild. It gains about
2 B a cycle in both runs and leaves the target far out of reach.

The counts come from ``THREADS=2 tb/slot_counts.sh build/counts`` (before, commit 1275672) and the same
script into ``build/counts_pool16`` (after, the RTL of commit 5de2a3e), seed 1, in the 8-frame windows of the first counts record
(Where the throughput goes). The class-port monitor had to follow the new port first, since it still
read the in-order port's signals and no longer compiled. It now takes the tag count from the tag pool,
a held head from the dispatch pool, and the answered tag from the skid buffer. The responses it counts
equal the bench's own in all four runs (1,957, 2,874, 2,027 and 2,898).

Where the positions go
======================

.. list-table:: Read and write positions of all 16 PCs, seed 1
   :header-rows: 1

   * - Outcome
     - Workload, pool of 8
     - Workload, pool of 16
     - Read-only, pool of 8
     - Read-only, pool of 16
   * - Positions
     - 3,456
     - 3,456
     - 3,840
     - 3,840
   * - Used
     - 1,955 (56.6%)
     - 2,008 (58.1%)
     - 2,981 (77.6%)
     - 2,962 (77.1%)
   * - No request of the direction
     - 147 (4.3%)
     - 152 (4.4%)
     - 25 (0.7%)
     - 4 (0.1%)
   * - Bank busy
     - 501 (14.5%)
     - 437 (12.6%)
     - 149 (3.9%)
     - 116 (3.0%)
   * - Refresh
     - 853 (24.7%)
     - 859 (24.9%)
     - 565 (14.7%)
     - 634 (16.5%)
   * - Turnaround (the one write position of the read-only table)
     - 0
     - 0
     - 120 (3.1%)
     - 124 (3.2%)
   * - Same address, tRRD or tFAW, read path, other
     - 0
     - 0
     - 0
     - 0

Refresh is still the largest loss, and in the workload it falls mostly on writes (543 of 1,664 write
positions against 310 of 1,792 read positions). The reset table puts the refresh entry just after the
write window, so the 44-slot lookahead block lies on 11 of the 13 write positions, and the bank in
tRFCSB stays busy through the whole of the next write window. A write that meets the block waits for
the write window after next. The backlog on the refreshed bank then leaves at one bundle per bank busy
time (40 or 44 cycles on the 4-slot grid) within its own direction's window, which no pick order can
shorten. Requests held by refresh at some time waited 211 to 233 cycles from tag to ACT on average,
against 73 to 84 for the others.

The class ports tell the rest. In the workload no class ever ran out of tags (at most 87 in use), but
the head was held for a full pool in 512 to 554 of 1,024 cycles. In 336 to 386 of them the pool sent
nothing, and in almost all of those another PC of the class had a credit. This is the case that the
specification's pool arithmetic left open: a queue full of the direction that is not being served, for
up to 76 cycles. The PC queues held 8.1 to 9.4 requests on average, 1.0 to 1.7 of them held by refresh,
and a position found 3.8 to 4.4 requests of its direction.

Choice and estimate
===================

We weighed each candidate on a queue model of one class (a script, not a bench run): four PCs with the
reset table, one 12-entry queue each, the pool, credits returning 4 cycles after the ACT, bank busy
times, and refresh with its lookahead. Over two seeds it gives 61.0, 71.3 and 84.9 B a cycle at depths
12, 16 and 24, and 89.8 read-only, against the bench's 61.2, 70.1, 85.2 and 89.8.

.. list-table:: Candidates in the queue model, workload (B a cycle, mean of six seeds, three for the last two rows)
   :header-rows: 1

   * - Candidate
     - Workload
     - Note
   * - present RTL
     - 60.8
     -
   * - pool of 16
     - 63.1
     - read-only +2.1
   * - pick the bank due for refresh first
     - 62.3
     - read-only unchanged
   * - the same, then banks with two or more requests
     - 64.1
     - breaks the oldest-ready rule that the PHY model checks, and can pass a lone request
       indefinitely
   * - credits back 2 cycles sooner
     - 61.6
     -
   * - pool takes in the cycle in which a full pool sends, or sends for the emptiest PC
     - 60.5 to 60.8
     - no gain
   * - lookahead only after a skipped refresh
     - 65.0
     - 0.79 REFSB per PC a frame, which uses up the tREFI margin
   * - no lookahead (REFSB forced), no tRFCSB, no refresh at all
     - 66.0, 69.7, 72.1
     - bounds, not designs

Refresh costs about 11 B a cycle in the model, but nearly all of it is the lookahead and tRFCSB
themselves, which the plan fixes. The only change that avoids the lookahead does so by skipping
refreshes. Among the changes that keep every fixed point, the pool of sixteen has the largest gain in
both runs and rests directly on the counts, so we took it, at an estimate of +2.3 and +2.1 B a cycle.

Change
======

``ENTRIES`` of ``top_dispatch_pool`` is 16 instead of 8. Sixteen entries hold a PC's requests for about
84 cycles at 0.19 requests a cycle, which covers the 76-cycle case. The bench's model of the port
follows the interface: ``CLASS_POOL_ENTRIES`` is 16, and the limit on requests of one PC that are
accepted and not yet activated is ``QUEUE_DEPTH`` + 18 instead of + 10 (``PER_PC_LIMIT``). The
specification and the interface specification give the new size. The top gains 1,152 flops.

Results
=======

.. list-table:: Bench figures (B a cycle), counting build, seeds 1 to 6
   :header-rows: 1

   * - Run
     - Pool of 8
     - Pool of 16
   * - ``workload``, seed 1 (``FIGURE bytes_per_cycle``)
     - 61.2
     - 63.3
   * - ``workload``, seeds 1 to 6
     - 61.2, 65.9, 62.6, 61.5, 64.3, 61.8 (mean 62.9)
     - 63.3, 64.3, 69.2, 67.5, 61.5, 61.1 (mean 64.5)
   * - ``readonly``, seed 1
     - 89.8
     - 90.6
   * - ``readonly``, seeds 1 to 6
     - 89.8, 89.1, 87.6, 90.3, 91.2, 88.5 (mean 89.4)
     - 90.6, 91.6, 93.2, 92.0, 90.9, 92.7 (mean 91.8)

The other seeds are the counting build's binary run again with ``+seed=N``. The sign-off bench agrees:
``signoff run signoff/chalet_hbmc.toml --only lock,design,bench -j 2`` on the change passed design (14 of
14) and all 12 bench runs, with ``bench_bytes_per_cycle`` 63.3, read-only 90.6 and 26.4 s of simulation.
The four-state reset check of the top (``scripts/four_state_reset.sh chalet_hbmc``) passes as well.

The workload gained 1.6 B a cycle on average and the read-only run 2.4, close to the estimate. The
8-frame window makes a single workload figure uncertain by several bytes, so only the means carry the
gain. A few class-port lines of the workload after the change:

.. code-block:: text

   PORT  cl accepted answered stalled | head held: tag pool hold wbuf cfg | pool full, other PC free | ...
   PORT  cl0      468      489     556 |              0    556    0    0   0 |           398             372 | ...
   PORT  cl1      516      526     508 |              0    508    0    0   0 |           320             245 | ...
   TAGS  cl0  69.9   71   83   87     0
   QUEUE cl0 |                  57 242.4  377  443 |           432  92.8  179  437

The queues now hold 9.1 to 10.4 requests and a position finds 4.1 to 5.0 of its direction. The pool,
however, is still full and idle in 320 to 398 cycles. A queue that waits for its direction's half of
the frame fills a pool of sixteen as it filled one of eight, so the class stops about as often, only
later. The limit stays the number of requests of each direction that a PC queue shows, as the
specification's queue model predicts. The same model puts a pool of sixteen at 73.5 B a cycle with a
depth of 16 and at 85.4 with a depth of 24, so no depth within the accepted range meets the target, and
``QUEUE_DEPTH`` stays at 12.

Not run
=======

* No synthesis, layout or timing. The pool's pick now runs over sixteen entries in one cycle, and its
  path to the send register has not been timed. The top's cell count with the new pool is not known.
* Mutants and coverage were not run on the change.
* One seed for the count tables and six for the figures. The model's figures are estimates.
* No second change was tried. None of the candidates is better founded than the pool, and the best
  of them, within the fixed points, would gain a few bytes at most.
