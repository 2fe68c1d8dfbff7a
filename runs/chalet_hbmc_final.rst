=============================
Top, first pass to GDS
=============================

The top was synthesized and placed again on RTL 958dc5e with the flow of commit 9c8bbdc
(``make -C flow top-place top-cts top-grt top-route top-final``), against the partition views
of its routed database. Three things changed since the second pass (``chalet_hbmc_route.rst``):
the class ports' clock-gate enables, the placement density and the global route's use of M2.

Clock-gate enables
==================

After the second pass's tree, the head, skid and response-data gates of class 3 missed setup by up
to 401 ps. Their enables came from ``req_valid`` and ``rsp_ready`` at the class port, whose budget
counts from the registers, while each gate is clocked 250 to 330 ps ahead of its registers. The gates
now open on conditions made of registers (commit 958dc5e). The bench passes with the same figures,
coverage stays at 98.8% of lines and 98.0% of branches, and the four-state check of the top passes.

On the new tree the skid gate meets setup by +609 ps and the response-data gate misses by 27.5 ps.
The head gate still misses by 406 ps, now on a path between registers. Its enable needs
``take``, which reads ``hold_pcs`` at the PC that the class map gives, and the path from
``u_class_map`` to class 3 crosses about 600 ps of repeated wire. The gate is clocked at 479 ps
(SS), against 694 to 815 ps at the registers it feeds.

Placement and global route
==========================

At a density of 0.60 the crossbar packed itself into the middle 150 um, and the first detailed
route left 51,755 violations there, 16,753 of them M2 end-of-line keep-outs at the cells' pins.
Two changes went in:

* ``PLACE_DENSITY`` is 0.35, so the crossbar spreads over about 200 um (``chalet_hbmc_place.png``);
* ``grt_pre.tcl`` derates M2 by 0.50, M3 by 0.30, M4 by 0.25 and M5 to M7 by 0.15, in place of the
  platform's 0.25 on every layer, so the long lanes move off the pin layer.

The second change alone, on the old placement and tree, took the router's first pass from 51,755 to
42,008 violations (64 minutes on 8 threads). The run was then stopped to free its 31 GB.

.. list-table:: Top through global route, worst corner
   :header-rows: 1

   * - Figure
     - Second pass (c3290d2)
     - This pass (9c8bbdc)
   * - Cells as placed, after the tree
     - 80,531, 83,454
     - 82,205, 85,286
   * - Setup, placed, ideal clocks (SS)
     - -3.2 ps
     - -73.5 ps (class 3 tag status), -254.7 ps at a chain link into ch0
   * - Setup after the tree, flow constraints
     - -397 ps
     - -406 ps (class 3 head gate), -144 ps at class 3's tag status
   * - Hold after the tree, not repaired
     - 6,042 endpoints, -257 ps
     - 6,074 endpoints, -147 ps
   * - Top flops from the pin (SS)
     - 759 to 979 ps
     - 623 to 901 ps, median 799 ps
   * - Partition pins from the pin (SS)
     - 406 to 476 ps
     - 393 to 463 ps
   * - Global route
     - no overflow, M2 demand 1.17 M
     - no overflow in 5:35, M2 demand 0.84 M

The chain link into ch0 (``scan_lockup_3`` to ``u_ch0/scan_in[3]``) is timed at ``ck_core`` only in
the flow's constraints, where ``scan_en`` is free. Both sign-off modes hold ``scan_en``. The lower
density made class 3's wires longer, and its tag status lost about 70 ps.

Detailed route
==============

The router ran three passes on 13 threads (``DETAILED_ROUTE_END_ITERATION`` = 3), so the pass
reaches GDS and sign-off. Its first pass took 40:40 and left 34,284 violations, against 51,755
at the second pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34284.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2059      0    212      0    210      0     43      0      9      0      2
   Metal Spacing       80    831      0   1384      0    743      0    150      0     94      0      8
   Recheck             18   4284      0   2468      0   1313      0    386      0    159      0      7
   Short                0   2349     83    401     10    962     77    232     60    633     12      4
   eolKeepOut           0  11769      0    724      0   1180      0    343      0     75      0      6

The next two passes left 4,823 violations (42:27) and then 94 (26 minutes), most of them M2
end-of-line keep-outs and shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 94.
   Viol/Layer          M2     M3     V3     M4
   CutSpcTbl            0      0      2      0
   EOL                  2      2      0      0
   Metal Spacing        2     11      0      4
   Short               13      6      1      5
   eolKeepOut          30     10      0      6

The flow then stopped with ``Design has unrouted nets`` and wrote no database, so those 116 minutes
left nothing to build on. The partitions abut the south edge, and each of the 4,456 PHY ports lies on
its partition's pin, with touching shapes. The router needs no wire for such a net, but the flow's
closing check counts every net without wires as unrouted. ``route_post.tcl`` now writes the database
first, accepts exactly those nets, names any other net without wires and fails on it (on the
global-route database it counts the 4,456 and fails on the 90,594 others). The router may now take
six passes.

The route was run again with both changes (12 threads). It gave the same counts for the first three
passes (34,284, 4,823 and 94), and the fourth pass took 1:14 and ended with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:48:04, elapsed time = 02:13:41, memory = 26842.18 (MB), peak = 32779.43 (MB)
   ports on a partition pin, without wires: 4456
   other nets without wires: 0

The final stage then extracted the top (95,050 nets), read a static drop of 0.75% on VDD in the
flow's own analysis, and streamed a 246 MB GDS with the partitions merged (``make -C flow
top-final``). ``chalet_hbmc_route.png`` shows the routed top.

Scan, size and the bench
========================

The scan shift simulation on the new placement (``make scan-shift SCAN_SHIFT_STAGE=3_place``) passes
all eight chains of the top, 4,736 to 13,961 flops long. On the routed databases of both levels (``make scan-shift``)
it passes every chain too: 592 to 1,334 flops in the partition, and the same eight chains at the top. Sign-off's size check counts 65,742 logic
cells (1,384 more, from the response data register's hold), and SLVT is 22.1% of the 85,286 cells
after the tree. The bench passes all 12 runs at 52 B a cycle, and the mutants are 25 of 30 caught, as
before the change.

Not done
========

* The top has no sign-off run yet. Its GDS came out at the end of the session's time, and a whole run
  of the top, whose DRC covers a fifth of its 2,304 windows of 10 um, takes hours. Flat timing and
  the SLVT share on final netlists read that run's exports, so they wait for it too.
* Hold is not repaired at the top (6,074 endpoints, -147 ps at FF after the tree). The worst are
  write-buffer SRAM inputs of class 0 (-135 ps), since the SRAM branch still does not clock the SRAMs
  early.
* Class 3's head gate (-406 ps) and its tag status (-144 ps) miss setup after the tree.
