===========================
The PC queue's age hold
===========================

Table rule 7 judged on the bank-busy times (RTL 84ef211) refused the tables in which a PC's only write
lay within 38 rows after its read, or its only read within 43 rows after its write. Two cases passed
it and still starved a request, and it cut the read-only limit from 29 reads a PC to 23.

In both cases the waiting request's bank is kept busy by younger requests of the other direction, as
before, but the rule's clear entry is shut by tRRD instead. PC 7 reads in row 15 and writes in rows 52
and 54, and row 54 is clear. Class 1 sends reads of bank 3 and writes to other banks in turn. Every
frame the read of row 15 keeps bank 3 busy through slot 53, row 52 takes a younger write to another
bank, and its ACT shuts row 54. A write to bank 3 waited for good. The read of case B is the same with
the directions swapped (PC 9, write in row 58, reads in rows 100 and 102).

We moved the fix from the table rules to the queue. Once the oldest request of a PC queue has been
the oldest for ``AGE_LIMIT`` (512) cycles, the queue closes its bank to the other direction until it
issues (``rtl/ch_request_queue.sv``, RTL a85f292). Its bank is then idle by its next entry, that entry
takes it as the oldest ready request, and the rule's clear entry is only needed for the PC's own
turnaround and refresh. Rule 7 went back to those gaps, as before 84ef211. The hold costs 28 flops a
PC and enters the registered candidate masks, so the slot's path is unchanged.

Bench
=====

``starved_request`` runs cases A and B with a bound of 3,392 cycles from the push, and it checks that
the ACT comes 496 to 1,024 cycles after the request became the oldest. ``busy_shadow`` now expects its
two tables with the write 32 rows after the read and the read 18 rows after the write to be accepted,
with the late request answered within 1,728 cycles. ``readonly`` fails below 85.0 B a cycle.

.. list-table:: Bench runs on three RTL versions (seed 1 unless stated)
   :header-rows: 1

   * - Run
     - RTL before 84ef211
     - RTL 84ef211
     - RTL a85f292
   * - ``starved_request``
     - fail, both requests not answered
     - fail, both requests not answered
     - pass
   * - ``busy_shadow``
     - (not run)
     - fail, its four legal tables refused
     - pass
   * - ``readonly``, seeds 1 to 8 (B a cycle)
     - 86.0, 89.5, 90.5, 92.7, 91.2, 91.6, 88.3, 91.5
     - fail, the 27-read table refused
     - 86.0, 89.5, 90.5, 92.7, 91.2, 91.6, 88.3, 91.5
   * - ``make throughput``, seeds 1 to 10 (B a cycle)
     - (not run)
     - mean 64.16, 63.2 to 64.5
     - mean 64.16, 63.2 to 64.5, the same figure per seed

Over seeds 1 to 32 of the new RTL, case A was answered 2,838 to 3,038 cycles after its push and case
B 2,864 to 3,124, with the ACT 640 to 810 cycles after the request became the oldest. The 50/50
workload never reaches the hold, so its figure per seed is unchanged. The read-only run reads the same
with and without the hold.

The RTL before 84ef211 is that of its parent commit, run with the bench of this change. The
``readonly`` table has 27 reads a PC (positions 0 to 26, the refresh in 28, the write in 30), so it
reads at most 108 B a cycle where the rules allow 116.

Partition layout and sign-off
=============================

The partition holds both of a channel's queues, so it was laid out again from synthesis on the
present RTL (``make -C flow channel channel-finish NUM_CORES=8``, run stamp 716347e, flow of 913d565)
and signed off (``signoff run signoff/hbmc_channel.toml -j 6 --record``). Synthesis gave 27,639 cells
(26,766 on RTL 0618da1). Placement met setup before the tree, and the detailed route ended with no
violation after its passes, 53 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS hbmc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record
   setup/func/SS 0.10561 ns (at least 0), u_slot_table/ahead_slot_q[2]$_SDFF_PP1_/QN to
       g_queue[1].u_queue/eligible_read_q[8]$_SDFF_PP0_/D
   hold/func/FF 0.008459 ns (at least 0), u_slot_table/active_q[7][2]$_DFF_P_/QN to
       u_read_return/read_q[0][210]$_DFF_P_/SI
   drop/VDD 0.75157 % (at most 1), 5.26 mV

.. list-table:: Partition sign-off, before and after the age hold
   :header-rows: 1

   * - Figure
     - RTL 0618da1
     - RTL 716347e
   * - Setup at SS, ``func``
     - +125.0 ps
     - +105.6 ps, into a queue's registered read candidates
   * - Hold at FF
     - +6.7 ps
     - +8.5 ps
   * - Cells at synthesis
     - 26,766
     - 27,639
   * - Worst slew at SS
     - 278.5 ps
     - 272.4 ps
   * - Static IR drop
     - 0.91%
     - 0.75%

The worst setup path now ends at a queue's registered candidate mask, whose input the hold's bank mux
lengthens. The paths of the two runs were not compared one by one.

Top
===

The top was synthesized and placed on the present RTL with the views of this partition
(``make -C flow channel-views CHANNEL_VIEW_SOURCE=6_final``, then ``make -C flow top-place
NUM_CORES=6``): 124,257 cells at synthesis, the count of the RTL before 84ef211, whose top it shares.
Repair after placement left setup at +13.2 ps; hold is repaired after the tree. ``make -C flow
top-check`` passes. The tree (``make -C flow top-cts NUM_CORES=6``) left setup at -9.7 ps (TNS
-296.6 ps) and hold at +0.3 ps after 7,778 hold buffers, in the flow's view with placement
parasitics. The global route (``make -C flow top-grt NUM_CORES=6``, 54 minutes) has no overflow;
after its repair the flow reads setup -16.8 ps (TNS -909.7 ps), hold +12.1 ps with 20,862 hold
buffers, and 181 slew violations. The detailed route was not run.

Not checked
===========

- The bench's PHY model does not know the hold. Its check that no slot is skipped while a request
  was surely ready is switched off by ``starved_request`` and ``busy_shadow`` from 16 cycles before
  the hold until the late ACT. Another run that reaches the hold could fail falsely. None has.
- The window of 496 to 1,024 cycles catches an ``AGE_LIMIT`` of 256 or 1,024 (both were run as
  mutants and failed) but not one near 512, since the entries come once a frame.
- The Murphi message model lets its queue take any request whose bank is idle, which covers the hold.
  The model was not run again.
