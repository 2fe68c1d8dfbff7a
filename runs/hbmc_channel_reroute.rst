=================================
Partition routed again with fixes
=================================

The partition's first routed layout (flow of commit 278302f, ``runs/hbmc_channel_route.rst``) failed
sign-off's ``electrical`` and ``clocks`` checks, and two ECOs on its routed database did not route
clean (``runs/hbmc_channel_eco.rst``). The three fixes went into the flow ahead of routing instead
(commit d1c3210), and the partition was built again from synthesis to GDS: ``make -C flow channel
channel-cts`` on one thread, ``channel-grt`` on one, ``channel-route`` on 10 and ``channel-final``
on 8, the RTL being that of 958dc5e.

Fixes
=====

- Scan port buffers. Stitching runs after global placement, and the flow buffers its ports before
  it, so the chains met their ports without a buffer. ``stitch_chains.tcl`` now puts a BUFx2 at the
  pin of every scan port that meets a flop or a lockup latch, and detailed placement legalizes it
  (16 buffers). A port on a partition's pin at the top is left as it is.
- Slew margin. A buffered net of 127 loads in dword 1, under the 320 ps limit in the flow's
  estimate, read 338 ps at SS after routing. ``SLEW_MARGIN = 20`` makes repair aim at 256 ps; it
  added 8 buffers on 5 nets at global route.
- Reset synchronizer clock. The read-clock tree hung each dword's reset synchronizer on the last
  buffer of the domain's other registers, placed at their centroid. The synchronizer now has a last
  buffer of its own, with the 5 to 8 registers nearer to it than to that centroid. With placement
  parasitics after the tree, the synchronizers' clock-pin slew at SS went from 41 to 82 ps to 11 to
  32 ps.

Route
=====

Global route had no overflow (M2 50.2%, M3 41.0%, M4 24.0%). Detailed route went from 12,135
violations after the first pass to 1,629, 981, 69, 7, 3, 3 and 0, in 1:40:00 on 10 threads (peak
13.8 GB).

Sign-off
========

``signoff run`` with ``--record`` on a copy of ``signoff/hbmc_channel.toml`` whose ``[files]`` name
the second build folder, which then took the place of ``build/flow/hbmc_channel``; nothing else in
the copy differs. The first run failed ``electrical`` only because the pending row for it had
nothing left to cover; with the row removed, the second run ended SIGNOFF OPEN, 25 checks passed
and ``clocks`` open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +60.4 / +330.6 / +368.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +17.1 / +6.7 / +3.2 ps
   * - Setup slack, ``shift``, SS
     - +715.3 ps
   * - ``ck_core`` mean arrival at SS, read-clock mean arrivals at SS
     - 304 ps, 167 to 198 ps
   * - Static IR drop
     - 0.65%
   * - Cells as placed, utilization
     - 29,044, 58.4%
   * - Router violations, DRC violations
     - 0, 0
   * - Power with the workload's activity
     - 10.9 mW

``electrical`` now passes: no scan port without a buffer, and no pin over the slew limit.
``clocks`` is still open: 22 of 7,717 clock pins are over the 60 ps slew limit at TT, the worst at
102.8 ps at an entry register of dword 2's elastic buffer, behind its clock gate. Read again in
OpenROAD at TT with the flow's parasitics (the same 22 pins, worst 102.79 ps), all 22 are registers
of entry 0 of dword 2, on one leaf: the tree hangs each clock gate's registers on two leaf buffers,
split west and east, and this BUFx12f drives 35 registers spread over 12 by 22 um. The reset
synchronizers (83.8 ps before) are not among them.

The partition's timing views were written again from this layout (``make -C flow channel-views
CHANNEL_VIEW_SOURCE=6_final``, one corner a session). The top has not been built on them yet: the
top's sign-off run of ``runs/chalet_hbmc_signoff.rst`` used the partition of 278302f.
``hbmc_channel_route.png`` now shows this layout.
