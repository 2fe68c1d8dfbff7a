==========================
Top, second pass to route
==========================

The top was placed again on RTL a75d9fe with the flow of commit 23976fb (``make -C flow top-place
top-cts top-grt top-route``), against the partition views of its routed database, and its tree and
global route were built again with the flow of c3290d2. Two
things changed since the first pass (``chalet_hbmc_cts.rst``): the die is 60 um taller, and the
partition views now count the partition's own clock tree.

Congestion and the die height
=============================

In the first pass the global route kept 11,088 congested gcells, all within 120 um of the middle of
the die. Counting the nets whose pins straddle a vertical cut of the placed database gave about 2,700
at the middle (2,997 at x = 560 um, 933 at x = 120 um). They are the crossbar's lanes between every
class region and every channel, and they can only pass through the 53 um strip between the partition
row and the SRAM row, since the SRAMs block M1 to M4 and the partitions leave the top only part of
M6. The middle SRAM pairs sit exactly where the crossing count peaks.

The die is now 960 x 240 um, which adds about 2,000 horizontal tracks to every cut. The global route
then converged after five extra iterations, in 5 min 41 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3704501       1175313           31.73%             0 /  0 /  0
   M4             3623165       1097277           30.29%             0 /  0 /  0
   M6             2804115        578731           20.64%             0 /  0 /  0
   Total         21619563       3845556           17.79%             0 /  0 /  0

Placement took 35 minutes of global placement (routability inflation 24%, final weighted congestion
1.03 against 1.09 before) and left setup at -3.2 ps at SS with ideal clocks, against +3.3 ps at 180
um. The utilization is 8.3% of the core without the partitions, so the strip is sized by wiring, not
by area. ``chalet_hbmc_place.png`` shows the placement; the crossbar's logic still gathers in the
middle 150 um.

Partition views and hold at the link registers
==============================================

The views were written with ideal clocks, because ``timing_model.tcl`` read the mode SDC without
``clock_tree_built``. The view then timed ``ck_core`` to ``up_tbl_pc`` as 49 ps at FF, beside
``min_clock_tree_path`` arcs of 144 ps that the top's tree builder balances against. The builder
puts each partition's pin that much ahead of the top's flops, so the top saw the partitions' outputs
144 to 300 ps too early and missed hold at the link registers by up to 335 ps. Views from a built tree
are now written with propagated clocks; the same arc reads 226 ps at FF, and the link registers' worst
hold on the same tree went from -335 to -166 ps.

Clock tree
==========

Two changes went into the tree step. Repair buffers on the clock ports' nets are removed before the
tree, and the clock mux with its select gates is placed beside the ``ck_core`` pin. The tree builder
takes a buffer every 100 um instead of its own 43. The first did not shorten the path to the mux. The
builder treats the mux as the ninth sink of the ``ck_core`` net, beside the eight partition pins, and
reaches it from the middle of an H-tree spanning the partitions, so the mux still switches 417 ps
after the pin at FF. The top's 13,155 flops are clocked 874 to 1,074 ps after the pin, and the
partitions' pins 721 to 804 ps (estimated wires, worst corner).

``cts_pre.tcl`` now also puts a buffer beside the pin that carries the eight partition pins on a net of
their own, so the port's net holds only the mux and that buffer. ``make top-cts`` with it (flow of
c3290d2) puts the mux 94 ps after the pin at FF, the partitions' pins at 406 to 476 ps and the top's
flops at 759 to 979 ps (worst corner), and the link register above gets +26.8 ps of hold instead of
-166. The flops are still well over the 600 ps insertion target, since the tree delays its register
branch by six buffers to meet the partitions' own 300 ps at SS. The detailed route below is from the
earlier tree.

Hold still fails on 6,042 endpoints at FF (worst -257 ps): 2,482 SRAM input pins, 3,536 scan flops
(shift paths between leaves, which the flow times with ``scan_en`` free) and 22 partition pins. The
SRAM clock branch therefore does not yet give the early clock that the plan asks for.

The SRAM clock branch found no ungated branch within 150 um for three SRAMs at the east end of class
3 (150.2 and 151.8 um for the two response SRAMs). Those now take the nearest branch, a leaf, and
their inputs miss hold by up to 178 ps at FF.

After the tree, sizing and Vt swaps left 20 of 140 setup endpoints failing. The worst are the enables
of three clock gates in class 3 (``u_rdata_gate``, ``u_head_gate``, ``u_skid_gate``), up to -401 ps.
Their enable comes from the class port's ready or valid through four gates, and each clock gate sits
at the head of its branch, about 250 ps ahead of the registers that the port budget counts from. This
calls for a registered enable in the class port, which is not made in this pass. The chain links into
the partitions' scan inputs and the scan outputs also fail in the flow's own constraints, where
``scan_en`` is free; sign-off holds it in both modes.

Hold repair found 6,463 endpoints (worst -235 ps at FF, TNS -253 ns) and placed about 200 buffers a
minute, so it was stopped and left out of this pass, as in the first.

.. list-table:: Top after the tree, estimated wires
   :header-rows: 1

   * - Figure
     - First pass (180 um)
     - This pass (240 um)
   * - Setup WNS, flow constraints
     - -374 ps
     - -498 ps (class 3 clock-gate enables, scan links)
   * - Hold, worst at FF
     - -254 ps (link registers)
     - -235 ps (SRAM inputs), -166 ps at the link registers
   * - Top flops from the pin
     - about 1,050 ps
     - 874 to 1,074 ps
   * - Global route
     - 11,088 congested gcells, stopped
     - no overflow (both trees; 5:02 on the tree of c3290d2)

Detailed route
==============

``make -C flow top-route`` on the global route above (tree of 23976fb, 12 threads) finished its first
pass in 58 minutes with 51,755 violations, most of them on M2 at the cells' pins, and was stopped 10%
into the second pass: at a 32 GB peak it left the machine 5 GB, and the tree it routed is replaced by
the root buffer above. The route starts again from the new tree.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51755.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3501      0    610      0    339      0     29      0      9      0      0
   Metal Spacing       63   1456      0   2195      0    816      0    125      0     73      0     10
   Short                0   5160    184   1121     24   1051     88    223     73    622     22      6
   eolKeepOut           0  16753      0   2003      0   1756      0    443      0     78      0      0

The top's cells fill 8% of its core but gather in the middle 150 um (``chalet_hbmc_place.png``), so a
lower placement density there is the first thing to try before the next route.
