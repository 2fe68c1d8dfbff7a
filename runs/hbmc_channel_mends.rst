============================
Partition on the mended RTL
============================

The partition was laid out again after the refresh lookahead and lost-beat mends (RTL 0618da1, flow
scripts of 913d565, unchanged for the partition since c26b633). The refresh lookahead now counts a
PC's pending refresh entries, and each elastic-buffer entry carries two burst-position marks (84
flops with their write-side state). Nothing in the floorplan or the constraints changed. The only new
crossing is the second mark, which the partition's sign-off configuration lists with the first as a
qualified crossing.

The build ran ``make -C flow channel channel-finish NUM_CORES=8`` and then ``make -C flow
channel-views CHANNEL_VIEW_SOURCE=6_final``. Synthesis, placement, the tree and global route took
13 minutes, detailed route 89 minutes (eight threads, beside the top's placement and a CI trial, 0
violations after 8 passes) and the final stage 2 minutes. Global route had no overflow. No ECO was
needed.

Sign-off
========

``signoff run signoff/hbmc_channel.toml -j 6 --record`` on that build:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hbmc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first run on the same build failed two checks and passed the rest. ``rtl`` failed on the pending
row that had stood for the old netlist, which was then removed, and ``record`` failed because the
figures had moved from the recorded run. The second run recorded them in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL before the mends (flow c26b633, ``runs/hbmc_channel_tree.rst``)
     - RTL 0618da1
   * - Setup at SS, ``func``
     - +133.4 ps
     - +125.0 ps
   * - Hold at SS, TT, FF, ``func``
     - +25.6, +15.4, +7.5 ps
     - +26.8, +14.7, +6.7 ps
   * - Synthesized cells, cell area
     - 25,928, 4,699.4 um2
     - 26,766, 4,821.4 um2
   * - Die area, wire length
     - 8,672.4 um2, 172,891 um
     - 8,910 um2, 177,390 um
   * - Power
     - 10.49 mW
     - 10.64 mW
   * - Excepted endpoints
     - 820
     - 1,644
   * - Static IR drop
     - 0.71%
     - 0.91%
   * - Clock-pin slew at TT, ``ck_core`` port skew at SS
     - 37.5 ps, 50.8 ps
     - 30.8 ps, 29.5 ps
   * - Bench, coverage (lines, branches)
     - 16 of 16, 100% and 99.1%
     - 16 of 16, 100% and 99.2%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The excepted endpoints doubled because the burst-position marks decide each release. The read-clock
bound to ``ck_core`` therefore now reaches the read pointers, the running and quiet registers and the
read selects as well as the deskew register. The worst setup path runs from the slot table's
lookahead slot to a queue's write eligibility, and the worst hold at FF is a link input
(``dn_req_pc1_row[6]``).

Sign-off again with the present bench
=====================================

The partition's bench reads ``top_config`` and the bench's tables, which the change of table rule 7
to the bank-busy time altered (RTL 84ef211, bench of a968b42). The partition's own RTL and its layout
did not change, so ``signoff run signoff/hbmc_channel.toml -j 5 --record`` ran again on the same
build (22 minutes beside the top's detailed route):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1328 s
   SIGNOFF PASS hbmc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures that the run records came out the same (``runs/signoff.csv`` did not change), and so
did coverage (100% and 99.2%) and mutants (28 of 30, 19 of 20, the same three survivors). The other
rows of the table above were not compared again.

Not judged here
===============

Three mutants survive. Mutant 9 (a pointer reset synchronizer's ``test_mode`` stuck at 1) and
mutant 102 (the release pipeline's reset term stuck at 0, which needs a one-cycle core reset) are
the known unobservable kinds. Mutant 6 inverts bank 11's bit in PC 0's refresh lookahead hold, and no
bench run tells the difference. The read-clock and ``ck_core`` latency figures of the
README were not measured again on this build.
