=======================
Gray pointer bus report
=======================

Each partition has eight Gray pointer buses, a write pointer and a read pointer for each of its four
read dwords, so the block has 64. The specification holds every bus to a bit-arrival spread of 250 ps
and a delay of 1,000 ps at SS and at FF. ``make gray-report`` measures them in flat timing of the whole
hierarchy: the two functional runs (``flat-timing-slow-func`` and ``flat-timing-fast-func``) each write
a table of the 64 buses, and ``scripts/gray_report.tcl`` joins the two tables in
``build/flow/flat/gray_buses.txt``. A bus is found by the first stage of its synchronizer, and its
delay runs from the clock pin of the pointer register that launches it to the latest arrival at that
stage. The report fails on a bus over either limit, on a bus missing at either corner, on a bus timed
without some of its parasitics, and on a missing table.

The design is not signed off, so this run shows the report working, not the release figures. It read
sign-off's exports of two different builds: the routed top of RTL 958dc5e with the flow of commit
cce81da (whose layout holds the older partition of the flow of commit 278302f), and the partition
routed with the flow of commit d1c3210 on the same RTL, read with ``-path`` into each of the eight
instances. The scripts are those of commit 656ee85, run as ``make gray-report
FLAT_TOP=... FLAT_CHANNEL=... FLAT_THREADS=2`` (5.5 and 6 minutes a corner).

Results
=======

Every bus meets both limits at both corners. The eight partitions read the same netlist and
parasitics, and a Gray bus lies wholly inside its partition, so each channel repeats the same eight
figures.

.. code-block:: text

   clock            pointer capture          SS spread SS delay FF spread FF delay  result
   ch0_rck_pc0_dw0  write   ck_core               37.6    121.3      21.9     63.8  ok
   ch0_rck_pc0_dw0  read    ch0_rck_pc0_dw0       15.3    114.8       8.4     58.6  ok
   ch0_rck_pc0_dw1  write   ck_core               12.6    113.0       8.9     60.1  ok
   ch0_rck_pc0_dw1  read    ch0_rck_pc0_dw1       13.4    113.7       7.4     58.1  ok
   ...
   ch7_rck_pc1_dw1  read    ch7_rck_pc1_dw1       14.1    112.5       7.4     57.3  ok

   0 missed

.. list-table:: Totals (ps)
   :header-rows: 1

   * - Corner
     - Buses
     - Worst spread
     - Worst delay
     - Limits
   * - SS
     - 64 of 64
     - 37.6 (write pointers of ``rck_pc0_dw0``)
     - 121.3 (same buses)
     - 250, 1,000
   * - FF
     - 64 of 64
     - 21.9 (same buses)
     - 63.8 (same buses)
     - 250, 1,000

Bad inputs
==========

``make flat-cases`` gives the first synchronizer stage of bit 0 of the ``rck_pc0_dw0`` write pointer
a thousand times its wire load in the partition's parasitics, and runs flat timing at both corners on
it. The report must then fail on that bus at SS. A copy of the FF table without the read pointer of
``ch5_rck_pc1_dw0`` must fail as a missing bus. Both were refused on the same exports. Since the eight
instances share the partition's parasitics, the slow bit shows up in every channel:

.. code-block:: text

   ch0_rck_pc0_dw0  write   ck_core             1634.9   1758.1     669.1    731.9  FAIL
   FAIL ch0_rck_pc0_dw0 write: spread at SS is 1634.9 ps, above 250
   FAIL ch0_rck_pc0_dw0 write: delay at SS is 1758.1 ps, above 1000
   FAIL ch0_rck_pc0_dw0 write: spread at FF is 669.1 ps, above 250
   ...
   FAIL ch5_rck_pc1_dw0 read: missing at FF
   FAIL the FF table holds 63 buses, not 64

Not checked
===========

Both flat runs fail on their own misses, which are not Gray figures: 4,456 PHY nets without
parasitics, setup and hold, and the ``ck_core`` insertion and skew targets (``signoff/pending``,
``flat-timing``). None of the bare nets lies on a Gray bus, which the tables record for each bus. The
report has not run on a signed-off build.

Signed-off partition
====================

``make gray-report FLAT_OUT=build/flat_s8`` on commit 2b6393d read the signed-off partition's exports
(partition files of 84edca7, flow c26b633) inside the old top's exports (RTL 958dc5e, flow cce81da),
since no top is routed on the present RTL. Every Gray bus lies inside the partition, from a register
on one clock to the first synchronizer stage on the other, so its spread and delay come from the
partition's own netlist and parasitics. Flat timing of that mixed hierarchy fails, as the old top
does alone, but the bus table is complete:

.. code-block:: text

   SS: 64 of 64 buses in the table
       worst spread 20.9 ps, ch0_rck_pc0_dw0 read
       worst delay 118.1 ps, ch0_rck_pc1_dw1 read
   FF: 64 of 64 buses in the table
       worst spread 16.7 ps, ch0_rck_pc0_dw0 read
       worst delay 60.6 ps, ch0_rck_pc1_dw0 write
   0 missed
